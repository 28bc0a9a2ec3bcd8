# Partition power grid: rails, straps, the banks' connections and the supply pins on M6
#
# partition_grid EXTRA builds the grid, with one more M5 pair at each offset in EXTRA from the core's left edge.
# The power grid stage builds it with no extra pair, before placement. The global route stage, once the cells are
# placed and the clock tree is built, removes the supply nets' wiring and builds the grid again with the late
# pairs of the settings. Global placement routes as it places and so reads the grid: a pair added before it
# moved every cell and clock buffer of the partition.

proc partition_grid {extra} {
  global pdn_rail_width pdn_m5_width pdn_m5_spacing pdn_m5_pitch pdn_m5_offset
  global pdn_m6_width pdn_m6_spacing pdn_m6_pitch pdn_m6_offset fp_macro_halo

  # supply nets
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  if {[llength $extra]} {
    pdngen -ripup
  }

  # rails and straps, supply pins on M6
  define_pdn_grid -name core -voltage_domains CORE -pins {M6}
  add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
    -offset $pdn_m5_offset
  foreach offset $extra {
    add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing -pitch $pdn_m5_pitch \
      -offset $offset -number_of_straps 1
  }
  # M6 straps are sparse because the lanes run over the banks on M6
  add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing -pitch $pdn_m6_pitch \
    -offset $pdn_m6_offset -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # banks fed from the M5 straps over their M4 supply pins
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo "$fp_macro_halo $fp_macro_halo $fp_macro_halo $fp_macro_halo"
  add_pdn_connect -grid banks -layers {M4 M5}

  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
}
