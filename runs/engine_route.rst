.. ============================================================================
.. engine_route.rst : record of the engine's clock structure and routing
.. ============================================================================

==================================
Engine clock structure and routing
==================================

1 Routing over the tiles
========================

A trial global route of the placed engine (FastRoute, two congestion
iterations) had overflowed by 29,723, on M4 and M6 over the near tiles. The
tile's abstract covered M1 to M5 whole, pins included. With the pin layer's
obstruction stopped at the pins' inner end, the same trial gave 25,513, and
with thirty congestion iterations (the flow's setting) none: 993,421 um of
wire, M6 at 29% and M7 at 7% of their resources. Far-tile nets cross the
near tiles on M6, as the plan has it.

Detailed routing then stopped in pin access (DRT-0073, no access point on
any tile pin) while the pin column still held obstructions in the gaps
between pins, one spacing clear of each. The column is now open on M4
(``flow/bfp_tile/abstract.tcl``), and pin access passes. The routed engine
of this record was routed from its clock-tree database written out as DEF
and read back with the rewritten tile LEF, so that no stage before routing
ran again.

2 M7 straps
===========

pdngen takes an M7 strap's offset as its centre line, and drops a strap
that stands at minimum spacing from a routing blockage. The first grid had
86 VDD straps off the track grid and one VSS strap on the whole die. The
straps now sit on both free tracks of one reserved-track period in 22 (VSS
at x = 0.080 um, VDD at 0.144 um, then every 4.224 um), and the
reserved-track blockages are made after the grid. The reserved-track check
passes on the placed engine: 16,426 M7 shapes, the closest 0.048 um from a
reserved centre line.

3 Clock structure
=================

The tree builder, left to itself, put the tiles and SRAMs on a macro tree
and balanced each clock gate's registers apart from the ungated ones. Its
allowance for insertion delay spread the registers of ``clk`` from 346 to
881 ps at SS; without it (``-no_insertion_delay``) the gated registers came
about 200 ps after the ungated ones. Either way hold repair ran out of
buffers (RSZ-0060, over 5,000).

``flow/bfp_engine/pre_cts.tcl`` and ``post_cts.tcl`` now build the clock
around the builder's tree, per clock:

* the tree is built without the allowance and without the SRAMs' and the
  tiles' clock pins;
* a chain of buffers delays the trunk below the root buffer by what the
  deepest clock gate's subtree needs (five buffers, 125 ps, on ``clk``;
  four, 92 ps, on ``hclk``);
* each clock gate is hung on the tree net whose arrival and the gate's own
  subtree depth meet the ungated registers' mean (``clk`` gates were 96 to
  299 ps deep, ``hclk`` gates 100 to 122 ps);
* each SRAM clock pin gets a buffer of its own on the net that clocks it 60
  ps before the registers, for the SRAMs' 50 ps of input hold;
* each tile clock pin gets a buffer of its own on the net that clocks it
  the tile's own insertion delay (249.5 ps at SS, from the routed tile's
  view) before the registers;
* where a macro's pin misses its target by more than 15 ps once hung, its
  buffer moves once to the tree net earlier or later by the miss.

The database of this record, after repair at the tree stage, had 1,972
hold endpoints to repair and took 5,627 hold buffers; hold then met with
10 ps of margin. Setup was left 252 ps short at ``scan_out[0]`` in the
flow's own view, where scan paths are timed at the functional period.

4 Global routing of the clock-tree database
===========================================

The clock-tree database of section 3 went into the flow's global route (M2
to M7, 30 congestion iterations) at 15:09. After five iterations 10,562
units of overflow remained, all horizontal, over the near tiles at their
outer ends (x 60 to 115 um and 240 to 300 um, y below 60 um and above 240
um). The nets there are the far tiles' result rows and norm_peak, the
buffers that repair put on the tiles' ports (hold buffers among them), and
the chains between tiles. The tile's pin order puts result_row, cfg_,
rst_n and scan_ at the outer end of its edge, so all of them cross the near
tile in one band. The router cleared it by the end of its iterations, in
about 22 minutes:

====== ============ ========= ======== ========
Layer  Resources    Demand    Usage    Overflow
====== ============ ========= ======== ========
M2     994,681      228,904   23.0%    0
M3     1,136,523    500,034   44.0%    0
M4     890,160      226,625   25.5%    0
M5     873,400      350,723   40.2%    0
M6     1,082,646    326,561   30.2%    0
M7     1,109,433    78,398    7.1%     0
====== ============ ========= ======== ========

Total wire 1,049,347 um. Repair at global route then resized 205 instances
and added 166 buffers for 497 slew misses. Setup repair on global-route
parasitics left -299 ps at ``scan_out[0]`` and 437 endpoints short in the
flow's view (scan_out paths at the functional period; section 5). Hold
repair then started from -127 ps, at ``u_tile_0/scan_in[2]``: the chain
hops into the tiles need the tile's own insertion delay of hold.

