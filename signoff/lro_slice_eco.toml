# Reassembly slice after the ECO (ECO revision of the merging rules): the
# signed-off database with the edit of flow/lro_slice/eco_function.tcl,
# against the patched RTL
include = "signoff/lro_slice.limits.toml"
design = "designs/lro_slice_eco.json"

[files]
synth = "build/eco/layout/build/lro_slice/synth/lro_slice.v"
def = "build/eco/layout/build/lro_slice/final/lro_slice.def"
gds = "build/eco/layout/build/lro_slice/final/lro_slice.gds"

# Every cell of the signed-off layout stays where it was. The edit adds the
# cones of the 73 registers that carry AE, the compares of ECN, PSH and AE
# in front of the window's register, and buffers, and it hangs each new
# register on a leaf of the signed-off clock tree.
[frozen]
start = "build/lro_slice/final/lro_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_in.g_entry*.ae$_DFF_P_", "u_update.key_ae*$_DFFE_PP_", "u_update.key_read_ae$_DFFE_PP_"]
reason = "the clock tree counts each register that the ECO adds as a new sink: AE of the 8 header queue entries (u_in.g_entry[0..7].ae, each on a leaf of its entry's beat-1 clock gate), the key word's bit 256 of the 64 contexts (u_update.key_ae[0..63]) and its read register (u_update.key_read_ae), all on leaves of the core clock; no buffer of the tree is added, moved or resized, and no cell of the signed-off layout is moved, resized or removed"

# The ECO's bounds, set from the edit (eco_plan.txt, eco_hold.txt and the
# routing stage's lists of the ECO) before the sign-off run. Cells added:
# 519 from the cones (73 registers and 446 gates and buffers, among them
# those through which a signed-off net feeds several new gates), 8 of the
# hand-made compare (three buffers beside the drivers of the key RAM's ECN
# and PSH bits, three XNOR2, one AND4, one AND2), 1 buffer that the slew
# repair put on a new net, and 4 buffers in front of signed-off scan inputs
# whose hold the rerouted clock leaves brought under 6 ps. Nets routed
# again: the 633 whose pins the edit changes (new nets, 41 clock leaves
# that take a new register and the signed-off nets that feed new gates),
# the 8 nets of the scan hold buffers, and the 357 signed-off nets that the
# routing stage freed, every other net being held, because their wires lay
# within 0.2 um of a violation that the router could not clear around them
# or shut a new pin off from every access point (eco_free_eco_nets.txt of
# the ECO names each with its violation or pin).
[[goal]]
figure = "cells_added"
max = 532

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 998

[[mode]]
name = "func"
sdc = ["constraints/lro_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lro_slice.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
# port budgets of the slice, from the plan's port budgets
[[timing.port]]
name = "eg_ready"
input_ns = [0.0, 0.176]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "eg_*"
output_ns = [0.0, 0.090]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "breq_ready"
input_ns = [0.0, 0.406]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "brsp_*"
input_ns = [0.0, 0.406]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "breq_*"
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "stat_event*"
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "credit_*"
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bc_*"
input_ns = [0.030, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.030, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_ns = [0.0, 0.595]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ports of the one pin set that the slice's logic does not read
[[allow]]
what = "unread_input"
names = ["bc_user[126]", "cfg_enable"]
reason = "bc_user[126] is the top bit of the settings generation, which the slice compares in three bits; cfg_enable stays in the pin set while the enable travels with each frame's first beat"

