include = ["signoff/zpad_slice.limits.toml", "signoff/zpad_slice_sources.toml"]
design = "designs/zpad_slice.json"

[files]
synth = "build/synth/zpad_slice/zpad_slice.v"
def = "build/slice_flow/results/asap7/zpad_slice/base/6_final.def"
gds = "build/slice_flow/results/asap7/zpad_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zpad_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zpad_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# The slice's own bench drives its ports directly and checks the row order at
# the row port, which the top's write path does not depend on.
[[extra_bench]]
top = "zpad_slice_unit_tb"
files = ["tests/unit/slice/zpad_slice_unit_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=corner +seed=1", "+test=chroma +seed=1", "+test=run +seed=1", "+test=planes +seed=1",
            "+test=clear +seed=1", "+test=refill +seed=1", "+test=reset +seed=1", "+test=large +seed=1",
            "+test=stream +seed=1", "+test=reset +seed=2 +stalls", "+test=large +seed=2 +stalls"]

# Every port is driven and loaded as at the top. The scan ports carry nothing
# in func mode and keep a token delay of 20 ps there.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Registered ports on both sides of the boundary: the top's hub registers take
# 404 ps of the period for clock-to-output, channel wire and setup.
[[timing.port]]
name = ["tile_*", "rreq_*", "fill_*", "row_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.404]
output_ns = [0.0, 0.404]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=virus"