5 Clock structure, second build (engine-cts-2)
==============================================

A timing read of the section 3 database (placement parasitics, flow view)
showed three causes besides the scan_out budget:

* ``scan_en`` was bounded by one compute period from its port in the flow's
  view, and its tree across the die took 1,238 ps to the writeback
  registers' enable pins (-374 ps, 441 endpoints). No mode times it at that
  period: functional mode holds it low and shift mode high. The flow's
  bound is now the shift window (7.5 ns).
* Each tile's clock buffer stood halfway between its tree net and the
  pin, and the outer tiles' pins are 120 um from the spine's centre. The
  buffer-to-pin wire took 101 ps with 307 ps of slew at FF, and the tiles
  were clocked 160 ps later than their target.
* ``ld_valid`` took 116 ps from its pin to its buffer, which the placer had
  drawn 86 um toward the load unit; 117 of 515 ports had a buffer more than
  20 um from the pin.

``post_cts.tcl`` now:

* moves each port buffer to the rows' nearest place to its pin (506
  buffers; for a pin beside a tile that is the spine's edge);
* hangs each tile's clock pin on the root net through a BUFx24 at the
  spine's edge on the pin's line, on a rule of double width and spacing on
  M4 to M7, and lengthens the trunk until the ungated registers come no
  earlier than the latest tile's registers (341 ps, 14 buffers, on
  ``clk``); each tile's buffer then moves down the trunk to its target;
* hangs a clock gate nested in a gated subtree on its outer gate's first
  buffer. On a leaf of the outer subtree, the writeback registers behind
  ``u_result_path/_2937_`` came 240 ps after the mean; hung on the outer
  gate's own output, the ICGx1 drove the wire with 410 ps of slew.

``pre_cts.tcl`` estimates clock wires on M6 (the long clock wires run on M6
and M7), where the platform's M5 had put the outer tiles 100 ps late.

The stage then ended at -10.6 ps setup (three clock-gate enables, from
ld_valid and st_ready) and hold met with 10 ps of margin, with 1,089 hold
buffers against 5,348. The compute registers' mean clock arrival is
704 ps at SS, of which 341 ps is the trunk that the tiles' own 249.5 ps of
insertion delay calls for.

The clock-tree stage of this build started from the placed database
written out as DEF and read back with the tile LEF whose pin column is
open. The round trip drops the routing layers and layer adjustments that
the floorplan stage stores in the database: global route then ran from M2
to Pad with no adjustment and stopped on GRT-0228 (an edge at 5,100
against 4,500). The platform's fastroute settings were applied to the
clock-tree database again before the global route of this record. A build
from the floorplan reads the current LEF and needs neither step.

6 Global route of the second build (engine-grt-2)
=================================================

The database of section 5 went into the flow's global route (M2 to M7,
clock nets M4 to M7, 30 congestion iterations). It ended with no overflow
and 1,045,521 um of wire, in about 25 minutes, of which the congestion
iterations took most:

====== ============ ========= ========
Layer  Resources    Demand    Usage
====== ============ ========= ========
M2     994,686      226,486   22.8%
M3     1,136,523    501,648   44.1%
M4     890,160      224,935   25.3%
M5     873,400      350,045   40.1%
M6     1,082,646    326,743   30.2%
M7     1,109,433    76,846    6.9%
====== ============ ========= ========

The flow's repair on global-route parasitics then left setup at -111.5 ps
(21 endpoints, TNS -1,845 ps), the worst at
``u_normalizer/u_shift_queue/entries[1][0]``, which is fed by the tiles'
norm_peak. Hold repair started from -177 ps at ``u_tile_7/op_row[6]`` with
2,354 endpoints, and after 20 minutes had reached -150 ps (TNS from
-129,468 to -103,323 ps); the run was stopped there. Both point the same
way: the tiles are clocked late on the routed layers.

A second global route of the same database, with the flow's repair left
out, read each tile's clock pin on global-route parasitics against the
target (the compute registers' mean, 765.0 ps at SS, less the tile's 249.5
ps):

====== ========== ======== ==============
Tile   Clock pin  Miss     Trunk net
====== ========== ======== ==============
0      530.7 ps   +15.2    clk_trunk_5
1      544.8 ps   +29.2    clk_trunk_6
2      748.9 ps   +233.4   clk_trunk_6
3      583.0 ps   +67.4    clk_trunk_4
4      578.7 ps   +63.2    clk_trunk_5
5      557.0 ps   +41.5    clk_trunk_6
6      728.6 ps   +213.1   clk_trunk_6
7      745.8 ps   +230.3   clk_trunk_5
====== ========== ======== ==============

The trunk's buffers stand at the root buffer, at y = 81 um in the lower
half, and each tile's buffer stands at the spine's edge on its pin's line
(y = 64.6 or 206.3 um). The upper tiles' buffers hang on 170 um of default
wire from the trunk, which the tree-stage estimate (M6 resistance) put
200 ps faster than the routed layers (M4 and M5) give. A script that moved
each tile's buffer along the trunk to its target, on global-route
parasitics, swung the tiles by up to 380 ps from one round to the next,
since each move changes the trunk nets' loads, and the flow's repair after
it stopped on EST-0104 (inconsistent parasitics state) after the nets had
been reconnected. It is not part of the flow.

