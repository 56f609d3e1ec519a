# Coalescing tile: sign-off configuration of the top level
include = ["signoff/lro_tile.limits.toml", "signoff/lro_tile.sources.toml"]
design = "designs/lro_tile.json"

[files]
synth = "build/lro_tile/synth/lro_tile.v"
def = "build/lro_tile/final/lro_tile.def"
gds = "build/lro_tile/final/lro_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lro_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lro_tile.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "lro_slice"
lef = "build/lro_slice/views/lro_slice.lef"
gds = "build/lro_slice/final/lro_slice.gds"
lib = { slow = "build/lro_slice/views/lro_slice_slow.lib", fast = "build/lro_slice/views/lro_slice_fast.lib", typical = "build/lro_slice/views/lro_slice_typical.lib" }
report = "build/signoff/lro_slice/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# port budgets beyond the specification's: scan, clocks and resets, and
# every port in shift mode, as the constraints give them
[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 1.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 1.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "buf_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp", "m_axi_awburst", "m_axi_awsize"]
reason = "the AHB-Lite slave never inserts wait states and never answers with an error, and every burst is INCR of 32-byte beats, as the interface specification gives them"

[[allow]]
what = "constant_output"
names = ["scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
reason = "scan bits of the seventh and eighth slice, which a six-slice tile does not place, are tied low so that the pin set holds for every slice count"

# inputs that the interface leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer from an idle or busy cycle by HTRANS[1] alone"

[[allow]]
what = "unread_input"
names = [
  "s_axis_tuser[31]", "s_axis_tuser[32]", "s_axis_tuser[33]",
  "s_axis_tuser[34]", "s_axis_tuser[35]", "s_axis_tuser[36]",
  "s_axis_tuser[37]", "s_axis_tuser[38]", "s_axis_tuser[39]",
  "s_axis_tuser[40]", "s_axis_tuser[41]", "s_axis_tuser[42]",
  "s_axis_tuser[43]", "s_axis_tuser[44]", "s_axis_tuser[45]",
  "s_axis_tuser[46]", "s_axis_tuser[47]", "s_axis_tuser[48]",
  "s_axis_tuser[49]", "s_axis_tuser[50]", "s_axis_tuser[51]",
  "s_axis_tuser[52]", "s_axis_tuser[53]", "s_axis_tuser[54]",
  "s_axis_tuser[55]", "s_axis_tuser[56]", "s_axis_tuser[57]",
  "s_axis_tuser[58]", "s_axis_tuser[59]", "s_axis_tuser[60]",
  "s_axis_tuser[61]", "s_axis_tuser[62]", "s_axis_tuser[63]",
  "s_axis_tuser[64]", "s_axis_tuser[65]", "s_axis_tuser[66]",
  "s_axis_tuser[67]", "s_axis_tuser[68]", "s_axis_tuser[69]",
  "s_axis_tuser[70]", "s_axis_tuser[71]", "s_axis_tuser[72]",
  "s_axis_tuser[73]", "s_axis_tuser[74]", "s_axis_tuser[75]",
  "s_axis_tuser[76]", "s_axis_tuser[77]", "s_axis_tuser[78]",
  "s_axis_tuser[79]", "s_axis_tuser[80]", "s_axis_tuser[81]",
  "s_axis_tuser[82]", "s_axis_tuser[83]", "s_axis_tuser[84]",
  "s_axis_tuser[85]", "s_axis_tuser[86]", "s_axis_tuser[87]",
  "s_axis_tuser[88]", "s_axis_tuser[89]", "s_axis_tuser[90]",
  "s_axis_tuser[91]", "s_axis_tuser[92]", "s_axis_tuser[93]",
  "s_axis_tuser[94]", "s_axis_tuser[95]", "s_axis_tuser[96]",
  "s_axis_tuser[97]", "s_axis_tuser[98]", "s_axis_tuser[99]",
  "s_axis_tuser[100]", "s_axis_tuser[101]", "s_axis_tuser[102]",
  "s_axis_tuser[103]", "s_axis_tuser[104]", "s_axis_tuser[105]",
  "s_axis_tuser[106]", "s_axis_tuser[107]", "s_axis_tuser[108]",
  "s_axis_tuser[109]", "s_axis_tuser[110]", "s_axis_tuser[111]",
  "s_axis_tuser[112]", "s_axis_tuser[113]", "s_axis_tuser[114]",
  "s_axis_tuser[115]", "s_axis_tuser[116]", "s_axis_tuser[117]",
  "s_axis_tuser[118]", "s_axis_tuser[119]", "s_axis_tuser[120]",
  "s_axis_tuser[121]", "s_axis_tuser[122]", "s_axis_tuser[123]",
  "s_axis_tuser[124]", "s_axis_tuser[125]", "s_axis_tuser[126]",
  "s_axis_tuser[127]"
]
reason = "bits 127 to 31 of the stream's user word are reserved"

[[allow]]
what = "unread_input"
names = ["scan_in[12]", "scan_in[13]", "scan_in[14]", "scan_in[15]"]
reason = "scan bits of the seventh and eighth slice, which a six-slice tile does not place"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.copy_wanted", "u_ahb_regs.settings_ack", "u_ahb_regs.settings_request", "u_ahb_regs.stats_request", "u_ahb_regs.stats_ack"]
reason = "the settings and statistics handshakes, each bit through a two-stage synchronizer of its receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "the core reset pin, asynchronous, into its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_sync.stage"]
modes = ["func"]
reason = "the fabric reset pin, asynchronous, into its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_settings"]
to = ["u_ahb_regs.set_enable", "u_ahb_regs.set_flush", "u_ahb_regs.set_max_len", "u_ahb_regs.set_timeout"]
reason = "settings words held in the fabric domain while their request passes the core's synchronizer; the core copies them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.snapshot"]
to = ["u_ahb_regs.stat"]
reason = "statistics held in the core domain while their request passes the fabric's synchronizer; the fabric copies them only on the synchronized request"
