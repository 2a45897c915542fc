# ============================================================================
# Makefile : implementation flow of the tile and the engine
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
BUILD       := $(CURDIR)/build
ORFS_WORK   := $(BUILD)/orfs
NUM_CORES   ?= 8

# One ORFS run at a time, on NUM_CORES threads
.NOTPARALLEL:

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

# Cells kept out
# The platform's own list goes on the command line with DFFHQx4, which has
# no scan twin, because the platform overwrites the variable. Synthesis also
# leaves SLVT alone, so that repair alone brings it in on critical paths.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

.PHONY: help
help:
	@echo "tile-synth tile-floorplan tile-place   tile flow, one saved database a stage"
	@echo "tile-timing                            placed timing and worst paths at SS"
	@echo "tile-abstract                          LEF and SS Liberty of the placed tile"
	@echo "tile-count                             first-synthesis cell counts at DOTS 4 and 2"
	@echo "ci-tile-place                          tile through global placement, then tile-check"
	@echo "tile-check                             constraints, macros and supplies of CHECK_ODB"
	@echo "ci                                     the flow's CI targets of both levels"

# ============================================================================
# Tile
# ============================================================================

TILE_CONFIG   := $(CURDIR)/flow/bfp_tile/config.mk
TILE_SDC      := $(CURDIR)/flow/constraints/bfp_tile.sdc
TILE_VARIANT  ?= base
TILE_RESULTS   = $(ORFS_WORK)/results/asap7/bfp_tile/$(TILE_VARIANT)
TILE_OUT       = $(BUILD)/tile/$(TILE_VARIANT)
TILE_ORFS      = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=$(TILE_VARIANT)

# Views for the engine's first placement
TILE_LEF      := $(BUILD)/tile/base/abstract/bfp_tile.lef
TILE_LIB_SS   := $(BUILD)/tile/base/abstract/bfp_tile_ss.lib

# Stages
# Each stage after synthesis runs through ORFS's do- targets, which check no
# dependencies, so that a later stage never synthesizes again with its own
# DONT_USE_CELLS. The dependencies are kept here instead, hook scripts
# included, which ORFS does not track.
TILE_RTL   = $(CURDIR)/rtl/bfp_pkg.sv $(wildcard $(CURDIR)/rtl/bfp_tile*.sv)
TILE_HOOKS = $(addprefix $(CURDIR)/flow/bfp_tile/,floorplan.tcl pins.tcl pdn.tcl pdn_check.tcl place_repair.tcl) \
             $(TILE_CONFIG) $(addprefix $(CURDIR)/flow/common/,scan_replace.tcl scan_stitch.tcl global_place.tcl \
             supply_connect.tcl)
CTS_HOOKS  = $(addprefix $(CURDIR)/flow/common/,pre_cts.tcl post_cts.tcl) $(CURDIR)/flow/bfp_tile/post_cts.tcl

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-timing tile-abstract
tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG) $(CURDIR)/flow/common/synth.tcl \
                             $(CURDIR)/flow/common/bfp_clock_gate_icg.v
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_HOOKS)
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(CTS_HOOKS)
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-cts

# The route stage's own 5_route.odb is removed, since the trade's database
# takes its name.
$(TILE_RESULTS)/5_3_fillcell.odb: $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-route
	rm -f $(TILE_RESULTS)/5_route.odb

