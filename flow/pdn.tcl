# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Cells draw from the Metal1 rails, which reach TopMetal1 through via stacks
# where the straps cross them. The chip feeds TopMetal1 from above.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [flow_env PDN_TM1_WIDTH] -pitch [flow_env PDN_TM1_PITCH] \
  -offset [flow_env PDN_TM1_OFFSET]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes. Metal5
# straps cross each macro and meet the core's TopMetal1 straps, which run on
# over the macros since the memory grid has none of its own.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters]
add_pdn_stripe -grid sram -layer Metal5 -width [flow_env PDN_SRAM_M5_WIDTH] -pitch [flow_env PDN_SRAM_M5_PITCH] \
  -offset [flow_env PDN_SRAM_M5_OFFSET]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
