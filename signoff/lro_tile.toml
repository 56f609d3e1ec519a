# Coalescing tile: sign-off configuration of the top level
include = "signoff/lro_tile.limits.toml"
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