7 Third build (engine-cts-3, engine-grt-3)
==========================================

Each tile's buffer at the spine's edge is now driven from a buffer of its
own beside the trunk, over wire of the tiles' rule, so that no long
default wire lies on a trunk net; the driver is what moves along the trunk
to balance the tile. The tree stage then ended at -6.3 ps setup (three
clock-gate enables) and hold met with 10 ps of margin (1,089 hold
buffers); the trunk is 335 ps and the compute registers' mean arrival
680.8 ps at SS.

Two global routes of this database ran side by side. With the clock nets
on M6 and M7 alone, the layers of the tree stage's estimate, the router had
not cleared its overflow after 29 congestion iterations in 80 minutes, and
that run was stopped. With the clock nets on M4 to M7 as before it cleared
in 13 iterations: no overflow, 1,042,389 um of wire, M6 at 30.2% and M7
at 7.0%. The flow's repair on global-route parasitics left setup at -77.0
ps on five endpoints (TNS -187 ps), all at clock-gate enables, the worst
``u_load_unit/u_gate_high/u_icg/ENA``. Hold repair started from -51.1 ps
(TNS -3,088 ps, against -129,468 ps in section 6), at ``u_tile_7/op_row[5]``,
and met with 10 ps of margin after 1,093 hold buffers. The stage took 45
minutes. Its database went on to detailed routing.

The netlist simulations ran on this database's netlist with the routed
tile's final netlist in its eight places (``make check-scan check-latency
check-four-state`` with SIMCHECK_ENGINE set to the database): the eight
chains (4,992, 4,992, 4,992, 4,976, 1,019, 1,019, 1,019 and 872 flops)
shifted 10,048 cycles with no wrong bit, operand latency was 4 cycles in
all 64 arrivals, and no control output was unknown after reset.

Detailed routing (14 threads, 19 GB) left 13,556 violations after its
first iteration (18 minutes), then 2,196, 1,547, 133, 61 and 49 after the
next five, about 80 minutes in all. It was stopped there, in its seventh
iteration, before it ended.

8 Detailed routing (engine-drt-1, engine-drt-2)
===============================================

engine-drt-1 ran the flow's detailed route on engine-grt-3 with 12
threads and no end to its iterations. The count of violations fell from
13,556 after the first iteration to 2,196, 1,547, 133, 61 and 49, then
held at 46 to 49 through four more iterations of about 8 minutes each, and
the run was stopped after 135 minutes with no database written. Of the 46
marks, 36 were M5 rect-only marks on the tiles' clock wires, where the
router patches the bends of the double-width wires; 10 were M4 spacing at
the SRAMs' pins (below); two were shorts on M2 and M3.

The flow's KLayout deck holds a width that is an even multiple of the
minimum (M4.W.3 to M7.W.3) and a bend on M5 (M5.AUX.3) as errors, and
neither rule is one that stock blocks break, so a double-width rule cannot
stand at sign-off. The tiles' clock wires now keep the minimum width with
twice the minimum spacing (``post_cts.tcl``), and detailed routing ends
after six iterations (``DETAILED_ROUTE_END_ITERATION``, config.mk). The
rule was changed in place in the global-route database, whose guides do
not depend on the width.

engine-drt-2 (14 threads, 24 GB at peak, 1 h 43 min) left 13,157, 1,970,
and after its later iterations 46, 14 and 10 violations. The 10 left are
M4 spacing between a wire and the SRAM at one pin of each of ten SRAMs,
for example ``group0_square[64]`` at (139.548, 90.024) um on
``u_group0/u_bank_0/u_ram``: the pin sits at the macro's edge beside its
clock pin and its top supply rails, under the macro's full M4 obstruction.

The flow's final report of this database reads its extraction back with
read_spef, which found no net whose flat name holds '/' (STA-1650 and
STA-1648 past their limit of 1,000 each; 15,689 drivers unannotated, with
either divider). Its timing figures are not used; sign-off extracts the
layout itself.

9 Timing repair on the routed database (engine-eco-1)
====================================================

``flow/bfp_engine/eco.tcl`` (``make engine-eco``) repairs the routed
database: slew and capacitance, setup with scan_en held low, hold with
scan_en free, then legalizes only new and resized cells, takes the wires
off each net whose pins changed or moved and routes again. Its first run
on engine-drt-2 read the extraction back and met the naming fault of
section 8 (15,689 drivers unannotated), which showed as 1,705 hold misses
and 3,279 hold buffers; it was stopped. The second run repairs on the
global route's estimate, which the routed database keeps (6 threads):

