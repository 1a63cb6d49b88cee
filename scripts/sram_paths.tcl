# ------------------------------------------------------------------
# sram_paths.tcl   worst SRAM read and SRAM input paths of one corner
# ------------------------------------------------------------------
# A trial reading for the SRAM taps' clock lead: the worst setup slack
# from any SRAM data output (the read path) and the worst hold slack
# into any SRAM input, in the functional mode.
# DESIGN is an .odb; with SPEF the extraction is read, otherwise
# placement parasitics with the tree stage's Metal4 clock wire.
source [file dirname [info script]]/read_design.tcl
set ::clock_tree_built 1
source constraints/func.sdc
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $flow_home/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
}
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
if {![llength $srams]} { error "no SRAM in $design" }
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set inputs  [get_pins -of_objects $srams -filter "direction == input"]
# Slack by pin, since find_timing_paths with get_property crashed here:
# an output pin's worst setup slack is that of the paths through it.
proc worst_of {pins property} {
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} { error "no timed pin for $property in $::design" }
  return [list $worst $worst_pin]
}
lassign [worst_of $outputs slack_max] read_slack read_pin
lassign [worst_of $inputs slack_min] hold_slack hold_pin
puts [format "FIGURE sram_read_setup_slack_%s_ns %.3f" $corner $read_slack]
puts "NOTE worst read path through $read_pin"
puts [format "FIGURE sram_input_hold_slack_%s_ns %.3f" $corner $hold_slack]
puts "NOTE worst input hold at $hold_pin"
