.. ============================================================================
.. signoff.rst : record of the sign-off runs of both levels
.. ============================================================================

===================
Sign-off runs
===================

1 How the runs are made
=======================

``make signoff`` builds both levels to GDS, writes the tile's views from its
routed database, and runs ``signoff run`` on ``signoff/bfp_tile.toml`` and
then on ``signoff/bfp_engine.toml``, followed by the hand-off views and the
project's own checks (section 6). The runs recorded here were started by
hand on the databases that the flow targets had built, with ``-j 4``.
``runs/signoff.csv`` holds the figures that the ``record`` check compares
against; it was written by the tile's run with ``--record``.

2 Tile, first routed run (tile-route-1)
=======================================

SIGNOFF FAIL: 24 checks passed; ``slack``, ``electrical`` and ``record``
failed.

* slack: setup at SS in functional mode -15.1 ps over 9 of 5,002
  endpoints, from a dot lane's step-phase copy to its partial products.
* electrical: 25 pins over the fast corner's 0.32 ns slew limit (worst
  0.3277 ns), on one round-unit net.
* record: ``runs/signoff.csv`` had no row yet.

Both misses were repaired in the flow (``tile_route.rst``) and the tile was
built again.

3 Tile, second routed run (tile-route-2)
========================================

**SIGNOFF PASS bfp_tile**: 26 checks passed; frozen, macros, antenna,
rebuilt, levels, goals, faults and record had nothing to judge (the record
was written by this run).

