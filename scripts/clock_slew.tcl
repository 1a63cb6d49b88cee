# ------------------------------------------------------------------
# clock_slew.tcl   slew at every clock-tree pin against the SDC
# ------------------------------------------------------------------

# Clock-path limits as the SDC sets them
# The command is wrapped while the SDC is read, since OpenSTA keeps no
# query for a clock-path transition limit.
rename set_max_transition sdc_set_max_transition
set clock_path_limits {}
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_path_limits [list [lindex $words 0] [lindex $words 1]]
  }
  sdc_set_max_transition {*}$args
}

set measure_script [info script]
source [file dirname $measure_script]/clock_session.tcl

# Limit of each clock, in the session's time unit
set limits [dict create]
foreach entry $clock_path_limits {
  lassign $entry value objects
  set clocks [get_clocks -quiet $objects]
  if {![llength $clocks]} {
    set clocks [all_clocks]
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

# Pins of the clock network
# Pad pins on a port's net face the board, whose load the pads are held
# to by their own limits, so they are left out.
set pins {}
foreach net [sta::find_all_clk_nets] {
  set board_side [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {$board_side && [regexp {^(PAD|COVER)} [[[$iterm getInst] getMaster] getType]]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend pins $pin
  }
}
if {![llength $pins]} {
  error "no clock network in $design"
}

# Without a clock-path limit in the SDC the worst slew is reported and
# nothing is judged. The specification's 150 ps at register clock pins
# (typical corner) is judged by sign-off's clocks group.
if {![llength $clock_path_limits]} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "FIGURE clock_slew_%s_%s_ps %.0f" $mode $corner [expr {1000.0 * $worst}]]
  puts [format "NOTE %s %s: %s sets no set_max_transition -clock_path, so no clock-tree slew limit applies; worst of %d clock-network pins %.3f ns at %s, parasitics %s" \
    $mode $corner $sdc_file [llength $pins] $worst $worst_pin $parasitics]
  exit 0
}

# Slew against the tightest limit of the pin's clocks
set checked 0
set worst   0.0
set over    {}
foreach pin $pins {
  set limit ""
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} {
      set limit [dict get $limits $name]
    }
  }
  if {$limit eq ""} continue
  incr checked
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    lappend over [list $slew $limit [get_full_name $pin]]
  }
}
if {$checked == 0} {
  error "no clock-network pin carries a clock with a limit ([dict keys $limits])"
}

set report_file $report_dir/clock_slew_${mode}_$corner.txt
set stream [open $report_file w]
puts $stream "# clock-network pins over their limit, slew and limit in ns, $mode mode, $corner corner, $design"
foreach entry [lsort -real -decreasing -index 0 $over] {
  puts $stream [format "%7.3f %7.3f  %s" {*}$entry]
}
close $stream

puts [format "FIGURE clock_slew_%s_%s_ps %.0f" $mode $corner [expr {1000.0 * $worst}]]
set limit_text [join [lmap {name value} $limits { format "%s %s ns" $name $value }] ", "]
puts [format "NOTE %s %s: %d clock-network pins checked against %s, parasitics %s" \
  $mode $corner $checked $limit_text $parasitics]
if {[llength $over]} {
  puts [format "FAIL %s %s: %d pins over their limit, listed in %s" $mode $corner [llength $over] $report_file]
  exit 1
}
puts "PASS $mode $corner: every clock-network pin within its limit"
