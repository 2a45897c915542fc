# ============================================================================
# checks_layout.mk : utilization, channel, SLVT and reserved-track checks
# ============================================================================

LAYOUT_CHECK_FRAGMENT   := $(lastword $(MAKEFILE_LIST))

LAYOUT_CHECK_BUILD      ?= $(CURDIR)/build
LAYOUT_CHECK_TILE_ODB   ?= $(LAYOUT_CHECK_BUILD)/orfs/results/asap7/bfp_tile/base/6_final.odb
LAYOUT_CHECK_ENGINE_ODB ?= $(LAYOUT_CHECK_BUILD)/engine/results/asap7/bfp_engine/base/6_final.odb
LAYOUT_CHECK_ENGINE_LEF ?=
LAYOUT_CHECK_OUT        ?= $(LAYOUT_CHECK_BUILD)/checks_layout
LAYOUT_CHECK_PLANTED     = $(LAYOUT_CHECK_OUT)/planted
LAYOUT_CHECK_OPENROAD    = openroad -threads 1 -no_splash -no_init -exit

# ============================================================================
# Checks
# ============================================================================

.PHONY: check-layout check-utilization check-slvt check-reserved-tracks check-layout-bad

LAYOUT_CHECK_UTILIZATION = scripts/check_utilization.py --tile $(LAYOUT_CHECK_TILE_ODB) --engine $(LAYOUT_CHECK_ENGINE_ODB)
LAYOUT_CHECK_SLVT        = scripts/check_slvt.py --tile $(LAYOUT_CHECK_TILE_ODB) --engine $(LAYOUT_CHECK_ENGINE_ODB)
LAYOUT_CHECK_TRACKS      = scripts/check_reserved_tracks.py $(LAYOUT_CHECK_ENGINE_ODB) \
                           $(if $(LAYOUT_CHECK_ENGINE_LEF),--lef $(LAYOUT_CHECK_ENGINE_LEF))

# Each report is kept in LAYOUT_CHECK_OUT and printed, and the target
# takes the check's own exit status.
LAYOUT_CHECK_RUN = mkdir -p $(LAYOUT_CHECK_OUT); status=0; \
  $(2) > $(LAYOUT_CHECK_OUT)/$(1).txt || status=$$?; cat $(LAYOUT_CHECK_OUT)/$(1).txt; exit $$status

check-utilization:
	$(call LAYOUT_CHECK_RUN,utilization,$(LAYOUT_CHECK_UTILIZATION))

check-slvt:
	$(call LAYOUT_CHECK_RUN,slvt,$(LAYOUT_CHECK_SLVT))

check-reserved-tracks:
	$(call LAYOUT_CHECK_RUN,reserved_tracks,$(LAYOUT_CHECK_TRACKS))

# All three run even when one fails, and the target fails if any did.
check-layout:
	status=0; \
	($(call LAYOUT_CHECK_RUN,utilization,$(LAYOUT_CHECK_UTILIZATION))) || status=1; \
	($(call LAYOUT_CHECK_RUN,slvt,$(LAYOUT_CHECK_SLVT))) || status=1; \
	($(call LAYOUT_CHECK_RUN,reserved_tracks,$(LAYOUT_CHECK_TRACKS))) || status=1; \
	exit $$status

# ============================================================================
# Planted faults
# ============================================================================

# Each fault is planted in a copy of the checked database. The reserved
# line is number 600, x = 115.216 um, at a height clear of the south strip.
define LAYOUT_CHECK_PLANT
import sys
import odb

fault, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
m6 = tech.findLayer("M6")
m7 = tech.findLayer("M7")
units = lambda microns: round(microns * block.getDbUnitsPerMicron())

reserved = block.getDieArea().xMin() + units(0.016 + 0.192 * 600)
low = block.getDieArea().yMin() + units(100.0)
high = low + units(20.0)

# Cells stacked at the core origin, 2% of the core and at least up to 60%
if fault == "crowded":
    core = block.getCoreArea()
    master = db.findMaster("DFFHQNx1_ASAP7_75t_L")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    ceiling = max(0.60 * core.dx() * core.dy(), area + 0.02 * core.dx() * core.dy())
    index = 0
    while area <= ceiling:
        inst = odb.dbInst.create(block, master, f"planted_cell_{index}")
        inst.setLocation(core.xMin(), core.yMin())
        inst.setPlacementStatus("PLACED")
        area += master.getWidth() * master.getHeight()
        index += 1