======================================= ===================================
Figure                                  Value
======================================= ===================================
Setup slack, functional, SS / TT / FF   +5.7 / +184.4 / +232.8 ps
Hold slack, functional, SS / TT / FF    +31.0 / +16.9 / +8.7 ps
Setup slack, shift, SS                  +3,719.7 ps
Clock latency / skew / clock-pin slew   325.4 ps / 33.0 ps / 31.0 ps
Utilization (sign-off's definition)     58.30%
Placed cells / cell area                30,201 / 3,809.9 um2
Power on the workload                   9.11 mW (clock 2.09 mW)
Static IR drop                          0.28% (limit 1.0%)
Detailed-route violations / DRC         0 / 0 (15,232 stock markers)
Lines / branches covered                100% / 100%
Mutants caught, all / control           96.7% / 80%
======================================= ===================================

``reports/tile_setup_func_SS.txt`` and ``reports/tile_hold_func_FF.txt``
hold the worst setup and hold paths. The worst setup path starts at the
same step-phase copy as in the first run and now meets with 5.7 ps.

4 Tile, own checks
==================

* Utilization, ``scripts/check_utilization.py`` on ``6_final.odb``: 58.30%
  against the plan's 58% at most, a miss listed in ``signoff/pending``.
* SLVT share, ``scripts/check_slvt.py``: below 1% of logic cells.

5 Engine, first routed run (engine-route-1)
===========================================

**SIGNOFF FAIL bfp_engine.** The run and each miss are recorded in
``engine_route.rst``, section 10; each failed check has its row in
``signoff/pending``: slack (setup -70.2 ps at SS, hold -16.4 ps at FF),
electrical (410 slew pins), clocks (port-register skew 90.2 ps, clock-pin
slew 109.9 ps at TT), routing (10 M4 marks at SRAM pins), ir (VSS 15.46%)
and drc (50 V7.M7.EN.1 markers). The other checks passed, lvs among
them; ``runs/signoff.csv`` holds its figures, written with ``--record``.

The own checks on the routed engine (``make check-scan check-latency
check-four-state check-slvt check-reserved-tracks check-utilization
check-flat-timing``, run by hand on engine-route-1):

* scan shift: eight chains (4,992, 4,992, 4,992, 4,976, 1,019, 1,019,
  1,019 and 872 flops) shifted 10,048 cycles with no wrong bit;
* operand latency: 4 cycles over 64 arrivals in eight tiles;
* four-state: no control output unknown in 190 clk and 71 hclk samples;
* SLVT share: 1.58% of the engine's logic cells;
* reserved M7 tracks: no shape closer than 0.048 um on the database (the
  hand-off LEF was not written in this run, so its part did not run);
* utilization: the tile's 58.30% fails as before; the channels are 12 um
  at most;
* flat timing: setup -79.4 ps at SS in func on 75 endpoints, hold -2.0 ps
  at SS on one endpoint and -16.4 ps at FF in func on 32; TT had no
  finding; shift at FF was stopped before it ended (row ``flat_timing`` in
  ``signoff/pending``).

6 Tile and engine, closure runs (tile-route-3, engine-route-2)
==============================================================

**SIGNOFF PASS bfp_tile** on tile-route-3 (``signoff run
signoff/bfp_tile.toml -j 4 --record``, 27 checks passed): setup +16.4 ps
at SS, hold +7.8 ps at FF, power 8.85 mW, 140,560 um of wire. Its build is
in ``tile_route.rst``, section 5, and it now stands in the tile's base
folders, from which the engine takes its views and layout.

**SIGNOFF FAIL bfp_engine** on engine-route-2 (``signoff run
signoff/bfp_engine.toml -j 10 --record -D
results=build/engine/results/asap7/bfp_engine/r6``), 23 checks passed.
ir (VSS 0.99%) and drc (no marker beyond the stock blocks') now pass, and
their rows left ``signoff/pending``. slack (setup -191.1 ps at SS, hold
-17.5 ps at FF), electrical (32 slew pins), clocks (port-register skew
105.3 ps, clock-pin slew 103.1 ps at TT) and routing (38 M4 marks) fail
and stay listed. ``engine_route.rst``, section 13, compares it with
engine-route-1, which keeps the best setup figure (-70.2 ps).

Own checks on engine-route-2 with tile-route-3, run by hand with the
checks' make variables pointed at the two builds:

* scan shift: the eight chains shifted 10,048 cycles with no wrong bit;
* operand latency: 4 cycles over 64 arrivals in eight tiles;
* four-state: no control output unknown in 190 clk and 71 hclk samples;
* utilization: the tile 57.45% (limit 58%), channels 12 um;
* SLVT share: 3.14% of the engine's logic cells, 0.49% of the tile's;
* reserved M7 tracks: no shape closer than 0.048 um on the database;
* flat timing (``make check-flat-timing``, every mode and corner to its
  end): setup at SS in func -210.4 ps on 593 endpoints and at TT -47.0 ps
  on 2; hold -4.4 ps on 5 endpoints at SS and -17.5 ps on 28 at FF in both
  modes; shift setup met at every corner (row ``flat_timing`` in
  ``signoff/pending``).

7 Engine, fifth build (engine-route-3)
======================================

**SIGNOFF FAIL bfp_engine** on engine-route-3 (``signoff run
signoff/bfp_engine.toml -j 10 --record -D
results=build/engine/results/asap7/bfp_engine/r10``), 25 checks passed,
with tile-route-3's views and layout. slack (setup -8.5 ps at SS on three
scan hops between tiles, hold -26.5 ps at FF on 66 writeback registers),
electrical (52 slew pins at SS) and clocks (port-register skew 85.0 ps
at SS, clock-pin slew 151.8 ps at TT) are open, each under its row in
``signoff/pending``. routing failed only because its pending row no
longer had a miss under it: the router left no mark, and the row was
removed. A run of routing alone after that (``--only routing --out
build/signoff/engine_routing_r10``) passed all 6 items. ir (VSS 0.99%,
VDD 0.97%), drc (0 markers beyond the stock blocks'), lvs, equiv, rtl,
power (208.2 mW on the workload) and the die-area goal (98,761 um2
against 99,645 um2) pass. ``engine_route.rst``, section 14, has the build
and compares it with engine-route-2.

With the routing row removed and engine-route-3 copied into the base
folders, the configuration's defaults were run again (``signoff run
signoff/bfp_engine.toml -j 12 --record``): **SIGNOFF OPEN bfp_engine**, 26
checks passed, slack, clocks and electrical open under their rows, with
the same figures.

Own checks on engine-route-3 with tile-route-3, run by hand with the
checks' make variables pointed at the two builds:

* scan shift: the eight chains shifted 10,048 cycles with no wrong bit;
* operand latency: 4 cycles over 64 arrivals in eight tiles;
* four-state: no control output unknown in 190 clk and 71 hclk samples;
* netlist passes: 4 runs bit for bit against the model (forward,
  backward and weight-gradient passes in both rounding modes);
* utilization: the tile 57.45% (limit 58%), widest channel 12.000 um;
* SLVT share: 2.04% of the engine's logic cells, 0.49% of the tile's;
* reserved M7 tracks: no shape closer than 0.048 um on the database;
* flat timing (``make check-flat-timing``, every mode and corner to its
  end): setup at SS in func -233.9 ps on 109 endpoints and at TT -50.8 ps
  on 3, hold at FF -29.9 ps on 68 endpoints in both modes, shift setup met
  at every corner (row ``flat_timing`` in ``signoff/pending``). The worst
  setup paths are operand-bus bits into the tiles, whose net from one
  BUFx5 to four tiles reaches the first cell behind the far tile's pin
  with 1.27 ns of slew, a slew that the tile's Liberty view does not
  judge.

8 Engine, ECO build (engine-eco-8)
==================================

**SIGNOFF FAIL bfp_engine** on engine-eco-8, the ECO stage's build on a
copy of engine-route-4 (``signoff run signoff/bfp_engine.toml -j 10 -D
results=build/engine/results/asap7/bfp_engine/r18 --out
build/signoff/engine_r18_full``, without ``--record``, since the build is
not in the base folders), with tile-route-3's views and layout: 26 checks
passed, slack, clocks and electrical open under their rows, and record
failed. Routing, DRC, LVS, equiv, gatesim, power (211.3 mW on the
workload) and static IR drop (VSS 0.99%, VDD 0.97%) pass. The open
checks give setup -51.7 ps at SS on 48 endpoints, hold -21.1 ps at FF on
13, 139 slew pins and one capacitance pin at SS, port-register skew over
at TT (47.4 ps, 3 registers) and FF (51.9 ps, 43), and clock-pin slew
72.3 ps at TT on 16 pins. Record compares the figures with
``runs/signoff.csv``, which engine-route-3's ``--record`` run wrote, and
three moved past their tolerance: cell area 4,252.3 against 3,371.7 um2
(the 1,859 far input drivers sized to BUFx16f and the ECO's 690 cells),
setup slack -51.7 against -8.5 ps, and wire length 964,190 against
925,960 um. ``engine_route.rst``, section 17.4, has the build. The own
checks and flat timing were not run on it.

9 Engine, second ECO round (engine-eco-9)
=========================================

**SIGNOFF OPEN bfp_engine** on engine-eco-9, the ECO stage's second round
on engine-eco-8's routed database (variant r19, copied into the base
folders over r18's earlier stages; ``signoff run signoff/bfp_engine.toml
-j 3 --record``, 113 minutes beside another detailed route), with
tile-route-3's views and layout: 26 checks passed, and slack, clocks and
electrical are open under their rows. The run wrote its figures to
``runs/signoff.csv`` in place of engine-route-3's; engine-eco-10's run
has since replaced them (section 10). Routing, DRC (0 marks
on 208 windows), LVS, equiv, rtl, gatesim, bench, coverage, mutants
(28 of 30 and 19 of 20), power (211.4 mW on the workload, 193.1 mW of it
in the macros) and static IR drop (VSS 0.99%, VDD 0.97%) pass. Cell area
is 4,308.6 um2 and wire length 971,003 um. The open checks give setup
-29.8 ps at SS on 4 endpoints, hold -15.5 ps at FF on 35, 51 slew pins at
SS, port-register skew over at every corner (55.6 ps at SS, 62.1 ps at
FF) and clock-pin slew 70.1 ps at TT on 3 pins. ``engine_route.rst``,
section 18, has the build.

The own checks ran on it with tile-route-3 (``make`` of each check and
its planted failure): utilization and channels (widest channel 12.000
um), SLVT share (engine 1.52%, tile 0.49%), reserved M7 tracks, scan
shift on every chain, operand latency (4 cycles), four-state reset and the
netlist passes (4 runs bit for bit against the model) pass, and each
planted failure was rejected. Flat timing (``make check-flat-timing``)
fails: setup -34.5 ps at SS in func on 40 endpoints, u_tile_3's norm_peak
outputs into the normalizer, which pass with the tile's Liberty view, and
hold -9.4 ps at FF on 25 endpoints in both modes, load-stream port paths;
the other corners and modes pass
(setup +123.3 ps at TT, hold +3.3 ps at TT and +14.9 ps at SS). Its
planted failure was rejected.

10 Engine, touch round of the current scripts (engine-eco-10)
=============================================================

**SIGNOFF OPEN bfp_engine** on engine-eco-10, the touch round of commit
c48f486's scripts on engine-eco-8's routed database (variant r21, copied
into the base folders over r18's earlier stages in engine-eco-9's place;
``signoff run signoff/bfp_engine.toml -j 12 --record``, about 27 minutes),
with tile-route-3's views and layout: 26 checks passed, and slack, clocks
and electrical are open under their rows. The run wrote its figures to
``runs/signoff.csv`` in place of engine-eco-9's. Routing, DRC (0 marks on
208 windows), LVS, equiv, rtl, gatesim, bench, coverage, mutants (28 of
30 and 19 of 20), power (211.4 mW on the workload, 193.1 mW of it in the
macros) and static IR drop (VSS 0.99%, VDD 0.97%) pass. Cell area is
4,293.3 um2 and wire length 968,536 um. The open checks give setup -20.6
ps at SS on 5 load-stream port paths, hold -15.0 ps at FF on 6, 49 slew
pins at SS, port-register skew passing at SS (44.3 ps) and TT (46.5 ps)
but over at FF (50.9 ps, 3 registers), and clock-pin slew 69.1 ps at TT
on 2 pins. ``engine_route.rst``, section 18.4, has the build.

