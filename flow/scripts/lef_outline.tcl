# The abstract's obstructions span the whole outline on every layer they
# cover, whatever the layout under them, so that the abstract the top is
# routed with stays the same from the partition's clock tree to its final
# database. The pins, on the outline's north edge, stay as written.
proc obstruct_outline {path} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set in [open $path]
  set lines [split [read $in] \n]
  close $in
  set inside 0
  set count 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr count
    }
    lappend out $line
  }
  if {$count == 0} {
    error "no obstruction found in $path"
  }
  set fh [open $path w]
  puts -nonewline $fh [join $out \n]
  close $fh
}
