# ------------------------------------------------------------------
# eco.tcl   last timing and routing repairs on the routed design
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# The ECO starts from the routed database. ECO_INPUT names another
# database of the results folder and ECO_ROUNDS another count of rounds
# (a further round on an ECO's own database, for instance).
set ::eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set ::eco_first [expr {$::eco_input eq "5_route.odb"}]
read_db $::env(RESULTS_DIR)/$::eco_input
set ::clock_tree_built 1
read_sdc $::env(SUNDOWNER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco.txt w]

# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] cut_resistance.tcl]
# The spread below the taps is measured in every round. The clock lift
# (clock_lift.tcl) runs only with ECO_CLOCK_LIFT=1 in the environment:
# on the third release route its second round left the spread at
# 0.891 ns and hold 0.461 ns short, after the round's route of the
# trunk nets (runs/clock_tree.rst, Spread balanced on extracted wires).
source [file join [file dirname [info script]] clock_lift.tcl]
source [file join [file dirname [info script]] port_register_clock.tcl]
source [file join [file dirname [info script]] weak_drivers.tcl]
set ::clock_lift_on [expr {[info exists ::env(ECO_CLOCK_LIFT)] && $::env(ECO_CLOCK_LIFT) eq "1"}]

# One extraction serves both corners, each read by its own read_spef,
# since a single read leaves the fast corner's hold a few ps off, from
# a copy scaled to the corner's RC.
define_process_corner -ext_model_index 0 X

# Extraction rewrites every wire in its own order and drops the
# router's patch shapes. The detailed router reads such wires back with
# markers all over the design, so the routed wires are copied first and
# put back once the figures are taken.
proc extract_routed {spef} {
  set block [ord::get_db_block]
  set copies [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set copies [$net getName] $copy
  }
  kit_cut_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [rc_corner_spef $spef $corner]
  }
  return $copies
}

proc restore_wires {copies} {
  set block [ord::get_db_block]
  dict for {name copy} $copies {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
  }
}

proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

# OpenSTA's fanout count crashes once the SPEF is read, so nets with
# more loads than the kit's Liberty limit of 8 are counted here.
proc fanout_over {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}

proc measure {label drc_file} {
  global report
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    dict set figures hold_$corner  [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    dict set figures setup_tns_$corner [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    dict set figures hold_tns_$corner  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]
  }
  set_case_analysis 0 [get_ports test_mode]
  dict set figures spread   [lift_spread]
  unset_case_analysis [get_ports test_mode]
  dict set figures slew     [sta::max_slew_violation_count]
  dict set figures cap      [sta::max_capacitance_violation_count]
  dict set figures fanout   [fanout_over 8]
  dict set figures antennas [check_antennas]
  dict set figures markers  [router_markers $drc_file]
  dict set figures supplies [open_supply_pins]
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%-7s %-5s setup wns %7.3f tns %8.3f  hold wns %7.3f tns %8.3f" $label $corner \
      [dict get $figures setup_$corner] [dict get $figures setup_tns_$corner] \
      [dict get $figures hold_$corner] [dict get $figures hold_tns_$corner]]
  }
  lappend lines [format "%-7s core_clk spread below the taps %.3f ns (slow)" $label [dict get $figures spread]]
  lappend lines [format "%-7s slew %d cap %d fanout %d  antenna nets %d  router markers %d  open supply pins %d" \
    $label [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout] \
    [dict get $figures antennas] [dict get $figures markers] [dict get $figures supplies]]
  foreach line $lines {
    puts $report $line
    utl::info FLW 940 $line
  }
  flush $report
  return $figures
}

# Connections and places of the cells and nets, to find what a repair
# touched. Filler cells are left out, since they are removed and put
# back.
proc placement_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $state
}

proc connection_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# Pins over their slew or capacitance limit, outside the pad cells,
# whose board-side limits sign-off judges by the port's own entry.
proc core_electrical_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] && ![string match u_pad_* $pin]} {
      incr count
    }
  }
  return $count
}

proc reports {label} {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup_$label.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold_$label.txt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_$label.txt
}

set copies [extract_routed $::env(RESULTS_DIR)/5_4_eco_before.spef]
set before [measure before $::env(REPORTS_DIR)/5_route_drc.rpt]
reports before

# ------------------------------------------------------------------
# Clock adjustments, on the extracted tree
# ------------------------------------------------------------------

proc split_by_location {loads span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [split_by_location [lrange $sorted $half end] $span]]
}