The own checks ran on it with tile-route-3: utilization and channels
(widest channel 12.000 um), SLVT share (engine 1.42%), reserved M7
tracks, scan shift on every chain, operand latency (4 cycles), four-state
reset and the netlist passes (4 runs bit for bit against the model) pass.
Flat timing (``make check-flat-timing``) fails: setup -30.1 ps at SS in
func on 35 endpoints, u_tile_3's norm_peak outputs into the normalizer,
which pass with the tile's Liberty view, and hold -5.8 ps at FF on 5
endpoints in both modes, load-stream and scan input paths; the other
corners and modes pass (setup +119.4 ps at TT, hold +7.3 ps at TT and
+21.7 ps at SS). ``make check-layout-bad``, ``make check-sim-bad``,
``make check-flat-timing-bad`` and ``make check-netlist-passes-bad``
rejected every planted fault.

11 Engine, first mend round (engine-eco-11)
===========================================

**SIGNOFF OPEN bfp_engine** on engine-eco-11, the first mend round on
engine-eco-10's routed database (variant r23, copied into the base
folders over engine-eco-10's final files; ``signoff run
signoff/bfp_engine.toml -j 10 --record``, about 34 minutes), with
tile-route-3's views and layout: 26 checks passed, and slack, clocks and
electrical are open under their rows. The run wrote its figures to
``runs/signoff.csv`` in place of engine-eco-10's. Routing, DRC (0 marks on
208 windows), LVS, equiv, rtl, gatesim, bench, coverage, mutants (28 of
30 and 19 of 20), power (211.4 mW on the workload, 193.1 mW of it in the
macros) and static IR drop (VSS 0.99%, VDD 0.97%) pass. Cell area is
4,301.7 um2 and wire length 967,180 um. The open checks are given in the
following table.

