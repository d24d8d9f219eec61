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

# Feed points as the package's bumps would give them, 54 um apart on every
# ninth M9 strap of each supply at three heights, rather than every strap,
# which would hide the drop.
[power]
sources.VDD = [["M9", 6.78, 30.08], ["M9", 6.78, 84.08], ["M9", 6.78, 138.08], ["M9", 60.78, 30.08], ["M9", 60.78, 84.08], ["M9", 60.78, 138.08], ["M9", 114.78, 30.08], ["M9", 114.78, 84.08], ["M9", 114.78, 138.08], ["M9", 168.78, 30.08], ["M9", 168.78, 84.08], ["M9", 168.78, 138.08], ["M9", 222.78, 30.08], ["M9", 222.78, 84.08], ["M9", 222.78, 138.08], ["M9", 276.78, 30.08], ["M9", 276.78, 84.08], ["M9", 276.78, 138.08], ["M9", 330.78, 30.08], ["M9", 330.78, 84.08], ["M9", 330.78, 138.08], ["M9", 384.78, 30.08], ["M9", 384.78, 84.08], ["M9", 384.78, 138.08]]
sources.VSS = [["M9", 3.78, 33.08], ["M9", 3.78, 87.08], ["M9", 3.78, 141.08], ["M9", 57.78, 33.08], ["M9", 57.78, 87.08], ["M9", 57.78, 141.08], ["M9", 111.78, 33.08], ["M9", 111.78, 87.08], ["M9", 111.78, 141.08], ["M9", 165.78, 33.08], ["M9", 165.78, 87.08], ["M9", 165.78, 141.08], ["M9", 219.78, 33.08], ["M9", 219.78, 87.08], ["M9", 219.78, 141.08], ["M9", 273.78, 33.08], ["M9", 273.78, 87.08], ["M9", 273.78, 141.08], ["M9", 327.78, 33.08], ["M9", 327.78, 87.08], ["M9", 327.78, 141.08], ["M9", 381.78, 33.08], ["M9", 381.78, 87.08], ["M9", 381.78, 141.08]]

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

# crossings of the top's own logic
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.request", "u_ring_top.u_core.acknowledge"]
reason = "the top ring node's request and its acknowledge, each through erc_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1"]
reason = "the ring reset pin, synchronized on ring_clk by erc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "the core reset pin, synchronized on clk by erc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["status_reset_n", "status_ring_reset_n"]
reason = "each side of the top ring node synchronizes the other side's reset"

[[crossing]]
scheme = "other"
from = ["slice_ring_reset_n", "slice_core_reset_n"]
to = ["u_slice*.ring_reset_n", "u_slice*.core_reset_n"]
reason = "each slice synchronizes the other clock's reset inside, where the slice's own crossing check covers it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.head_write", "u_ring_top.head_address"]
to = ["u_ring_top.u_core.write", "u_ring_top.u_core.address"]
reason = "request operands, held while the request stands and copied once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.u_core.read_data"]
to = ["u_ring_top.answer_data"]
reason = "read data, held while the acknowledge stands and taken when the synchronized acknowledge rises"
