# Routed slack of the partition's SRAM paths (review rows R9 and R11): the
# read path from each memory's data outputs at the slow corner, and hold into
# its address, data and mask inputs at both corners, on the final database
# and the flow's extraction. Run with the partition's environment, e.g.
#   SRAMS=RM_IHPSG13_1P_512x64_c2_bm_bist BUILD_DIR=build/audio_part DESIGN_NAME=audio_part NUM_CORES=2 \
#     openroad -no_init -no_splash -exit flow/scripts/report_sram_paths.tcl

source flow/scripts/setup.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
foreach m {u_coef u_hist0 u_hist1} {
  set pins [get_pins $m/u_macro/A_DOUT*]
  set p [find_timing_paths -from $pins -path_delay max -corner slow -group_path_count 1]
  puts "READ $m setup [format %.3f [get_property $p slack]]"
  set into [concat [get_pins $m/u_macro/A_ADDR*] [get_pins $m/u_macro/A_DIN*] [get_pins $m/u_macro/A_BM*]]
  set h [find_timing_paths -to $into -path_delay min -corner fast -group_path_count 1]
  puts "INPUT $m hold_fast [format %.3f [get_property $h slack]]"
  set h [find_timing_paths -to $into -path_delay min -corner slow -group_path_count 1]
  puts "INPUT $m hold_slow [format %.3f [get_property $h slack]]"
}