# Every second LVT or RVT logic cell swapped to its SLVT twin
elif fault == "slvt":
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith(("_75t_R", "_75t_L")) or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        swapped += twin is not None
        if twin is not None and swapped % 2:
            inst.swapMaster(twin)

# The west near tile of the lower row moved to 12.48 um from the far one
elif fault == "channel":
    tile = block.findInst("u_tile_1")
    status = tile.getPlacementStatus()
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(block.findInst("u_tile_0").getBBox().xMax() + units(12.48), y)
    tile.setPlacementStatus(status)

# A supply strap whose west edge is 0.048 um from the reserved line, which
# is allowed, or 0.046 um from it
elif fault in ("boundary", "strap"):
    net = odb.dbNet.create(block, "planted_supply")
    net.setSpecial()
    net.setSigType("POWER")
    swire = odb.dbSWire.create(net, "ROUTED")
    west = reserved + units(0.048 if fault == "boundary" else 0.046)
    odb.dbSBox.create(swire, m7, west, low, reserved + units(0.080), high, "STRIPE")

# An M6 wire up through a via to an M7 wire on the reserved line
elif fault == "signal":
    net = odb.dbNet.create(block, "planted_net")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(m6, "ROUTED")
    encoder.addPoint(reserved - units(1.0), low)
    encoder.addPoint(reserved, low)
    encoder.addTechVia(tech.findVia("VIA67"))
    encoder.addPoint(reserved, high)
    encoder.end()

# A block whose M7 obstruction lies halfway between two reserved lines in
# R0, and on the reserved line once the block is placed MY
elif fault == "mirrored":
    master = odb.dbMaster.create(odb.dbLib.create(db, "planted", tech), "planted_m7")
    master.setWidth(units(2.0))
    master.setHeight(units(2.16))
    master.setType("BLOCK")
    odb.dbBox.create(master, m7, units(0.072), 0, units(0.104), units(2.16))
    master.setFrozen()
    inst = odb.dbInst.create(block, master, "planted_m7_0")
    inst.setOrient("MY")
    inst.setLocation(reserved - units(1.912), low)
    inst.setPlacementStatus("PLACED")

else:
    sys.exit(f"no fault {fault}")

odb.write_db(db, target)
endef

# The copies are planted again on every run, because the checked
# databases are given by path and an older one may stand in.
.PHONY: check-layout-replant
check-layout-replant:

$(LAYOUT_CHECK_PLANTED):
	mkdir -p $@

$(LAYOUT_CHECK_PLANTED)/plant.py: $(LAYOUT_CHECK_FRAGMENT) | $(LAYOUT_CHECK_PLANTED)
	$(file >$@,$(LAYOUT_CHECK_PLANT))

$(LAYOUT_CHECK_PLANTED)/tile_%.odb: $(LAYOUT_CHECK_TILE_ODB) $(LAYOUT_CHECK_PLANTED)/plant.py check-layout-replant
	$(LAYOUT_CHECK_OPENROAD) -python $(LAYOUT_CHECK_PLANTED)/plant.py $* $< $@

$(LAYOUT_CHECK_PLANTED)/engine_%.odb: $(LAYOUT_CHECK_ENGINE_ODB) $(LAYOUT_CHECK_PLANTED)/plant.py check-layout-replant
	$(LAYOUT_CHECK_OPENROAD) -python $(LAYOUT_CHECK_PLANTED)/plant.py $* $< $@

# The stock abstract writer covers the whole of M7 with one obstruction.
$(LAYOUT_CHECK_PLANTED)/engine_stock.lef: $(LAYOUT_CHECK_ENGINE_ODB) check-layout-replant | $(LAYOUT_CHECK_PLANTED)
	echo "read_db $<"              >  $(LAYOUT_CHECK_PLANTED)/abstract.tcl
	echo "write_abstract_lef $@"   >> $(LAYOUT_CHECK_PLANTED)/abstract.tcl
	$(LAYOUT_CHECK_OPENROAD) $(LAYOUT_CHECK_PLANTED)/abstract.tcl

$(LAYOUT_CHECK_PLANTED)/unreadable.odb $(LAYOUT_CHECK_PLANTED)/unreadable.v: | $(LAYOUT_CHECK_PLANTED)
	echo "not a design" > $@

# ----------------------------------------------------------------------------
# Each check must fail on its faults
# ----------------------------------------------------------------------------

# A check passes this target when it exits with 1, never 0 or another
# status, and prints the line of the planted fault. The boundary strap
# must not be reported.
LAYOUT_CHECK_FAULTS = $(addprefix $(LAYOUT_CHECK_PLANTED)/,tile_crowded.odb tile_slvt.odb engine_channel.odb \
                      engine_boundary.odb engine_strap.odb engine_signal.odb engine_mirrored.odb \
                      engine_stock.lef unreadable.odb unreadable.v)