proc clock_adjustments {} {
  global report

  # Port registers on the trunk (port_register_clock.tcl)
  lassign [port_register_clock] port_delay_cells port_groups
  puts $report "clock: $port_delay_cells port register delay cells on $port_groups nets"
}

# Slow clock sinks
# Some leaf nets of the tree builder reach sinks up to 500 um from their
# driver, which the routed wire made 347 ps of slew at the typical
# corner against the specification's 150. Register clock pins over the
# slow corner's equivalent get a driver of their own at their centroid,
# in groups within 100 um, as the clock tree step splits its nets. The
# third release run left three pins at 151 to 155 ps typical that read
# 0.186 to 0.190 ns at the slow corner, under the first limit of
# 0.19 ns: the limit is now 0.17 ns (typical over slow was 0.81 on
# those pins), and the check runs in every round, on every clock's
# registers, since repairs and routes change the leaf nets.
set ::sink_slew_limit 0.17

proc slow_clock_sinks {} {
  set slow_sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $::sink_slew_limit} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] \
      [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $pin]
  }
  return $slow_sinks
}

proc drive_slow_sinks {round} {
  global report
  set sink_span  100.0
  set slow_sinks [slow_clock_sinks]
  set sink_drivers 0
  dict for {net loads} $slow_sinks {
    foreach group [split_by_location $loads $sink_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [lmap load $group { lindex $load 2 }] \
        -location [list $x $y] -buffer_name clksink -net_name clksink_net
      incr sink_drivers
    }
  }
  utl::info FLW 955 "Round $round: [dict size $slow_sinks] clock nets with sinks over $::sink_slew_limit ns: $sink_drivers drivers"
  puts $report "round $round clock sinks: $sink_drivers drivers on [dict size $slow_sinks] nets"
}

restore_wires $copies

# ------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------

# Forwarded clock balance cells stay as the clock tree step set them.
# insert_buffer appended a number to their names there, so they are
# found as the drivers of the host output pads.
foreach port {host_rx_ready host_tx_valid host_tx_data_0 host_tx_data_1 host_tx_data_2 host_tx_data_3} {
  set net [get_nets -of_objects [get_pins u_pad_$port/c2p]]
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

# Routing layers as in the routing stage. The routed wires block their
# own tracks in the incremental global route, so the routing stage's
# reserve per layer is not applied on top of them: with it, Metal2 kept
# 367k of the 778k tracks that the wires leave, and the new nets ended
# in congestion (GRT-0116).
# The routing stage's hook would create its clock rule again, which
# the routed database already holds (ODB-1005), so its layer ranges
# and TopMetal2 keep-outs are set here instead.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-TopMetal2 -clock Metal4-Metal5
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] tm2_keep_out.tcl]
tm2_keep_out add
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

# Margins: repair_design leaves room for the detours of the new wires
# (bank 5's read capture outputs came back at 417 fF against 300 after
# the first ECO route), and setup keeps a little over its target.
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN)  0.08
set electrical_margin 20

set drc_file $::env(REPORTS_DIR)/eco_drc.rpt
set route_args [list -output_drc $drc_file -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -or_seed $::env(OR_SEED) -verbose 1]

# A pin that lost its access point beside a new cell stops the router
# (DRT-1231), on a net that the round did not touch. The router names
# one pin a stop: in the fourth release run bank 5's A_DOUT[4], [5],
# [6] and [7] stopped in turn. A second detailed_route in the session
# of the stopped one then held about 1,700 shorts and spacing markers
# all over the core, on nets far from the pin, for 40 iterations. So
# the named pins are written to a list, the ECO stops (FLW-0946), and
# the flow runs it again from the routed database in a new session
# (flow.mk). Each round of that run takes out, with the wires of the
# nets that it touched, those of the nets on the same cell's pins
# within 25 um of each listed pin.
set ::access_list $::env(RESULTS_DIR)/5_4_eco_access.txt
set ::access_again $::env(RESULTS_DIR)/5_4_eco_again
set ::access_pins {}
if {[file exists $::access_list]} {
  set stream [open $::access_list]
  set ::access_pins [lsort -unique [split [string trim [read $stream]]]]
  close $stream
  utl::info FLW 964 "[llength $::access_pins] pins without access point in an earlier run: [join $::access_pins { }]"
}

