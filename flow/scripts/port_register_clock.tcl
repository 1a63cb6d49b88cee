# ------------------------------------------------------------------
# port_register_clock.tcl   delay ahead of the trunk's port registers
# ------------------------------------------------------------------

# The channel and packet enable registers beside the root gates hang on
# the trunk, 2.0 ns before the mean arrival of the port registers at the
# slow corner, where the specification's port skew allows 1.2 ns from the
# mean in the scan modes, in which every scan flop is a port register.
# Their only loads are the root gates' enables, which the trunk clocks
# 0.8 to 1.0 ns after the pad, a whole period after the launch. Each such
# group gets delay cells ahead of its clock pins, up to 0.5 ns before the
# mean. Flops only: a lockup latch keeps its place in the tree.
#
# The tree stage calls it on placement parasitics, before its repair:
# left to the ECO, the eighth release run's routed database had these
# registers at 0.65 ns, and the shift path from a lockup latch into
# chan_reg_enable[0]'s scan input, timed at the functional period,
# read -0.106 ns at global route. The ECO calls it again on the
# extracted tree, where it finds the groups within the limit and adds
# nothing unless routing moved them.
#
# Returns the number of delay cells and of the clock nets that got them.
proc port_register_clock {} {
  set core_clock_pins [all_registers -clock core_clk -clock_pins]
  set arrivals [dict create]
  foreach pin $core_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrivals $pin $arrival
    }
  }
  if {![dict size $arrivals]} {
    error "port_register_clock: no core_clk register clock pin has an arrival"
  }
  set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  utl::info FLW 953 [format "core_clk: %d register clock pins, mean arrival %.3f ns (slow)" \
    [dict size $arrivals] $mean_arrival]

  set port_skew_lead  0.5
  set port_skew_limit 1.0
  set delay_stage     0.65
  set early_groups [dict create]
  dict for {pin arrival} $arrivals {
    if {$arrival >= $mean_arrival - $port_skew_limit} continue
    set cell [get_cells -of_objects $pin]
    if {[string match *dl?rq* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend early_groups $net [list $pin $arrival]
  }
  set delay_cells 0
  dict for {net members} $early_groups {
    set earliest [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
    set stages [expr {max(1, int(round(($mean_arrival - $port_skew_lead - $earliest) / $delay_stage)))}]
    set pins [lmap member $members { lindex $member 0 }]
    set xs {}
    set ys {}
    foreach member $members {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $member 0]]]
      set box [$inst getBBox]
      lappend xs [ord::dbu_to_microns [$box xMin]]
      lappend ys [ord::dbu_to_microns [$box yMin]]
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins \
      -location $location -buffer_name clkport -net_name clkport_net
    # insert_buffer appends a number to the names that it is given, so
    # each new driver is found by its output pin.
    set input [get_pins [get_full_name [port_clock_driver [lindex $pins 0]]]/A]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $input] \
        -load_pins $input -location $location -buffer_name clkportdelay -net_name clkportdelay_net
      set input [get_pins [get_full_name [port_clock_driver $input]]/A]
      incr delay_cells
    }
    utl::info FLW 954 [format "%d port registers on %s from %.3f ns: %d delay cells and a driver" \
      [llength $members] $net $earliest $stages]
  }
  return [list $delay_cells [dict size $early_groups]]
}

proc port_clock_driver {pin} {
  get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}
