# ------------------------------------------------------------------
# clock_session.tcl   one mode and corner of a clock measurement
# ------------------------------------------------------------------

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/measure/clock"}]
file mkdir $report_dir

# Every mode and corner in a session of its own
# With two corners loaded, a generated clock's latency mixes them, so
# the script runs itself once for each pair and gathers the verdicts.
if {![info exists ::env(MODE)]} {
  set modes   [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift capture"}]
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
  set failed  0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(MODE)   $mode
      set ::env(CORNER) $corner
      set log $report_dir/[file rootname [file tail $measure_script]]_${mode}_$corner.log
      set status [catch {exec openroad -no_init -no_splash -exit $measure_script >& $log}]
      set stream [open $log]
      set lines  [lsearch -all -inline -regexp [split [read $stream] "\n"] {^(FIGURE|NOTE|PASS|FAIL) }]
      close $stream
      if {[llength $lines]} {
        puts [join $lines "\n"]
      }
      if {$status} {
        set failed 1
        if {![llength [lsearch -all -regexp $lines {^FAIL }]]} {
          puts "FAIL $mode $corner did not run, see $log"
        }
      }
    }
  }
  exit $failed
}

# Design, constraints and parasitics
source [file dirname [info script]]/read_design.tcl

set mode     $::env(MODE)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set ::clock_tree_built 1
source $sdc_file

if {[info exists ::env(SPEF_PATTERN)]} {
  set spef_file [format $::env(SPEF_PATTERN) $corner]
  read_spef $spef_file
  set parasitics $spef_file
} elseif {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} elseif {[file extension $design] ne ".odb"} {
  set parasitics "none"
} else {
  source $flow_home/platforms/ihp-sg13g2/setRC.tcl
  # CLOCK_WIRE_LAYER gives clock nets that layer's wire, as the tree
  # stage does (Metal4), in place of the platform's mean clock wire.
  if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  # PARASITICS=global_routing reads the routes of a globally routed
  # database in place of placement wires.
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set parasitics "estimated from [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : {placement}}][expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? ", clock wire on $::env(CLOCK_WIRE_LAYER)" : ""}]"
}