proc access_neighbour_nets {iterm span} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach [ord::microns_to_dbu $span]
  set nets [list [$iterm getNet]]
  foreach other [[$iterm getInst] getITerms] {
    if {$other eq $iterm || [$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
    set near [$other getBBox]
    set dx [expr {abs(([$near xMin] + [$near xMax]) / 2 - $x)}]
    set dy [expr {abs(([$near yMin] + [$near yMax]) / 2 - $y)}]
    if {$dx <= $reach && $dy <= $reach} {
      lappend nets [$other getNet]
    }
  }
  return $nets
}

# Names of the nets round the listed pins, for the round to take out.
proc access_nets {} {
  set block [ord::get_db_block]
  set names {}
  foreach name $::access_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::warn FLW 965 "Listed pin $name is on no net"
      continue
    }
    foreach net [access_neighbour_nets $iterm 25.0] {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

proc route_with_access_retry {route_args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $::access_list a]
  foreach {match name} $pins {
    puts $stream $name
  }
  close $stream
  close [open $::access_again w]
  utl::error FLW 946 "No access point at [join [lmap {match name} $pins {set name}] { }]: listed for the next run of the ECO"
}

# Drivers over their capacitance limit on the extracted wires get a
# 4x buffer beside the driver pin, which then drives the whole net.
# repair_design sizes and buffers a net from its estimate, a straight
# line between the pins, and left four pins over (second release run):
# SRAM data outputs whose capture cells sat across or beside the
# macro, so that the routed wire went round it (bank 7's A_DOUT[8],
# 132.4 fF against the macro's 64 fF at the slow corner), and a bank
# control flop whose load 500 um away lay beyond the west stack. Beside
# a macro the buffer goes just outside the macro's edge nearest the
# pin. Pad pins are judged by sign-off against their ports' entries,
# and clock nets are the clock adjustments' own.
proc drive_heavy_nets {round} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    if {[string match u_pad_* $name] || [regexp {(^|/)clk|/GCLK$} $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      utl::warn FLW 973 "Capacitance miss on $name: pin not found, left to repair_design"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    set inst  [$iterm getInst]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    if {![llength $loads]} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst isBlock]} {
      set outline [$inst getBBox]
      set top    [ord::dbu_to_microns [$outline yMax]]
      set bottom [ord::dbu_to_microns [$outline yMin]]
      set y [expr {$top - $y < $y - $bottom ? $top + 2.0 : $bottom - 6.0}]
    }
    incr count
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list $x $y] -buffer_name eco_drive_${round}_$count -net_name eco_drive_net_${round}_$count
    utl::info FLW 974 [format "Round %d: %s over its capacitance limit, a 4x buffer at (%.1f, %.1f) for %d loads" \
      $round $name $x $y [llength $loads]]
  }
  return $count
}

# Core nets over the kit's Liberty fanout limit of 8 have their loads
# split by location into groups of at most 8, each behind a 4x buffer
# at the group's centre, until the driver keeps the limit. In the sixth
# release run two SRAM input channel mouths drove 15 group buffers
# each, through a wire buffer that repair had added, since the SRAM
# input trees buffered all of a channel's groups from one mouth buffer.
# Antenna diodes count as capacitance and not as fanout, as at
# sign-off, and stay on the net. Pads and macros are judged against
# their own entries, and nets that reach a clock pin are the tree's.
proc fanout_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match -nocase *antenna* [$master getName]]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

proc core_fanout_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} continue
    if {[llength [fanout_loads $net]] > $limit} {
      lappend nets $net
    }
  }
  return $nets
}

proc split_high_fanout {round} {
  set limit 8
  set count 0
  foreach net [core_fanout_nets $limit] {
    set name  [$net getName]
    set total [llength [fanout_loads $net]]
    set loads {}
    foreach iterm [fanout_loads $net] {
      set box [$iterm getBBox]
      lappend loads [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    while {[llength $loads] > $limit} {
      set groups [expr {min($limit, ([llength $loads] + $limit - 1) / $limit)}]
      set xs [lmap load $loads { lindex $load 0 }]
      set ys [lmap load $loads { lindex $load 1 }]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
      set size [expr {([llength $sorted] + $groups - 1) / $groups}]
      set next {}
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lrange $sorted $first [expr {$first + $size - 1}]]
        if {[llength $group] == 1} {
          lappend next [lindex $group 0]
          continue
        }
        set x [expr {([tcl::mathfunc::min {*}[lmap load $group { lindex $load 0 }]] + [tcl::mathfunc::max {*}[lmap load $group { lindex $load 0 }]]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}[lmap load $group { lindex $load 1 }]] + [tcl::mathfunc::max {*}[lmap load $group { lindex $load 1 }]]) / 2}]
        incr count
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $group 0 2]] \
          -load_pins [lmap load $group { lindex $load 2 }] -location [list $x $y] \
          -buffer_name eco_fanout_${round}_$count -net_name eco_fanout_net_${round}_$count]
        lappend next [list $x $y [get_pins [get_full_name $buffer]/A]]
      }
      set loads $next
    }
    utl::info FLW 967 [format "Round %d: %s drove %d loads, split into groups of at most %d" $round $name $total $limit]
  }
  return $count
}

