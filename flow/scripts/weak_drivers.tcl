# ------------------------------------------------------------------
# weak_drivers.tcl   next larger cell for weak drivers on slow paths
# ------------------------------------------------------------------

# On the worst paths of the endpoints whose slack is under slack_max,
# an output pin of a cell of drive 1 or 2 with a stage delay of
# delay_min or more takes the next larger cell of its footprint (4,
# else 2). The footprint keeps the pins, and the next legalization
# moves the cell where it grows. path_args choose how many paths are
# read (report_checks options). Returns a dictionary of the resized
# instances, in the order found, each with its old cell, new cell and
# stage delay in ns.
proc size_weak_drivers_on {slack_max delay_min path_args} {
  sta::redirect_string_begin
  report_checks -path_delay max {*}$path_args -slack_max $slack_max -format full
  set text [sta::redirect_string_end]
  set resized [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*([0-9.]+)\s+[0-9.]+\s+[\^v]\s+(\S+)/(X|Y)\s+\((sg13g2_\w+?)_([12])\)} $line -> delay inst pin family size]} {
      continue
    }
    if {$delay < $delay_min || [dict exists $resized $inst]} continue
    set bigger ""
    foreach candidate [list ${family}_4 ${family}_2] {
      if {$candidate ne "${family}_$size" && [get_lib_cells -quiet */$candidate] ne ""} {
        set bigger $candidate
        break
      }
    }
    if {$bigger eq ""} continue
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$bigger] 0]
    dict set resized $inst [list ${family}_$size $bigger $delay]
  }
  return $resized
}
