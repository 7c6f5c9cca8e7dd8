source flow/common/settings.tcl
source flow/wfl_part/config.tcl

load_stage $design pins $sdc_func

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the partition's supply pins, joined to the top's TopMetal2 straps.
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The macros' supplies are Metal4 stripes, crossed by Metal5 straps that join the TopMetal1 straps.
# Metal5 straps stay off the logic band, where the rails can only reach TopMetal1 by via stacks.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $design pdn
