# ==============================================================================
# 3_pdn.tcl
# Power grid: rails, straps and SRAM grids
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------ supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $pdn_m5_width -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_tm1_width -pitch $pdn_tm1_pitch -offset $pdn_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------ SRAM grids
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_sram_m5_width -pitch $pdn_sram_m5_pitch -offset $pdn_sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ------------------------------------------------------------------ checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/3_pdn_$net.rpt
}
check_supplies

source $::env(FLOW_DIR)/save.tcl
