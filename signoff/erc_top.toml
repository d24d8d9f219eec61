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

# The supply bumps are the chip's: 24 of each net, 54 um apart in both
# directions over the die, each a pad of 16 um on M9. A pad is drawn as a
# feed point on every crossing of its net's M8 and M9 straps under it,
# because a single point at the pad's centre would put a spreading drop
# into the mesh that the pad itself does not have. The lists are written by
# scripts/bump_sources.py.
[power]
sources.VDD = [["M9", 6.78, 22.88], ["M9", 6.78, 28.88], ["M9", 6.78, 34.88], ["M9", 12.78, 22.88], ["M9", 12.78, 28.88], ["M9", 12.78, 34.88], ["M9", 6.78, 76.88], ["M9", 6.78, 82.88], ["M9", 6.78, 88.88], ["M9", 12.78, 76.88], ["M9", 12.78, 82.88], ["M9", 12.78, 88.88], ["M9", 6.78, 130.88], ["M9", 6.78, 136.88], ["M9", 6.78, 142.88], ["M9", 12.78, 130.88], ["M9", 12.78, 136.88], ["M9", 12.78, 142.88], ["M9", 54.78, 22.88], ["M9", 54.78, 28.88], ["M9", 54.78, 34.88], ["M9", 60.78, 22.88], ["M9", 60.78, 28.88], ["M9", 60.78, 34.88], ["M9", 66.78, 22.88], ["M9", 66.78, 28.88], ["M9", 66.78, 34.88], ["M9", 54.78, 76.88], ["M9", 54.78, 82.88], ["M9", 54.78, 88.88], ["M9", 60.78, 76.88], ["M9", 60.78, 82.88], ["M9", 60.78, 88.88], ["M9", 66.78, 76.88], ["M9", 66.78, 82.88], ["M9", 66.78, 88.88], ["M9", 54.78, 130.88], ["M9", 54.78, 136.88], ["M9", 54.78, 142.88], ["M9", 60.78, 130.88], ["M9", 60.78, 136.88], ["M9", 60.78, 142.88], ["M9", 66.78, 130.88], ["M9", 66.78, 136.88], ["M9", 66.78, 142.88], ["M9", 108.78, 22.88], ["M9", 108.78, 28.88], ["M9", 108.78, 34.88], ["M9", 114.78, 22.88], ["M9", 114.78, 28.88], ["M9", 114.78, 34.88], ["M9", 120.78, 22.88], ["M9", 120.78, 28.88], ["M9", 120.78, 34.88], ["M9", 108.78, 76.88], ["M9", 108.78, 82.88], ["M9", 108.78, 88.88], ["M9", 114.78, 76.88], ["M9", 114.78, 82.88], ["M9", 114.78, 88.88], ["M9", 120.78, 76.88], ["M9", 120.78, 82.88], ["M9", 120.78, 88.88], ["M9", 108.78, 130.88], ["M9", 108.78, 136.88], ["M9", 108.78, 142.88], ["M9", 114.78, 130.88], ["M9", 114.78, 136.88], ["M9", 114.78, 142.88], ["M9", 120.78, 130.88], ["M9", 120.78, 136.88], ["M9", 120.78, 142.88], ["M9", 162.78, 22.88], ["M9", 162.78, 28.88], ["M9", 162.78, 34.88], ["M9", 168.78, 22.88], ["M9", 168.78, 28.88], ["M9", 168.78, 34.88], ["M9", 174.78, 22.88], ["M9", 174.78, 28.88], ["M9", 174.78, 34.88], ["M9", 162.78, 76.88], ["M9", 162.78, 82.88], ["M9", 162.78, 88.88], ["M9", 168.78, 76.88], ["M9", 168.78, 82.88], ["M9", 168.78, 88.88], ["M9", 174.78, 76.88], ["M9", 174.78, 82.88], ["M9", 174.78, 88.88], ["M9", 162.78, 130.88], ["M9", 162.78, 136.88], ["M9", 162.78, 142.88], ["M9", 168.78, 130.88], ["M9", 168.78, 136.88], ["M9", 168.78, 142.88], ["M9", 174.78, 130.88], ["M9", 174.78, 136.88], ["M9", 174.78, 142.88], ["M9", 216.78, 22.88], ["M9", 216.78, 28.88], ["M9", 216.78, 34.88], ["M9", 222.78, 22.88], ["M9", 222.78, 28.88], ["M9", 222.78, 34.88], ["M9", 228.78, 22.88], ["M9", 228.78, 28.88], ["M9", 228.78, 34.88], ["M9", 216.78, 76.88], ["M9", 216.78, 82.88], ["M9", 216.78, 88.88], ["M9", 222.78, 76.88], ["M9", 222.78, 82.88], ["M9", 222.78, 88.88], ["M9", 228.78, 76.88], ["M9", 228.78, 82.88], ["M9", 228.78, 88.88], ["M9", 216.78, 130.88], ["M9", 216.78, 136.88], ["M9", 216.78, 142.88], ["M9", 222.78, 130.88], ["M9", 222.78, 136.88], ["M9", 222.78, 142.88], ["M9", 228.78, 130.88], ["M9", 228.78, 136.88], ["M9", 228.78, 142.88], ["M9", 270.78, 22.88], ["M9", 270.78, 28.88], ["M9", 270.78, 34.88], ["M9", 276.78, 22.88], ["M9", 276.78, 28.88], ["M9", 276.78, 34.88], ["M9", 282.78, 22.88], ["M9", 282.78, 28.88], ["M9", 282.78, 34.88], ["M9", 270.78, 76.88], ["M9", 270.78, 82.88], ["M9", 270.78, 88.88], ["M9", 276.78, 76.88], ["M9", 276.78, 82.88], ["M9", 276.78, 88.88], ["M9", 282.78, 76.88], ["M9", 282.78, 82.88], ["M9", 282.78, 88.88], ["M9", 270.78, 130.88], ["M9", 270.78, 136.88], ["M9", 270.78, 142.88], ["M9", 276.78, 130.88], ["M9", 276.78, 136.88], ["M9", 276.78, 142.88], ["M9", 282.78, 130.88], ["M9", 282.78, 136.88], ["M9", 282.78, 142.88], ["M9", 324.78, 22.88], ["M9", 324.78, 28.88], ["M9", 324.78, 34.88], ["M9", 330.78, 22.88], ["M9", 330.78, 28.88], ["M9", 330.78, 34.88], ["M9", 336.78, 22.88], ["M9", 336.78, 28.88], ["M9", 336.78, 34.88], ["M9", 324.78, 76.88], ["M9", 324.78, 82.88], ["M9", 324.78, 88.88], ["M9", 330.78, 76.88], ["M9", 330.78, 82.88], ["M9", 330.78, 88.88], ["M9", 336.78, 76.88], ["M9", 336.78, 82.88], ["M9", 336.78, 88.88], ["M9", 324.78, 130.88], ["M9", 324.78, 136.88], ["M9", 324.78, 142.88], ["M9", 330.78, 130.88], ["M9", 330.78, 136.88], ["M9", 330.78, 142.88], ["M9", 336.78, 130.88], ["M9", 336.78, 136.88], ["M9", 336.78, 142.88], ["M9", 378.78, 22.88], ["M9", 378.78, 28.88], ["M9", 378.78, 34.88], ["M9", 384.78, 22.88], ["M9", 384.78, 28.88], ["M9", 384.78, 34.88], ["M9", 390.78, 22.88], ["M9", 390.78, 28.88], ["M9", 390.78, 34.88], ["M9", 378.78, 76.88], ["M9", 378.78, 82.88], ["M9", 378.78, 88.88], ["M9", 384.78, 76.88], ["M9", 384.78, 82.88], ["M9", 384.78, 88.88], ["M9", 390.78, 76.88], ["M9", 390.78, 82.88], ["M9", 390.78, 88.88], ["M9", 378.78, 130.88], ["M9", 378.78, 136.88], ["M9", 378.78, 142.88], ["M9", 384.78, 130.88], ["M9", 384.78, 136.88], ["M9", 384.78, 142.88], ["M9", 390.78, 130.88], ["M9", 390.78, 136.88], ["M9", 390.78, 142.88]]
sources.VSS = [["M9", 3.78, 25.88], ["M9", 3.78, 31.88], ["M9", 3.78, 37.88], ["M9", 9.78, 25.88], ["M9", 9.78, 31.88], ["M9", 9.78, 37.88], ["M9", 3.78, 79.88], ["M9", 3.78, 85.88], ["M9", 3.78, 91.88], ["M9", 9.78, 79.88], ["M9", 9.78, 85.88], ["M9", 9.78, 91.88], ["M9", 3.78, 133.88], ["M9", 3.78, 139.88], ["M9", 3.78, 145.88], ["M9", 9.78, 133.88], ["M9", 9.78, 139.88], ["M9", 9.78, 145.88], ["M9", 51.78, 25.88], ["M9", 51.78, 31.88], ["M9", 51.78, 37.88], ["M9", 57.78, 25.88], ["M9", 57.78, 31.88], ["M9", 57.78, 37.88], ["M9", 63.78, 25.88], ["M9", 63.78, 31.88], ["M9", 63.78, 37.88], ["M9", 51.78, 79.88], ["M9", 51.78, 85.88], ["M9", 51.78, 91.88], ["M9", 57.78, 79.88], ["M9", 57.78, 85.88], ["M9", 57.78, 91.88], ["M9", 63.78, 79.88], ["M9", 63.78, 85.88], ["M9", 63.78, 91.88], ["M9", 51.78, 133.88], ["M9", 51.78, 139.88], ["M9", 51.78, 145.88], ["M9", 57.78, 133.88], ["M9", 57.78, 139.88], ["M9", 57.78, 145.88], ["M9", 63.78, 133.88], ["M9", 63.78, 139.88], ["M9", 63.78, 145.88], ["M9", 105.78, 25.88], ["M9", 105.78, 31.88], ["M9", 105.78, 37.88], ["M9", 111.78, 25.88], ["M9", 111.78, 31.88], ["M9", 111.78, 37.88], ["M9", 117.78, 25.88], ["M9", 117.78, 31.88], ["M9", 117.78, 37.88], ["M9", 105.78, 79.88], ["M9", 105.78, 85.88], ["M9", 105.78, 91.88], ["M9", 111.78, 79.88], ["M9", 111.78, 85.88], ["M9", 111.78, 91.88], ["M9", 117.78, 79.88], ["M9", 117.78, 85.88], ["M9", 117.78, 91.88], ["M9", 105.78, 133.88], ["M9", 105.78, 139.88], ["M9", 105.78, 145.88], ["M9", 111.78, 133.88], ["M9", 111.78, 139.88], ["M9", 111.78, 145.88], ["M9", 117.78, 133.88], ["M9", 117.78, 139.88], ["M9", 117.78, 145.88], ["M9", 159.78, 25.88], ["M9", 159.78, 31.88], ["M9", 159.78, 37.88], ["M9", 165.78, 25.88], ["M9", 165.78, 31.88], ["M9", 165.78, 37.88], ["M9", 171.78, 25.88], ["M9", 171.78, 31.88], ["M9", 171.78, 37.88], ["M9", 159.78, 79.88], ["M9", 159.78, 85.88], ["M9", 159.78, 91.88], ["M9", 165.78, 79.88], ["M9", 165.78, 85.88], ["M9", 165.78, 91.88], ["M9", 171.78, 79.88], ["M9", 171.78, 85.88], ["M9", 171.78, 91.88], ["M9", 159.78, 133.88], ["M9", 159.78, 139.88], ["M9", 159.78, 145.88], ["M9", 165.78, 133.88], ["M9", 165.78, 139.88], ["M9", 165.78, 145.88], ["M9", 171.78, 133.88], ["M9", 171.78, 139.88], ["M9", 171.78, 145.88], ["M9", 213.78, 25.88], ["M9", 213.78, 31.88], ["M9", 213.78, 37.88], ["M9", 219.78, 25.88], ["M9", 219.78, 31.88], ["M9", 219.78, 37.88], ["M9", 225.78, 25.88], ["M9", 225.78, 31.88], ["M9", 225.78, 37.88], ["M9", 213.78, 79.88], ["M9", 213.78, 85.88], ["M9", 213.78, 91.88], ["M9", 219.78, 79.88], ["M9", 219.78, 85.88], ["M9", 219.78, 91.88], ["M9", 225.78, 79.88], ["M9", 225.78, 85.88], ["M9", 225.78, 91.88], ["M9", 213.78, 133.88], ["M9", 213.78, 139.88], ["M9", 213.78, 145.88], ["M9", 219.78, 133.88], ["M9", 219.78, 139.88], ["M9", 219.78, 145.88], ["M9", 225.78, 133.88], ["M9", 225.78, 139.88], ["M9", 225.78, 145.88], ["M9", 267.78, 25.88], ["M9", 267.78, 31.88], ["M9", 267.78, 37.88], ["M9", 273.78, 25.88], ["M9", 273.78, 31.88], ["M9", 273.78, 37.88], ["M9", 279.78, 25.88], ["M9", 279.78, 31.88], ["M9", 279.78, 37.88], ["M9", 267.78, 79.88], ["M9", 267.78, 85.88], ["M9", 267.78, 91.88], ["M9", 273.78, 79.88], ["M9", 273.78, 85.88], ["M9", 273.78, 91.88], ["M9", 279.78, 79.88], ["M9", 279.78, 85.88], ["M9", 279.78, 91.88], ["M9", 267.78, 133.88], ["M9", 267.78, 139.88], ["M9", 267.78, 145.88], ["M9", 273.78, 133.88], ["M9", 273.78, 139.88], ["M9", 273.78, 145.88], ["M9", 279.78, 133.88], ["M9", 279.78, 139.88], ["M9", 279.78, 145.88], ["M9", 321.78, 25.88], ["M9", 321.78, 31.88], ["M9", 321.78, 37.88], ["M9", 327.78, 25.88], ["M9", 327.78, 31.88], ["M9", 327.78, 37.88], ["M9", 333.78, 25.88], ["M9", 333.78, 31.88], ["M9", 333.78, 37.88], ["M9", 321.78, 79.88], ["M9", 321.78, 85.88], ["M9", 321.78, 91.88], ["M9", 327.78, 79.88], ["M9", 327.78, 85.88], ["M9", 327.78, 91.88], ["M9", 333.78, 79.88], ["M9", 333.78, 85.88], ["M9", 333.78, 91.88], ["M9", 321.78, 133.88], ["M9", 321.78, 139.88], ["M9", 321.78, 145.88], ["M9", 327.78, 133.88], ["M9", 327.78, 139.88], ["M9", 327.78, 145.88], ["M9", 333.78, 133.88], ["M9", 333.78, 139.88], ["M9", 333.78, 145.88], ["M9", 375.78, 25.88], ["M9", 375.78, 31.88], ["M9", 375.78, 37.88], ["M9", 381.78, 25.88], ["M9", 381.78, 31.88], ["M9", 381.78, 37.88], ["M9", 387.78, 25.88], ["M9", 387.78, 31.88], ["M9", 387.78, 37.88], ["M9", 375.78, 79.88], ["M9", 375.78, 85.88], ["M9", 375.78, 91.88], ["M9", 381.78, 79.88], ["M9", 381.78, 85.88], ["M9", 381.78, 91.88], ["M9", 387.78, 79.88], ["M9", 387.78, 85.88], ["M9", 387.78, 91.88], ["M9", 375.78, 133.88], ["M9", 375.78, 139.88], ["M9", 375.78, 145.88], ["M9", 381.78, 133.88], ["M9", 381.78, 139.88], ["M9", 381.78, 145.88], ["M9", 387.78, 133.88], ["M9", 387.78, 139.88], ["M9", 387.78, 145.88]]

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
scheme = "other"
from = ["rst_n"]
to = ["bank_reset_n*", "copy_reset_n", "free_reset_n", "ingress_reset_n", "merge_reset_n", "slice_core_reset_n*", "station_reset_n", "status_reset_n", "txd_reset_n"]
modes = ["func"]
reason = "the test-mode bypass of erc_reset_sync, mapped to an OA222 whose rst_n input still reaches its output structurally while test_mode is held at 0; the output then equals the synchronizer's second stage, so the distribution registers take rst_n only through the synchronizer in the functional mode"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["slice_ring_reset_n*", "status_ring_reset_n"]
modes = ["func"]
reason = "the test-mode bypass of the ring clock's erc_reset_sync, mapped to a gate whose ring_rst_n input still reaches its output structurally while test_mode is held at 0; the output then equals the synchronizer's second stage, so the distribution registers take ring_rst_n only through the synchronizer in the functional mode"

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

# power recovery of release 2.0: release 1.4 drew 285.0 mW on the workload
[[goal]]
figure = "power_mw"
max = 270
