# audio_part floorplan: netlist clean-up, scan swap, outline, macros, pins

source flow/scripts/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/$design.func.sdc
source $platform_dir/setRC.tcl

# Synthesis buffers go, timing repair puts back what is needed
remove_buffers

report_cells_by_unit $build/reports/synth_cells.txt
set block [ord::get_db_block]

# Scan flops
source flow/scripts/scan.tcl
swap_scan_flops

# Outline
#
# The height gives 53% utilization of the core left free by the macros and
# their halos. Each scan flop keeps a tie cell on its unused reset, which
# repair_tie_fanout adds later, so those are counted here.
#
# The width makes the top about 2:1. Four partitions stand in a row with
# three 30.24 um channels and 20.16 um side margins, and the top band above
# them is about 460 um high (banks of 219.77 um, their halos and the top's
# own rows), with 22.68 um margins south and north. The width is the
# narrowest whole number of 0.48 um tracks for which 4 w + 131.04 reaches
# 2 (h + 505.36). Partition and channel are then both whole tracks, so every
# partition origin lies on the Metal2 and Metal4 pitch.
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set halo 10.0
set channel 80.0
set utilization 0.53
set top_band 460.0
set top_margin 22.68
set partition_channel 30.24
set die_margin 20.16

set cell_area 0.0
set tie_area [expr {[[[ord::get_db] findMaster sg13g2_tiehi] getWidth] * [[[ord::get_db] findMaster sg13g2_tiehi] getHeight] / 1e6}]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  if {[$master getName] eq $scan_flop} {
    incr flops
  }
}
set cell_area [expr {$cell_area + $flops * $tie_area}]

set sram_master [[ord::get_db] findMaster [lindex $srams 0]]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# u_coef keeps its halo inside the core on three sides and each history
# memory on three sides, since all three stand on the core edge.
set coef_blocked [expr {($sram_width + 2 * $halo) * ($sram_height + $halo)}]
set history_blocked [expr {($sram_height + $halo) * ($sram_width + 2 * $halo)}]
set history_bottom [expr {ceil(($sram_height + $channel) / $row_height) * $row_height}]
set die_width [expr {ceil(($sram_width + 2 * $halo + 2 * $margin_x) / $site_width) * $site_width}]
while {1} {
  set core_width [expr {$die_width - 2 * $margin_x}]
  set pocket_width [expr {($core_width - $sram_width) / 2 - $halo}]
  set blocked [expr {$coef_blocked + 2 * $history_blocked + 2 * $pocket_width * ($history_bottom - $halo)}]
  set core_height [expr {ceil(($cell_area / $utilization + $blocked) / $core_width / $row_height) * $row_height}]
  set top_width [expr {4 * $die_width + 3 * $partition_channel + 2 * $die_margin}]
  set top_height [expr {$core_height + 2 * $margin_y + $top_band + 2 * $top_margin}]
  if {$top_width >= 2 * $top_height} {
    break
  }
  set die_width [expr {$die_width + $site_width}]
}
puts [format "floorplan: top about %.0f x %.0f um" $top_width $top_height]

set lowest [expr {ceil(($history_bottom + $sram_width + 150.0) / $row_height) * $row_height}]
if {$core_height < $lowest} {
  puts "floorplan: the macros set the height, utilization stays below $utilization"
  set core_height $lowest
}
set die_height [expr {$core_height + 2 * $margin_y}]
set north_band [expr {$core_height - $history_bottom - $sram_width}]
puts [format "floorplan: %.0f um2 of cells, %d flops, core %.2f x %.2f um, north band %.1f um" \
  $cell_area $flops $core_width $core_height $north_band]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
