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

# AXI fields that the block drives as constants: single-beat reads of 64
# bytes, incrementing bursts, write ID 0, at most 16 beats a write burst, and
# one status word a packet.
[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_awid", "m_axi_awsize", "m_axi_awburst",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axis_sts_tlast"]
reason = "fixed by the interface: single-beat 64-byte reads, INCR bursts of at most 16 beats, write ID 0, one-word status packets"

# Inputs that the protocol makes redundant: every write uses ID 0, every read
# is one beat, and command bits 48 to 59 are ignored fields.
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rlast",
         "s_axis_cmd_tdata[48]", "s_axis_cmd_tdata[49]", "s_axis_cmd_tdata[50]", "s_axis_cmd_tdata[51]", "s_axis_cmd_tdata[52]", "s_axis_cmd_tdata[53]", "s_axis_cmd_tdata[54]", "s_axis_cmd_tdata[55]", "s_axis_cmd_tdata[56]", "s_axis_cmd_tdata[57]", "s_axis_cmd_tdata[58]", "s_axis_cmd_tdata[59]"]
reason = "write responses all carry ID 0, reads are single beats so rlast is always set, and command bits 48 to 59 belong to no field and are ignored"

# Each read beat carries 32 samples in 16-bit containers, of which only the
# ten sample bits are taken into the band register.
[[allow]]
what = "unread_input"
names = [
  "m_axi_rdata[10]", "m_axi_rdata[11]", "m_axi_rdata[12]", "m_axi_rdata[13]", "m_axi_rdata[14]",
  "m_axi_rdata[15]", "m_axi_rdata[26]", "m_axi_rdata[27]", "m_axi_rdata[28]", "m_axi_rdata[29]",
  "m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[42]", "m_axi_rdata[43]", "m_axi_rdata[44]",
  "m_axi_rdata[45]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[58]", "m_axi_rdata[59]",
  "m_axi_rdata[60]", "m_axi_rdata[61]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[74]",
  "m_axi_rdata[75]", "m_axi_rdata[76]", "m_axi_rdata[77]", "m_axi_rdata[78]", "m_axi_rdata[79]",
  "m_axi_rdata[90]", "m_axi_rdata[91]", "m_axi_rdata[92]", "m_axi_rdata[93]", "m_axi_rdata[94]",
  "m_axi_rdata[95]", "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]",
  "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]",
  "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "m_axi_rdata[138]", "m_axi_rdata[139]",
  "m_axi_rdata[140]", "m_axi_rdata[141]", "m_axi_rdata[142]", "m_axi_rdata[143]", "m_axi_rdata[154]",
  "m_axi_rdata[155]", "m_axi_rdata[156]", "m_axi_rdata[157]", "m_axi_rdata[158]", "m_axi_rdata[159]",
  "m_axi_rdata[170]", "m_axi_rdata[171]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]",
  "m_axi_rdata[175]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]",
  "m_axi_rdata[190]", "m_axi_rdata[191]", "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[204]",
  "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]", "m_axi_rdata[218]", "m_axi_rdata[219]",
  "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[234]",
  "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]",
  "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]",
  "m_axi_rdata[255]", "m_axi_rdata[266]", "m_axi_rdata[267]", "m_axi_rdata[268]", "m_axi_rdata[269]",
  "m_axi_rdata[270]", "m_axi_rdata[271]", "m_axi_rdata[282]", "m_axi_rdata[283]", "m_axi_rdata[284]",
  "m_axi_rdata[285]", "m_axi_rdata[286]", "m_axi_rdata[287]", "m_axi_rdata[298]", "m_axi_rdata[299]",
  "m_axi_rdata[300]", "m_axi_rdata[301]", "m_axi_rdata[302]", "m_axi_rdata[303]", "m_axi_rdata[314]",
  "m_axi_rdata[315]", "m_axi_rdata[316]", "m_axi_rdata[317]", "m_axi_rdata[318]", "m_axi_rdata[319]",
  "m_axi_rdata[330]", "m_axi_rdata[331]", "m_axi_rdata[332]", "m_axi_rdata[333]", "m_axi_rdata[334]",
  "m_axi_rdata[335]", "m_axi_rdata[346]", "m_axi_rdata[347]", "m_axi_rdata[348]", "m_axi_rdata[349]",
  "m_axi_rdata[350]", "m_axi_rdata[351]", "m_axi_rdata[362]", "m_axi_rdata[363]", "m_axi_rdata[364]",
  "m_axi_rdata[365]", "m_axi_rdata[366]", "m_axi_rdata[367]", "m_axi_rdata[378]", "m_axi_rdata[379]",
  "m_axi_rdata[380]", "m_axi_rdata[381]", "m_axi_rdata[382]", "m_axi_rdata[383]", "m_axi_rdata[394]",
  "m_axi_rdata[395]", "m_axi_rdata[396]", "m_axi_rdata[397]", "m_axi_rdata[398]", "m_axi_rdata[399]",
  "m_axi_rdata[410]", "m_axi_rdata[411]", "m_axi_rdata[412]", "m_axi_rdata[413]", "m_axi_rdata[414]",
  "m_axi_rdata[415]", "m_axi_rdata[426]", "m_axi_rdata[427]", "m_axi_rdata[428]", "m_axi_rdata[429]",
  "m_axi_rdata[430]", "m_axi_rdata[431]", "m_axi_rdata[442]", "m_axi_rdata[443]", "m_axi_rdata[444]",
  "m_axi_rdata[445]", "m_axi_rdata[446]", "m_axi_rdata[447]", "m_axi_rdata[458]", "m_axi_rdata[459]",
  "m_axi_rdata[460]", "m_axi_rdata[461]", "m_axi_rdata[462]", "m_axi_rdata[463]", "m_axi_rdata[474]",
  "m_axi_rdata[475]", "m_axi_rdata[476]", "m_axi_rdata[477]", "m_axi_rdata[478]", "m_axi_rdata[479]",
  "m_axi_rdata[490]", "m_axi_rdata[491]", "m_axi_rdata[492]", "m_axi_rdata[493]", "m_axi_rdata[494]",
  "m_axi_rdata[495]", "m_axi_rdata[506]", "m_axi_rdata[507]", "m_axi_rdata[508]", "m_axi_rdata[509]",
  "m_axi_rdata[510]", "m_axi_rdata[511]",
]
reason = "bits 10 to 15 of each 16-bit sample container carry no sample data and are not read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains stitched by location after global placement"

[power]
workload = "test=virus"