# Weak drivers on the failing setup paths take the next larger cell of
# their footprint. In the fifth release run's second round repair_timing
# left channel-free packet unit paths 0.15 ns short, through 1x buffers
# and NAND gates that drive long wires (0.75 and 0.86 ns a stage), and
# changed only the pins of one gate. A stage of 0.35 ns or more on an
# output pin of a cell of drive 1 or 2 is resized; its footprint keeps
# the pins, and the legalization moves it where it grows.
proc size_weak_drivers {round} {
  set resized [size_weak_drivers_on 0.0 0.35 {-group_path_count 100 -endpoint_path_count 1}]
  dict for {inst change} $resized {
    lassign $change old bigger delay
    utl::info FLW 966 [format "Round %d: %s (%s, %.2f ns) resized to %s" $round $inst $old $delay $bigger]
  }
  return [dict size $resized]
}

# One round: repair on the extracted parasitics, legalize the new and
# resized cells only, take out the wires of every net whose pins
# changed or moved, and route those nets again. The clock nets with a
# non-default rule are routed afresh in every round: where the detailed
# router repaired such a net in place, it left 92 trunk nets open, with
# a segment missing behind a single-point path.
proc eco_round {round placed_before connected_before} {
  global block report route_args electrical_margin

  drive_heavy_nets $round
  split_high_fanout $round
  size_weak_drivers $round
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -verbose
  repair_timing_helper

  # Hold misses left by repair_timing (RSZ-0064) get a delay cell at the
  # endpoint, where setup has room for it. find_timing_paths with
  # get_property crashed here, so the endpoints are read by pin.
  set hold_cell sg13g2_dlygate4sd3_1
  set hold_buffers 0
  set endpoints [concat [all_registers -data_pins] \
    [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]]
  foreach pin $endpoints {
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= 0.0 || $setup < 1.0} {
      continue
    }
    incr hold_buffers
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -buffer_name eco_hold_${round}_$hold_buffers -net_name eco_hold_net_${round}_$hold_buffers
  }
  utl::info FLW 945 "Round $round: $hold_buffers delay cells at hold endpoints"

  # Cells that kept their master and place are locked, so that only new
  # and resized cells move in legalization.
  set changed_cells {}
  set locked {}
  set cells_after 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    incr cells_after
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      lappend changed_cells $name
    } elseif {[lindex [dict get $placed_before $name] 2] ne [[$inst getMaster] getName]} {
      lappend changed_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set new_cells 0
  foreach name $changed_cells {
    if {![dict exists $placed_before $name]} {
      incr new_cells
    }
  }
  set removed_cells [expr {[dict size $placed_before] + $new_cells - $cells_after}]

  remove_fillers
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Wires of every net whose pins changed or moved are taken out, so
  # that the detailed router connects them afresh. Every other wire
  # stays and the router keeps it in its first passes.
  set placed_after [placement_state]
  set moved_cells {}
  dict for {name place} $placed_after {
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $place} {
      lappend moved_cells $name
    }
  }
  set rewired {}
  dict for {name pins} [connection_state] {
    if {![dict exists $connected_before $name] || [dict get $connected_before $name] ne $pins} {
      dict set rewired $name 1
    }
  }
  foreach name $moved_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rewired [$net getName] 1
      }
    }
  }
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rewired [$net getName] 1
      incr rule_nets
    }
  }
  set access_count 0
  foreach name [access_nets] {
    if {![dict exists $rewired $name]} {
      dict set rewired $name 1
      incr access_count
    }
  }

  set destroyed 0
  foreach name [dict keys $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set line [format "round %d changes: %d new or resized cells, %d removed, %d moved, %d nets rewired (%d with a clock rule, %d beside pins without access point), %d wires removed" \
    $round [llength $changed_cells] $removed_cells [llength $moved_cells] [dict size $rewired] $rule_nets $access_count $destroyed]
  puts $report $line
  utl::info FLW 941 $line

  global_route -end_incremental -verbose

  route_with_access_retry $route_args

  # Rerouted nets can break the antenna rules again. In the first run
  # of these rounds each repair and route left a few new nets over the
  # rule (16, 3, then 1), at 10 to 15 minutes a pass, so the diodes are
  # placed with a margin of 20% on the ratio.
  for {set pass 0} {$pass < 5 && [check_antennas] > 0} {incr pass} {
    repair_antennas -ratio_margin 20
    route_with_access_retry $route_args
  }
}

