# ------------------------------------------------------------------
# pre_cts.tcl   core clock trunks, taps and fine-gate placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_output {inst} {
  foreach pin {GCLK X} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL"}]
}

proc in_cluster {inst} {
  return [expr {[odb::dbBoolProperty_find $inst clock_cluster] ne "NULL"}]
}

# ------------------------------------------------------------------
# Clock-control cluster
# ------------------------------------------------------------------

# The tree builder moves clock gates and multiplexers towards their
# sinks, which puts the root gates a millimetre from the pad and adds
# a long trunk ahead of every gated branch. Firm cells stay put.
set cluster {}
foreach inst [$block getInsts] {
  if {[in_cluster $inst]} {
    $inst setPlacementStatus FIRM
    lappend cluster $inst
  }
}
if {![llength $cluster]} {
  utl::error FLW 931 "No clock cluster cells in the placed design"
}
utl::info FLW 933 "Clock cluster: [llength $cluster] cells held"

# ------------------------------------------------------------------
# Macro keep-out for clock cells and their wires
# ------------------------------------------------------------------

# The SRAMs block Metal1 to Metal4, so a clock wire that crosses one
# upright goes round it. The second release run's latest sinks, bank
# 7's read capture registers at 3.99 ns (slow, extracted), sat behind
# a fine gate that the centre of its registers had put below bank 7
# while three quarters of them sat in the channel above, and behind a
# tap below bank 7 that hung from the rib above it. Placement
# parasitics see neither detour, so the balance could not allow for
# them.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# The centre of a list of points (x y ...).
proc centre {loads} {
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  return [list $x $y]
}

# The macro whose outline holds a point, or an empty list.
proc macro_at {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Whether an upright wire at x from y0 to y1 crosses a macro.
proc crosses_macro {x y0 y1} {
  set low  [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $high > $by0 && $low < $by1} {
      return 1
    }
  }
  return 0
}

# A point for a clock cell that drives the given points (x y ...): the
# centre of the points, or, where that falls on a macro, the centre of
# the points on the macro's side that holds more of them, kept clear
# of the macro's edge.
proc clear_centre {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set box [macro_at $x $y]
  if {![llength $box]} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set middle [expr {($y0 + $y1) / 2.0}]
  set above  {}
  set below  {}
  foreach point $points {
    if {[lindex $point 1] >= $middle} {
      lappend above $point
    } else {
      lappend below $point
    }
  }
  set upper [expr {[llength $above] >= [llength $below]}]
  set side  [expr {$upper ? $above : $below}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $side { lindex $point 0 }]] / [llength $side]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $side { lindex $point 1 }]] / [llength $side]}]
  if {[llength [macro_at $x $y]]} {
    set y [expr {$upper ? $y1 + 2.0 : $y0 - 6.0}]
  }
  incr ::cleared
  return [list $x $y]
}
set ::cleared 0

# ------------------------------------------------------------------
# Fine gates at their sinks
# ------------------------------------------------------------------

# Global placement leaves a fine gate beside the logic of its enable,
# up to 800 um from its registers, and its leaf tree then starts from
# there. Each gate moves to the centre of its own sinks. A gate whose
# sinks lie on both sides of a macro gets a twin for the far side, with
# the same inputs, so that no leaf wire goes round the macro.
proc split_at_macro {loads} {
  lassign [centre $loads] x y
  set box [macro_at $x $y]
  if {![llength $box]} {
    return [list $loads]
  }
  set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
  set above {}
  set below {}
  foreach load $loads {
    if {[lindex $load 1] >= $middle} {
      lappend above $load
    } else {
      lappend below $load
    }
  }
  return [lsearch -all -inline -not -exact [list $above $below] {}]
}

proc twin_gate {inst iterms} {
  set block [ord::get_db_block]
  set name  "[$inst getName]_twin"
  set twin  [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set old_net [[$inst findITerm GCLK] getNet]
  set net [odb::dbNet_create $block "${name}_gclk"]
  $net setSigType [$old_net getSigType]
  [$twin findITerm GCLK] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $twin
}

set fine_gates {}
set twins 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [in_cluster $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [pin_location $iterm] [list $iterm]]
    }
  }
  if {![llength $loads]} continue
  set groups [split_at_macro $loads]
  set gates  [list $inst]
  if {[llength $groups] == 2} {
    lappend gates [twin_gate $inst [lmap load [lindex $groups 1] { lindex $load 2 }]]
    incr twins
  }
  foreach gate $gates group $groups {
    lassign [clear_centre $group] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    lappend fine_gates $gate
  }
}
utl::info FLW 940 "Fine clock gates placed at their sinks: [llength $fine_gates], $twins of them twins for the far side of a macro, $::cleared moved off a macro"

# ------------------------------------------------------------------
# Tap groups
# ------------------------------------------------------------------

