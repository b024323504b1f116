# Top side of the partition port budgets on a database of the top, slow
# corner: for each partition input the latest arrival at its pin after the
# mean register clock arrival, and for each output how long before the next
# edge after the mean, less the setup uncertainty, it must arrive. These are
# the figures that the partition's input and output delays must cover. With
# SPEF=PREFIX the corner's SPEF is read, otherwise wires are estimated from
# placement.
#   DB=build/audio_shuffle/6_final.odb SPEF=build/audio_shuffle/6_final CORNER=slow \
#   SRAMS=RM_IHPSG13_2P_512x32_c2_bm_bist BUILD_DIR=/tmp/ports DESIGN_NAME=audio_shuffle \
#   BLOCK_DIR=build/audio_part NUM_CORES=4 openroad -no_init -no_splash -exit flow/scripts/report_part_ports.tcl

source flow/scripts/setup.tcl
source flow/scripts/parasitics.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/audio_shuffle.func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_corner_spefs $::env(SPEF)
  set wires "SPEF $::env(SPEF)_slow.spef"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

set mean [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]
set uncertainty 0.26
puts [format "wires: %s; mean register clock arrival %.3f ns" $wires $mean]

# Worst of the four partitions for each port
set worst {}
foreach pin [get_pins u_part*/*] {
  set name [get_property $pin name]
  if {$name eq "clk"} {
    continue
  }
  set direction [get_property $pin direction]
  set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set base [regsub {\[[0-9]+\]$} $name ""]
  if {![llength $ends]} {
    dict set untimed "$direction $base" 1
    continue
  }
  # Along one path the slack is the same at every point, so the latest
  # arrival the path allows at the pin is its arrival there plus the slack
  set end [lindex $ends 0]
  set figure ""
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] ne [get_full_name $pin]} {
      continue
    }
    set arrival [get_property $point arrival]
    if {$direction eq "input"} {
      set figure [expr {$arrival - $mean}]
    } else {
      set figure [expr {$mean + $period - $uncertainty - ($arrival + [get_property $end slack])}]
    }
  }
  if {$figure eq ""} {
    error "no point at [get_full_name $pin] on its worst path"
  }
  set key "$direction $base"
  if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $figure [get_full_name $pin]]
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] figure where
  puts [format "PORT %-6s %-14s %7.3f  %s" {*}$key $figure $where]
}
if {[info exists untimed]} {
  foreach key [lsort [dict keys $untimed]] {
    if {![dict exists $worst $key]} {
      puts [format "PORT %-6s %-14s untimed" {*}$key]
    }
  }
}
