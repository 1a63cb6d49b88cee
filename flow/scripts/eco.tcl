# ------------------------------------------------------------------
# eco.tcl   last timing and routing repairs on the routed design
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SUNDOWNER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/eco.txt w]

# ------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------

# One extraction serves both corners, each read by its own read_spef,
# since a single read leaves the fast corner's hold a few ps off.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc router_markers {} {
  set file $::env(REPORTS_DIR)/5_route_drc.rpt
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc measure {label} {
  global report
  set figures [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set figures setup_$corner [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    dict set figures hold_$corner  [expr {1e9 * [sta::worst_slack_scene $scene min]}]
  }
  dict set figures tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
  dict set figures antennas [check_antennas]
  dict set figures markers [router_markers]
  set line [format "%-8s setup slow %7.3f fast %7.3f  hold slow %7.3f fast %7.3f  tns %8.3f  antenna nets %d  router markers %d" \
    $label [dict get $figures setup_slow] [dict get $figures setup_fast] \
    [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures tns] \
    [dict get $figures antennas] [dict get $figures markers]]
  puts $report $line
  utl::info FLW 940 $line
  return $figures
}

extract_routed $::env(RESULTS_DIR)/5_4_eco_before.spef
set before [measure before]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold_before.txt

set setup_miss [expr {[dict get $before setup_slow] < 0 || [dict get $before setup_fast] < 0}]
set hold_miss  [expr {[dict get $before hold_slow] < 0 || [dict get $before hold_fast] < 0}]
set open_rules [expr {[dict get $before antennas] > 0 || [dict get $before markers] > 0}]

# ------------------------------------------------------------------
# Repair round
# ------------------------------------------------------------------

if {!$setup_miss && !$hold_miss && !$open_rules} {
  puts $report "no timing miss, antenna or router marker on the routed design: the database is kept as routed"
  close $report
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Forwarded clock balance cells stay as the clock tree step set them.
# insert_buffer appended a number to their names there, so they are
# found as the drivers of the host output pads.
foreach port {host_rx_ready host_tx_valid host_tx_data_0 host_tx_data_1 host_tx_data_2 host_tx_data_3} {
  set net [get_nets -of_objects [get_pins u_pad_$port/c2p]]
  set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

# Unchanged cells are locked, so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Routing layers and capacities as in the routing stage
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

global_route -start_incremental
if {$setup_miss || $hold_miss} {
  repair_timing_helper
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Rerouted nets can break the antenna rules again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
source $::env(POST_DETAIL_ROUTE_TCL)

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_routed $::env(RESULTS_DIR)/5_4_eco_after.spef
measure after
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup_after.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold_after.txt
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