================================= ================== ==================
Check                             engine-eco-10      engine-eco-11
================================= ================== ==================
Setup at SS                       -20.6 ps, 5 ends   -7.2 ps, 2 ends
Hold at FF                        -15.0 ps, 6 ends   +8.8 ps
Hold at FF on hclk paths          +9.8 ps            +10.2 ps
Pins over the transition limit    49 (SS)            13 (SS)
Port-register skew at SS, TT, FF  44.3, 46.5, 50.9   44.1, 46.3, 50.7
Clock-pin slew at TT              69.1 ps, 2 pins    51.9 ps, passes
================================= ================== ==================

The two setup misses are load-stream port paths into the load unit's
upper rows (ld_data[219] into rows_high[216], -7.2 ps). The skew misses
at FF are the three upper row registers whose leaf driver stands 48 um
away (rows_high[128], 50.7 ps against 46.9 ps). ``engine_route.rst``,
section 19.2, has the build.

The own checks ran on it with tile-route-3: utilization and channels
(widest channel 12.000 um), SLVT share (engine 1.48%), reserved M7
tracks, scan shift on every chain, operand latency (4 cycles), four-state
reset and the netlist passes (4 runs bit for bit against the model) pass.
Flat timing (``make check-flat-timing``) fails: setup -23.6 ps at SS in
func on 23 endpoints, u_tile_3's norm_peak outputs into the normalizer,
which pass with the tile's Liberty view, and hold -5.4 ps at FF on 4
endpoints in both modes, inside u_tile_3 and u_tile_7; the other corners
and modes pass (setup +118.2 ps at TT, hold +7.8 ps at TT and +22.2 ps at
SS). In the flat setup path, u_tile_3's clock reaches the tile's root
buffer with 380.3 ps of slew, 126.4 ps after the clock buffer's output,
since its route goes round by the channels. The planted faults of the own
checks were last run on engine-eco-10 (section 10), not on this build;
handoff-6's own planted faults were caught again.

