# ------------------------------------------------------------------
# cut_resistance.tcl   via resistance of the kit for extraction
# ------------------------------------------------------------------

# The platform's setRC.tcl sets every via of Metal1 to Metal5 to 2 ohms
# and the TopVias to 0.4 and 0.22 ohms for the placement estimates,
# and the database keeps those values. The kit's technology LEF gives
# 20 ohms for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2. With the
# estimate's values, the ECO's extraction read the worst setup path
# 0.57 ns better than sign-off, whose extraction takes the LEF's. Each
# cut layer gets the LEF's resistance back before extraction.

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
