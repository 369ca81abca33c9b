# Liberty model of the routed block in one mode at one corner, each in a
# session of its own, because with several corners loaded the fast model
# takes the slow clock-to-output.

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set timing_corners [list $corner]
set timing_modes [list $mode]
set clock_tree_built 1

# The mode's constraints without their driving cells, which the model
# would otherwise count into every arc from an input
set ::env([dict get {func FLOW_SDC shift FLOW_SHIFT_SDC} $mode]) $::env(FLOW_MODEL_SDC)
source [file dirname [info script]]/load.tcl

read_spef $::env(FLOW_SPEF)
write_timing_model -scene $corner -library_name $::env(FLOW_TOP)_${mode}_$corner -cell_name $::env(FLOW_TOP) \
  $::env(FLOW_OUT)