12 Engine, fourth mend round (engine-eco-12)
============================================

**SIGNOFF PASS bfp_engine** on engine-eco-12, the fourth mend round
(variant r28, with the second and third rounds, variants r25 and r26,
before it), copied into the base folders over engine-eco-11's final files
(``signoff run signoff/bfp_engine.toml -j 10 --record``, 35 minutes), with
tile-route-3's views and layout: 29 checks passed, and frozen, antenna,
rebuilt, faults and record had nothing to judge. The run wrote its figures
to ``runs/signoff.csv`` in place of engine-eco-11's, and the engine's
three rows left signoff/pending before it. DRC (0 marks on 208 windows),
LVS, equiv, rtl, gatesim, bench, coverage, mutants (28 of 30 and 19 of
20), power (211.3 mW on the workload, 193.1 mW of it in the macros) and
static IR drop (VSS 0.99% at u_tile_7, VDD 0.97% at u_tile_4) pass. Cell
area is 4,307 um2 and wire length 966,020 um.

================================= ================== ==================
Check                             engine-eco-11      engine-eco-12
================================= ================== ==================
Setup at SS                       -7.2 ps, 2 ends    +3.3 ps
Hold at FF                        +8.8 ps            +10.1 ps
Setup at SS on hclk paths         +499.9 ps          +499.4 ps
Hold at FF on hclk paths          +10.2 ps           +10.2 ps
Pins over the transition limit    13 (SS)            none (317.4 ps)
Port-register skew at SS, TT, FF  44.1, 46.3, 50.7   41.9, 41.7, 45.9
Clock-pin slew at TT              51.9 ps            51.9 ps
================================= ================== ==================

The worst setup path is ld_data[189] into ``u_load_unit/rows_low[184]``
(+3.3 ps at SS), the worst hold path a scan hop in the operand network
(``network_square[392]`` into ``network_square[394]``'s SI, +10.1 ps at
FF), and the worst slew a far tile input, ``u_tile_7/op_bus[149]`` at
317.4 ps against 320 ps. Port-register skew is 45.9 ps at FF against
46.9 ps. ``engine_route.rst``, section 19.7, has the build.

The own checks ran on it with tile-route-3 and pass: utilization and
channels (widest channel 12.000 um), SLVT share (engine 1.62% of logic
cells), reserved M7 tracks, scan shift on every chain (8 chains, 10,048
cycles, no wrong bit), operand latency (4 cycles in 64 arrivals), four-state
reset and the netlist passes (4 runs bit for bit against the model). Flat
timing (``make check-flat-timing``) fails: setup -12.1 ps at SS in func on
19 endpoints, u_sequencer's cfg_seed registers into the LFSRs of u_tile_7
and u_tile_3 and u_tile_7's norm_peak outputs into the normalizer, and
hold -2.6 ps at FF on 1 endpoint in both modes, inside u_tile_7; the
other corners and modes pass. u_tile_7's clock still goes round by the
channels and reaches the tile's first buffer with 274.2 ps of slew. The
planted faults ran on this build too: ``make check-layout-bad``, ``make
check-sim-bad``, ``make check-flat-timing-bad`` and ``make
check-netlist-passes-bad`` rejected every planted fault and unreadable
input, and handoff-7's own planted faults were caught again.

``signoff run --release``, the release bars, then ran on both levels
from the same folders, each with its own output folder (``--out
build/signoff/release_engine``, ``-j 8``, 49 minutes, and ``--out
build/signoff/release_tile``, ``-j 4``, 29 minutes): **SIGNOFF PASS
bfp_engine** with 30 checks passed, record among them (16 figures within
2% of runs/signoff.csv), and **SIGNOFF PASS bfp_tile** with 28 passed,
record among them (15 figures). Release 1.0 itself is not made: ``make
signoff`` has not run from a clean clone.

13 Engine, fifth mend round and trade (engine-eco-13)
=====================================================

