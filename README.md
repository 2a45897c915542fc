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

![Routed engine (engine-eco-11): tiles and SRAMs dark grey, spine cells coloured by unit, fillers light](runs/engine_eco11_routed.png)

The design is **not signed off**. The tile is routed to GDS (tile-route-3)
and its `signoff run` gives SIGNOFF PASS. The engine's latest build,
engine-eco-11, is engine-eco-10 (the ECO stage's first round and a touch
round, both routing the whole die) mended by one mend round, which
repairs on the routed extraction and routes only the nets that it
changes (variant r23, section 19.2 of runs/engine_route.rst). It stands
in the base folders. Its `signoff run --record` gives SIGNOFF OPEN: 26
checks pass, routing, DRC, LVS, IR drop and power among them, and three
classes are open under signoff/pending: slack (setup -7.2 ps at SS on 2
load-stream port paths; hold passes), electrical (13 pins over the
transition limit at SS, 11 of them far tile inputs) and clocks
(port-register skew 50.7 ps at FF on 3 registers against 46.9 ps).
runs/engine_route.rst, sections 19 and 20, gives the causes and what is
still open, and runs/signoff.rst, section 11, the sign-off run.

## Targets and results

Each figure names the run that gave it; runs/ holds the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 28 ps uncertainty | 938 ps | tile setup +16.4 ps at SS, hold +7.8 ps at FF; engine setup -7.2 ps at SS (a listed miss), hold +8.8 ps at FF | tile-route-3, engine-eco-11 sign-off |
| Fabric clock | 2.5 ns | engine setup +499.9 ps at SS, hold +10.2 ps at FF on hclk paths | engine-eco-11 sign-off |
| Throughput at K = 64 | 16 cycles a square | 16.00 | bench, test=workload |
| Pass results against the model | bit for bit | 12 of 12 bench runs on RTL; forward, backward and weight-gradient passes in both rounding modes on the final netlists of engine-eco-11 and tile-route-3 | signoff --only bench, make check-netlist-passes |
| Tile cells (DOTS nearest 27,000) | 27,000 | 28,486 synthesized | tile-route-3 sign-off |
| Tile utilization | 58% routed | 57.45% | tile-route-3, own check |
| Channels between tiles | 12 um at most | 12.000 um | engine-eco-11, own check |
| Reserved M7 tracks | no engine shape | none closer than 0.048 um on the database, the GDS and the hand-off LEF | handoff-6 (engine-eco-11) |
| SLVT share | 28% at most | tile 0.49%, engine 1.48% | tile-route-3, engine-eco-11, own check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.28% (tile-route-2); engine VSS 0.99%, VDD 0.97% | engine-eco-11 sign-off |
| Operand latency | 5 cycles at most | 4 cycles in simulation of the engine's final netlist with the tile's | engine-eco-11 with tile-route-3, make check-latency |
| Line and branch coverage | 90% | 100% and 100%, one exclusion | signoff --only coverage |
| Mutants | 85% and 70% | engine 28 of 30 and 19 of 20; tile 29 of 30 and 16 of 20 | signoff --only mutants |

## Status

RTL freeze: the RTL is frozen at commit 9a32099, the last commit that
changed rtl/. Later changes are to constraints, flow, bench and records.

Closed: the specification and interface (doc/), the reference model and
its cases, the RTL of both levels, the testbench (lines and branches 100%),
constraints in functional and shift modes, scan stitching at both levels,
the tile to GDS with SIGNOFF PASS at 57.45% utilization, the tile's views
at SS, TT and FF, the hand-off views of both levels with their read-back
checks (`make handoff`, runs/handoff.rst), the integration notes
(doc/integration.rst), the engine's power grid (IR drop and DRC pass), and
the own checks for utilization and channels, SLVT share, reserved M7
tracks, scan shift, latency, four-state reset and the netlist passes.

Open, in signoff/pending or below:

- The engine's sign-off misses on engine-eco-11 (slack, electrical,
  clocks) and flat timing across both levels (setup -23.6 ps at SS on
  u_tile_3's norm_peak paths, hold -5.4 ps at FF on 4 paths inside
  u_tile_3 and u_tile_7).
  runs/engine_route.rst, section 20, gives their causes: the load
  stream's port paths have a narrow window between setup at SS and hold
  at FF, some far tile inputs and u_tile_3's clock still go round by the
  channels between tiles, and three of the load unit's upper row
  registers hang on a leaf whose driver stands 48 um away.
- The ECO stage (`make engine-eco`, part of `engine-final`) repairs on
  the routed extraction and routes the whole die again, mends that
  routed database in a touch round and routes it again, and then mends it
  in `ENGINE_MEND_ROUNDS` mend rounds (1), which route only the nets that
  they change and keep every other net's wires. From engine-route-4 it
  took setup at SS from -84.0 to -7.2 ps and the pins over the transition
  limit from 1,103 to 13 (engine-eco-11). A second mend round (variant
  r24) also took the port-register skew to a pass at every corner and
  the slew pins to 4, but a new route of u_tile_3's clock with delay
  buffers clocked that tile late (setup -65.4 ps); that step was taken
  out. The current scripts' mend round, run as a second round on
  engine-eco-11 (variant r25, partial sign-off only), passes the clock
  checks and leaves one setup miss (-14.6 ps at SS), one hold miss (-1.2
  ps at FF) and 8 slew pins (runs/engine_route.rst, section 19.4).
- Release 1.0 waits for a signed-off engine. The hand-off views
  (handoff-6) carry the engine's sign-off misses.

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
| `make tile-final` | tile to GDS |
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

Build output goes to build/, which may be a link to a cache folder.
