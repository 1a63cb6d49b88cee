# ------------------------------------------------------------------
# sram_inputs.tcl   buffer trees for the shared SRAM inputs
# ------------------------------------------------------------------

# Write data, masks, addresses and BIST controls reach all nine banks
# over about 2 mm. Repair sized them to the pins' 0.595 ns on placement
# estimates, but the routes go round the banks, and sign-off read up
# to 1.6 ns. Each such signal is rebuilt as a tree along the
# floorplan, with a buffer for each group of pins in a channel, one at
# each channel's spine mouth and one per stack, so the pins stay near
# 0.3 ns with room for the detour.

set block             [ord::get_db_block]
set sram_master       RM_IHPSG13_1P_512x64_c2_bm_bist
set group_cell        sg13g2_buf_4
set mouth_cell        sg13g2_buf_8
set stack_cell        sg13g2_buf_16
set group_size        8
set group_span_um     100.0
set inset_um          12.0
set ::sram_channel_um 90.72

set core   [$block getCoreArea]
set centre [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]

# ------------------------------------------------------------------
# Shared signals by query
# ------------------------------------------------------------------

# Each bank input is traced back through buffers and delay cells to the
# gate that drives the signal, and the signals reaching more than one
# bank are kept. The spine edges come from the banks themselves.
proc buffer_like {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc signal_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer_like [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set roots      [dict create]
set west_edge  -1e9
set east_edge  1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box   [$inst getBBox]
  set left  [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {$right < $centre} {
    set west_edge [expr {max($west_edge, $right)}]
  } else {
    set east_edge [expr {min($east_edge, $left)}]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set root [signal_root $iterm]
    if {$root eq "NULL" || [$root getSigType] ne "SIGNAL"} continue
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend roots [$root getName] $iterm
  }
}

set shared {}
dict for {name iterms} $roots {
  set banks [lsort -unique [lmap iterm $iterms { [$iterm getInst] getName }]]
  if {[llength $banks] > 1} {
    lappend shared $name
  }
}

# ------------------------------------------------------------------
# Old buffering
# ------------------------------------------------------------------

# The bank pins move onto the signal's own net, and every buffer or
# delay cell left without a load goes, so the trees start clean. Later
# hold repair adds back what the banks need.
set removed 0
foreach name $shared {
  set root [$block findNet $name]
  set old_nets {}
  foreach iterm [dict get $roots $name] {
    set net [$iterm getNet]
    if {$net ne $root} {
      lappend old_nets $net
      $iterm disconnect
      $iterm connect $root
    }
  }
  set old_nets [lsort -unique $old_nets]
  while {[llength $old_nets]} {
    set next {}
    foreach net $old_nets {
      if {[$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      set inst [[$net getFirstOutput] getInst]
      if {![buffer_like $inst]} continue
      lappend next [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set old_nets [lsort -unique $next]
  }
}

# The edits above bypass the estimator, which refuses buffer insertion
# until the parasitics are estimated again.
estimate_parasitics -placement

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# A pin on the lower edge of a bank faces the channel below it and one
# on the upper edge the channel above, so the channel is the pin's
# height moved by half a channel away from its own bank. Each channel
# gets a buffer at its spine mouth, and the mouths of a stack share one
# buffer at the spine edge, level with their middle. A signal with many
# pins in one channel (the BIST pattern reaches all 64 data bits) has
# them split into groups along the channel, each behind a buffer of its
# own.
proc channel_point {iterm} {
  set bank  [[$iterm getInst] getBBox]
  set box   [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [$box yMin]]
  set low   [ord::dbu_to_microns [$bank yMin]]
  set high  [ord::dbu_to_microns [$bank yMax]]
  if {abs($pin_y - $low) < abs($pin_y - $high)} {
    return [list $pin_x [expr {$low - $::sram_channel_um / 2}]]
  }
  return [list $pin_x [expr {$high + $::sram_channel_um / 2}]]
}

proc buffer_loads {cell pins location name} {
  set target [expr {[llength $pins] > 1 ? [list -net [get_nets -of_objects [lindex $pins 0]]] : {}}]
  set buffer [insert_buffer -buffer_cell $cell {*}$target -load_pins $pins -location $location \
    -buffer_name $name]
  return [get_pins [get_full_name $buffer]/A]
}

proc split_along_channel {pins count span} {
  set sorted [lsort -real -index 0 $pins]
  set groups {}
  set group  {}
  foreach entry $sorted {
    lassign $entry x pin
    if {[llength $group] && ([llength $group] >= $count || $x - $start > $span)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set start $x
    }
    lappend group $entry
  }
  lappend groups $group
  return $groups
}

set mouth_count 0
set stack_count 0
set group_count 0
set run_count   0
set trunk_count 0
foreach name $shared {
  set net [$block findNet $name]
  set channels [dict create]
  foreach iterm [dict get $roots $name] {
    set bank [[$iterm getInst] getBBox]
    set side [expr {[ord::dbu_to_microns [$bank xMax]] < $centre ? "west" : "east"}]
    lassign [channel_point $iterm] pin_x y
    set key  [list $side [expr {round($y)}]]
    dict lappend channels $key [list $pin_x [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }

  set stacks [dict create]
  dict for {key pins} $channels {
    lassign $key side y
    set inputs {}
    foreach group [split_along_channel $pins $group_size $group_span_um] {
      set x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
      set group_pins [lmap entry $group { lindex $entry 1 }]
      lappend inputs [list $x [buffer_loads $group_cell $group_pins [list $x $y] sram_group]]
      incr group_count
    }
    # The mouth keeps the fanout limit too. A channel with more groups
    # than that (in the sixth release run two channels had 15, and a
    # buffer that repair put after the mouth drove them all) gets a
    # level of buffers along the channel, one for each run of
    # neighbouring groups.
    while {[llength $inputs] > $group_size} {
      set runs   [expr {([llength $inputs] + $group_size - 1) / $group_size}]
      set size   [expr {([llength $inputs] + $runs - 1) / $runs}]
      set sorted [lsort -real -index 0 $inputs]
      set inputs {}
      for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set run [lrange $sorted $first [expr {$first + $size - 1}]]
        set x   [expr {([lindex $run 0 0] + [lindex $run end 0]) / 2}]
        lappend inputs [list $x [buffer_loads $group_cell [lmap entry $run { lindex $entry 1 }] [list $x $y] sram_run]]
        incr run_count
      }
    }
    set pins [lmap entry $inputs { lindex $entry 1 }]
    set x [expr {$side eq "west" ? $west_edge + $inset_um : $east_edge - $inset_um}]
    dict lappend stacks $side [list [buffer_loads $mouth_cell $pins [list $x $y] sram_mouth] $y]
    incr mouth_count
  }

  dict for {side mouths} $stacks {
    if {[llength $mouths] < 2} continue
    set ys [lsort -real [lmap mouth $mouths { lindex $mouth 1 }]]
    set y  [lindex $ys [expr {[llength $ys] / 2}]]
    set x  [expr {$side eq "west" ? $west_edge + 2 * $inset_um : $east_edge - 2 * $inset_um}]
    set pins [lmap mouth $mouths { lindex $mouth 0 }]
    buffer_loads $stack_cell $pins [list $x $y] sram_stack
    incr stack_count
  }

  # Trunk
  # The signal's register also feeds the banks' write bypass, which
  # routed to 0.4 pF behind a one-size flop. A strong buffer beside the
  # driver takes every load, and later repair breaks its wire into
  # lengths.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set box [[$driver getInst] getBBox]
    buffer_loads $stack_cell $loads [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] \
      sram_trunk
    incr trunk_count
  }
}

utl::info FLW 970 "SRAM inputs: [llength $shared] shared signals, $removed old buffers removed,\
 $group_count group, $run_count run, $mouth_count channel, $stack_count stack and $trunk_count trunk buffers"

# ------------------------------------------------------------------
# Remaining slow pins
# ------------------------------------------------------------------

# Repair leaves a bank's own inputs up to their limit, some behind a
# one-size buffer 300 um away, and routing around the banks made such
# wires up to three times their estimate. Every bank input driven from
# further than the reach, or still over the target, gets a buffer in
# its channel.
set target_ns   0.30
set reach_um    120.0
set local_count 0
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[string match *CLK [[$iterm getMTerm] getName]]} continue
    set pin    [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set from   [[$driver getInst] getBBox]
    lassign [channel_point $iterm] x y
    set reach  [expr {abs([ord::dbu_to_microns [$from xMin]] - $x) + abs([ord::dbu_to_microns [$from yMin]] - $y)}]
    if {$reach <= $reach_um && [get_property $pin slew_max] <= $target_ns} continue
    buffer_loads $group_cell [list $pin] [list $x $y] sram_pin
    incr local_count
  }
}

# Margins
# Routed wires beside the stacks came out up to 2.4 times their
# placement estimate, which left the trunks and the bank capture nets
# over the 300 fF limit when repaired to the limit itself. This repair
# holds every net 40% inside its capacitance and 20% inside its slew
# limits, and later repairs keep what it added.
repair_design -max_wire_length 700 -cap_margin 40 -slew_margin 20

global_connect
utl::info FLW 971 "SRAM inputs: $local_count buffers in front of single slow pins"
