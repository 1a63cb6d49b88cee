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

# Every output pin of a cell of drive 1 or 2 (flops included) whose
# setup slack is under slack_max, and whose stage delay (its latest
# arrival less the latest arrival at the cell's inputs, or at its clock
# pin for a flop) is delay_min or more, takes the next larger cell of its footprint, as above. Unlike
# size_weak_drivers_on, this reads every pin, not a number of paths per
# endpoint, so that a weak driver on an endpoint's sixth path is found
# too. Pins without a finite slack, such as the clock network's, are
# left alone. Returns the same dictionary.
proc size_weak_driver_pins {slack_max delay_min} {
  set resized [dict create]
  foreach inst [get_cells -hierarchical *] {
    if {![regexp {^(sg13g2_\w+?)_([12])$} [get_property $inst ref_name] -> family size]} {
      continue
    }
    set worst_stage ""
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $out slack_max]
      if {![string is double -strict $slack] || $slack >= $slack_max} continue
      set out_arrival [weak_driver_latest $out]
      if {$out_arrival eq ""} continue
      # A register's stage starts at its clock pin's rising edge (the
      # falling edge's arrival is half a period later)
      set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
      if {$clock_pin ne ""} {
        set in_arrival [weak_driver_latest $clock_pin arrival_max_rise]
      } else {
        set in_arrival ""
        foreach in [get_pins -of_objects $inst -filter "direction == input"] {
          set arrival [weak_driver_latest $in]
          if {$arrival ne "" && ($in_arrival eq "" || $arrival > $in_arrival)} {
            set in_arrival $arrival
          }
        }
      }
      if {$in_arrival eq ""} continue
      set stage [expr {$out_arrival - $in_arrival}]
      if {$stage >= $delay_min && ($worst_stage eq "" || $stage > $worst_stage)} {
        set worst_stage $stage
      }
    }
    if {$worst_stage eq ""} continue
    set bigger ""
    foreach candidate [list ${family}_4 ${family}_2] {
      if {$candidate ne "${family}_$size" && [get_lib_cells -quiet */$candidate] ne ""} {
        set bigger $candidate
        break
      }
    }
    if {$bigger eq ""} continue
    replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
    dict set resized [get_full_name $inst] \
      [list ${family}_$size $bigger [format %.2f $worst_stage]]
  }
  return $resized
}

# Latest finite arrival at a pin, rise or fall, in ns; empty if none
proc weak_driver_latest {pin {properties {arrival_max_rise arrival_max_fall}}} {
  set latest ""
  foreach property $properties {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 \
          && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  return $latest
}