# Sinks of one cluster output are split by location into groups of at
# most tap_span (width plus height), fine-gate clock pins apart from
# register and SRAM clock pins, since the gate adds its own delay.
proc split_by_span {loads span} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_by_span [lrange $sorted 0 [expr {$half - 1}]] $span] \
                 [split_by_span [lrange $sorted $half end] $span]]
}

proc load_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insert_buffer appends a number to the name that it is given, so the
# new buffer is found as the driver of one of its loads.
proc driver_of {pin} {
  return [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
}

# ------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------

# Clock nets route on Metal4 and Metal5 (global_route.tcl), so the
# tree is built and balanced with their wire model, not the platform's
# mean clock wire, which has four times the resistance.
set_wire_rc -clock -layer Metal4

# Each cluster output drives a trunk that runs north from the cluster
# with a repeater every trunk_pitch. At each repeater a rib runs east
# and west with repeaters at the same pitch, and each tap hangs from
# the nearest rib repeater. A 16x driver beside the cluster output
# takes the trunk, since the gates have one size only.
set tap_span    300.0
set ::trunk_pitch 800.0
set ::clock_cell  sg13g2_buf_16
set ::max_fanout  8

set leaf_nets    {}
set tap_count    0
set ::detoured   0
set ::repeaters    0

# Buffer at one point for a list of load pins, in groups that keep
# the Liberty fanout limit. Returns the input pin of the buffer. The
# pins that carry the trunk or a rib on (through) stay on the first
# level, and an extra buffer takes only as many taps as bring the
# count within the limit, so that no later tap waits for another
# level. (With 18 taps moved off a macro's far side, the bank gate's
# trunk base held nine loads, and the whole trunk above it gained a
# level: 0.18 ns at every bank capture register. Held to eight, it
# drove 0.58 pF and still cost 0.08 ns.)
proc drive_at {pins x y {through {}} {apart 0}} {
  set ahead {}
  set behind {}
  foreach pin $pins {
    if {$pin in $through} {
      lappend behind $pin
    } else {
      lappend ahead $pin
    }
  }
  # On the trunk (apart), the taps beside it hang from a buffer of
  # their own, which keeps their wires off the path to the far ribs.
  if {$apart && [llength $ahead] && [llength $behind]} {
    set ahead [list [drive_at $ahead $x $y]]
  }
  set pins [concat $ahead $behind]
  while {[llength $pins] > $::max_fanout} {
    set take  [expr {min($::max_fanout, [llength $pins] - $::max_fanout + 1)}]
    set group [lrange $pins 0 [expr {$take - 1}]]
    set pins  [lrange $pins $take end]
    insert_buffer -buffer_cell $::clock_cell -net [get_nets -of_objects [lindex $group 0]] \
      -load_pins $group -location [list $x $y] -buffer_name clktrunk
    lappend pins [sta::find_pin "[[driver_of [lindex $group 0]] getName]/A"]
    incr ::repeaters
  }
  insert_buffer -buffer_cell $::clock_cell -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list $x $y] -buffer_name clktrunk
  incr ::repeaters
  return [sta::find_pin "[[driver_of [lindex $pins 0]] getName]/A"]
}

# Repeaters on the way from a driver point to a load pin, horizontal
# leg first. Returns the pin that the driver point then connects.
proc repeat_towards {pin x y from_x from_y} {
  set dx     [expr {abs($x - $from_x)}]
  set length [expr {$dx + abs($y - $from_y)}]
  set steps  [expr {int($length / $::trunk_pitch)}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / ($steps + 1)}]
    if {$along <= $dx} {
      set px [expr {$from_x + ($x > $from_x ? $along : -$along)}]
      set py $from_y
    } else {
      set px $x
      set py [expr {$from_y + ($y > $from_y ? 1 : -1) * ($along - $dx)}]
    }
    set pin [drive_at [list $pin] $px $py]
  }
  return $pin
}

set roots {}
foreach inst $cluster {
  set output [clock_output $inst]
  if {$output ne ""} {
    lappend roots $output
  }
}
set clock_pad [$block findInst u_pad_core_clk]
lappend roots [$clock_pad findITerm p2c]

