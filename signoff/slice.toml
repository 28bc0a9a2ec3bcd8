include = "signoff/slice.limits.toml"
name = "slice-$rev"
design = "designs/slice_$rev.json"
# The constraint audits of the top (clocks, sdc, constrained, exceptions) run on one thread a mode over the
# top's 1,230 ports. The command's time-out of 60 minutes once stopped them at 954 ports in func and 811 in
# shift. Its version 1.6d audits hold at every port too, and took 6.5 ports a minute in func and 5.5 in shift
# on the a0 top of f210cde, about 190 and 225 minutes; six times the time-outs leave them room.
patience = 6

[vars]
rev = "a0"
# build folder of the revision: build for a0, build/b0 for b0 (make passes it), or a trial's own folder
layout = "build"
# views of the partition: the routed ones for sign-off, the placement abstract for early runs in CI
views = "$layout/bank_group/views"

[files]
synth = "$layout/slice/synth/pbuf_slice.v"
def = "$layout/slice/final.def"
gds = "$layout/slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# scan ports while shift is off: the register port's chain on reg_clk, the others on clk
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# banks and register files
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/model/fakeregfile_128x64.sv"]

# the partition, a hard macro here, with the views of its routed layout, each written in a session of one corner
[[macro]]
name = "pbuf_bank_group"
lef = "$views/pbuf_bank_group.lef"
gds = "$layout/bank_group/final.gds"
lib = { slow = "$views/pbuf_bank_group_ss.lib", typical = "$views/pbuf_bank_group_tt.lib", fast = "$views/pbuf_bank_group_ff.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL drives scan_out low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through one synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the synchronizers have no bypass, so shift releases the resets as the functional mode does"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "request level of the register port, two flops into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.done"]
reason = "done level of the register bridge, two flops back into reg_clk, where it becomes reg_ack"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_write_data"]
reason = "held from before the request rises until done falls, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data", "u_register_file.response_error"]
reason = "held from before done rises until the request falls, and taken on the synchronized done"
