set build $::env(BUILD_DIR)

source $::env(FLOW_DIR)/platform.tcl
read_db $build/3_scan.odb
source $platform/setRC.tcl

# SUPPLY NETS
# The SRAM array supply VDDARRAY! is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, stacked straight up to vertical TopMetal1
# straps, which are the partition's supply pins. The top reaches them from
# its TopMetal2 straps. Horizontal Metal5 straps between the rails left the
# pads of their TopMetal1 vias 0.18 um from the pads of the rails' stacks,
# against the 0.21 um of rule M5.b (702 markers in the first sign-off run of
# region-route-5), and the partition's own drop was 0.09% with them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, VDD! only
# in the 39 um periphery band at the pin edge. Metal5 straps at 12.6 um cross
# that band three times and the array band about twelve times.
# The grid has no halo above and below the macros. With a halo of one row,
# the core grid left the rail at the edge of the cut rows beside each macro
# without a single via for the whole macro length, and the cells on that
# rail dropped by up to 0.35 V in a trial analysis.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo {4.8 0 4.8 0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.3 -pitch 12.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $build/4_pdn.odb
