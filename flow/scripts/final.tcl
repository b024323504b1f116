# Final database of either level: netlist, DEF, parasitics and timing reports

source flow/scripts/setup.tcl
source flow/scripts/clock.tcl
source flow/scripts/parasitics.tcl
read_db $build/6_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final_pg.v

# Parasitics from the platform's extraction rules, by corner
write_corner_spefs $build/6_final
read_corner_spefs $build/6_final

report_stage_timing final
set means [open $build/reports/final_clock_mean.txt w]
foreach corner $corners {
  puts $means [format "%s %.3f" $corner [mean_register_arrival $corner]]
}
close $means
report_clock_skew > $build/reports/final_skew.txt
report_cells_by_unit $build/reports/final_cells.txt
report_design_area > $build/reports/final_area.txt
