# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/supply.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 straps are the block's supply pins, where the chip's
# TopMetal2 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 37.8 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 37.8

# Metal1 and Metal5 both run horizontally, so each joins TopMetal1 on its
# own and the rails climb straight to TopMetal1 where they cross it. Each
# Metal5 strap lies midway between two rails (the offset is half a row),
# because a strap over a rail of the other net cuts that rail's stack and
# the grid builder then fails its channel repair (PDN-0179).
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
# Metal5 straps cross each macro's Metal4 supply pins (VDD!, VDDARRAY!,
# VSS!), which the core grid can't reach through the macro's blockage.
foreach master $sram_masters {
  define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master \
    -halo 2 -grid_over_boundary
  add_pdn_stripe -grid sram_$master -layer Metal5 -width 2.2 -pitch 15.12 -offset 5
  add_pdn_connect -grid sram_$master -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$master -layers {Metal5 TopMetal1}
}

pdngen
connect_supplies power_grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
