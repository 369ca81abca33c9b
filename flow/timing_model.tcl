# Liberty model of the routed block in one mode at one corner. Each is
# written in a session of its own, because with several corners loaded the
# fast model takes the slow clock-to-output.

source [file dirname [info script]]/routed.tcl

# Each input of a gate timed on its own, as sign-off times them. OpenROAD's
# timer does so already, and the tool layer may replace this.
proc time_inputs_apart {} {
}
if {[info exists ::env(FLOW_MODEL_HOOKS)] && $::env(FLOW_MODEL_HOOKS) ne ""} {
  source $::env(FLOW_MODEL_HOOKS)
}

# The mode's constraints without their driving cells, which the model
# would otherwise count into every arc from an input
read_sdc $::env(FLOW_MODEL_SDC)
time_inputs_apart

write_timing_model -library_name $::env(FLOW_TOP)_$::env(FLOW_MODE)_$corner -cell_name $::env(FLOW_TOP) $::env(FLOW_OUT)
