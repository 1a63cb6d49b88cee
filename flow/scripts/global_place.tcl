# ------------------------------------------------------------------
# global_place.tcl   blockages, clock cluster and scan chains
# ------------------------------------------------------------------

# The legalizer treats a density-limited blockage as a full one and
# fails on every cell inside it. Global placement has already spread the
# cells by density, so each such blockage turns soft for the later steps.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    $blockage setSoft
  }
}

# Read capture registers on the pin side
# An SRAM's read path leaves 1.33 ns after the macro's clock-to-output
# for the wire to its capture registers and the skew (doc/spec.rst,
# timing budgets). Global placement pulls a bank's read capture
# registers towards the read hub below the stacks: on the fourth
# release placement, 14 of bank 7's 64 (the lowest east macro, pins on
# its top edge) lay below the macro and 4 beside its far half. Their
# routed wires go round the macro, and the bypass multiplexers that
# drive them took 1.5 ns at the slow corner, which missed setup by up
# to 0.97 ns before the ECO. Each read capture register or bypass
# multiplexer in the far half of its macro's height, or beyond, moves
# into the pin channel at its own x, within the macro's width, ahead of
# legalization and the scan stitch.
proc pin_side_capture {} {
  set block [ord::get_db_block]
  set inset 12.0
  set moved 0
  foreach macro [$block getInsts] {
    if {![$macro isBlock]} continue
    set name [$macro getName]
    if {![regexp {^(.*/)u_sram/u_macro$} $name -> bank]} continue
    set box    [$macro getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top    [ord::dbu_to_microns [$box yMax]]
    set left   [ord::dbu_to_microns [$box xMin]]
    set right  [ord::dbu_to_microns [$box xMax]]
    set middle [expr {($bottom + $top) / 2}]
    set pins_on_top [expr {[$macro getOrient] eq "MX"}]
    foreach inst [$block getInsts] {
      set cell [$inst getName]
      if {[string first "${bank}read_data" $cell] != 0 && [string first "${bank}u_sram/bypass" $cell] != 0} continue
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      if {$pins_on_top ? $y >= $middle : $y < $middle} continue
      set x [expr {min(max($x, $left), $right - 10.0)}]
      set y [expr {$pins_on_top ? $top + $inset : $bottom - $inset}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      incr moved
    }
  }
  utl::info FLW 977 "Read capture registers and bypass multiplexers moved to their macro's pin side: $moved"
}
pin_side_capture

# Clock cluster first, so that its flops join the chains where they sit
source [file dirname [info script]]/clock_cluster.tcl

# Scan chains
source [file dirname [info script]]/scan_chains.tcl
