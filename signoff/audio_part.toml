include = "signoff/audio_part.limits.toml"
design = "designs/audio_part.json"

[files]
synth = "build/audio_part/1_synth.v"
odb = "build/audio_part/6_final.odb"
gds = "build/audio_part/6_final.gds"

# Port budgets of the partition, derived in the func SDC and the plan. The
# first entry that matches a port binds, so the named entries come first.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "house_*"
modes = ["func"]
input_ns = [0.0, 5.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_scan_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 7.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 13.2]
output_ns = [0.0, 13.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/audio_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/audio_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's sample banks, for the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# The bank word holds 26 bits in a 32-bit sample bank
[[allow]]
what = "constant_output"
names = ["bank_wdata[26]", "bank_wdata[27]", "bank_wdata[28]", "bank_wdata[29]", "bank_wdata[30]", "bank_wdata[31]"]
reason = "the bank word is {6'b0, err, v, y} (interface specification, section Filter): bits 31 to 26 are written as 0 by design"

# Registers that synthesis merged, packed, recoded or copied (run R1)
[[retimed]]
registers = ["rx_ready", "u_sequencer.stream_tap", "u_sequencer.stream_first", "u_sequencer.stream_last", "u_sequencer.stream_misaligned", "u_sequencer.hist_enable", "u_sequencer.hist_write", "u_sequencer.hist_wdata", "u_sequencer.hist_wmask", "u_sequencer.coef_wdata", "u_sequencer.coef_wmask", "u_mac.gen_lane*.u_lane.partial_low", "u_tracker.error_period"]
reason = "synthesis merges registers that always hold the same value as another (opt_merge after opt_dff), so these have no partner of their own"

[[retimed]]
registers = ["u_pending.count", "u_mac.hist_tag_delay", "u_mac.coef_tag_delay", "u_mac.valid_delay", "u_mac.active_delay", "u_mac.tap_delay", "u_mac.first_delay", "u_mac.last_delay", "u_mac.misaligned_delay", "gen_parser*.u_parser.line_start"]
reason = "unpacked arrays become memories whose constant-address writes memory_share joins into wide words, so the netlist's count[1][0] is group 4 and the RTL's is group 1"

[[retimed]]
registers = ["u_sequencer.position"]
reason = "memory_dff copies position[6:4] into the read address of write_pointer, and the copy loses its names (u_sequencer/_3483_ to _3485_)"
