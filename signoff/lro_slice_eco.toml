# Reassembly slice after the ECO (ECO revision of the merging rules): the
# signed-off database with the edit of flow/lro_slice/eco_function.tcl,
# against the patched RTL
include = "signoff/lro_slice.limits.toml"
design = "designs/lro_slice_eco.json"

[files]
synth = "build/eco/layout/build/lro_slice/synth/lro_slice.v"
def = "build/eco/layout/build/lro_slice/final/lro_slice.def"
gds = "build/eco/layout/build/lro_slice/final/lro_slice.gds"

# Everything of the signed-off layout stays where it was; the edit only adds
# the three compares of the ECN and PSH bits and the gate that joins them to
# the window compare.
[frozen]
start = "build/lro_slice/final/lro_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO only adds cells (eco_flags_xnor_234 to eco_flags_xnor_236 and eco_flags_and), which no kept item counts as a change, so nothing is excepted; no cell of the signed-off layout is moved, resized or removed"

# The ECO's own bounds: four new cells, no cell of the signed-off layout
# touched, and the nets routed again held to those whose pins the edit
# changes (the four new outputs, the window compare that now enters the
# AND, the three key RAM outputs it reads and the three nets that write
# those bits) and the five neighbours that the detailed router moved in E1
# while it cleared three violations of its first pass.
[[goal]]
figure = "cells_added"
max = 4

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
max = 16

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

