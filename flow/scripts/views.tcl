# ------------------------------------------------------------------
# views.tcl   hand-off views of the final layout
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set dir $::env(VIEW_DIR)

read_db $::env(FINAL_ODB)
set ::clock_tree_built 1

# ------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------

# Each mode is written as sign-off reads it, board drivers and loads
# included, with the clocks propagated through the built tree.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $dir/sundowner_$mode.sdc
  exit
}

# ------------------------------------------------------------------
# Parasitics and timing model of one corner
# ------------------------------------------------------------------

set corner $::env(VIEW_CORNER)

# Functional mode without the board drivers
read_sdc $dir/sundowner_timing_model.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# The kit's extraction rules hold a single, nominal process corner.
# The slow corner's SPEF carries maximum RC and the fast corner's
# minimum RC, by their capacitance unit, as sign-off times them, and
# the vias take the kit's resistance back from the estimate's.
source [file join [file dirname [info script]] cut_resistance.tcl]
kit_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/sundowner_${corner}_nominal.spef
file rename -force [rc_corner_spef $dir/sundowner_${corner}_nominal.spef $corner] $dir/sundowner_$corner.spef
file delete $dir/sundowner_${corner}_nominal.spef
read_spef $dir/sundowner_$corner.spef

# Timing model
write_timing_model -library_name sundowner_$corner $dir/sundowner_$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef $dir/sundowner.lef
  write_verilog -remove_cells [find_physical_only_masters] $dir/sundowner.v
}
