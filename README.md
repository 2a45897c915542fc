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

![Routed engine (engine-eco-10): tiles and SRAMs dark grey, spine cells coloured by unit, fillers light](runs/engine_eco10_routed.png)

The design is **not signed off**. The tile is routed to GDS (tile-route-3)
and its `signoff run` gives SIGNOFF PASS. The engine's latest build,
engine-eco-10, is routed to GDS with the ECO stage's first round (scripts
of commit 4de0f85, variant r18) and the touch round of the current
scripts on that routed database (commit c48f486, variant r21), and stands
in the base folders. Its `signoff run --record` gives SIGNOFF OPEN: 26
checks pass, routing, DRC, LVS, IR drop and power among them, and three
classes are open under signoff/pending: slack (setup -20.6 ps at SS on 5
and hold -15.0 ps at FF on 6 load-stream port paths), electrical (49 pins
over the transition limit at SS, mostly far tile inputs) and clocks
(port-register skew 50.9 ps at FF on 3 registers against 46.9 ps, passing
at SS and TT; clock-pin slew 69.1 ps at TT on 2 pins).
runs/engine_route.rst, sections 17 to 19, gives the causes and what is
still open, and runs/signoff.rst, section 10, the sign-off run.

## Targets and results

Each figure names the run that gave it; runs/ holds the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 28 ps uncertainty | 938 ps | tile setup +16.4 ps at SS, hold +7.8 ps at FF; engine setup -20.6 ps at SS, hold -15.0 ps at FF, listed misses | tile-route-3, engine-eco-10 sign-off |
| Fabric clock | 2.5 ns | engine setup +499.9 ps at SS, hold +9.8 ps at FF on hclk paths | engine-eco-10 sign-off |
| Throughput at K = 64 | 16 cycles a square | 16.00 | bench, test=workload |
| Pass results against the model | bit for bit | 12 of 12 bench runs on RTL; forward, backward and weight-gradient passes in both rounding modes on the final netlists of engine-eco-10 and tile-route-3 | signoff --only bench, make check-netlist-passes |
| Tile cells (DOTS nearest 27,000) | 27,000 | 28,486 synthesized | tile-route-3 sign-off |
| Tile utilization | 58% routed | 57.45% | tile-route-3, own check |
| Channels between tiles | 12 um at most | 12.000 um | engine-eco-10, own check |
| Reserved M7 tracks | no engine shape | none closer than 0.048 um on the database, the GDS and the hand-off LEF | handoff-5 (engine-eco-10) |
| SLVT share | 28% at most | tile 0.49%, engine 1.42% | tile-route-3, engine-eco-10, own check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.28% (tile-route-2); engine VSS 0.99%, VDD 0.97% | engine-eco-10 sign-off |
| Operand latency | 5 cycles at most | 4 cycles in simulation of the engine's final netlist with the tile's | engine-eco-10 with tile-route-3, make check-latency |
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

- The engine's sign-off misses on engine-eco-10 (slack, electrical,
  clocks) and flat timing across both levels (setup -30.1 ps at SS on
  u_tile_3's norm_peak paths, hold -5.8 ps at FF on 5 port paths).
  runs/engine_route.rst, section 19, gives their causes: the load unit's
  upper gate clones take their clock over a 125 um branch of the last
  trunk net, the load stream's port paths have a narrow window between
  setup at SS and hold at FF, and some far tile inputs still go round by
  the channels.
- The ECO stage (`make engine-eco`, part of `engine-final`) repairs on
  the routed extraction and routes the whole die again, then mends that
  routed database in a touch round and routes it again. From
  engine-route-4 it took setup at SS from -84.0 to -20.6 ps, the pins
  over the transition limit from 1,103 to 49 and the port-register skew
  at SS from 77.3 to 44.3 ps (engine-eco-10). engine-eco-9, whose touch
  round also split the leaves of late registers, and a second touch round
  (variant r20) were worse (runs/engine_route.rst, section 18).
- Release 1.0 waits for a signed-off engine. The hand-off views
  (handoff-5) carry the engine's sign-off misses.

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
| `make engine-eco` | the engine to its ECO stage (repair, route and fillers, then one touch round on the routed extraction) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make own-checks` | the own checks and their planted failures |
| `make tile-timing` | placed timing and worst paths of the tile |
| `make tile-count` | first-synthesis cell counts at DOTS 4 and 2 |
| `make engine-timing` | placed timing and worst paths of the engine |
| `make engine-check` | floorplan check of both levels |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

Build output goes to build/, which may be a link to a cache folder.
