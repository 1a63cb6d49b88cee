# ------------------------------------------------------------------
# pad_abutment.tcl   supply pads keep an IO filler to each neighbour
# ------------------------------------------------------------------

# Some of the kit's supply pads break its rules where they abut another
# pad, and an IO filler between them clears that. The floorplan stops
# when a supply pad touches any pad other than a filler.
if {[info exists ::env(DESIGN)]} {
  read_db $::env(DESIGN)
}
set block   [ord::get_db_block]
set pads    [list]
set abutted [list]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] && $type ne "PAD_SPACER"} {
    lappend pads $inst
  }
}
foreach inst $pads {
  if {[[$inst getMaster] getType] ne "PAD_POWER"} {
    continue
  }
  set box [$inst getBBox]
  foreach other $pads {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] <= [$near xMax] && [$near xMin] <= [$box xMax] &&
        [$box yMin] <= [$near yMax] && [$near yMin] <= [$box yMax]} {
      lappend abutted "[$inst getName]/[$other getName]"
    }
  }
}
if {[llength $abutted] > 0} {
  utl::error FLW 962 "Supply pads abut other pads without an IO filler: [join $abutted {, }]"
}
utl::info FLW 963 "[llength $pads] pads, no supply pad abuts another pad"