========================= ======================================
Repair                    Result (global-route estimate)
========================= ======================================
slew and capacitance      293 slew misses; 7 resized, 27 buffers
setup, scan_en low        -55.7 ps on 138 endpoints to -10.9 ps on
                          19 (``u_load_unit/u_gate_high/u_icg/ENA``);
                          164 resized, 11 buffers, 2 clones
hold, scan_en free        -34.4 ps on 386 endpoints, met with 10 ps
                          of margin after 48 buffers
legalization              0 failures, 41.4 um at most
========================= ======================================

Its detailed route (the whole die in each iteration, about 30 minutes an
iteration at 6 threads, with no end set) was stopped in its first
iteration, so the repair is not in the GDS of section 10. The script now
passes DETAILED_ROUTE_END_ITERATION to the router.

10 Finish, GDS and sign-off (engine-route-1)
============================================

engine-drt-2 went through the flow's fillers, final report and GDS merge
(12 threads, about 8 minutes). Its first ``signoff run`` failed grid and
ir: 127,506 supply pins were on no net. The global-route database had been
rebuilt from DEF with the tile's new LEF, which drops the grid's
connection rules, so the final report's global_connect joined nothing.
``supply_rules.tcl``, sourced before the final report writes 6_final.odb,
sets the rules again where the database lacks them and fails if any supply
pin is left on no net. The second run (``signoff run
signoff/bfp_engine.toml -j 14 --record``) on the rebuilt 6_final gave:

============================================ ==============================
Figure                                       engine-route-1
============================================ ==============================
Setup slack, func, SS / TT / FF              -70.2 / +45.6 / +109.6 ps
Hold slack, func, SS / TT / FF               +16.3 / +12.2 / -16.4 ps
Setup slack, shift, SS                       +146.1 ps
Clock latency / skew, clk at SS              641 ps / 149 ps
Port-register skew at SS                     90.2 ps (limit 46.9)
Clock-pin slew at TT                         109.9 ps (limit 60)
Wire / vias / router violations              972,847 um / 363,533 / 10
Power on the workload                        214.5 mW, 195.2 mW of it SRAMs
Static IR drop, VSS                          15.46% (limit 2%)
Placed cells / cell area                     27,971 / 3,706.4 um2
============================================ ==============================

Checks that failed, each with its row in ``signoff/pending``:

* slack: setup at SS in func misses on 112 endpoints by 1.984 ns in all.
  The worst is ``ld_data[251]`` into ``u_load_unit/rows_high[248]``, whose
  port buffer drives 41 fF of wire; then ``u_load_unit/u_gate_low`` (ENA,
  -43.8 ps), ``u_group0/u_bank_2`` and ``u_result_path/writeback_square``.
  ``scan_out[0]`` misses its quarter-period budget by 34.0 ps. Hold at FF
  misses by 16.4 ps on five SRAM data pins of ``u_group0/u_bank_0``, whose
  clock buffer stands 48 um from the SRAM's clock pin.
* electrical: 410 pins over the 0.32 ns slew limit at SS (worst 0.773 ns
  at ``place11682/A``), placement buffers on long spine wires, and one
  output at 94.8 fF against 92.16 fF.
* clocks: the compute reset register and 40 other port registers lie more
  than 46.9 ps from the mean arrival; 19 registers of
  ``u_result_path/writeback_square`` see 109.9 ps of clock slew at TT.
* routing: the 10 M4 spacing marks of section 8.
* ir: VSS drops 15.46% at ``wire5114`` (170.316, 0.27) um, a buffer in the
  lowest row at the south edge; VDD is within its limit.
* drc: 50 V7.M7.EN.1 markers in the 208 of
  1,036 windows checked, at the lowest M7-M8 via of the M7 supply straps,
  at y = 1.47 um, where the strap ends with no M7 beyond the via.

Passed: lock, design, bench, placement, size, grid, coverage, structure,
crossings, equiv, macros, parasitics, corners, gatesim, exceptions,
constrained, sdc, power, mutants, lvs, rtl, levels and goals.
``reports/engine_*`` hold the worst paths and the DRC summary.

11 Closure build (engine-cts-4 to engine-grt-4)
===============================================

The fourth build takes the fixes of engine-route-1's misses that arise at
the floorplan, placement and tree stages. It reuses the synthesized
netlist and starts at the floorplan.