LAYOUT_CHECK_EXPECT = status=0; $(2) > $(LAYOUT_CHECK_PLANTED)/$(1).txt || status=$$?; \
  cat $(LAYOUT_CHECK_PLANTED)/$(1).txt; \
  if [ $$status -ne 1 ] || ! grep -Eq '$(3)' $(LAYOUT_CHECK_PLANTED)/$(1).txt; then \
    echo "check-layout-bad: $(1) gave status $$status, expected 1 and '$(3)'"; exit 1; fi

check-layout-bad: $(LAYOUT_CHECK_FAULTS)
	$(call LAYOUT_CHECK_EXPECT,crowded,scripts/check_utilization.py \
	  --tile $(LAYOUT_CHECK_PLANTED)/tile_crowded.odb --engine $(LAYOUT_CHECK_ENGINE_ODB),^tile utilization .*FAIL$$)
	$(call LAYOUT_CHECK_EXPECT,channel,scripts/check_utilization.py \
	  --tile $(LAYOUT_CHECK_TILE_ODB) --engine $(LAYOUT_CHECK_PLANTED)/engine_channel.odb,u_tile_0 \| u_tile_1: 12.480 um.*FAIL$$)
	$(call LAYOUT_CHECK_EXPECT,slvt,scripts/check_slvt.py \
	  --tile $(LAYOUT_CHECK_PLANTED)/tile_slvt.odb --engine $(LAYOUT_CHECK_ENGINE_ODB),^tile SLVT cells .*FAIL$$)
	$(call LAYOUT_CHECK_EXPECT,strap,scripts/check_reserved_tracks.py \
	  $(LAYOUT_CHECK_PLANTED)/engine_strap.odb,too close +planted_supply x 115.262)
	$(call LAYOUT_CHECK_EXPECT,signal,scripts/check_reserved_tracks.py \
	  $(LAYOUT_CHECK_PLANTED)/engine_signal.odb,too close +planted_net x 115.200 to 115.232.*99.973)
	$(call LAYOUT_CHECK_EXPECT,mirrored,scripts/check_reserved_tracks.py \
	  $(LAYOUT_CHECK_PLANTED)/engine_mirrored.odb,too close +planted_m7_0 .*MY)
	$(call LAYOUT_CHECK_EXPECT,stock_lef,scripts/check_reserved_tracks.py \
	  $(LAYOUT_CHECK_ENGINE_ODB) --lef $(LAYOUT_CHECK_PLANTED)/engine_stock.lef,^M7 LEF obstructions .*FAIL$$)
	scripts/check_reserved_tracks.py $(LAYOUT_CHECK_PLANTED)/engine_boundary.odb \
	  > $(LAYOUT_CHECK_PLANTED)/boundary.txt || true
	! grep -q planted_supply $(LAYOUT_CHECK_PLANTED)/boundary.txt
	grep -Eq '^M7 special wires +[0-9]+ shapes, closest' $(LAYOUT_CHECK_PLANTED)/boundary.txt

	$(call LAYOUT_CHECK_EXPECT,missing_utilization,scripts/check_utilization.py \
	  --tile $(LAYOUT_CHECK_PLANTED)/missing.odb --engine $(LAYOUT_CHECK_ENGINE_ODB),cannot run: no database)
	$(call LAYOUT_CHECK_EXPECT,unreadable_utilization,scripts/check_utilization.py \
	  --tile $(LAYOUT_CHECK_PLANTED)/unreadable.odb --engine $(LAYOUT_CHECK_ENGINE_ODB),^FAIL$$)
	$(call LAYOUT_CHECK_EXPECT,unreadable_slvt,scripts/check_slvt.py \
	  --tile $(LAYOUT_CHECK_PLANTED)/unreadable.v --engine $(LAYOUT_CHECK_ENGINE_ODB),cannot run: .* no module)
	$(call LAYOUT_CHECK_EXPECT,unreadable_reserved,scripts/check_reserved_tracks.py \
	  $(LAYOUT_CHECK_PLANTED)/unreadable.odb,^FAIL$$)
	$(call LAYOUT_CHECK_EXPECT,tile_reserved,scripts/check_reserved_tracks.py \
	  $(LAYOUT_CHECK_TILE_ODB),cannot run: no M7 shape)
	@echo "check-layout-bad: every check failed on its planted faults and unreadable inputs"
