include = "signoff/erc_slice.limits.toml"
design = "designs/erc_slice.json"

[files]
synth = "build/slice/synth/erc_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# the top's register files, in the bench's rest of the RTL
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/erc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in layout; the RTL leaves scan_in unread and ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_table_access.acknowledge"]
reason = "the ring access request and its acknowledge, each through erc_sync"

[[crossing]]
scheme = "reset"
from = ["ring_reset_n"]
to = ["u_table_access.u_ring_reset_sync.stage1"]
reason = "the ring side's reset, synchronized on clk by erc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
to = ["u_ring_node.u_core_reset_sync.stage1"]
reason = "the core reset, synchronized on ring_clk by erc_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write", "u_ring_node.address", "u_ring_node.space[0]", "u_ring_node.g_chunk[*].chunk"]
to = ["u_table_access.access_*"]
reason = "request operands, held while the request stands and copied once when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_table_access.acknowledge_abort", "u_table_access.acknowledge_data"]
to = ["u_ring_node.g_chunk[*].chunk", "u_ring_node.g_chunk[*].u_gate.u_icg.ENA", "u_ring_node.space"]
reason = "read data and abort flag, held while the acknowledge stands and taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top"

# slice port budgets, as the constraints chapter derives them
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]

[[timing.port]]
name = "copy_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.545]
output_ns = [-0.03, 0.636]

[[timing.port]]
name = "count*"
modes = ["func", "shift"]
output_ns = [-0.03, 0.636]

[[timing.port]]
name = "slot_req"
modes = ["func", "shift"]
output_ns = [-0.03, 0.636]

[[timing.port]]
name = "walk_credit"
modes = ["func", "shift"]
output_ns = [-0.03, 0.636]

[[timing.port]]
name = "*_reset_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.273]

[[timing.port]]
name = "slice_id*"
modes = ["func", "shift"]
input_ns = [0.0, 0.182]

[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [-0.03, 4.5]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
