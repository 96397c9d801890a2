# Power grid: Metal1 rails, TopMetal1 straps as the block's supply pins, Metal5 straps across each SRAM

# supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; TopMetal2 belongs to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which Metal5 straps cross and join to TopMetal1
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_MASTERS) -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
