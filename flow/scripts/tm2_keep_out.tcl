# ------------------------------------------------------------------
# tm2_keep_out.tcl   TopMetal2 keep-out beside wide supply lines
# ------------------------------------------------------------------

# The router knows only the 2 um spacing of TopMetal2, and signal wires
# ran 2.3 to 4.3 um beside the 8 um straps for over 50 um, which breaks
# TM2.bR. Obstructions along every supply line wider than 5 um, grown
# by the full 5 um so that no spacing to an obstruction is assumed,
# keep signal wires away from them while routing. They are removed once the wires are drawn, so that neither
# the GDS nor the abstract carries them.
proc tm2_keep_out {action} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer TopMetal2]

  if {$action eq "remove"} {
    set removed 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    utl::info FLW 961 "Removed $removed TopMetal2 keep-outs"
    return $removed
  }

  set wide  [$block micronsToDbu 5.0]
  set reach $wide
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        if {min([$wire getDX], [$wire getDY]) <= $wide} {
          continue
        }
        odb::dbObstruction_create $block $layer \
          [expr {[$wire xMin] - $reach}] [expr {[$wire yMin] - $reach}] \
          [expr {[$wire xMax] + $reach}] [expr {[$wire yMax] + $reach}]
        incr added
      }
    }
  }
  utl::info FLW 960 "Added $added TopMetal2 keep-outs of [$block dbuToMicrons $reach] um beside supply lines"
  return $added
}
