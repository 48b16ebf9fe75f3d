# Cluster position engine top level: implementation side of the sign-off
include = ["signoff/cpe.limits.toml", "signoff/cpe_bumps.toml"]
design = "designs/cpe.json"
patience = 4

[files]
synth = "build/cpe/1_synth.v"
odb = "build/cpe/6_final.odb"
gds = "build/cpe/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "cpe_tile"
lef = "build/cpe_tile/cpe_tile.lef"
gds = "build/cpe_tile/results/6_final.gds"
lib = { slow = "build/cpe_tile/cpe_tile_slow.lib", fast = "build/cpe_tile/cpe_tile_fast.lib", typical = "build/cpe_tile/cpe_tile_typical.lib" }

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted at their ports at any time and released through cpe_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_reset.released"]
reason = "four-phase request and acknowledge levels, and the core reset state seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write", "u_bridge.access_address", "u_bridge.access_wdata", "u_bridge.response_error", "u_bridge.response_data"]
reason = "held without reset while the synchronized level that qualifies them is in flight"

[[crossing]]
scheme = "other"
from = ["g_tile[*].u_tile.res_data[63]"]
to = ["u_collector.g_capture[*].captured"]
modes = ["func"]
reason = "bit 63 of a tile's result word is tied low inside the tile, since the position word has 63 bits, so the tile's view gives it no clock; it never changes"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
modes = ["func"]
reason = "in func, scan_en is 0 and a tile's scan_in reaches only scan inputs that it deselects; the shift mode times scan_in against clk"

# Chains 16 and 17 are stitched by the flow; chains 0 to 15 run through the tiles in the RTL
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_out[16]", "scan_out[17]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 16 and 17 after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"
