# Netlist of a checkpoint, and a copy without the scan outputs

source [file dirname [info script]]/load.tcl

write_verilog $::env(FLOW_OUT)

# The RTL ties scan_out low and the chains drive it, so the equivalence
# check leaves these ports out on both sides.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog [file rootname $::env(FLOW_OUT)]_no_scan_out.v