#
# u_coef lies on the south edge with its pins up. The history memories stand
# on the west and east edges above the channel, rotated so their pins face
# the middle band, and mirror images of each other so both read their pins
# in the same order from south to north.

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_width - $margin_x}]
set coef_x [expr {$core_x0 + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]

set coef [find_macro u_coef/*]
set history0 [find_macro u_hist0/*]
set history1 [find_macro u_hist1/*]
# place_macro takes no mirrored right-angle orientation, so the database
# places all three, its lower left corner on the given point
proc place_at {inst orient x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
}

place_at $coef MX $coef_x $core_y0
place_at $history0 R90 $core_x0 [expr {$core_y0 + $history_bottom}]
place_at $history1 MXR90 [expr {$core_x1 - $sram_height}] [expr {$core_y0 + $history_bottom}]
foreach inst [list $coef $history0 $history1] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Rows stop at the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
#
# Every signal pin sits on the west part of the north edge, under the top's
# gap beside the bank. They run west to east in the order below, which
# follows the logic inside, with the bank write bus at the east end nearest
# the bank.
set pin_region_x0 20.16
set pin_region_x1 260.16
set pin_order {
  test_scan_in[*] test_scan_en rx0_data[*] rx0_valid rx0_ready
  rx1_data[*] rx1_valid rx1_ready rst_n house_sample house_slot[*] clk
  cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]
  test_scan_out[*] bank_we bank_addr[*] bank_wdata[*]
}
set pin_names {}
foreach pattern $pin_order {
  set ports [get_ports $pattern]
  if {![llength $ports]} {
    error "pin pattern $pattern matches no port"
  }
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  lappend pin_names {*}[lsort -dictionary $names]
}
if {[llength $pin_names] != [llength [get_ports *]]} {
  error "[llength $pin_names] ordered pins against [llength [get_ports *]] ports"
}
set pin_pitch [expr {floor(($pin_region_x1 - $pin_region_x0) / ([llength $pin_names] - 1) / $site_width) * $site_width}]
set pin_x $pin_region_x0
foreach name $pin_names {
  place_pin -pin_name $name -layer Metal4 -location [list $pin_x $die_height] -pin_size {0.24 0.72} -force_to_die_boundary -placed_status
  set pin_x [expr {$pin_x + $pin_pitch}]
}

# Tie cells, one for each load
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# Low density beside the history pins for the late change
#
# Global placement keeps out of these soft blockages, while repair buffers,
# legalisation and the spare cells may use them.
set strip 40.0
set strip_bottom [expr {round(($core_y0 + $history_bottom) * $dbu)}]
set strip_top [expr {round(($core_y0 + $history_bottom + $sram_width) * $dbu)}]
set west_strip_x0 [expr {round(($core_x0 + $sram_height + $halo) * $dbu)}]
set east_strip_x1 [expr {round(($core_x1 - $sram_height - $halo) * $dbu)}]
set strip_dbu [expr {round($strip * $dbu)}]
foreach {x0 x1} [list $west_strip_x0 [expr {$west_strip_x0 + $strip_dbu}] [expr {$east_strip_x1 - $strip_dbu}] $east_strip_x1] {
  set blockage [odb::dbBlockage_create $block $x0 $strip_bottom $x1 $strip_top]
  $blockage setMaxDensity 50
  $blockage setSoft
}

# Corner pockets
#
# The corners beside u_coef and under the history memories reach the rest
# only through the channel, so their cells crowded it and global routing
# overflowed over the memories. They take no cells and are counted as
# blocked when the core is sized.
set coef_box [$coef getBBox]
set history_y0 [[$history0 getBBox] yMin]
set pocket_top [expr {$history_y0 - round($halo * $dbu)}]
foreach {x0 x1} [list [expr {round($core_x0 * $dbu)}] [expr {[$coef_box xMin] - round($halo * $dbu)}] \
                     [expr {[$coef_box xMax] + round($halo * $dbu)}] [expr {round($core_x1 * $dbu)}]] {
  odb::dbBlockage_create $block $x0 [expr {round($core_y0 * $dbu)}] $x1 $pocket_top
}

# Figures
set figures [open $build/reports/floorplan.txt w]
puts $figures [format "die_um %.2f %.2f" $die_width $die_height]
puts $figures [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 [expr {$die_height - $margin_y}]]
puts $figures [format "cell_area_um2 %.0f" $cell_area]
puts $figures [format "blocked_um2 %.0f" $blocked]
puts $figures [format "north_band_um %.1f" $north_band]
close $figures

write_db $build/2_floorplan.odb
