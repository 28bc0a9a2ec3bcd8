# Top power grid

source $::env(FLOW_ROOT)/flow/load.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top rows, straps over the top region and M7 over everything
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width $pdn_m7_width -pitch $pdn_m7_pitch -offset $pdn_m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the via spacing rule, so the cuts get a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch "$pdn_v6_cut_pitch $pdn_v6_cut_pitch"

# partitions joined at their M6 supply pins
# The top's straps stop short of the partitions, up to the first rows beside them. Ending at the partitions'
# north edge, the M5 straps of the strip stood beside the partitions' pins and broke spacing rules there.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $fp_partition -halo $pdn_partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch "$pdn_v6_cut_pitch $pdn_v6_cut_pitch"

# register files: M5 straps across each file over its M4 supply pins, and M6 straps from them to the top's M7
# Fed only by the top's M5 straps, one 0.12 um strap of each net over a file, a file's 6.2 mW ran along that
# strap to M6 straps 17.1 um apart, and the static drop reached 4% there in the whole sign-off of the a0 top.
# pdngen keeps the top's M5 and M6 straps off a file that has a grid of its own.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid regfiles -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_regfile_m5_pitch \
  -offset $pdn_regfile_m5_offset
add_pdn_stripe -grid regfiles -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_regfile_m6_pitch \
  -offset $pdn_regfile_m6_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch "$pdn_v6_cut_pitch $pdn_v6_cut_pitch"

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
