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

![Placed engine: tiles and SRAMs dark grey, spine cells coloured by unit](doc/engine_placed_small.png)

The design is **not signed off**. The tile is routed to GDS and its
`signoff run` gives SIGNOFF PASS. The engine is routed to GDS
(engine-route-1) and its `signoff run` gives SIGNOFF FAIL: setup -70.2 ps
at SS and hold -16.4 ps at FF, slew, clock skew and slew, 10 router marks
at SRAM pins, 50 V7 markers at the M7 straps' ends and 15.5% VSS drop.
Each miss stands in signoff/pending, and runs/engine_route.rst gives their
causes and the ECO stage that repairs the timing.

## Targets and results

Each figure names the run that gave it; runs/ holds the records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock at SS, 5% OCV, 28 ps uncertainty | 938 ps | tile setup +5.7 ps at SS, hold +8.7 ps at FF; engine setup -70.2 ps at SS, hold -16.4 ps at FF, listed misses | tile-route-2, engine-route-1 sign-off |
| Fabric clock | 2.5 ns | engine setup +471 ps at SS, hold +8.0 ps at FF on hclk paths | engine-route-1 sign-off |
| Throughput at K = 64 | 16 cycles a square | 16.00 | bench, test=workload |
| Pass results against the model | bit for bit | 12 of 12 bench runs pass | signoff --only bench |
| Tile cells (DOTS nearest 27,000) | 27,000 | 28,486 synthesized, 26,599 logic cells | tile-route-2 sign-off |
| Tile utilization | 58% routed | 58.30%, a listed miss | tile-route-2, own check |
| Channels between tiles | 12 um at most | 12.000 um | engine-place, own check |
| Reserved M7 tracks | no engine shape | 0 of 21,953 M7 shapes closer than 0.048 um, routed | engine-route-1, own check |
| SLVT share | 28% at most | tile 0.75%, engine 1.58% | tile-route-2, engine-route-1, own check |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.28%; engine VSS 15.46%, a listed miss | tile-route-2, engine-route-1 sign-off |
| Operand latency | 5 cycles at most | 4 cycles in simulation of the engine's final netlist | engine-route-1, make check-latency |
| Line and branch coverage | 90% | 100% and 100%, one exclusion | signoff --only coverage |
| Mutants | 85% and 70% | engine 28 of 30 and 19 of 20; tile 29 of 30 and 16 of 20 | signoff --only mutants |

## Status

RTL freeze: the RTL is frozen at commit 9a32099, the last commit that
changed rtl/. Later changes are to constraints, flow, bench and records.

Closed: the specification and interface (doc/), the reference model and
its cases, the RTL of both levels, the testbench (lines and branches 100%),
constraints in functional and shift modes, scan stitching at both levels,
the tile to GDS with SIGNOFF PASS, the tile's views at SS, TT and FF, the
engine's clock structure, and the own checks for utilization and channels,
SLVT share, reserved M7 tracks and flat timing.

Open, in signoff/pending or below:

- The engine's sign-off misses (slack, electrical, clocks, routing, ir,
  drc) and the flat-timing misses, each with its row in signoff/pending.
  The ECO stage (`make engine-eco`) has repaired slack and slew on the
  global-route estimate, but its detailed route has not run to its end.
- OpenROAD's read_spef leaves nets whose flat names hold '/' unannotated,
  so the flow's own final report and the ECO time on estimates; sign-off
  extracts and times the layout itself.
- Tile utilization at 58.30% against 58%.
- The hand-off LEF of the engine was not written in this run, so the
  reserved-track check ran on the database only.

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
| `make engine-final` | engine to GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make own-checks` | the own checks and their planted failures |
| `make tile-timing` | placed timing and worst paths of the tile |
| `make tile-count` | first-synthesis cell counts at DOTS 4 and 2 |
| `make engine-timing` | placed timing and worst paths of the engine |
| `make engine-check` | floorplan check of both levels |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

Build output goes to build/, which may be a link to a cache folder.
