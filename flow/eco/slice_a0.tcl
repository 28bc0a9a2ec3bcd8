# Routed patch of the a0 top (flow/route_eco.tcl)
# Flat timing of release 1.3 (f210cde) read hold -1.7 ps at FF on the scan input of
# u_scheduler.u_banks.free_map[559], from the port scan_in[18] through two buffers: the flop's clock arrives about
# 67 ps after the mean clock arrival that the port's input delay counts from, and the top read on the partition
# views takes that mean about 17 ps later, so the top's own hold repair saw margin there. One buffer ahead of the
# pin adds about 10 ps at FF; the input's setup in func has hundreds of picoseconds to spare.
set route_eco_hold {
  {u_scheduler.u_banks.free_map[559]$_SDFFE_PP1P_ SI BUFx2_ASAP7_75t_R}
}
set route_eco_faster {}