# Threshold voltage steps on the routed extraction (trade.tcl), in an
# extract session and a trade session
TRADE_HOOKS = $(CURDIR)/flow/bfp_tile/trade.tcl $(CURDIR)/flow/common/threshold_steps.tcl

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_3_fillcell.odb $(TRADE_HOOKS)
	for step in extract trade; do \
	  TRADE_STEP=$$step $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' run \
	    RUN_SCRIPT=$(CURDIR)/flow/bfp_tile/trade.tcl RUN_LOG_NAME_STEM=5_4_trade_$$step || exit 1; \
	done
	cp $(TILE_RESULTS)/5_4_trade.odb $(TILE_RESULTS)/5_route.odb

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-finish
	$(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' do-gds

tile-timing: tile-place
	mkdir -p $(TILE_OUT)
	for mode in func flow; do \
	  REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_SDC=$(TILE_SDC) SIGNOFF_MODE=$$mode \
	  REPORT_FILE=$(TILE_OUT)/placed_timing_$$mode.rpt \
	  $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=placed_timing_$$mode || exit 1; \
	done
	head -12 $(TILE_OUT)/placed_timing_func.rpt

tile-abstract: tile-place
	$(MAKE) tile-abstract-of
	ls -l $(TILE_OUT)/abstract

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Each count synthesizes a copy of the package with DOTS set; rtl/ stays as it is.
.PHONY: tile-count
tile-count:
	for dots in 4 2; do \
	  mkdir -p $(BUILD)/tile/dots$$dots; \
	  sed -E 's/(localparam int DOTS *= *)[0-9]+/\1'$$dots'/' rtl/bfp_pkg.sv > $(BUILD)/tile/dots$$dots/bfp_pkg.sv; \
	  grep -q "DOTS *= *$$dots;" $(BUILD)/tile/dots$$dots/bfp_pkg.sv || exit 1; \
	  $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=dots$$dots DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	    RTL_PACKAGE=$(BUILD)/tile/dots$$dots/bfp_pkg.sv synth || exit 1; \
	done
	for dots in 4 2; do \
	  awk -v dots=$$dots '/ cells$$/ {cells = $$1} /Chip area for top module/ {area = $$NF} \
	    END {printf "DOTS %s  %6d cells  %7.1f um2\n", dots, cells, area}' \
	    $(ORFS_WORK)/reports/asap7/bfp_tile/dots$$dots/synth_stat.txt; \
	done | tee $(BUILD)/tile/cell_counts.txt

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Through global placement only, without timing- or routability-driven
# passes, then the stage check on its database.
CI_VARIANT  := ci
CI_SETTINGS := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1

.PHONY: ci-tile-place tile-check
ci-tile-place:
	$(MAKE) tile-synth TILE_VARIANT=$(CI_VARIANT)
	$(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOW_VARIANT=$(CI_VARIANT) DONT_USE_CELLS='$(DONT_USE)' \
	  $(CI_SETTINGS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) tile-check TILE_VARIANT=$(CI_VARIANT)

CHECK_ODB   ?= $(TILE_RESULTS)/3_3_place_gp.odb
CHECK_SDC   ?= $(TILE_SDC)
CHECK_MODES ?= func shift flow

tile-check:
	for mode in $(CHECK_MODES); do \
	  CHECK_ODB=$(CHECK_ODB) CHECK_SDC=$(CHECK_SDC) SIGNOFF_MODE=$$mode \
	  $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done

# ============================================================================
# Engine
# ============================================================================

CI_TARGETS := ci-tile-place

ifneq ($(wildcard flow/bfp_engine/engine.mk),)
include flow/bfp_engine/engine.mk
CI_TARGETS += ci-engine-place
endif

# Tile views for the engine, written from the placed tile of a variant
$(BUILD)/tile/%/abstract/bfp_tile.lef $(BUILD)/tile/%/abstract/bfp_tile_ss.lib:
	$(MAKE) tile-abstract-of TILE_VARIANT=$*

.PHONY: tile-abstract-of
# A routed tile gives its views from 6_final with its SPEF, else the placed
# database stands in. CORNERS is emptied, so that one corner is loaded.
ABSTRACT_SOURCE_ODB = $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/3_place.odb) \
                        $(TILE_RESULTS)/3_3_place_gp.odb)
ABSTRACT_SOURCE_SPEF = $(if $(filter %6_final.odb,$(ABSTRACT_SOURCE_ODB)),$(TILE_RESULTS)/6_final.spef)

