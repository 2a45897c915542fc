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

![Routed engine (engine-release, the release run), drawn by scripts/layout_picture.py: tiles and SRAMs dark grey, spine cells coloured by unit, fillers light](runs/engine_release_routed.png)

Both levels give **SIGNOFF PASS** under the mended constraints
(runs/constraints.rst) in the release run, `make signoff` from a clean
clone (runs/release.rst): the tile on tile-route-6, which the run rebuilt
byte for byte, and the engine on engine-release (setup +15.2 ps at SS,
hold +10.2 ps at FF, 0 pins over the transition limit). Both levels also
pass the release bars (`signoff run --release`, SIGNOFF PASS), and the
project's own flat timing check across both levels passes (setup +8.4 ps
at SS, hold +0.9 ps at FF). The run
is not one uninterrupted `make signoff`: it was stopped and resumed, its
clone was brought forward eight times to mend faults that the run met, the
ECO stage's key was set by hand after each change of its scripts, the
dates of two files were set back where their change was shown not to
alter a stage's result, and its sign-off steps ran side by side
(runs/release.rst, sections 2, 5 and 6). A run of the final commit from a
clean clone has not been made, so Release 1.0 is not claimed.

## Targets and results

Each figure names the run that gave it; runs/ holds the records. The
tile's figures are of tile-route-6, built at commit 220e0df with the
mended constraints and rebuilt byte for byte by the release run; the
engine's of engine-release, the release run's engine, whose ECO stage ran
with the scripts of commits e65bc16 to bfc9a7b and whose trade session ran
again at commit 902d424 (runs/release.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 28 ps uncertainty | 938 ps | tile setup +21.4 ps at SS, hold +6.0 ps at FF (both modes); engine setup +15.2 ps at SS, hold +10.2 ps at FF (both modes); flat across both levels setup +8.4 ps at SS, hold +0.9 ps at FF (both modes) | release run: tile-route-6 and engine-release sign-off, make check-flat-timing |
| Fabric clock | 2.5 ns | engine setup +490.7 ps at SS, hold +10.4 ps at FF on hclk paths | engine-release sign-off |
| Throughput at K = 64 | 16 cycles a square | 16.00 | bench, test=workload |
| Pass results against the model | bit for bit | 12 of 12 bench runs on RTL; forward, backward and weight-gradient passes in both rounding modes on the final netlists of engine-release and tile-route-6 | signoff --only bench, make check-netlist-passes (release run) |
| Tile cells (DOTS nearest 27,000) | 27,000 | 28,486 synthesized | tile-route-6 sign-off |
| Tile utilization | 58% routed | 57.43% | tile-route-6, own check (release run) |
| Channels between tiles | 12 um at most | 12.000 um | engine-release, own check |
| Reserved M7 tracks | no engine shape | none closer than 0.048 um on the database, the GDS and the hand-off LEF | release run, make handoff |
| SLVT share | 28% at most | tile 0.46%, engine 2.14% | tile-route-6, engine-release, own check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.21%; engine VSS 0.99%, VDD 0.97% | tile-route-6, engine-release sign-off |
| Operand latency | 5 cycles at most | 4 cycles in simulation of the engine's final netlist with the tile's | engine-release with tile-route-6, make check-latency |
| Line and branch coverage | 90% | 100% and 100%, one exclusion | signoff --only coverage |
| Mutants | 85% and 70% | engine 28 of 30 and 19 of 20; tile 29 of 30 and 16 of 20 | release run sign-off |

## Status

RTL freeze: the RTL is frozen at commit 9a32099, the last commit that
changed rtl/. Later changes are to constraints, flow, bench and records.

Closed: the specification and interface (doc/), the reference model and
its cases, the RTL of both levels, the testbench (lines and branches 100%),
constraints in functional and shift modes with their mends, scan
stitching at both levels, both levels to GDS with SIGNOFF PASS under the
mended constraints in the release run (tile-route-6 and engine-release),
the tile's views at SS, TT and FF, the hand-off views of both levels with
their read-back checks (`make handoff` in the release run), the
integration notes (doc/integration.rst, with the pin and strap tables
read from the release run's LEF), the engine's power grid (IR drop and
DRC pass), and the own checks for flat timing, utilization and channels,
SLVT share, reserved M7 tracks, scan shift, latency, four-state reset and
the netlist passes, each with its planted faults, in the release run.
signoff/pending is empty.

Open:

- Flat timing passes on engine-release with tile-route-6
  (runs/reports/release_engine_flat_timing.txt), but with less margin
  than the engine's own sign-off shows: the tile's Liberty view has
  single-valued setup arcs and clock-to-output tables indexed by load
  alone, so it does not see the edge that the engine's wires bring to a
  tile pin. The mend rounds and the trade session repair the tiles' edges
  with 55 ps of setup margin (`TILE_EDGE_MARGIN`) at the tiles' clock pins
  and at the registers that capture a tile output, as measured on
  engine-eco-12, and the trade session steps the paths of engine outputs
  fed from a tile output to 70 ps over its own margin
  (`TILE_PORT_MARGIN`), as measured at `scan_out[0]` on the first
  sign-off of engine-release, which read -1.6 ps flat against +66.7 ps in
  the engine's view. Both margins are measured figures, not bounds, and a
  change of the tile or of the spine's wires needs the flat check again.
- The ECO stage (`make engine-eco`, part of `engine-final`) repairs on
  the routed extraction and routes the whole die again, mends that
  routed database in a touch round and routes it again, mends it in
  `ENGINE_MEND_ROUNDS` mend rounds (5), which route only the nets that
  they change and keep every other net's wires, gives each tile pin over
  the transition limit on a net shared by two tiles a driver of its own
  in a split round, and ends with the trade session, which steps cells in
  threshold voltage without a route, on paths within the setup margin and
  on the paths of engine outputs fed from a tile output. A route that finds a pin without an
  access point takes that pin's net off its wires and runs again: in the
  release run every mend round's route stopped once on the same scan
  enable pin (net15015), which costs about 7 minutes a round; the cause in
  the router was not found. A cell that a session leaves driving nothing
  is removed before its route.
- Convergence of the mend rounds is not shown. In the release run the
  mend sessions from the third on ended on their estimates at +16.2 ps at
  SS, and their routed finishes read -3.3, -2.5 and -20.4 ps on the
  command queue's `head_word` paths, which start at a `compute_reset`
  register clocked 114 ps after the queue's head registers; the fifth
  round's own buffering of that path made it 18 ps worse. The trade
  session's threshold voltage steps closed it, once it read a pin's worst
  slack over its path groups (commit b924eb8). Earlier rounds traded the
  load unit's `rows_low` and `rows_high` hold delay cells back and forth
  between setup at SS and hold at FF; the cause of that spread was not
  analysed. The mend sessions before commit b924eb8 read a pin's slack
  from its first path group too (`trade_hold_for_setup`), so a run of the
  final commit will not take the release run's path.
- The release run did not repeat the third run's engine, though both ran
  the same flow on the same thread counts: its stock global route took 13
  extra iterations against 12, and the cause was not found.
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
| `make engine-eco` | the engine to its ECO stage (repair, route and fillers, one touch round on the routed extraction, the mend rounds, the split round and the trade session) |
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
`make signoff` takes longer than one working session, and a
stopped run resumes where it stopped: the flow's stages are files, each
session of the engine's ECO stage leaves a mark in its results folder, and
each sign-off, hand-off and own-check step keeps its exit status in
build/signoff_done. Marks and statuses are dropped when the content of
their inputs changes.
