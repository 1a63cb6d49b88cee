# ------------------------------------------------------------------
# global_route.tcl   per-layer capacity and clock rules for global routing
# ------------------------------------------------------------------

# Crowding Metal2 slows detailed routing most, so it keeps the largest
# reserve and the upper layers take the long buses. Nets that pass the
# lowest macro of each stack have only Metal2 and Metal4 beside it and
# TopMetal1 over it, and 0.65 or 0.60 on Metal2 left 30 to 40 cells of
# vertical overflow there.
set_global_routing_layer_adjustment Metal2              0.50
set_global_routing_layer_adjustment Metal3              0.45
set_global_routing_layer_adjustment Metal4-TopMetal2    0.05

# Clock nets
# The tree builder gives 565 clock nets a double-spacing rule. With it
# the last few overflowing cells beside the lower macros never cleared,
# and after the router dropped the rule from one net its maze stage
# stopped with GRT-0183, so every net routes with the default rule.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 950 "Default routing rule on $ndr_nets clock nets"

# TopMetal2 keep-out
source [file join [file dirname [info script]] tm2_keep_out.tcl]
tm2_keep_out add