foreach root $roots {
  set net [$root getNet]
  if {$net eq "NULL"} continue
  lassign [pin_location $root] root_x root_y
  set root_y [expr {max($root_y, [um [$core yMin]])}]

  # Loads by kind
  set gated {}
  set plain {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [in_cluster [$iterm getInst]]} continue
    set load [concat [pin_location $iterm] [list [load_pin $iterm]]]
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gated $load
    } else {
      lappend plain $load
    }
  }
  if {![llength $gated] && ![llength $plain]} continue

  # Taps, each assigned to a trunk level, a side and a rib step
  set points [dict create]
  foreach kind {gated plain} {
    if {![llength [set $kind]]} continue
    set groups {}
    foreach group [split_by_span [set $kind] $tap_span] {
      lappend groups {*}[split_at_macro $group]
    }
    foreach group $groups {
      lassign [clear_centre $group] x y
      set pins [lmap load $group { lindex $load 2 }]
      insert_buffer -buffer_cell $::clock_cell -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list $x $y] -buffer_name clktap
      set tap [driver_of [lindex $pins 0]]
      lappend leaf_nets [[$tap findITerm X] getNet]
      incr tap_count

      # The nearest rib level, or the next one on the tap's side where
      # the upright wire to the nearest would cross a macro.
      set exact [expr {($y - $root_y) / $::trunk_pitch}]
      set level [expr {max(0, round($exact))}]
      set other [expr {$exact > $level ? $level + 1 : max(0, $level - 1)}]
      if {[crosses_macro $x [expr {$root_y + $level * $::trunk_pitch}] $y] &&
          ![crosses_macro $x [expr {$root_y + $other * $::trunk_pitch}] $y]} {
        set level $other
        incr ::detoured
      }
      set side  [expr {$x < $root_x ? -1 : 1}]
      set step  [expr {round(abs($x - $root_x) / $::trunk_pitch)}]
      set rib_x [expr {$root_x + $side * $step * $::trunk_pitch}]
      set rib_y [expr {$root_y + $level * $::trunk_pitch}]
      set head  [repeat_towards [sta::find_pin "[$tap getName]/A"] $x $y $rib_x $rib_y]
      dict lappend points [list $level $side $step] $head
    }
  }

  # Ribs, from their far end inwards
  set top_level [tcl::mathfunc::max {*}[lmap key [dict keys $points] { lindex $key 0 }]]
  set trunk_loads [dict create]
  set rib_heads   {}
  for {set level 0} {$level <= $top_level} {incr level} {
    set rib_y [expr {$root_y + $level * $::trunk_pitch}]
    foreach side {-1 1} {
      set head ""
      set steps {}
      foreach key [dict keys $points] {
        if {[lindex $key 0] == $level && [lindex $key 1] == $side} {
          lappend steps [lindex $key 2]
        }
      }
      if {![llength $steps]} continue
      for {set step [tcl::mathfunc::max {*}$steps]} {$step >= 1} {incr step -1} {
        set pins {}
        if {[dict exists $points [list $level $side $step]]} {
          set pins [dict get $points [list $level $side $step]]
        }
        if {$head ne ""} {
          lappend pins $head
        }
        if {![llength $pins]} continue
        set head [drive_at $pins [expr {$root_x + $side * $step * $::trunk_pitch}] $rib_y $head]
      }
      foreach key [list [list $level $side 0]] {
        if {[dict exists $points $key]} {
          dict lappend trunk_loads $level {*}[dict get $points $key]
        }
      }
      if {$head ne ""} {
        dict lappend trunk_loads $level $head
        lappend rib_heads $head
      }
    }
  }

  # Trunk, from the top level down to the driver beside the root
  set head ""
  for {set level $top_level} {$level >= 0} {incr level -1} {
    set pins {}
    if {[dict exists $trunk_loads $level]} {
      set pins [dict get $trunk_loads $level]
    }
    if {$head ne ""} {
      lappend pins $head
    }
    if {![llength $pins]} continue
    set head [drive_at $pins $root_x [expr {$root_y + $level * $::trunk_pitch}] [concat $rib_heads [list $head]] 1]
  }
}
utl::info FLW 941 "Clock trunks: $tap_count taps, $::repeaters repeaters, $::detoured taps on the rib level that crosses no macro"

# Pad drivers
# The core_clk pad drives the cluster through one 16x buffer. The
# sample and host clock pads reach their multiplexers in the cluster,
# up to 1.5 mm away, through repeaters at the trunk pitch.
foreach pad [$block getInsts] {
  if {![[$pad getMaster] isPad] || [$pad findITerm p2c] eq "NULL"} continue
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([in_cluster [$iterm getInst]] ||
        [regexp {(^|/)clktrunk} [[$iterm getInst] getName]])} {
      lappend pins [load_pin $iterm]
    }
  }
  if {![llength $pins]} continue
  lassign [pin_location [sta::sta_to_db_pin [lindex $pins 0]]] x y
  set head [drive_at $pins $x $y]
  lassign [pin_location [$pad findITerm p2c]] pad_x pad_y
  set pad_x [expr {min(max($pad_x, [um [$core xMin]]), [um [$core xMax]])}]
  set pad_y [expr {min(max($pad_y, [um [$core yMin]]), [um [$core yMax]])}]
  repeat_towards $head $x $y $pad_x $pad_y
  utl::info FLW 943 "Clock pad [$pad getName]: [llength $pins] cluster loads behind a driver"
}

# ------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------

# The tree builder builds only the nets below the taps and the fine
# gates. Without the list it buffers the trunks again.
foreach inst $fine_gates {
  lappend leaf_nets [[$inst findITerm GCLK] getNet]
}
set leaf_names [lsort -unique [lmap net $leaf_nets { $net getName }]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $leaf_names " "]]
utl::info FLW 942 "Leaf trees below [llength $leaf_names] nets"
