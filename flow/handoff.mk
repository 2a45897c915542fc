# ============================================================================
# handoff.mk : engine abstract views and the hand-off folder
# ============================================================================

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------

# As for the tile, a routed engine gives its views from 6_final with its
# SPEF, else the placed database stands in. Each corner's session reads the
# tile's view of the same corner, from the folder of the engine's tile views.
# TILE_CLOCK_LATENCY is emptied because the config looks it up beside a
# TILE_SLOW_LIB named *_ss.lib, and with another corner's view it would read
# the whole Liberty into the environment. The clock tree step alone uses it.
ENGINE_ABSTRACT_DIR      ?= $(ENGINE_OUT)/abstract
ENGINE_ABSTRACT_TILE_DIR ?= $(patsubst %/,%,$(dir $(ENGINE_TILE_LIB)))
ENGINE_ABSTRACT_ODB      ?= $(firstword $(wildcard $(ENGINE_RESULTS)/6_final.odb) $(ENGINE_RESULTS)/3_place.odb)
ENGINE_ABSTRACT_SPEF     ?= $(if $(filter %6_final.odb,$(ENGINE_ABSTRACT_ODB)),$(ENGINE_RESULTS)/6_final.spef)

.PHONY: engine-abstract-of
engine-abstract-of:
	test -f $(ENGINE_ABSTRACT_ODB)
	for view in WC:ss TC:tt BC:ff; do \
	  tile_lib=$(ENGINE_ABSTRACT_TILE_DIR)/bfp_tile_$${view#*:}.lib; \
	  test -f $$tile_lib || { echo "engine-abstract-of: no tile view $$tile_lib"; exit 1; }; \
	  ABSTRACT_ODB=$(ENGINE_ABSTRACT_ODB) ABSTRACT_SPEF=$(ENGINE_ABSTRACT_SPEF) \
	  ABSTRACT_DIR=$(ENGINE_ABSTRACT_DIR) ABSTRACT_VIEW=$${view#*:} SDC_DRIVING_CELL=0 \
	  $(ENGINE_ORFS) DONT_USE_CELLS='$(DONT_USE)' CORNER=$${view%:*} CORNERS= \
	    TILE_SLOW_LIB=$$tile_lib TILE_FAST_LIB=$$tile_lib TILE_CLOCK_LATENCY= run \
	    RUN_SCRIPT=$(CURDIR)/flow/bfp_engine/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${view#*:} || exit 1; \
	done
	ls -l $(ENGINE_ABSTRACT_DIR)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_DIR    ?= $(BUILD)/handoff
HANDOFF_VIEWS  := ss tt ff
HANDOFF_TILE    = $(TILE_OUT)/abstract
HANDOFF_ENGINE  = $(ENGINE_ABSTRACT_DIR)

HANDOFF_TILE_VIEWS   = $(HANDOFF_TILE)/bfp_tile.lef $(HANDOFF_VIEWS:%=$(HANDOFF_TILE)/bfp_tile_%.lib)
HANDOFF_ENGINE_VIEWS = $(HANDOFF_ENGINE)/bfp_engine.lef $(HANDOFF_VIEWS:%=$(HANDOFF_ENGINE)/bfp_engine_%.lib)

# Each entry is source:name, name being the file's name in the level's folder.
HANDOFF_TILE_FILES = \
  $(TILE_RESULTS)/6_final.gds:bfp_tile.gds \
  $(foreach view,$(HANDOFF_TILE_VIEWS),$(view):$(notdir $(view))) \
  $(TILE_RESULTS)/6_final.v:bfp_tile.v \
  $(TILE_RESULTS)/6_final.spef:bfp_tile.spef \
  $(TILE_SDC):bfp_tile.sdc

HANDOFF_ENGINE_FILES = \
  $(ENGINE_RESULTS)/6_final.gds:bfp_engine.gds \
  $(foreach view,$(HANDOFF_ENGINE_VIEWS),$(view):$(notdir $(view))) \
  $(ENGINE_RESULTS)/6_final.v:bfp_engine.v \
  $(ENGINE_RESULTS)/6_final.spef:bfp_engine.spef \
  $(ENGINE_SDC):bfp_engine.sdc

# Views older than their level's routed database are written again from
# it, and the engine's also when one of the tile's views is newer.
.PHONY: handoff-views handoff
handoff-views:
	for odb in $(TILE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_final.odb; do \
	  test -f $$odb || { echo "handoff: no routed database $$odb"; exit 1; }; \
	done
	for view in $(HANDOFF_TILE_VIEWS); do \
	  [ $$view -nt $(TILE_RESULTS)/6_final.odb ] || { $(MAKE) tile-abstract-of || exit 1; break; }; \
	done
	for view in $(HANDOFF_ENGINE_VIEWS); do \
	  for source in $(ENGINE_RESULTS)/6_final.odb $(HANDOFF_TILE_VIEWS); do \
	    [ $$view -nt $$source ] || { $(MAKE) engine-abstract-of ENGINE_ABSTRACT_TILE_DIR=$(HANDOFF_TILE) || exit 1; break 2; }; \
	  done; \
	done

# Every file is looked for before any is copied, and each missing one is named.
handoff: handoff-views
	missing=0; \
	for entry in $(HANDOFF_TILE_FILES) $(HANDOFF_ENGINE_FILES); do \
	  test -f $${entry%:*} || { echo "handoff: missing $${entry%:*}"; missing=1; }; \
	done; \
	test $$missing -eq 0
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/bfp_tile $(HANDOFF_DIR)/bfp_engine
	for entry in $(HANDOFF_TILE_FILES); do \
	  cp $${entry%:*} $(HANDOFF_DIR)/bfp_tile/$${entry##*:} || exit 1; \
	done
	for entry in $(HANDOFF_ENGINE_FILES); do \
	  cp $${entry%:*} $(HANDOFF_DIR)/bfp_engine/$${entry##*:} || exit 1; \
	done
	cd $(HANDOFF_DIR) && { \
	  printf "%-28s %12s  %s\n" file bytes sha256; \
	  for file in bfp_tile/* bfp_engine/*; do \
	    printf "%-28s %12s  %s\n" $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	  done; \
	} > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt
