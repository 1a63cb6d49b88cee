# ------------------------------------------------------------------
# clock_lift.tcl   delay at early clock branches, on extracted wires
# ------------------------------------------------------------------

# The clock tree step balances the taps and the branches within them
# on placement parasitics. Once routed and extracted, the third release
# run's core_clk sinks below the taps spread over 0.711 ns at the slow
# corner (2.768 to 3.479 ns), against the skew budget of 0.5 ns
# (doc/spec.rst, Core clock tree): channel 4 and 5's code windows, some
# dump units and the SRAM clock pins came early, the read hub's
# response registers and the bank read capture registers late. Here
# the branches whose sinks all come early get delay cells at their
# input, on the extracted arrivals, until every sink lies within
# ::lift_spread_ns of the latest. A branch is lifted at the highest
# buffer or clock gate below which every sink has room under the
# latest arrival; where no such branch holds an early sink, the sink
# gets a cell of its own. No sink is lifted past the latest, so the
# insertion does not grow. The ECO calls it only with ECO_CLOCK_LIFT=1
# (see eco.tcl).

# The lift aims 0.1 ns inside the budget, for the wires of the new
# cells and the round's route; a round that ends with more than
# ::lift_spread_limit_ns measured counts as a miss. Branches stay
# ::lift_ceiling_gap under the latest sink, and an earliest sink within
# ::lift_tolerance of the floor is left.
set ::lift_spread_ns       0.40
set ::lift_spread_limit_ns 0.47
set ::lift_ceiling_gap     0.03
set ::lift_tolerance       0.03

# A 2x buffer inserted beside a clock buffer's input or a register's
# clock pin lifted its branch by 0.02 to 0.20 ns at the slow corner on
# the third release run's extracted tree (0.07 to 0.13 ns mostly), with
# the new net still without wire. A branch takes one only where its
# latest sink has 0.20 ns of room, and takes more in later passes where
# still early: with a room of 0.13 ns, a trial lifted channel 4's dump
# registers 0.05 ns past the latest.
set ::lift_cell     sg13g2_buf_2
set ::lift_room_ns  0.20

# core_clk sinks in the functional mode, outside the clock-control
# cluster, with their slow-corner arrival.
proc lift_sink_arrivals {} {
  set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
  set pins  [concat [all_registers -clock_pins] \
                    [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]]
  set arrivals [dict create]
  foreach pin $pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"core_clk" ni $clocks} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[odb::dbBoolProperty_find [$iterm getInst] clock_cluster] ne "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# The clock input of a buffer or clock gate that may take a delay cell
proc lift_input {inst} {
  if {[odb::dbBoolProperty_find $inst clock_cluster] ne "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [$inst findITerm A]
  }
  if {[string match sg13g2_*lgcp_* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

# The driving instance of the net on an input pin
proc lift_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# One pass: the tree above the sinks, each node's earliest and latest
# sink, and the cells to insert, from the roots down. The floor and
# the ceiling stay those of the first pass.
proc lift_pass {pass floor ceiling} {
  set arrivals [lift_sink_arrivals]
  set values   [dict values $arrivals]
  set latest   [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]

  # Nodes are lifting points: a buffer or gate instance name, or a sink
  # pin name. Each keeps its earliest and latest sink and its children.
  set lows     [dict create]
  set highs    [dict create]
  set children [dict create]
  set parent   [dict create]
  set inputs   [dict create]
  dict for {name arrival} $arrivals {
    set node "pin:$name"
    dict set lows  $node $arrival
    dict set highs $node $arrival
    dict set inputs $node $name
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    while 1 {
      set driver [lift_driver $iterm]
      if {$driver eq ""} break
      set input [lift_input $driver]
      if {$input eq ""} {
        dict set parent $node ""
        break
      }
      set up "inst:[$driver getName]"
      if {![dict exists $parent $node]} {
        dict set parent $node $up
        dict lappend children $up $node
      }
      if {![dict exists $lows $up] || $arrival < [dict get $lows $up]} {
        dict set lows $up $arrival
      }
      if {![dict exists $highs $up] || $arrival > [dict get $highs $up]} {
        dict set highs $up $arrival
      }
      dict set inputs $up "[$driver getName]/[[$input getMTerm] getName]"
      set node  $up
      set iterm $input
    }
    if {![dict exists $parent $node]} {
      dict set parent $node ""
    }
  }
  set roots {}
  dict for {node up} $parent {
    if {$up eq ""} {
      lappend roots $node
    }
  }

  # From the roots down: the first node whose sinks all have room for
  # a cell that brings its earliest sink up to the floor takes it.
  set plan {}
  set stack $roots
  while {[llength $stack]} {
    set node  [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set need  [expr {$floor - [dict get $lows $node]}]
    if {$need <= $::lift_tolerance} continue
    set room  [expr {$ceiling - [dict get $highs $node]}]
    if {$room >= $::lift_room_ns} {
      lappend plan [list $node $::lift_cell $need]
    } elseif {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
    }
  }

  # The lift that the cells of the pass before gave their branches
  set lifts {}
  foreach {node low} $::lift_previous {
    if {[dict exists $lows $node]} {
      lappend lifts [expr {[dict get $lows $node] - $low}]
    }
  }
  if {[llength $lifts]} {
    utl::info FLW 976 [format "Clock lift pass %d: cells of the pass before lifted their branches %.3f to %.3f ns" \
      $pass [tcl::mathfunc::min {*}$lifts] [tcl::mathfunc::max {*}$lifts]]
  }
  set ::lift_previous {}
  foreach entry $plan {
    lappend ::lift_previous [lindex $entry 0] [dict get $lows [lindex $entry 0]]
  }

  set inserted 0
  foreach entry $plan {
    lassign $entry node cell need
    set pin  [sta::find_pin [dict get $inputs $node]]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set box  [$inst getBBox]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name clklift -net_name clklift_net
    incr inserted
  }
  utl::info FLW 975 [format "Clock lift pass %d: %d sinks, %.3f to %.3f ns (spread %.3f), floor %.3f: %d delay cells" \
    $pass [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}] $floor $inserted]
  return $inserted
}

proc lift_spread {} {
  set arrivals [dict values [lift_sink_arrivals]]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Passes until no branch is early, each reading the arrivals again with
# the cells of the pass before. The functional mode holds test_mode
# low, as the spread is judged there.
proc clock_lift {round} {
  set_case_analysis 0 [get_ports test_mode]
  set arrivals [dict values [lift_sink_arrivals]]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set before   [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  set floor    [expr {$latest - $::lift_spread_ns}]
  set ceiling  [expr {$latest - $::lift_ceiling_gap}]
  set total 0
  set ::lift_previous {}
  for {set pass 1} {$pass <= 6} {incr pass} {
    set inserted [lift_pass $pass $floor $ceiling]
    incr total $inserted
    if {!$inserted} break
  }
  set after [lift_spread]
  unset_case_analysis [get_ports test_mode]
  return [list $before $after $total]
}
