# ============================================================================
# bfp_engine.toml : sign-off configuration of the engine
# ============================================================================

include = "signoff/bfp_engine.limits.toml"
design  = "designs/bfp_engine.json"

# Tile views and the engine's results, from the base variants unless
# given with -D
[vars]
tile_views = "build/tile/base/abstract"
tile_gds   = "build/orfs/results/asap7/bfp_tile/base/6_final.gds"
results    = "build/engine/results/asap7/bfp_engine/base"

# Implementation views
[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/bfp_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/bfp_engine.sdc"]

# Port budgets in shift mode
# The functional budgets hold in shift mode as well, against the 10 ns clocks.
[[timing.port]]
name      = ["ld_*", "st_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Scan ports
# Chain 7 holds the fabric-clock flops, the others the compute-clock flops.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Outside scan shift the compute chains' outputs are not read, and leave a
# quarter of the period outside.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.469]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.234]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan_en is timed in shift mode only, against both clocks; functional mode
# holds it low.
[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 2.5]

# Memories and the hardened tile
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "bfp_tile"
gds  = "$tile_gds"
lef  = "$tile_views/bfp_tile.lef"
lib  = { slow = "$tile_views/bfp_tile_ss.lib", typical = "$tile_views/bfp_tile_tt.lib", fast = "$tile_views/bfp_tile_ff.lib" }

# Unread inputs
# Registers are word-aligned, so the address's two low bits are not
# decoded, and htrans[1] alone tells a transfer (NONSEQ, SEQ) from none
# (IDLE, BUSY).
[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "word-aligned registers leave haddr[1:0] undecoded; htrans[1] alone marks NONSEQ and SEQ transfers"

# Clock-domain crossings (the plan's Clocks and Reset sections)
# Every level signal between clk and hclk enters the first stage of a
# bfp_sync: the command queue's and the status counts' Gray pointers, the
# clear handshake's request and acknowledge, and the busy term.
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_clear.clear_ack", "u_host_if.u_clear.clear_state[0]", "u_host_if.u_cmd_queue.read_binary[3]", "u_host_if.u_cmd_queue.read_gray", "u_host_if.u_cmd_queue.write_binary[3]", "u_host_if.u_cmd_queue.write_gray", "u_host_if.u_status_sync.busy_term", "u_host_if.u_status_sync.done_binary[3]", "u_host_if.u_status_sync.done_gray", "u_host_if.u_status_sync.irq_binary[3]", "u_host_if.u_status_sync.irq_gray", "u_host_if.u_status_sync.sat_binary[3]", "u_host_if.u_status_sync.sat_gray"]
reason = "Gray queue pointers and status counts, the clear handshake and busy, each into a two-stage bfp_sync of the receiving clock"

# Each domain observes the other's reset through a synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from   = ["u_host_if.u_clear.fabric_in_reset", "u_host_if.u_reset_sync.compute_reset"]
reason = "reset observation: the fabric domain's reset state into the compute domain and the compute reset into the fabric domain, each into a two-stage bfp_sync"

# rst_n is the compute domain's asynchronous reset input.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_host_if.u_reset_sync.u_sync_reset.sync_stage1"]
reason = "asynchronous reset input into its two-stage synchronizer; the compute domain resets synchronously from its output"

# Command queue storage words are written on hclk and read on clk two
# compute cycles after the synchronized write pointer shows them.
[[crossing]]
scheme = "qualified"
from   = ["u_host_if.u_cmd_queue.g_entry[*].stored_word"]
to     = ["u_host_if.u_cmd_queue.head_word"]
reason = "queue words are held from their write until the read pointer passes them; the compute side loads head_word only for an entry that the synchronized Gray write pointer shows"

# Scan is added in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Coverage exclusions
# The result path issues the next output shift only after result_valid of
# the previous square, so no shift reaches a tile while it rounds, and the
# round unit's pending slot stays empty.
[[coverage.exclude]]
module = "bfp_tile_round"
text   = ["if (norm_shift_valid && (pending || !start))", "shift <= pending ? pending_shift : norm_shift;"]
reason = "the result path issues the next output shift only after result_valid of the previous one, so no shift reaches a tile during a rounding and the pending slot stays empty"
