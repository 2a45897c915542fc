# Sinoite-BFP

Sinoite-BFP is the block-floating-point training engine of the SoC, built as
one ASAP7 hard macro, `bfp_engine`, for a 1,066 MHz compute clock. It
multiplies 8x8 squares of int8 mantissas that share one exponent per square,
for forward, backward and weight-gradient passes, with 48-bit saturating
accumulators and nearest-even or stochastic rounding back to int8. Eight
copies of one hardened tile, `bfp_tile`, compute one output row each. A
vertical spine holds two groups of eight 256x64 SRAM banks and their two
exponent banks, the transpose network, the sequencer and the ports: 256-bit
load and 128-bit store streams on the compute clock, and AHB-Lite with an
interrupt on the 400 MHz fabric clock.

![Routed engine (engine-eco-13): tiles and SRAMs dark grey, spine cells coloured by unit, fillers light](runs/engine_eco13_routed.png)

`signoff run` and `signoff run --release` give **SIGNOFF PASS** on the
recorded builds of both levels, the tile (tile-route-3) and the engine
(engine-eco-13), as runs/signoff.rst, sections 12 and 13, records.
engine-eco-13 is the ECO stage's fifth mend round and its trade session
(variant r29, section 19.8 of runs/engine_route.rst, commits 088b468 and
7a163c7): it routed u_tile_7's clock straight, repaired the tiles' edges
with 55 ps of setup margin for the gap between the tile's Liberty view and
flat timing, and stepped 35 cells in threshold voltage on the routed
database. Its `signoff run --record` passed 29 checks, with setup +8.7 ps
at SS, hold +3.9 ps at FF and no pin over the transition limit, and the
project's flat timing check across both levels passes (setup +12.7 ps at
SS and hold +2.2 ps at FF, every mode and corner). The design counts as
signed off once one `make signoff` run from a clean clone gives SIGNOFF
PASS at every level with the own checks passing. That run, release 1.0,
has not ended, so the design is not yet signed off in that sense. The
list under Status gives what is open.

## Targets and results

Each figure names the run that gave it; runs/ holds the records. The
tile's runs are of tile-route-3, built with the scripts of commit 183ef3a,
and the engine's of engine-eco-13, whose fifth mend round and trade
session ran with the scripts of commits 088b468 and 7a163c7 (the rounds
before them with earlier commits, as flow/bfp_engine/engine.mk lists).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 28 ps uncertainty | 938 ps | tile setup +16.4 ps at SS, hold +7.8 ps at FF; engine setup +8.7 ps at SS, hold +3.9 ps at FF; flat across both levels setup +12.7 ps at SS, hold +2.2 ps at FF | tile-route-3, engine-eco-13 sign-off (commit 7a163c7), make check-flat-timing |
| Fabric clock | 2.5 ns | engine setup +499.3 ps at SS, hold +10.2 ps at FF on hclk paths | engine-eco-13 sign-off |
| Throughput at K = 64 | 16 cycles a square | 16.00 | bench, test=workload |
| Pass results against the model | bit for bit | 12 of 12 bench runs on RTL; forward, backward and weight-gradient passes in both rounding modes on the final netlists of engine-eco-13 and tile-route-3 | signoff --only bench, make check-netlist-passes |
| Tile cells (DOTS nearest 27,000) | 27,000 | 28,486 synthesized | tile-route-3 sign-off |
| Tile utilization | 58% routed | 57.45% | tile-route-3, own check |
| Channels between tiles | 12 um at most | 12.000 um | engine-eco-13, own check |
| Reserved M7 tracks | no engine shape | none closer than 0.048 um on the database, the GDS and the hand-off LEF | handoff-8 (engine-eco-13) |
| SLVT share | 28% at most | tile 0.49%, engine 2.18% | tile-route-3, engine-eco-13, own check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.28% (tile-route-2); engine VSS 0.99%, VDD 0.97% | engine-eco-13 sign-off |
| Operand latency | 5 cycles at most | 4 cycles in simulation of the engine's final netlist with the tile's | engine-eco-13 with tile-route-3, make check-latency |
| Line and branch coverage | 90% | 100% and 100%, one exclusion | signoff --only coverage |
| Mutants | 85% and 70% | engine 28 of 30 and 19 of 20; tile 29 of 30 and 16 of 20 | signoff --only mutants |

## Status

RTL freeze: the RTL is frozen at commit 9a32099, the last commit that
changed rtl/. Later changes are to constraints, flow, bench and records.

