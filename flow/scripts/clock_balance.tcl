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
# own. The SRAM taps are balanced a lead ahead of the rest, and the
# SRAM pin comes a further leaf level (about 0.14 ns) ahead of the
# registers on its tap, so the read path gains that much and the
# macro's input hold of up to 1.38 ns is eased by the same amount. The
# skew budget (doc/spec.rst, Core clock tree) counts the SRAM pins too.
# A lead of 0.30 ns left the seventh release run's read path 0.802 ns
# of slack once extracted (0.859 ns at the tree stage), but took 0.45 ns
# of the budget at the SRAM pins. A lead of 0.05 ns left 0.643 ns at
# the tree stage (runs/clock_tree.rst, Seventh attempt).
# CLOCK_SRAM_LEAD_NS in the environment sets another lead for a trial.
set sram_lead [expr {[info exists ::env(CLOCK_SRAM_LEAD_NS)] ? $::env(CLOCK_SRAM_LEAD_NS) : 0.05}]
set leads [lmap tap $taps { expr {[has_macro_sink $tap] ? $sram_lead : 0.0} }]

# Delay cells ahead of early taps
# The slow-corner delays of the cells into a 16x buffer's input, with
# the slew of a trunk wire (about 0.1 ns) at their own input, are
# listed below (sg13g2_stdcell_slow_1p08V_125C, cell_rise). Into the
# smaller inputs further down the tree they are shorter. A place that
# is early takes the largest cell that leaves it at least the margin
# before its target, so that no cell makes a new latest sink; the
# smallest step is therefore 0.13 ns plus the margin. Each pass adds
# one cell to every tap that is still early and reads the arrivals
# again.
# test_mode selects core_clk at the sample and host multiplexers, so
# every tap is read on the one clock that reaches all of them.
set_case_analysis 1 [get_ports test_mode]

set ::balance_margin 0.02
set ::group_step     0.13
set ::delay_cells {
  0.72 sg13g2_dlygate4sd3_1
  0.46 sg13g2_dlygate4sd2_1
  0.38 sg13g2_dlygate4sd1_1
  0.17 sg13g2_buf_2
  0.13 sg13g2_buf_16
}
proc delay_cell {early} {
  foreach {delay name} $::delay_cells {
    if {$delay <= $early - $::balance_margin} {
      return $name
    }
  }
  return ""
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
    set cell [delay_cell [expr {$target - $lead - $arrival}]]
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
# clock tree). On a tree built from the seventh release run's
# placement with the earlier balance, whole leaf trees stayed up to
# 0.39 ns early, below taps that were themselves early by less than the
# smallest step. The tree below each tap is therefore
# walked from the tap down, against the one target of the tap balance
# (the latest tap, less the tap's lead). A branch whose latest sink is
# early by more than the smallest step takes delay cells at its input;
# a branch on time is entered and its own branches are judged. Cells go
# only in front of buffers and gates, so that every sink keeps a buffer
# as its driver. SRAM clock pins keep their lead and set no target.
proc branch_output {inst} {
  set output ""
  foreach pin {X GCLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set output [$inst findITerm $pin]
    }
  }
  return $output
}

proc branch_latest {iterm} {
  set inst   [$iterm getInst]
  set output [branch_output $inst]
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

proc balance_branches {net target} {
  set inserted 0
  set early_sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} continue
    set inst   [$iterm getInst]
    set output [branch_output $inst]
    if {$output eq ""} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $target - $arrival >= $::group_step + $::balance_margin} {
        set box [$inst getBBox]
        lappend early_sinks [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $pin]
      }
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    set latest [branch_latest $iterm]
    if {$latest < 0.0} continue
    set cell [delay_cell [expr {$target - $latest}]]
    if {$cell eq ""} {
      incr inserted [balance_branches [$output getNet] $target]
      continue
    }
    set input [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set box   [$inst getBBox]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clkdelay
    incr inserted
  }
  # Sinks on a net that also drives leaf buffers are a buffer's delay
  # ahead of their neighbours. Early ones get a 16x buffer of their
  # own, in groups of at most eight within 100 um, which gives them the
  # neighbours' depth; a group still early takes delay cells in front
  # of that buffer in the next pass.
  if {[llength $early_sinks]} {
    set sta_net [get_nets -of_objects [lindex $early_sinks 0 2]]
    foreach group [split_by_location $early_sinks 8 100.0] {
      set x [expr {([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]) / [llength $group]}]
      set target_net [expr {[llength $group] > 1 ? [list -net $sta_net] : {}}]
      insert_buffer -buffer_cell sg13g2_buf_16 {*}$target_net \
        -load_pins [lmap sink $group { lindex $sink 2 }] -location [list $x $y] -buffer_name clkgroup
      incr inserted
    }
  }
  return $inserted
}

estimate_parasitics -placement
set arrivals [tap_arrivals $taps]
set target   [tcl::mathfunc::max {*}$arrivals]
set branch_added 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set inserted 0
  foreach tap $taps lead $leads {
    incr inserted [balance_branches [[$tap findITerm X] getNet] [expr {$target - $lead}]]
  }
  incr branch_added $inserted
  if {!$inserted} break
  estimate_parasitics -placement
}
utl::info FLW 972 "Branches within taps: $branch_added delay cells"

estimate_parasitics -placement
set arrivals [tap_arrivals $taps]
unset_case_analysis [get_ports test_mode]
utl::info FLW 961 [format "Tap arrivals after balance: %.3f to %.3f ns, %d delay cells" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $added]
