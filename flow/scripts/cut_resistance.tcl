# ------------------------------------------------------------------
# cut_resistance.tcl   via resistance and RC corners for extraction
# ------------------------------------------------------------------

# The platform's setRC.tcl sets every via of Metal1 to Metal5 to 2 ohms
# and the TopVias to 0.4 and 0.22 ohms for the placement estimates,
# and the database keeps those values. The kit's technology LEF gives
# 20 ohms for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2, and
# sign-off's extraction takes the LEF's. Each cut layer gets the LEF's
# resistance back before extraction, so that both extract from the
# same data. (On the routed database of the release run, the ECO's
# figures before repair were the same to the picosecond with either
# set of values.)

proc kit_cut_resistance {} {
  set stream [open $::env(TECH_LEF)]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set count 0
  set name ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set cut 0
    } elseif {$name ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$name ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        utl::error FLW 951 "Cut layer $name of the technology LEF is not in the database"
      }
      $layer setResistance $ohms
      utl::info FLW 952 "Cut layer $name: [format %.2f $ohms] ohms from the technology LEF"
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 950 "No cut layer resistance read from $::env(TECH_LEF)"
  }
  return $count
}

# RC corners
# Sign-off times the slow corner with maximum RC and the fast corner
# with minimum RC. The kit has one set of extraction rules, which is
# nominal, and sign-off's SPEF of the slow corner carries a capacitance
# unit of 1.12 pF and that of the fast corner 0.88 pF, so the wire
# capacitance is 12% over and under nominal. Each corner's copy of an
# extracted SPEF is scaled the same way through its unit, so that the
# flow repairs against the same wires that sign-off times.
set ::rc_corner_scale [dict create slow 1.12 typ 1.0 fast 0.88]

proc rc_corner_spef {spef corner} {
  if {![dict exists $::rc_corner_scale $corner]} {
    utl::error FLW 957 "No RC corner for the corner $corner"
  }
  set scale [dict get $::rc_corner_scale $corner]
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
    utl::error FLW 958 "$spef has no capacitance unit of 1 PF to scale"
  }
  set scaled [file rootname $spef]_$corner.spef
  set stream [open $scaled w]
  puts -nonewline $stream $text
  close $stream
  return $scaled
}
