# ============================================================================
# checks_flat.mk : flat timing of the engine with its eight tiles
# ============================================================================

# Sign-off times the engine with the tile's Liberty view. This check reads
# both levels' final netlists and parasitics from their sign-off runs and
# times every path through the tiles flat, in each mode and corner.
FLAT_ENGINE_OUT ?= build/signoff/bfp_engine
FLAT_TILE_OUT   ?= build/signoff/bfp_tile
FLAT_OUT        ?= build/checks_flat/timing
FLAT_BAD_OUT    ?= build/checks_flat/timing_bad
FLAT_THREADS    ?= 2
FLAT_SCRIPT     := scripts/flat_timing.py

# Endpoints that may stay unconstrained, each with its reason. None so far.
FLAT_ALLOWED    ?=

FLAT_ARGUMENTS   = --engine-out $(FLAT_ENGINE_OUT) --tile-out $(FLAT_TILE_OUT) --threads $(FLAT_THREADS) \
                   $(if $(strip $(FLAT_ALLOWED)),--allow-unconstrained $(FLAT_ALLOWED))

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-placed

check-flat-timing:
	mkdir -p $(FLAT_OUT)
	$(FLAT_SCRIPT) $(FLAT_ARGUMENTS) --out $(FLAT_OUT)

# The check must reject a run in which u_tile_5 is given the engine's own
# parasitics in place of the tile's, so that its nets go unannotated. It
# must end with exit status 1 (a finding), not 2 (could not run), and name
# that instance.
check-flat-timing-bad:
	mkdir -p $(FLAT_BAD_OUT)
	$(FLAT_SCRIPT) $(FLAT_ARGUMENTS) --out $(FLAT_BAD_OUT) --corners SS --modes func \
	  --instance-spef u_tile_5=$(FLAT_ENGINE_OUT)/parasitics/SS.spef | tee $(FLAT_BAD_OUT)/output.txt; \
	  test $${PIPESTATUS[0]} -eq 1
	grep -q "u_tile_5: [0-9]* loaded drivers without parasitics" $(FLAT_BAD_OUT)/output.txt

# Development only, until routed databases exist: the placed netlists of
# both levels, without parasitics and with ideal clocks. Its figures are no
# sign-off result, and make signoff never runs it.
FLAT_PLACED_ENGINE ?= build/engine/results/asap7/bfp_engine/base/3_place.odb
FLAT_PLACED_TILE   ?= build/orfs/results/asap7/bfp_tile/base/3_place.odb
FLAT_PLACED_OUT    ?= build/checks_flat/timing_placed

check-flat-timing-placed:
	mkdir -p $(FLAT_PLACED_OUT)
	$(FLAT_SCRIPT) --placed $(FLAT_PLACED_ENGINE) $(FLAT_PLACED_TILE) --no-spef --ideal-clocks \
	  --threads $(FLAT_THREADS) --out $(FLAT_PLACED_OUT)
