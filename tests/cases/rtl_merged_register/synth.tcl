# Synthesis of merged_pair in the steps of the ORFS hierarchical flow
yosys -import

set variant $::env(VARIANT)
set out build/rtl_case/$variant
file mkdir $out
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {-dont_use sg13g2_dfrbp_1 -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold}

read_liberty -lib $lib
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top merged_pair tests/cases/rtl_merged_register/merged_pair.sv
setattr -unset init
hierarchy -check -top merged_pair

# The kept variant splits the ready register into bits and marks them, so
# neither wreduce nor opt_merge can fold one flag into the other.
if {$variant eq "kept"} {
  opt
  simplemap w:ready %ci1
  setattr -set keep 1 w:ready %ci1 w:ready %d
}

synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine
synth -top merged_pair -run fine:
chformal -remove
delete t:\$print
renames -wire
opt -purge

dfflibmap -liberty $lib {*}$dont_use
opt
setundef -zero
abc -liberty $lib {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
stat -liberty $lib
write_verilog -noattr -nohex -nodec $out/synth.v