# Round one, then further rounds on the extraction of the one before
# while timing or the electrical limits still miss, up to three: on the
# fifth release run's ECO database a third round with the weak-driver
# sizing met setup that two rounds had left at -0.149 ns.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
for {set round 1} {$round <= $rounds} {incr round} {
  set placed_before    [placement_state]
  set connected_before [connection_state]
  global_route -start_incremental
  if {$round == 1 && $::eco_first} {
    clock_adjustments
  }
  drive_slow_sinks $round
  if {$::clock_lift_on} {
    lassign [clock_lift $round] spread_before spread_after lift_cells
    puts $report [format "round %d clock lift: %d delay cells, spread %.3f to %.3f ns (slow, new nets without wire)" \
      $round $lift_cells $spread_before $spread_after]
  }
  eco_round $round $placed_before $connected_before
  set copies [extract_routed $::env(RESULTS_DIR)/5_4_eco_round$round.spef]
  set after [measure round$round $drc_file]
  reports round$round
  restore_wires $copies
  set misses [expr {[core_electrical_misses] + [dict size [slow_clock_sinks]] + [llength [core_fanout_nets 8]]}]
  # With the lift on, the spread counts as a miss above the skew budget
  # less a margin for the last route and the sign-off extraction.
  if {$::clock_lift_on && [dict get $after spread] > $::lift_spread_limit_ns} {
    incr misses
  }
  set timing_met 1
  foreach corner $::env(CORNERS) {
    if {[dict get $after setup_$corner] < 0.0 || [dict get $after hold_$corner] < 0.0} {
      set timing_met 0
    }
  }
  utl::info FLW 956 "Round $round: timing [expr {$timing_met ? {met} : {missed}}], $misses core pins or clock nets over their slew or capacitance limit[expr {$::clock_lift_on ? { or a spread over the lift's limit} : {}}], [dict get $after antennas] antenna nets"
  if {$timing_met && $misses == 0 && [dict get $after antennas] == 0} {
    break
  }
}
tm2_keep_out remove

filler_placement $::env(FILL_CELLS)
global_connect

# global_connect passes over dont_touch cells, such as the clock tree
# step's delay cells before the host output pads, so their supply pins
# are joined to the net of the same name here.
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set supply [$block findNet $pin]
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL" || $supply eq "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $supply
    $inst setDoNotTouch $held
    incr joined
  }
}
utl::info FLW 944 "$joined supply pins of dont_touch cells joined"
check_placement

# Extraction drops the router's patch shapes, so the database and DEF
# are written ahead of it.
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def

# A path of a single point, with no segment or via, is where the router
# lost a wire of a non-default-rule net in the release run (92 trunk
# nets open). Such paths are counted in the written DEF.
proc point_paths {def} {
  set stream [open $def]
  set count 0
  set nets {}
  set net ""
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} continue
    if {[regexp {^END NETS} $line]} break
    regexp {^\s*- (\S+)} $line -> net
    if {[regexp {^\s*(NEW|\+ ROUTED)\s+\S+(\s+TAPER)?\s+\(\s*-?\d+\s+-?\d+(\s+-?\d+)?\s*\)\s*;?\s*$} $line]} {
      incr count
      dict set nets $net 1
    }
  }
  close $stream
  return [list $count [dict size $nets]]
}
lassign [point_paths $::env(RESULTS_DIR)/5_4_eco.def] point_count point_nets
puts $report "single-point paths: $point_count on $point_nets nets"

set copies [extract_routed $::env(RESULTS_DIR)/5_4_eco_after.spef]
set after [measure after $drc_file]
reports after
close $report

if {$point_count > 0} {
  utl::error FLW 949 "$point_count single-point wire paths on $point_nets nets after the ECO"
}
if {[dict get $after supplies] > 0} {
  utl::error FLW 942 "[dict get $after supplies] supply pins on no net after the ECO"
}
if {[dict get $after markers] > 0} {
  utl::error FLW 943 "[dict get $after markers] router markers after the ECO"
}
if {[dict get $after antennas] > 0} {
  utl::error FLW 948 "[dict get $after antennas] nets break the antenna rules after the ECO"
}
