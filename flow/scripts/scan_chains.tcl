# ------------------------------------------------------------------
# scan_chains.tcl   scan chains stitched by placement
# ------------------------------------------------------------------

set ::scan_block  [ord::get_db_block]
set chain_count   3
set band_height   45.36
set lockup_cell   sg13g2_dllrq_1
set tie_cell      sg13g2_tiehi
set tie_port      L_HI

# Clock branch of a register
# The trace climbs through buffers and fine gates to the first root
# gate, clock multiplexer or pad. Every branch shifts on core_clk, but
# their insertion delays differ by up to the depth of a gated subtree.
proc clock_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "root"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return "root"
    }
    if {[string match u_core/u_clock_reset/* [$inst getName]]} {
      return [$inst getName]
    }
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return [$inst getName]
    }
    set iterm $next
  }
}

proc um_of {value} {
  return [expr {$value / double([[$::scan_block getTech] getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um_of [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um_of [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc branch_label {branch} {
  regsub {/u_cell$} $branch "" branch
  return [lindex [split $branch /] end]
}

proc first_stage {name} {
  return [regexp {/stage1\$} $name]
}

# Reset of a flop
# Every flop has a RESET_B pin, and synthesis ties it high on a flop
# without a reset, so the source behind any buffers tells the two apart.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 0
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return 1
    }
    set iterm [$source findITerm A]
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# ------------------------------------------------------------------
# Scan flops by clock branch
# ------------------------------------------------------------------

set branches [dict create]
foreach inst [$::scan_block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set branch [clock_branch [$inst findITerm CLK]]
  lassign [centre_of $inst] x y
  dict lappend branches $branch [list $inst $x $y]
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------

# Branches are visited nearest first from the scan inputs, so that the
# chains change clock branch as seldom as possible. Inside a branch the
# flops are taken in bands across the rows, alternating in direction.
# The sample and host branches never follow each other directly.
# Their functional clocks meet in no mode, so a shift path between them
# would be timed between two unrelated clocks wherever scan_en is free.
proc multiplexed {branch} {
  set inst [$::scan_block findInst $branch]
  return [expr {$inst ne "NULL" && [string match *mux* [[$inst getMaster] getName]]}]
}

lassign [centre_of [$::scan_block findInst u_pad_scan_in_0]] last_x last_y
set pending [dict keys $branches]
set order   {}
set branch  ""

while {[llength $pending]} {
  set allowed $pending
  if {$branch ne "" && [multiplexed $branch]} {
    set allowed {}
    foreach candidate $pending {
      if {![multiplexed $candidate]} {
        lappend allowed $candidate
      }
    }
  }
  if {![llength $allowed]} {
    utl::warn FLW 925 "Only multiplexed clock branches are left after $branch"
    set allowed $pending
  }
  set best ""
  foreach branch $allowed {
    set flops [dict get $branches $branch]
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 1]}]
      set sum_y [expr {$sum_y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    set distance [expr {abs($sum_x / $count - $last_x) + abs($sum_y / $count - $last_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $branch
      set best_distance $distance
    }
  }
  set pending [lsearch -all -inline -exact -not $pending $best]
  set branch  $best

  set flops  [dict get $branches $best]
  set bottom [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 2 }]]
  set top    [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 2 }]]
  set bands  [dict create]
  foreach flop $flops {
    dict lappend bands [expr {int(([lindex $flop 2] - $bottom) / $band_height)}] $flop
  }
  set band_order [lsort -integer [dict keys $bands]]
  if {abs($top - $last_y) < abs($bottom - $last_y)} {
    set band_order [lreverse $band_order]
  }
  set eastward [expr {$last_x < ([tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]] + \
                                 [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 1 }]]) / 2}]
  foreach band $band_order {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [list [lindex $flop 0] $best]
    }
    set eastward [expr {!$eastward}]
    lassign [lrange [lindex $row end] 1 2] last_x last_y
  }
}

# Equal lengths
set total  [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# Synchronizer first stages
# A first stage never drives a lockup latch or a scan output, since
# crossing checks allow it no load other than its second stage. Where
# one falls before a change of branch, it trades places with the
# nearest earlier flop of the same branch.
set swapped 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set length  [llength $members]
  for {set index 0} {$index < $length} {incr index} {
    lassign [lindex $members $index] inst branch
    set next_branch [expr {$index + 1 < $length ? [lindex $members [expr {$index + 1}] 1] : ""}]
    if {$next_branch eq $branch || ![first_stage [$inst getName]]} continue
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $members $other] other_inst other_branch
      if {$other_branch ne $branch} {
        set other -1
        break
      }
      if {![first_stage [$other_inst getName]]} break
    }
    if {$other < 0} {
      utl::error FLW 921 "No flop to trade with the first stage [$inst getName]"
    }
    set entry [lindex $members $other]
    lset members $other [lindex $members $index]
    lset members $index $entry
    incr swapped
  }
  lset chains $chain $members
}

# Chain ends
# A scan output must be known once reset is released, so the last flop
# of each chain has an asynchronous reset. Where it has none, it trades
# places with the nearest earlier flop of the same branch that has one
# and is not a first stage, so no lockup latch is added or moved. Where
# the chain's last branch has no such flop, the chain ends instead at its
# last flop that has one, and the flops after it begin the next chain;
# the flop that then meets the next chain's first must not be a first
# stage where the two are on different branches, since it would drive a
# lockup latch.
set ends_moved 0
set tails_moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last    [expr {[llength $members] - 1}]
  lassign [lindex $members $last] inst branch
  if {[has_reset $inst]} continue
  for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
    lassign [lindex $members $other] other_inst other_branch
    if {$other_branch ne $branch} {
      set other -1
      break
    }
    if {[has_reset $other_inst] && ![first_stage [$other_inst getName]]} break
  }
  if {$other < 0 && $chain < $chain_count - 1} {
    for {set end [expr {$last - 1}]} {$end >= 0} {incr end -1} {
      set end_inst [lindex $members $end 0]
      if {[has_reset $end_inst] && ![first_stage [$end_inst getName]]} break
    }
    set next [lindex $chains [expr {$chain + 1}]]
    set next_branch [lindex $next 0 1]
    if {$end >= 0 && ($next_branch eq $branch || ![first_stage [$inst getName]])} {
      set tail [lrange $members [expr {$end + 1}] end]
      lset chains [expr {$chain + 1}] [concat $tail $next]
      lset chains $chain [lrange $members 0 $end]
      incr tails_moved [llength $tail]
      continue
    }
  }
  if {$other < 0} {
    utl::error FLW 926 "No flop with a reset to end scan chain $chain in [branch_label $branch]"
  }
  set entry [lindex $members $other]
  lset members $other [lindex $members $last]
  lset members $last $entry
  lset chains $chain $members
  incr ends_moved
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

set db            [ord::get_db]
set lockup_master [$db findMaster $lockup_cell]
set tie_master    [$db findMaster $tie_cell]
set report        [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups       {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set net     [[[$::scan_block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set branch  ""
  set position 0
  set chain_lockups 0
  set lines   {}

  foreach member $members {
    lassign $member inst flop_branch

    # Lockup latch
    # Where a chain moves to another clock branch, a latch open while
    # the launching clock is low holds the bit for half a period, so
    # the skew between the branches cannot break hold.
    if {$branch ne "" && $flop_branch ne $branch} {
      set name   u_scan_lockup_${chain}_$chain_lockups
      set lockup [odb::dbInst_create $::scan_block $lockup_master $name]
      set tie    [odb::dbInst_create $::scan_block $tie_master ${name}_tie]
      set high   [odb::dbNet_create $::scan_block ${name}_high]
      set held   [odb::dbNet_create $::scan_block ${name}_q]
      lassign [$previous getLocation] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$tie findITerm $tie_port] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      [$lockup findITerm Q] connect $held
      set net $held
      lappend lines [format "%6s  %-36s  %s" - "lockup to [branch_label $flop_branch]" $name]
      lappend lockups $name
      incr chain_lockups
    }

    attach [$inst findITerm SCD] $net
    set net      [output_net $inst Q]
    set branch   $flop_branch
    set previous $inst
    lappend lines [format "%6d  %-36s  %s" $position [branch_label $branch] [$inst getName]]
    incr position
  }

  # Chain end onto the scan output pad, in place of the RTL's tie
  set pad_pin [[$::scan_block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$pad_pin getNet]
  attach $pad_pin $net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  if {![has_reset $previous]} {
    utl::error FLW 927 "Scan chain $chain ends on [$previous getName], which has no reset"
  }

  puts $report "chain $chain  scan_in\[$chain\] -> scan_out\[$chain\]  $position flops  $chain_lockups lockups"
  puts $report [join $lines "\n"]
  utl::info FLW 922 "Scan chain $chain: $position flops, $chain_lockups lockup latches"
}
close $report

utl::info FLW 923 "Scan: $total flops in [dict size $branches] clock branches, $swapped first stages moved off chain ends, $ends_moved chain ends moved to a flop with a reset, $tails_moved flops moved to the next chain's start"
utl::info FLW 924 "Lockup latches: [join $lockups { }]"
