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

The design is **not signed off**. The constraints of both levels were
mended at commits 220e0df and 35d3c1c (runs/constraints.rst): the
crossing exceptions now end on the synchronizers' D pins, so the scan hops
into their first stages keep setup and hold; the SRAMs' setup checks carry
the 10% derate (55 ps); scan_en is timed in shift mode at both levels; and
the tile's spine ports are budgeted at 400 ps. The tile built with them
(tile-route-6) gives **SIGNOFF PASS** (setup +21.4 ps at SS, hold +6.0 ps
at FF). The engine has no routed build under them yet. The recorded
engine-eco-13 and tile-route-3 gave SIGNOFF PASS and passed `--release`
under the earlier, weaker constraints (runs/signoff.rst, sections 12 and
13), and their databases are no longer on this machine. The release run,
`make signoff` from a clean clone, is under way (runs/release.rst). The
design counts as signed off once that run gives SIGNOFF PASS at every level with the own checks passing.

## Targets and results

Each figure names the run that gave it; runs/ holds the records. The
tile's sign-off figures are of tile-route-6, built at commit 220e0df with
the mended constraints, and its own-check figures of tile-route-3, built
with the scripts of commit 183ef3a. The engine's are of engine-eco-13,
whose fifth mend round and trade session ran with the scripts of commits
088b468 and 7a163c7, under the constraints before commit 220e0df; they are
replaced when the release run ends.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 28 ps uncertainty | 938 ps | tile setup +21.4 ps at SS, hold +6.0 ps at FF (both modes); engine setup +8.7 ps at SS, hold +3.9 ps at FF; flat across both levels setup +12.7 ps at SS, hold +2.2 ps at FF | tile-route-6 sign-off (commit 35d3c1c), engine-eco-13 sign-off (commit 7a163c7), make check-flat-timing |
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
the tile to GDS with SIGNOFF PASS under the mended constraints
(tile-route-6), the engine to GDS with SIGNOFF PASS under the earlier ones
(engine-eco-13), the tile's views at SS, TT and FF, the hand-off views of
both levels with their read-back checks (`make handoff`, handoff-8 in
runs/handoff.rst, of engine-eco-13), the integration notes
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
  they change and keep every other net's wires (a route that finds a pin
  without an access point takes that pin's net off its wires and runs
  again, and a cell that a session leaves driving nothing is removed
  before its route), and ends with the trade
  session, which steps cells in threshold voltage without a route. The
  recorded build ran its mend rounds with the scripts of four commits
  (engine.mk says which); a run from here uses the current session in
  every round and has not been made.
- Constraint mends (runs/constraints.rst): the engine has not been
  routed and signed off under them. On the third release run's tree database
  the scan hops into the 26 synchronizer first stages read +6.1 ps of hold
  at FF at worst (no path before), the SRAM setup check 55 ps, and scan_en
  +3,468.2 ps of setup and +78.1 ps of hold in shift mode. The hand-off
  SDCs with the mended exceptions are written by the release run.
- Release 1.0: the release run, `make signoff` from a clean clone at
  commit e65bc16, brought to 522285c, started at 14:31 UTC on 2026-12-28
  and resumes after each stop (runs/release.rst). Its tile's trade stage
  read setup +21.4 ps at SS, as tile-route-6. Its engine's finish sessions
  read setup -26.1 ps at SS after the first ECO round, -89.6 ps after the
  touch round, -96.3 ps after the first mend round and -6.0 ps after the
  second (hold +1.3 ps at FF), so the routed engine has not yet met setup
  under the mended constraints; the third mend round was under way when
  this was written.
  After each mend round the worst setup endpoints are the load unit's
  `rows_low` registers, whose paths the same round's hold repair at FF
  gave delay cells. A third run, cloned at 220e0df, reached the fourth
  mend round (finish setup -28.9 ps at SS after the third) before its
  build folder was lost with the machine, as the run at commit 473ff98
  had been. A run takes about 9 hours to the end of the ECO stage, and
  sign-off, hand-off and the own checks about 3 more.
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
| `make tile-constraint-reports`, `make engine-constraint-reports` | the paths into synchronizer first stages, SRAM inputs, from scan_en and across the tile's spine ports, with the committed SDC and with the SDC of `CONSTRAINT_BEFORE` |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

Build output goes to build/, which may be a link to a cache folder. The
tile's stages run on 8 threads (`NUM_CORES`) and the engine's on 12
(`ENGINE_CORES`); the thread counts are pinned so that a run repeats.
The present release run did not repeat the third one's engine, though both
ran the same flow on the same thread counts: its stock global route took 13
extra iterations against 12 (runs/release.rst, section 4), and the cause
was not found. `make signoff` takes longer than one working session, and a
stopped run resumes where it stopped: the flow's stages are files, each
session of the engine's ECO stage leaves a mark in its results folder, and
each sign-off, hand-off and own-check step keeps its exit status in
build/signoff_done. Marks and statuses are dropped when the content of
their inputs changes.
