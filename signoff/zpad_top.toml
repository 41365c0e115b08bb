include = ["signoff/zpad_top.limits.toml", "signoff/zpad_top_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/top_flow/synth/zpad_top.v"
def = "build/top_flow/results/asap7/zpad_top/base/6_final.def"
gds = "build/top_flow/results/asap7/zpad_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zpad_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpad_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "zpad_slice"
lef = "build/slice_flow/views/zpad_slice.lef"
gds = "build/slice_flow/results/asap7/zpad_slice/base/6_final.gds"
lib = { slow = "build/slice_flow/views/zpad_slice_slow.lib", typical = "build/slice_flow/views/zpad_slice_typical.lib", fast = "build/slice_flow/views/zpad_slice_fast.lib" }

# Budgets of the ports that the locked limits leave open: the scan ports in
# func mode, where nothing drives or samples them, and every port in shift
# mode, where the functional ports keep their functional budgets and the scan
# ports give the tester 40% of the shift period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]

[[timing.port]]
name = ["m_axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.438]
output_ns = [0.0, 0.438]

[[timing.port]]
name = ["s_axis_cmd_*", "m_axis_sts_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the block's reset, asserted asynchronously and released through the two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains stitched by location after global placement"

[power]
workload = "test=virus"
