# Linked database of a case netlist, which is all the rtl check reads from files.odb
set out build/rtl_case/$::env(VARIANT)
set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef

read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_verilog $out/synth.v
link_design merged_pair
write_db $out/final.odb