**SIGNOFF PASS bfp_engine** on engine-eco-13, the fifth mend round and the
trade session (variant r29, on engine-eco-12), copied into the base
folders over engine-eco-12's final files (``signoff run
signoff/bfp_engine.toml -j 10 --record``, 42 minutes), with tile-route-3's
views and layout: 29 checks passed, and frozen, antenna, rebuilt, faults
and record had nothing to judge. The run wrote its figures to
``runs/signoff.csv`` in place of engine-eco-12's. DRC (0 marks on 208
windows), LVS, equiv, rtl, gatesim, bench, coverage, mutants (28 of 30 and
19 of 20), power (211.4 mW on the workload, 193.1 mW of it in the macros)
and static IR drop (VSS 0.99% at u_tile_7, VDD 0.97% at u_tile_4) pass.
Cell area is 4,309 um2 and wire length 965,877 um.

================================= ================== ==================
Check                             engine-eco-12      engine-eco-13
================================= ================== ==================
Setup at SS                       +3.3 ps            +8.7 ps
Hold at FF                        +10.1 ps           +3.9 ps
Setup at SS on hclk paths         +499.4 ps          +499.3 ps
Hold at FF on hclk paths          +10.2 ps           +10.2 ps
Pins over the transition limit    none (317.4 ps)    none (317.4 ps)
Port-register skew at SS, TT, FF  41.9, 41.7, 45.9   42.6, 41.0, 45.3
Clock-pin slew at TT              51.9 ps            51.9 ps
Flat setup at SS                  -12.1 ps, 19 ends  +12.7 ps
Flat hold at FF                   -2.6 ps, 1 end     +2.2 ps
================================= ================== ==================

The worst setup path is st_ready into the result path's clock gate
(``u_result_path/u_gate/u_icg_0``, +8.7 ps at SS), the worst hold path
u_tile_6's result_row[17] into ``u_result_path/writeback_square[401]``
(+3.9 ps at FF), and the worst slew a far tile input,
``u_tile_7/op_bus[149]`` at 317.4 ps against 320 ps. Port-register skew is
45.3 ps at FF against 46.9 ps. ``engine_route.rst``, section 19.8, has the
build.

