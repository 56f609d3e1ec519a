# Reassembly slice: sign-off configuration of the hardened partition
include = "signoff/lro_slice.limits.toml"
design = "designs/lro_slice.json"

[files]
synth = "build/lro_slice/synth/lro_slice.v"
def = "build/lro_slice/final/lro_slice.def"
gds = "build/lro_slice/final/lro_slice.gds"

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