* ir. pdngen left the lowest VSS rail (y = 0.27 um, the core's edge) with
  no via to M5 along the ports' span: the via there would come within 7 nm
  of the ends of the M5 ports (y = 0 to 0.24 um), so each VSS strap
  started at the next VSS rail, and the lowest rail was fed only from the
  spine's west end. The core now starts three rows up (``die.tcl``). On
  the new floorplan all 47 VSS straps over the ports' span reach the
  lowest rail (y = 0.81 um) through a via, and VDD's reach its own.
* drc. The M7 straps were trimmed at the outer M8 straps, so that each
  ended at its M7-M8 via. They now run to the grid's boundary
  (``-extend_to_boundary``), 2 um past the outer M8 strap.
* routing. The M4 track next to each SRAM's top edge lies 12 nm off the
  macro's M4 obstruction. A 36 nm M4 obstruction along the top and bottom
  edges of each SRAM (``post_pdn.tcl``) takes that track away.
* electrical. Slew and capacitance repair aims 20% and 10% under the
  limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
* clocks. Leaf clusters of at most 16 registers within 25 um (the writeback
  leaf had 24 over some 60 um), and late ungated port registers are moved
  to a leaf at the port registers' mean arrival.

Attempts at the tree stage, each judged by the tree stage's own repair:

============== =============================================== ========== ============
Run            Change against engine-cts-3                      Setup WNS  Hold cells
============== =============================================== ========== ============
engine-cts-4   all of the above, load-port region, SRAM         -686 ps    11,266
               clock buffer beside the pin
engine-cts-5   as engine-cts-4, stock leaf clusters              -686 ps    11,853
engine-cts-6   as engine-cts-5, SRAM buffer halfway              -686 ps    4,223
engine-cts-7   as engine-cts-6, 16/25 um clusters, HB cells      -686 ps    1,316
engine-cts-8   no region, SRAM buffer halfway, 16/25 um          -40.6 ps   344
               clusters, HB cells (the committed scripts)
============== =============================================== ========== ============

The load-port region (a placement region at the south edge over the
ld_data pins for the cone of ld_data and ld_valid, 973 cells) put the
load unit's clock gates at the south edge, 130 um from the clock trunk.
Their clock arrived with 190 ps of slew, and ld_valid into
``u_gate_high`` missed by 187 ps at the tree stage against 6.3 ps in
engine-cts-3; the region was dropped. The -686 ps of engine-cts-4 to -7 is
scan_in[7] into a synchronizer's first stage at the head of chain 7, which
takes the stage's crossing limit in the flow's own timing; the stitcher
now keeps a first stage off both ends of a chain. With each SRAM's clock
buffer beside its pin, the tree net feeding it drove the whole wire, and
the SRAM clocks arrived 40 to 170 ps after their target, where no tree net
was early enough to move them back; hold repair at the SRAM inputs then
built chains of up to ten buffers. The buffer stays halfway. The RVT HB
delay cells, let in for the tree stage's hold repair only, took the hold
cells from 4,223 to 1,316 in the same build.

engine-grt-4 (engine-cts-8's global route, 6 threads, 48 minutes) has no
overflow, and its repair on the global route's estimate left setup at
-139.1 ps on 431 endpoints, against -77.0 ps on 5 in engine-grt-3. Of the
495 failing endpoints read after it, 384 are ``writeback_square``
registers behind ``u_tile_0/result_valid``:

::

     1   50.43  242.21  442.17  886.85 v u_tile_0/result_valid (bfp_tile)
     1   23.17   46.50  271.14 1157.99 v wire17139/Y (BUFx12f_ASAP7_75t_SL)

The outer tile's output pin drives 50 fF across the inner tile to a buffer
that repair placed well inside the spine, and the tile's own driver is
sized for the 10 fF that the tile's constraints assume. Each output of an
outer tile (304 in all) now gets a buffer at the spine's edge on the pin's
line (``spine.tcl``, called from ``post_cts.tcl`` and from the ECO stage).

12 ECO stage on the routed extraction (engine-eco-2, engine-eco-3)
===================================================================

An ECO stage on the detailed route's ``5_2_route.odb`` times it on its
own extraction, repairs slew and capacitance, setup at SS with scan_en
held low and hold at FF with scan_en free, legalizes only the new and
resized cells and routes again only the nets whose pins changed or moved.
engine-eco-2 was the first run on the extraction (engine-drt-2), and
engine-eco-3 a new version on a copy of engine-route-2, run as a make
stage between detailed route and the final stages. Its routing ended, but
its session then stopped (section 12.5), so neither version is in the
repository. ``flow/bfp_engine/eco.tcl`` (``make engine-eco``) still
repairs on the global-route estimate and is not part of ``engine-final``.

12.1 Cause
----------

read_spef splits every name of the SPEF at the network's divider '/' and
looks the head up as an instance. The engine's netlist is flat, and its
names keep the hierarchy of synthesis (``u_load_unit/rows_high[248]$_DFF_P_``),
so the reader looked for an instance ``u_load_unit``, found none and
dropped the net or the pin. The first read of engine-drt-2's extraction
gave::

    [WARNING STA-1650] 5_2_eco_before.spef line 61611, net u_sequencer/_036_ not found.
    [WARNING STA-1648] 5_2_eco_before.spef line 72994, instance u_sequencer/_596_:Y not found.
    Found 15689 unannotated drivers.
    Found 8777 partially unannotated drivers.

OpenRCX writes the names as the database holds them, with '/' unescaped.
An escaped '\/' does not help, because the network then looks the escaped
name up as written and the database holds it without the escape. A file
divider of '.' or '|' alone does not help either, because the '/' inside
each name is still the network's divider. The two settings that matter
are the network's own divider (``set_hierarchy_separator``) and the tree
builder's names, which hold an escaped divider
(``clkbuf_0_u_load_unit\/low_clock``, 346 cells and 346 nets) that no SPEF
token gives back once '/' is no divider.

The reads of the same extraction are compared in the following table.
Drivers without wires (230 clock-tree load cells, 48 bits of the exponent
SRAMs, 14 unread tile outputs and three unread AHB inputs) cannot be
annotated and remain in the last row.

=============================================== =========== =========
Read of engine-drt-2's extraction               Unannotated Partially
=============================================== =========== =========
'/' in file and network, one read (the flow's)  15,689      8,777
'\/' escaped in the name map                    16,035      8,498
'|' in file and network                         641         36
'|', and the tree builder's names made plain    295         0
=============================================== =========== =========

12.2 Read in the ECO session
----------------------------

engine-eco-3 extracts the routed wires in its own session (OpenRCX with
the platform's rules), writes the SPEF with the tree builder's names made
plain, sets the file's divider to '|', reads it once for each corner with
the network's divider at '|', and then puts back '/' and the names.
Extraction and both reads take about 80 s. A check then requires every
driver whose net has wires to be annotated in full and stops the stage
otherwise (FLW-881). On the extraction read the flow's way it failed
with 15,394 such drivers and 8,777 partial ones. On engine-route-2 it
found 0, with 209 drivers on nets without wires.

The extraction stays on every net that repair leaves alone. Repair
estimates the nets that it changes on their placement. The global routes
that the database keeps can't serve on engine-route-2: repair_design
stopped at a net whose routes reach two of its three pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_result_path/writeback_square\[196\]$_DFF_P_/QN' and net
    'u_result_path/_0342_' at grid (176985, 232275): found route to 2 pins, expected 3

and setup repair, on removing a buffer, met a route without a segment at
a pin (GRT-0703). Setup repair therefore runs without buffer removal.
With the source set to the detailed route, the end of incremental global
routing met a corrupt edge (GRT-0228, usage 65535 at gcell 264, 9).

On engine-drt-2 the extraction read setup 7.8 ps above sign-off on the
same endpoint (``u_load_unit/rows_high[248]``) and hold exactly as
sign-off, as the following table shows. Setup is repaired with 10 ps over
the flow's margin for that offset.

====================================== ============ ============
Figure                                 Setup SS     Hold FF
====================================== ============ ============
Global-route estimate, engine-grt-3    -50.3 ps     -34.4 ps
Routed extraction in OpenROAD          -62.4 ps     -16.4 ps
Sign-off, engine-route-1               -70.2 ps     -16.4 ps
====================================== ============ ============

On engine-route-2 the extraction reads exactly sign-off's worst setup
(-191.1 ps at SS in func) and hold (-17.5 ps at FF) of section 13.

12.3 Repair on engine-route-2 (engine-eco-3)
--------------------------------------------

The repair of engine-eco-3 is summed up in the following table. Each
timing repair may add buffers for at most 1% of the instances (286).

=========================== ===============================================
Step                        Result
=========================== ===============================================
slew and capacitance        33 slew misses, 22 buffers; setup -191.1 ps to
                            -91.6 ps, since the worst paths ran through
                            the outer tiles' long output wires
setup, scan_en low          232 endpoints, -91.6 ps to -71.1 ps with 3
                            endpoints left under the margin (clock-gate
                            enables, ``u_load_unit/u_gate_low/u_icg/ENA``),
                            endpoint TNS -5,124 ps to -167 ps; 235 resized
                            (159 to another threshold voltage, 76 up),
                            18 buffers, 3 pin swaps
hold, scan_en free          273 endpoints, worst -60.5 ps after the setup
                            repair (a scan input,
                            ``u_host_if/u_cmd_queue/read_binary[1]``), to
                            +3.7 ps with 281 buffers, short of the 10 ps
                            margin (RSZ-0064)
legalization                469 cells, 0 failures, 40.4 um at most
changes                     321 cells added, 148 resized, 0 removed;
                            781 nets lose their wires
=========================== ===============================================

A net keeps its wires when its pins keep their shapes in place, so the
159 cells that only changed threshold voltage route nothing again (866
nets lost their wires on engine-drt-2, where the master's name counted).
The repair takes about 6 minutes in one thread. engine-eco-2 on
engine-drt-2 had taken setup from -43.1 ps to -32.8 ps and hold to
+10.0 ps with 14 buffers (305 cells added, 130 resized).

12.4 Detailed route of the changed nets
---------------------------------------

The router reads the routed wires of the database back with false
segments. ``check_drc`` over a 40 um by 30 um box of engine-route-2's
repaired database (140 um to 180 um by 110 um to 140 um) reported 10,000
shorts, 10,000 rect-only and 10,000 min-area marks, where the router had
left none, for example one M3 segment across 14 nets::

    violation type: Short
        srcs: net:group0_square\[109\] net:group0_square\[121\]
        bbox = (142.3080, 113.1210) - (142.3260, 113.1390) on Layer M3

A routed net that keeps its guides is also taken up again by track
assignment. The two earlier ways of engine-eco-2 met both faults, as the
following table shows. With the routed nets left as they were, the first
pass took up the whole die from the guides (139,457 vertical wires in
track assignment, 362,576 guides) and ran into 825,154 marks at 30%.
With the unchanged nets held as special nets, the clock nets of the
tiles' non-default rule were left out of the hold and read back falsely:
a check of the same box with every other net held found 50 shorts and
27 rect-only marks, every one on those clock nets
(``u_result_path/gather_clock``, ``clknet_0_u_load_unit\/low_clock``),
and the held run's 8,730 marks were mostly of that kind (2,799 shorts on
M5 and 1,043 on M4).

=========================== ================== ================== ==================
Figure                      Routed nets kept   Held, clock nets   Every unchanged
                            (engine-eco-2)     not (engine-eco-2) net held
                                                                  (engine-eco-3)
=========================== ================== ================== ==================
threads                     3                  3                  4
pin access                  6.2 to 9.4 min     4.2 min            2.1 min
first pass                  killed at 22.8 GB  54.2 min, 8,730    18.1 min, 1,154
                            (825,154 marks at  marks              marks
                            30%)
passes 2 to 5               not reached        8,253 at 30% of    154, 88, 40, 40
                                               pass 2, stopped    (42.7 min in all)
peak memory                 22.8 GB            17.9 GB            14.9 GB
=========================== ================== ================== ==================

engine-eco-3 holds every unchanged routed net, the clock nets included,
as a special net with its own shapes and without its guides (26,576
nets), so that the router reads no routed wire back and routes only the
781 changed nets. The regular wires stay in the database, to be checked
unchanged after routing (FLW-883) when the guides come back. A net that
stops the router on a pin without access point (DRT-1231) is released,
loses its wires and is routed again, at most twice; engine-eco-3 met
none.

The 40 marks left are 36 shorts and 4 spacing marks on M2 and M3. In 30
of them a net that repair created meets a held net, and the rest are
between rerouted nets and held nets or VSS, for example::

    violation type: Short
        srcs: net:net12064 net:u_operand_net/net18669
        bbox = (165.9910, 148.8060) - (166.0280, 148.8240) on Layer M2

A held wire can't give way, so these need its net released before
routing (the unchanged nets whose wires cross the pin area of a new or
moved cell on M1 to M3). The 38 SRAM pin marks of section 13 no longer
show, most likely because the router does not judge a held wire against
a fixed obstruction. Their wires were not routed again, so they remain in
the layout.

12.5 The stage in the flow
--------------------------

engine-eco-3 ran as two sessions of its ``eco.tcl``: ``ECO_STEP=repair``
read ``5_2_route.odb``, repaired, took the wires off the changed nets and
wrote ``5_eco_repaired.odb``, and ``ECO_STEP=route`` was to route,
release the held nets, extract again, place the fillers and write
``5_eco.odb``. ``engine-final`` was then to copy ``5_eco.odb`` to
``6_1_fill.odb`` in place of the stock density fill's copy of
``5_route.odb`` (the platform sets no ``FILL_CONFIG``) and run
``do-6_report`` and ``do-gds``, so that ``5_2_route.odb`` and
``5_route.odb`` stay the router's. The two ``make`` runs on the copy are
summed up in the following table.

=========================== ===============================================
Run                         Result
=========================== ===============================================
one session, end iteration  killed by the kernel at 31.4 GB in the fifth
6                           pass (stubborn tiles on the 40 marks), after
                            16.9 GB at most in the first four; the
                            router beside it went on
two sessions, end           repair 6 min; routing 42.7 min at 4 threads,
iteration 4                 40 marks, 14.9 GB at peak; then
                            ``malloc_consolidate(): unaligned fastbin chunk
                            detected`` (signal 6) right after routing,
                            where the held nets are released, so no
                            ``5_eco.odb``, GDS or sign-off
=========================== ===============================================

Holding and releasing the same 26,576 nets without routing in between
passed in its own session, with every held wire unchanged. The next
version writes the routed database before it releases anything and
releases in a new session, releases before routing the held nets that
cross a changed cell's pins, and ends routing after the fourth pass.
Setup and hold after routing are not known.

12.6 Final report
-----------------

The final report reads ``6_final.spef`` back the same way. With a
``read_spef`` of its own defined in ``PRE_FINAL_REPORT_TCL``, which reads
a copy with '|' as divider once for each corner and fails when a driver
with wires is left unannotated, ``final_report.tcl`` on a copy of
engine-route-1's ``6_1_fill.odb`` read every driver with wires and no
STA-1650 or STA-1648. The power of the drop analysis rose from 91.5 mW
to 96.8 mW, the VSS drop from 6.52% to 6.64% and the VDD drop from 1.18%
to 1.19%. The check failed on a copy of the SPEF without 50 of its nets
(FLW-884, 50 drivers). ``6_final.spef`` itself is written unchanged.

13 Detailed route and sign-off of the fourth build (engine-drt-3, engine-route-2)
==============================================================================

engine-drt-3 routed engine-grt-4 with 10 threads in 1 h 47 min (21.7 GB
at peak). The count fell from 12,166 after the first iteration to 1,569,
1,111, 68 and 40, and ended at 38 after the sixth. All 38 are M4 spacing
marks at the lowest pin of the upper SRAM of each abutting pair, for
example ``rd_out[0]`` of ``u_group0/u_bank_1`` at (139.536, 90.000) um::

    violation type: Metal Spacing
        srcs: net:group0_square\[64\] inst:u_group0/u_bank_0/u_ram
        bbox = (139.5360, 90.0000) - (139.5600, 90.0480) on Layer M4

The pin lies 24 nm above the lower SRAM's M4 obstruction, so the router's
access to it always comes too close to that obstruction. The ten marks of
engine-drt-2 were the same pins. The M4 strips of section 11 only added to
them and are taken out; a gap between stacked SRAMs is the fix, and needs
a new floorplan. The flow's fillers, final report and GDS merge (with
tile-route-3's layout) followed, and ``signoff run signoff/bfp_engine.toml
-j 10 --record -D results=build/engine/results/asap7/bfp_engine/r6`` gave
SIGNOFF FAIL with 23 checks passed:

============================================ ============== ==============
Figure                                       engine-route-1 engine-route-2
============================================ ============== ==============
Setup slack, func, SS / TT / FF              -70.2 / +45.6  -191.1 / -30.7
                                             / +109.6 ps    / +58.2 ps
Setup endpoints missed at SS                 112            474
Hold slack, func, SS / FF                    +16.3 / -16.4  -1.2 / -17.5 ps
Setup slack, shift, SS                       +146.1 ps      +133.4 ps
Slew pins over 0.32 ns at SS                 410            32
Port-register skew at SS (limit 46.9 ps)     90.2 ps        105.3 ps
Clock-pin slew at TT (limit 60 ps)           109.9 ps       103.1 ps
Router marks                                 10             38
DRC markers beyond the stock blocks'         50             0
Static IR drop (limit 2%)                    15.46% VSS     0.99% VSS
Power on the workload                        214.5 mW       209.3 mW
Wire                                         972,847 um     967,599 um
Placed cells / cell area                     27,971 /       25,351 /
                                             3,706 um2      3,638 um2
============================================ ============== ==============

The grid fixes hold: VSS now peaks at 6.95 mV at u_tile_7's supply pins
and VDD at 6.76 mV, and the V7 enclosure markers are gone. Slew misses fell
from 410 to 32 with the repair margins; the 32 left are on the long-wire
buffers of the outer tiles' outputs. Setup is worse: 348 of the 474
endpoints are writeback registers behind ``u_tile_0/result_valid``, the
path of section 11 that the spine-edge buffers of ``spine.tcl`` now
address but that this build, whose tree stage ran before them, does not
have. The clock-gate enables from ports are worse by the deeper gated
subtrees that the 16-register clusters build (u_gate_high 201 ps deep
against 189 ps). The port-register skew is now led by the early gated
writeback registers, and the clock-pin slew by the load unit's gated
leaves, so the smaller clusters did not clear the slew either.

Own checks on engine-route-2 with tile-route-3: scan shift through all
eight chains passed (10,048 cycles, no wrong bit), operand latency 4
cycles, no control output unknown after reset, tile utilization
57.45%, SLVT 3.14% of the engine's and 0.49% of the tile's logic cells,
and the reserved M7 tracks clear on the database. Flat timing across
both levels ran to its end at every mode and corner: setup -210.4 ps at
SS in func, hold -17.5 ps at FF, shift setup met.

14 Open
=======

* The sign-off misses of section 13, each with its row in
  ``signoff/pending``. The next build has the spine-edge buffers and the
  port-register move at its tree stage; it has not been routed.
* The ECO stage: repair on the routed extraction works (section 12), but
  its detailed route visits the whole die and has not ended within the
  hour, so ``eco.tcl`` in the repository still repairs on the global-route
  estimate and is not part of ``engine-final``.
* The SRAM pin-access marks: a gap between stacked SRAMs.
* Clock-gate enables from ports: the load unit's and the result path's
  gates are hung about 200 ps early for their subtrees. Splitting the
  large gates (265 and 384 registers) would shorten their subtrees, and
  hanging each a trunk stage later would give its enable 25 ps.
* The tile's outputs are sized for 10 fF of load; an outer tile's drive
  about 25 fF even with the spine-edge buffer.
* The tile's pin order crowds the far tiles' result rows into one band over
  the near tiles; spreading result_row over the edge would ease it.