The own checks ran on it with tile-route-3 and pass: utilization and
channels (widest channel 12.000 um), SLVT share (engine 2.18% of logic
cells, from 1.62%), reserved M7 tracks, scan shift on every chain (8
chains, 10,048 cycles, no wrong bit), operand latency (4 cycles in 64
arrivals), four-state reset and the netlist passes (4 runs bit for bit
against the model, every pass type in both rounding modes). Flat timing
(``make check-flat-timing``, 44 minutes beside the hand-off and the
release bars' run) passes in every mode and corner: setup +12.7 ps at SS
in func (st_ready into the result path's clock gate, then cfg_seed[0] into
u_tile_7's LFSR at +12.8 ps) and hold +2.2 ps at FF (u_tile_6's
result_row[17] into ``u_result_path/writeback_square[401]``), with 0
unconstrained endpoints of 50,396. The flat_timing row left
signoff/pending, which is now empty. On engine-eco-13, ``make
check-layout-bad`` and ``make check-sim-bad`` rejected every planted fault
and unreadable input again, and so did ``make check-netlist-passes-bad``
(all four planted faults, the engine's inverted gate among them) and
``make check-flat-timing-bad`` (u_tile_5 given the engine's parasitics,
FLAT TIMING FAIL naming that instance), both run on engine-eco-13 after
this section's sign-off. handoff-8's own planted faults were caught
again.

``signoff run --release``, the release bars, then ran on the engine from
the same folders (``--out build/signoff/release_engine``, ``-j 8``, 50
minutes, beside the flat timing check and the hand-off): **SIGNOFF PASS
bfp_engine** with 30 checks passed, record among them (16 figures within
2% of runs/signoff.csv). The tile's release run of section 12 stands,
since tile-route-3 has not changed. Release 1.0 itself is not made:
``make signoff`` has not run from a clean clone to its end.

14 Own checks
=============

============================= ======================================== ==========================
Check                         Script                                   Planted failure
============================= ======================================== ==========================
Utilization and channels      scripts/check_utilization.py             crowded tile, wide channel
SLVT share                    scripts/check_slvt.py                    SLVT-heavy tile
Reserved M7 tracks            scripts/check_reserved_tracks.py         strap, wire and via on a
                                                                       reserved line; stock LEF
Flat timing                   scripts/flat_timing.py, flat_timing.tcl  engine SPEF given to a tile
Scan shift, every chain       tests/netlist/scan_chains.py             SI moved, SI cut, SE tied
Operand latency               tests/netlist/engine_run.py              extra register stage
Four-state reset              tests/netlist/engine_run.py (Icarus)     irq reset lost, st_valid
                                                                       undriven
============================= ======================================== ==========================

The simulations have run on placed netlists whose chains were stitched in
a scratch copy: the tile's four chains of 621 to 623 flops, and the
engine's eight chains (4,968 to 4,984 flops through the tiles, 1,018 on
each spine compute chain, 872 on the fabric chain) shifted a pattern longer
than each chain with no wrong bit; the operand latency measured 4 cycles
over 64 arrivals in all eight tiles; and no control output was unknown after
reset in the RTL or the netlist. ``make check-sim-bad`` rejected all nine
planted faults.

Each is run by ``make own-checks``, and ``make check-layout-bad``, ``make
check-flat-timing-bad`` and ``make check-sim-bad`` require each to fail on
its planted fault.

15 Release run, first sign-off (tile-route-6 and engine-release)
================================================================

The release run (release.rst) signed off both levels under the mended
constraints, in its own build folder, from its clone at commit bfc9a7b
(the tile's first release-bars run at 522285c). This section is the
sign-off of the split round's trade session; section 16 is that of the
final database, after the port steps.

* ``signoff run signoff/bfp_tile.toml --release -j 3`` at 522285c, 30
  minutes: **SIGNOFF PASS bfp_tile**, 28 checks passed, record among them;
  setup +21.4 ps at SS and hold +6.0 ps at FF, as tile-route-6. Run again
  at bfc9a7b with ``-j 8`` (9 minutes): **SIGNOFF PASS bfp_tile**, 28
  checks.
* ``signoff run signoff/bfp_engine.toml --record -j 8``, 22 minutes:
  **SIGNOFF PASS bfp_engine**, 29 checks passed; setup +15.2 ps at SS and
  hold +10.2 ps at FF; its 14 figures replaced engine-eco-13's in
  ``runs/signoff.csv``.
* ``make signoff-tile`` (4 cores), 14 minutes, and ``make
  signoff-engine`` (7 cores), 25 minutes: **SIGNOFF PASS** at both levels,
  status 0.
* ``signoff run signoff/bfp_engine.toml --release -j 5``, 34 minutes:
  **SIGNOFF PASS bfp_engine**, 30 checks passed, record among them (16
  figures within 2% of ``runs/signoff.csv``).

On engine-release the worst setup path at SS is st_ready into the result
path's clock-gate feed (``u_result_path/_2937__feed/ENA``, +15.2 ps), the
worst hold path at FF ld_data[39] into ``u_load_unit/rows_low[39]``
(+10.2 ps), the worst output at SS ``st_data[126]`` (+28.4 ps), and the
worst slew ``u_tile_7/op_bus[154]`` at 314.6 ps against 320 ps. hclk paths
read +490.7 ps of setup at SS and +10.4 ps of hold at FF. Port-register
skew is 43.7 ps at SS, 40.2 ps at TT and 36.7 ps at FF against 46.9 ps,
and the clock-pin slew 43.6 ps at TT against 60 ps. DRC (0 marks on 208
windows), LVS, equiv, rtl, gatesim, bench, coverage, mutants (28 of 30 and
19 of 20), power (211.5 mW on the workload, 193.3 mW of it in the macros)
and static IR drop (VSS 0.99% at u_tile_7, VDD 0.97% at u_tile_4) pass.
Cell area is 4,343 um2 and wire length 971,202 um
(reports/release_engine_setup_func_SS.txt and
reports/release_engine_hold_func_FF.txt hold the worst paths).

The database before the split round (section 4 of release.rst) was
signed off too, in a run whose output was replaced: SIGNOFF FAIL on
electrical alone, with ``u_tile_0/op_b_load`` at 328.6 ps and
``u_tile_3/op_b_load`` at 324.9 ps against 320 ps, and every other check
passing; a run on the fifth mend round's trade before commit b924eb8 had
failed on slack as well (-20.4 ps at SS on ``head_word[26]``).

The own checks ran on both levels' final databases in the release run:
utilization (tile 57.43% against 58%) and channels (widest 12.000 um),
SLVT share (tile 0.46%, engine 2.14% of logic cells), reserved M7 tracks
(on the database, the GDS and the hand-off LEF), scan shift (8 chains,
10,048 cycles, no wrong bit), operand latency (4 cycles in 64 arrivals),
four-state reset and the netlist passes (4 runs bit for bit against the
model) passed, and ``make check-layout-bad``, ``make check-sim-bad``,
``make check-netlist-passes-bad`` and ``make check-flat-timing-bad``
rejected their planted faults. ``make handoff`` ended with status 0.

Flat timing (``make check-flat-timing``, on the record run's parasitics,
23 minutes) **failed**: setup -1.6 ps at SS in func mode at the
``scan_out[0]`` port, from ``u_tile_7/lanes[2].dot/compressed_rows[85]``
through the tile's ``scan_out_buffer_0`` (BUFx2_ASAP7_75t_R driving 29.4
fF of engine wire with 183.6 ps of slew), with every other mode and
corner passing and hold +0.9 ps at FF (reports/release_engine_flat_timing_first.txt).
Sign-off, with the tile's Liberty view, reads that output above +28.4 ps,
and the ECO stage's 55 ps margin for the view's gap does not cover an
engine output fed from a tile output. ``make signoff`` therefore ended
with status 2 for this step and 0 for the 14 others. The miss was listed
in ``signoff/pending`` (flat_timing), which was empty during the release
run's sign-off runs, until section 16's sign-off.

16 Release run, second sign-off (engine-release after the port steps)
=====================================================================

The trade session was run again at commit 902d424 (release.rst, section
6). It stepped five engine cells on ``scan_out[0]``'s path from L to SL,
with no change of footprint or wire, and the finish session wrote the GDS
again. Both levels were signed off on it from the clone at 902d424.

* ``signoff run signoff/bfp_engine.toml --record -j 8``, 22 minutes:
  **SIGNOFF FAIL bfp_engine** on levels alone ("no run of its own has
  judged this GDS"), since ``make signoff-tile`` had started at the same
  second and emptied the tile's output folder. Every other check passed.
* ``make signoff-tile`` (4 cores), 15 minutes: **SIGNOFF PASS bfp_tile**,
  status 0.
* ``make signoff-engine`` (7 cores), 25 minutes: **SIGNOFF PASS
  bfp_engine**, 30 checks passed, levels among them ("build/signoff/bfp_tile/report.json
  says PASS") and record among them (16 of 16 figures).
* ``signoff run signoff/bfp_engine.toml --release -j 5``, 36 minutes:
  **SIGNOFF PASS bfp_engine**, 30 checks passed, record among them.
* ``signoff run signoff/bfp_engine.toml --record -j 7``, run again after
  the tile's run had passed, 27 minutes: **SIGNOFF PASS bfp_engine**, 29
  checks passed, levels among them; ``runs/signoff.csv`` unchanged.
* ``signoff run signoff/bfp_tile.toml --release -j 8``, 8 minutes:
  **SIGNOFF PASS bfp_tile**, 28 checks passed.
* ``make signoff``, run again in the clone: it started nothing and ended
  with status 0, each of its 15 steps with status 0.

The engine's figures are those of section 15, to the digits that
``runs/signoff.csv`` keeps: setup +15.2 ps at SS (st_ready into
``u_result_path/_2937__feed/ENA``), hold +10.2 ps at FF, 0 pins over the
transition limit, hclk +490.7 ps and +10.4 ps, IR drop VSS 0.99% and VDD
0.97%, power 211.5 mW (193.3 mW in the macros), leakage 2.362 mW, and
mutants 28 of 30 and 19 of 20. DRC (0 marks on 208 windows) and LVS pass.

Flat timing (``make check-flat-timing``, on the record run's parasitics,
24 minutes) **passes**: setup +8.4 ps at SS in func mode
(``u_sequencer/cfg_seed[3]`` into ``u_tile_7/lfsr/state[6]``), hold +0.9
ps at FF, and ``scan_out[0]`` at +27.3 ps at SS against -1.6 ps before (a
scratch run of ``scripts/flat_timing.py --paths 400``, func mode at SS)
(reports/release_engine_flat_timing.txt). ``make handoff``, the own
checks and their planted faults, and ``make check-flat-timing-bad``
ended with status 0. ``signoff/pending`` is empty.

