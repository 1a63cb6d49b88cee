# ------------------------------------------------------------------
# detail_route.tcl   clean-up after detailed routing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] tm2_keep_out.tcl]
tm2_keep_out remove