tile-abstract-of:
	for view in WC:ss TC:tt BC:ff; do \
	  ABSTRACT_ODB=$(ABSTRACT_SOURCE_ODB) ABSTRACT_SPEF=$(ABSTRACT_SOURCE_SPEF) \
	  ABSTRACT_DIR=$(TILE_OUT)/abstract ABSTRACT_VIEW=$${view#*:} SDC_DRIVING_CELL=0 \
	  $(TILE_ORFS) DONT_USE_CELLS='$(DONT_USE)' CORNER=$${view%:*} CORNERS= run \
	    RUN_SCRIPT=$(CURDIR)/flow/bfp_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$${view#*:} || exit 1; \
	done

# ============================================================================
# Sign-off
# ============================================================================

# The tile's views for the engine, from its routed database
TILE_VIEWS_STAMP = $(TILE_OUT)/abstract/routed.stamp

.PHONY: tile-views
tile-views: $(TILE_VIEWS_STAMP)

$(TILE_VIEWS_STAMP): $(TILE_RESULTS)/6_final.gds $(CURDIR)/flow/bfp_tile/abstract.tcl
	$(MAKE) tile-abstract-of
	touch $@

# Hand-off views, then the own checks, each with a planted failure that it
# must reject. The reserved-track check reads the engine's hand-off LEF.
LAYOUT_CHECK_ENGINE_LEF = $(ENGINE_OUT)/abstract/bfp_engine.lef
include flow/handoff.mk flow/checks_layout.mk flow/checks_flat.mk flow/checks_sim.mk

OWN_CHECKS     := check-utilization check-slvt check-reserved-tracks check-flat-timing \
                  check-scan check-latency check-four-state check-netlist-passes
OWN_CHECKS_BAD := check-layout-bad check-flat-timing-bad check-sim-bad check-netlist-passes-bad

# Both levels to GDS, sign-off of each, the hand-off views and the own
# checks. Every step runs, and the target fails if any of them failed.
# Each step after the layouts keeps its exit status in SIGNOFF_DONE, so that
# a run stopped part way resumes at the first step without one. The
# statuses hold for one content of both final layouts and of the sources
# (SIGNOFF_DONE/key), and are dropped when that changes.
SIGNOFF_DONE  = $(BUILD)/signoff_done
SIGNOFF_STEPS = signoff-tile signoff-engine handoff $(OWN_CHECKS) $(OWN_CHECKS_BAD)
SIGNOFF_KEY   = { cat $(TILE_RESULTS)/6_final.gds $(ENGINE_RESULTS)/6_final.gds; \
                  find designs flow model rtl scripts signoff tb tests -type f | sort | xargs cat; } \
                | sha1sum | cut -c1-40

.PHONY: signoff signoff-tile signoff-engine own-checks
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-views
	$(MAKE) engine-final
	mkdir -p $(SIGNOFF_DONE)
	key=$$($(SIGNOFF_KEY)); \
	if [ "$$(cat $(SIGNOFF_DONE)/key 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(SIGNOFF_DONE)/*; echo $$key > $(SIGNOFF_DONE)/key; \
	fi
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ ! -e $(SIGNOFF_DONE)/$$step ]; then \
	    $(MAKE) $$step; echo $$? > $(SIGNOFF_DONE)/$$step; \
	  fi; \
	  echo "signoff: $$step exit status $$(cat $(SIGNOFF_DONE)/$$step)"; \
	  test "$$(cat $(SIGNOFF_DONE)/$$step)" = 0 || status=1; \
	done; \
	exit $$status

signoff-tile:
	$(SIGNOFF) run signoff/bfp_tile.toml

signoff-engine:
	$(SIGNOFF) run signoff/bfp_engine.toml

own-checks:
	status=0; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	  $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Constraint reports
# ----------------------------------------------------------------------------

# The paths into synchronizer first stages, SRAM inputs, from scan_en and
# across the tile's spine ports, in both modes, on the final database with
# its SPEF, or else the clock-tree or the placed database. CONSTRAINT_BEFORE
# names a commit whose SDC is reported on the same database as well. The
# results folders can be given, for a build of another checkout.
CONSTRAINT_BEFORE  ?=
CONSTRAINT_MODES   ?= func shift
TILE_CONSTRAINT_RESULTS   ?= $(TILE_RESULTS)
ENGINE_CONSTRAINT_RESULTS ?= $(ENGINE_RESULTS)
CONSTRAINT_SCRIPT  := $(CURDIR)/flow/common/constraint_reports.tcl
constraint_odb      = $(firstword $(wildcard $(1)/6_final.odb $(1)/4_cts.odb) $(1)/3_3_place_gp.odb)
constraint_spef     = $(if $(wildcard $(1)/6_final.odb),$(1)/6_final.spef)

# $(1) ORFS command, $(2) SDC, $(3) report folder, $(4) results folder
define constraint_reports
	mkdir -p $(3)
	$(if $(CONSTRAINT_BEFORE),git show $(CONSTRAINT_BEFORE):$(patsubst $(CURDIR)/%,%,$(2)) > $(3)/before.sdc)
	for sdc in $(2) $(if $(CONSTRAINT_BEFORE),$(3)/before.sdc); do \
	  for mode in $(CONSTRAINT_MODES); do \
	    name=$$(basename $$sdc .sdc)_$$mode; \
	    REPORT_ODB=$(call constraint_odb,$(4)) REPORT_SPEF=$(call constraint_spef,$(4)) \
	    REPORT_SDC=$$sdc SIGNOFF_MODE=$$mode REPORT_FILE=$(3)/$$name.rpt \
	    $(1) DONT_USE_CELLS='$(DONT_USE)' run \
	      RUN_SCRIPT=$(CONSTRAINT_SCRIPT) RUN_LOG_NAME_STEM=constraints_$$name || exit 1; \
	  done; \
	done
endef

.PHONY: tile-constraint-reports engine-constraint-reports
tile-constraint-reports:
	$(call constraint_reports,$(TILE_ORFS),$(TILE_SDC),$(TILE_OUT)/constraints,$(TILE_CONSTRAINT_RESULTS))

engine-constraint-reports:
	$(call constraint_reports,$(ENGINE_ORFS),$(ENGINE_SDC),$(ENGINE_OUT)/constraints,$(ENGINE_CONSTRAINT_RESULTS))

# ============================================================================
# Continuous integration
# ============================================================================

# The model's tests, the sign-off checks that need only the sources, both
# levels through global placement with their checks, and the early sign-off
# run of each level on its placed database.
SIGNOFF   := signoff
CI_OUT    := $(BUILD)/signoff/ci
CI_TILE   := $(ORFS_WORK)/results/asap7/bfp_tile/$(CI_VARIANT)/3_3_place_gp.odb
CI_ENGINE := $(BUILD)/engine/results/asap7/bfp_engine/$(CI_VARIANT)/3_3_place_gp.odb
CI_VIEWS  := ENGINE_TILE_LEF=$(BUILD)/tile/$(CI_VARIANT)/abstract/bfp_tile.lef \
             ENGINE_TILE_LIB=$(BUILD)/tile/$(CI_VARIANT)/abstract/bfp_tile_ss.lib

.PHONY: ci ci-model ci-signoff ci-flow ci-early
ci: ci-model ci-signoff ci-flow ci-early
	@echo "ci: model, sign-off function checks, flow through global placement and early sign-off passed"

ci-model:
	python3 -m pytest -q model/test_model.py

ci-signoff:
	$(SIGNOFF) run signoff/bfp_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/engine_function

ci-flow:
	$(MAKE) $(CI_TARGETS) $(CI_VIEWS)
	$(MAKE) engine-check-bad ENGINE_VARIANT=$(CI_VARIANT) ENGINE_CHECK_ODB=$(CI_ENGINE) $(CI_VIEWS)

ci-early: ci-flow
	$(SIGNOFF) run signoff/bfp_tile.toml --early $(CI_TILE) --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/bfp_engine.toml --early $(CI_ENGINE) --out $(CI_OUT)/engine_early \
	  -D tile_views=$(BUILD)/tile/$(CI_VARIANT)/abstract
