# ------------------------------------------------------------------
# clock_insertion.tcl   core clock latency from the pad to every sink
# ------------------------------------------------------------------

set measure_script [info script]
source [file dirname $measure_script]/clock_session.tcl

set clock_name core_clk
set limit_ns   [expr {[info exists ::env(LIMIT_NS)] ? $::env(LIMIT_NS) : 3.5}]

# Sinks: register clock pins and SRAM clock pins
# The SRAM's A_CLK may be counted among the registers as well.
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set sinks [concat [all_registers -clock_pins] \
                  [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK || lib_pin_name == A_BIST_CLK"]]

# Latency of the rising edge
# The clock is created on the pad's pin at time zero, so the late rise
# arrival at a sink is its insertion delay. A sink on an inverted branch
# would read at least half a period and fail.
set found [dict create]
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {$clock_name ni $clocks} continue
  dict set found [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set latencies [lmap {name latency} $found { list $latency $name }]
if {![llength $latencies]} {
  error "no sink of $clock_name in $design"
}
set latencies [lsort -real -decreasing -index 0 $latencies]

set report_file $report_dir/insertion_${mode}_$corner.txt
set stream [open $report_file w]
puts $stream "# $clock_name latency in ns, $mode mode, $corner corner, $design"
foreach entry $latencies {
  puts $stream [format "%8.3f  %s" {*}$entry]
}
close $stream

lassign [lindex $latencies 0] latest latest_pin
lassign [lindex $latencies end] earliest earliest_pin
puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $mode $corner $latest]
puts [format "NOTE %s %s: %d sinks, %.3f to %.3f ns, latest %s, parasitics %s" \
  $mode $corner [llength $latencies] $earliest $latest $latest_pin $parasitics]

# Spread below the taps
# The root gates' enable flops sit in the clock-control cluster, ahead
# of the tree, so the skew budget leaves them out.
set tree_latencies {}
foreach entry $latencies {
  set inst [[sta::sta_to_db_pin [sta::find_pin [lindex $entry 1]]] getInst]
  if {[odb::dbBoolProperty_find $inst clock_cluster] eq "NULL"} {
    lappend tree_latencies [lindex $entry 0]
  }
}
set spread [expr {[lindex $tree_latencies 0] - [lindex $tree_latencies end]}]
puts [format "FIGURE clock_spread_%s_%s_ns %.3f" $mode $corner $spread]
puts [format "NOTE %s %s: %d sinks below the taps, %.3f to %.3f ns" $mode $corner \
  [llength $tree_latencies] [lindex $tree_latencies end] [lindex $tree_latencies 0]]
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT_NS)] ? $::env(SPREAD_LIMIT_NS) : 0.5}]
# Both limits are judged before the script stops, so that a spread miss
# does not hide an insertion miss at the same corner.
set failed 0
if {$corner eq "slow" && $spread > $spread_limit} {
  puts [format "FAIL %s %s: arrival spread %.3f ns over the skew budget of %.2f ns" \
    $mode $corner $spread $spread_limit]
  set failed 1
}
if {$latest > $limit_ns} {
  set over 0
  foreach entry $latencies {
    if {[lindex $entry 0] > $limit_ns} { incr over }
  }
  puts [format "FAIL %s %s: %d sinks over %.2f ns, listed in %s" $mode $corner $over $limit_ns $report_file]
  set failed 1
}
if {$failed} { exit 1 }
puts [format "PASS %s %s: every sink within %.2f ns" $mode $corner $limit_ns]