Closed: the specification and interface (doc/), the reference model and
its cases, the RTL of both levels, the testbench (lines and branches 100%),
constraints in functional and shift modes, scan stitching at both levels,
the tile to GDS with SIGNOFF PASS at 57.45% utilization, the engine to GDS
with SIGNOFF PASS (engine-eco-13), the tile's views at SS, TT and FF, the
hand-off views of both levels with their read-back checks (`make
handoff`, handoff-8 in runs/handoff.rst), the integration notes
(doc/integration.rst), the engine's power grid (IR drop and DRC pass), and
the own checks for utilization and channels, SLVT share, reserved M7
tracks, scan shift, latency, four-state reset, the netlist passes and flat
timing across both levels.

Open (signoff/pending is empty):

- Flat timing passes with small margins (setup +12.7 ps at SS and hold
  +2.2 ps at FF, every mode and corner). The tile's Liberty view has
  single-valued setup arcs and clock-to-output tables
  indexed by load alone, so it does not see the edge that the engine's
  wires bring to a tile pin; the mend rounds and the trade session repair
  the tiles' edges with 55 ps of setup margin (`TILE_EDGE_MARGIN`) for
  that gap, as measured on engine-eco-12. A change of the tile or of the
  spine's wires needs the flat check again.
- The ECO stage (`make engine-eco`, part of `engine-final`) repairs on
  the routed extraction and routes the whole die again, mends that
  routed database in a touch round and routes it again, mends it in
  `ENGINE_MEND_ROUNDS` mend rounds (5), which route only the nets that
  they change and keep every other net's wires, and ends with the trade
  session, which steps cells in threshold voltage without a route. The
  recorded build ran its mend rounds with the scripts of four commits
  (engine.mk says which); a run from here uses the current session in
  every round and has not been made.
- Release 1.0: the release run, `make signoff` from a clean clone of
  commit 473ff98, is under way and resumes after each stop
  (runs/release.rst). Its tile is built and equals tile-route-5, which
  passes sign-off, and its engine has reached the ECO stage's touch round
  after the first round's detailed route (0 violations). A first run from commit f30d5d2 showed that the tile
  built from synthesis by the scripts as they stood missed setup by 3.4
  ps at SS, since the recorded tile-route-3 had come from an older
  placement; the tile's trade stage closes that path (+21.4 ps). From the
  stage times of the recorded runs, the engine's part takes about 13
  hours.
- The global router halves M6 over every tile, because it takes M6 for a
  transition layer (VIA67's landing is 0.84 of the M6 pitch and the tile
  obstructs M5). Far tile inputs therefore go round by the channels, and
  the ECO stage's mend rounds repair the slew and timing that this costs.
  A narrow default via above M6 restored the count at global route in a
  scratch run, but no build has used it (runs/engine_route.rst, section
  19.9).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, `signoff run signoff/bfp_engine.toml --only
lock,design,bench,coverage,mutants`, both levels through global placement
with their stage checks and the floorplan check (and the check's rejection
of a turned tile), and `signoff run --early` on each placed database. Other
targets:

| Target | Result |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, hand-off views, own checks |
| `make tile-final` | tile to GDS, with the trade stage on the routed extraction (threshold voltage steps on paths within the setup margin, no route) |
| `make tile-views` | tile LEF and Liberty at SS, TT and FF from the routed tile |
| `make engine-final` | engine to GDS, with the ECO stage on the routed extraction |
| `make engine-eco` | the engine to its ECO stage (repair, route and fillers, one touch round on the routed extraction, then the mend rounds) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make own-checks` | the own checks and their planted failures |
| `make tile-timing` | placed timing and worst paths of the tile |
| `make tile-count` | first-synthesis cell counts at DOTS 4 and 2 |
| `make engine-timing` | placed timing and worst paths of the engine |
| `make engine-check` | floorplan check of both levels |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

Build output goes to build/, which may be a link to a cache folder. The
tile's stages run on 8 threads (`NUM_CORES`) and the engine's on 12
(`ENGINE_CORES`); the thread counts are pinned so that a run repeats
exactly. `make signoff` takes longer than one working session, and a
stopped run resumes where it stopped: the flow's stages are files, each
session of the engine's ECO stage leaves a mark in its results folder, and
each sign-off, hand-off and own-check step keeps its exit status in
build/signoff_done. Marks and statuses are dropped when the content of
their inputs changes.
