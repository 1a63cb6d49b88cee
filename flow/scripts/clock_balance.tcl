# ------------------------------------------------------------------
# clock_balance.tcl   delay at the clock taps towards one arrival
# ------------------------------------------------------------------

# Each tap's sinks are found below it through buffers, gates and
# multiplexers. Its arrival is the latest of them at the slow corner.
proc tap_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set output ""
    foreach pin {X GCLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set output [$inst findITerm $pin]
      }
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[tap_sinks [$output getNet]]
    } elseif {$output eq ""} {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc has_macro_sink {tap} {
  foreach pin [tap_sinks [[$tap findITerm X] getNet]] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
      return 1
    }
  }
  return 0
}

proc tap_arrivals {taps} {
  set arrivals {}
  foreach tap $taps {
    set latest 0.0
    foreach pin [tap_sinks [[$tap findITerm X] getNet]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
    }
    lappend arrivals $latest
  }
  return $arrivals
}

set block [ord::get_db_block]
set taps  {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)clktap} [$inst getName]]} {
    lappend taps $inst
  }
}

# SRAM clock lead
# An SRAM's clock pin shares its tap with the bank registers around
# it, and the capture registers sit behind fine gates on taps of their
# own. These taps are balanced 0.3 ns ahead of the rest, so the read
# path (1.33 ns for wire and skew) gains that much, and the macro's
# input hold of up to 1.38 ns is eased by the same amount.
# CLOCK_SRAM_LEAD_NS in the environment sets another lead for a trial.
set sram_lead [expr {[info exists ::env(CLOCK_SRAM_LEAD_NS)] ? $::env(CLOCK_SRAM_LEAD_NS) : 0.30}]
set leads [lmap tap $taps { expr {[has_macro_sink $tap] ? $sram_lead : 0.0} }]

# Delay cells ahead of early taps
# The slow-corner delays of the cells into a 16x buffer's input, with
# the slew of a trunk wire at their own input, are listed below. Each
# pass adds one cell to every tap that is still early, largest first,
# and reads the arrivals again.
# test_mode selects core_clk at the sample and host multiplexers, so
# every tap is read on the one clock that reaches all of them.
set_case_analysis 1 [get_ports test_mode]

set balance_tolerance 0.08
set delay_cells {
  0.72 sg13g2_dlygate4sd3_1
  0.46 sg13g2_dlygate4sd2_1
  0.38 sg13g2_dlygate4sd1_1
  0.17 sg13g2_buf_2
}
set added 0
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set arrivals [tap_arrivals $taps]
  set target   [tcl::mathfunc::max {*}$arrivals]
  if {$pass == 1} {
    utl::info FLW 960 [format "Tap arrivals before balance: %.3f to %.3f ns over %d taps" \
      [tcl::mathfunc::min {*}$arrivals] $target [llength $taps]]
  }
  set inserted 0
  foreach tap $taps arrival $arrivals lead $leads {
    set early [expr {$target - $lead - $arrival}]
    if {$early <= $balance_tolerance} continue
    set cell ""
    foreach {delay name} $delay_cells {
      if {$delay <= $early - $balance_tolerance / 2} {
        set cell $name
        break
      }
    }
    if {$cell eq ""} continue
    set input [sta::find_pin "[$tap getName]/A"]
    set box   [$tap getBBox]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clkdelay
    incr inserted
  }
  incr added $inserted
  if {!$inserted} break
}
# Branches within a tap
# A tap drives fine gates and leaf buffers whose trees differ in depth:
# on the eight-channel placement a tap's earliest sink came up to
# 0.31 ns before its latest (placement parasitics), and the second
# release run's sinks below the taps spread over 1.32 ns once
# extracted, against the skew budget of 0.5 ns (doc/spec.rst, Core
# clock tree). Each branch whose latest sink is early against its
# tap's latest gets delay cells at its input, by the same table. SRAM
# clock pins keep their lead and set no target.
proc branch_latest {iterm} {
  set inst   [$iterm getInst]
  set output ""
  foreach pin {X GCLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set output [$inst findITerm $pin]
    }
  }
  if {$output eq ""} {
    set pins [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
  } elseif {[$output getNet] eq "NULL"} {
    return -1.0
  } else {
    set pins [tap_sinks [$output getNet]]
  }
  set latest -1.0
  foreach pin $pins {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set branch_added 0
for {set pass 1} {$pass <= 6} {incr pass} {
  estimate_parasitics -placement
  set inserted 0
  foreach tap $taps {
    set loads {}
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} continue
    set latests [lmap iterm $loads { branch_latest $iterm }]
    set target  [tcl::mathfunc::max {*}$latests]
    foreach iterm $loads latest $latests {
      set early [expr {$target - $latest}]
      if {$latest < 0.0 || $early <= $balance_tolerance} continue
      set cell ""
      foreach {delay name} $delay_cells {
        if {$delay <= $early - $balance_tolerance / 2} {
          set cell $name
          break
        }
      }
      if {$cell eq ""} continue
      set inst  [$iterm getInst]
      set input [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set box   [$inst getBBox]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clkdelay
      incr inserted
    }
  }
  incr branch_added $inserted
  if {!$inserted} break
}
utl::info FLW 972 "Branches within taps: $branch_added delay cells"

estimate_parasitics -placement
set arrivals [tap_arrivals $taps]
unset_case_analysis [get_ports test_mode]
utl::info FLW 961 [format "Tap arrivals after balance: %.3f to %.3f ns, %d delay cells" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $added]
