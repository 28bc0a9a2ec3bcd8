# Partition power grid

source $::env(FLOW_ROOT)/flow/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
# M6 straps are sparse because the lanes run over the banks on M6
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks fed from the M5 straps over their M4 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo "$fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo"
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
