# ============================================================================
# bfp_tile.toml : sign-off configuration of the hardened tile
# ============================================================================

include = "signoff/bfp_tile.limits.toml"
design  = "designs/bfp_tile.json"

# Implementation views
[files]
synth = "build/orfs/results/asap7/bfp_tile/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/bfp_tile/base/6_final.odb"
gds   = "build/orfs/results/asap7/bfp_tile/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/bfp_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/bfp_tile.sdc"]

# Port budgets
# The tile's ports face the spine's launch and capture registers, which keep
# 400 ps of each period for their own clock-to-output and the wire across up
# to two tile widths (the specification, Operand-path timing).
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name      = ["op_*", "norm_shift*", "cfg_*", "rst_n", "norm_peak*", "result_*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5628]
output_ns = [0.0, 0.5628]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan_en is timed in shift mode only; functional mode holds it low. The
# engine brings it to the tile's pin by 40% of the period.
[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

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
