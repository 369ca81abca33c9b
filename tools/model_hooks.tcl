# laypnr's own commands in the hand-off model session (flow/timing_model.tcl)

# Its timer takes the inputs of a gate that one signal reaches by several
# paths as switching together (set_joint_inputs 1), which sign-off does
# not: host_awvalid's hold through an sg13g2_a22oi_1 read 37 ps short.
proc time_inputs_apart {} {
  set_joint_inputs 0
}
