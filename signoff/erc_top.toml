include = "signoff/erc_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# the slice, hardened once and placed four times
[[macro]]
name = "erc_slice"
lef = "build/slice/views/erc_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/erc_slice_slow.lib", typical = "build/slice/views/erc_slice_typical.lib", fast = "build/slice/views/erc_slice_fast.lib" }
report = "build/signoff/erc_slice/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/erc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched in layout; the RTL leaves scan_in[19:16] unread and ties scan_out[19:16] low"
