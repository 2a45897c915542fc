.. ============================================================================
.. tile_route.rst : record of the tile's routing runs and sign-off
.. ============================================================================

==========================
Tile routing and sign-off
==========================

1 Runs
======

The first two runs take ``bfp_tile`` from synthesis to GDS with ``make
tile-final`` (ORFS, eight threads for the first, seven for the second), and
then
``signoff run signoff/bfp_tile.toml``. Scan chains are stitched by
``flow/common/scan_stitch.tcl`` after global placement, four chains on
``clk`` from ``scan_in[i]`` to ``scan_out[i]``. The clock tree is built on an
M5 wire estimate, the constraints are read again on it, and the stage's only
timing repair follows, at SS for setup and FF for hold.

============== ======================= ======================================
Setting        tile-route-1            tile-route-2
============== ======================= ======================================
Chain order    horizontal bands        by clock gate, then serpentine
Setup margin   10 ps                   20 ps
Hold margin    12 ps                   10 ps
Slew margin    none                    20% (capacitance 10%)
============== ======================= ======================================

============================== ================== ==================
Figure                         tile-route-1       tile-route-2
============================== ================== ==================
Hold endpoints after the tree  1,863              807
Hold buffers                   3,177              1,707
Cells placed                   31,732             31,631
Utilization (own check)        59.95%             58.30%
Detailed route violations      0                  0
Setup WNS, func, SS            -15.1 ps           met
Slew at FF                     25 pins over       met
Sign-off verdict               FAIL               see section 3
============================== ================== ==================

2 What the first run showed
===========================

* The worst setup path ran from the dot lane's step-phase copy through the
  column select into the partial products, 15 ps short at SS over 9
  endpoints. The margin went up to 20 ps.
* 25 pins broke the fast corner's 0.32 ns slew limit on one round-unit
  net. Repair reads limits at the slow corner, so the second run repairs
  with 20% slew margin.
* Chains in horizontal bands joined registers of different clock gates,
  whose clocks the tree builder set up to 40 ps apart. Most of the 3,177
  hold buffers sat on scan hops. Ordered by clock gate, the second run
  needed 1,707.
* Utilization came out at 59.95% against the plan's 58%.

A clock tree built without the builder's allowance for insertion delay
(``-no_insertion_delay``) was tried for the second run and stopped after
the tree: hold fell to -80 ps over 4,715 buffers, so the stock tree stayed.

3 Sign-off of tile-route-2
==========================

See section 4 of ``signoff.rst`` for the verdict and each check.

4 Layout
========

``tile_routed.png`` shows the routed tile, cells coloured by unit (the four
dot lanes blue, green, red and purple, the accumulators orange, the peak
unit pink, the round unit cyan, the operand registers brown). The pins run
down the east edge.

5 Third run (tile-route-3)
==========================

tile-route-3 starts from the placed database of tile-route-2
(``3_place.odb`` and the files before it, copied into the ``util``
variant), so synthesis, floorplan, pins and placement are the same and the
outline stays 51.408 x 129.6 um. ``make tile-final TILE_VARIANT=util
NUM_CORES=4`` then built the tree, routed and wrote the GDS. Sign-off ran
on it through a copy of ``signoff/bfp_tile.toml`` whose ``[files]`` name the
``util`` variant, with four jobs.

5.1 Cause
---------

Each hold buffer of tile-route-2's tree stage was traced back through the
other hold buffers to the first cell that is not one. 1,478 of the 1,707
start at an input port's buffer, 197 at a flop and 32 in logic, and 144 end
on a scan input. Before the repair, with the tree built, 334 scan inputs and
721 data inputs were under the 10 ps hold margin at FF, 1,522 ps and 13,056
ps short in all. The B square registers (``operands/b_square``) alone had
512 of the data inputs and 10,835 ps. The chains, although ordered by clock
gate, still changed clock leaf in 979 of their 2,489 hops, but the scan hops
were a small part of the cost.

Most of it comes from the port budgets. The minimum input delay of the
``op_`` ports counts from the register nearest the mean clock arrival, and
the registers that take ``op_bus`` directly sit behind the step clock gate,
up to 11 ps after that mean at FF. A path from a port has no common clock
path to take back, so it also carries the clock's whole early-to-late
spread. The worst B square path before repair was this one, timed at FF.

::

    0.00  198.14 v input external delay
   15.77  213.90 v op_bus[100] (in)
   15.90  229.81 v input48/Y (BUFx2_ASAP7_75t_L)
          229.86   data arrival time
    1.71  228.82 ^ operands/b_square[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  236.82   clock uncertainty
    6.39  243.21   library hold time
          -13.35   slack (VIOLATED)

5.2 Fix
-------

The tile has its own tree-stage hook, ``flow/bfp_tile/post_cts.tcl``, named
by ``POST_CTS_TCL`` in ``flow/bfp_tile/config.mk``. It runs once the tree is
built and then sources ``flow/common/post_cts.tcl``, so the engine's flow is
unchanged. The tile's stage rule in the Makefile depends on it.

* The chains are stitched again. The 2,494 flops are grouped by the net at
  their clock pin, 169 leaves of one clock buffer or gate output each.
  Leaves come in falling order of early clock arrival at FF. Among those
  within 2 ps of the latest leaf left, the nearest comes next, and each
  leaf is walked nearest flop first. The order is cut into four chains of
  624, 624, 624 and 622 flops from ``scan_in[i]`` to ``scan_out[i]`` as
  before. Two placement buffers left without a load are removed.
* Hold repair at this stage may use the RVT HB delay cells, which the
  platform's list of unused cells bars with every other xp cell. One
  HB4xp67 gives the delay of a chain of BUFx2 in less area.

5.3 Tree-stage trials
---------------------

The trials below were judged at the tree stage, from the same placed
database and with the flow's repair. Only the last was routed.

============================================== ============== ========= =========
Tree stage                                     Hold cells     Area      Of core
============================================== ============== ========= =========
Chains by clock gate (tile-route-2)            1,707 BUFx2    124.4 um2 58.14%
Chains by leaf                                 1,662 BUFx2    121.2 um2 58.09%
Chains by leaf, ``-balance_levels``            1,662 BUFx2    121.2 um2 58.09%
Chains by leaf, clusters of 16 sinks and 20 um 1,552 BUFx2    113.1 um2 58.08%
Chains by leaf, HB cells (tile-route-3)        754 HB4xp67    77.0 um2  57.42%
============================================== ============== ========= =========

The last column counts every cell but fill against the core, as the own
check does on the routed tile. Stitching by leaf alone took 45 buffers
off, and the smaller sink clusters another 110, which was not enough.

5.4 Figures
-----------

The two routed runs compare as follows. Timing, DRC and power are
sign-off's, utilization the own check's.

================================================ ======================= =======================
Figure                                           tile-route-2            tile-route-3
================================================ ======================= =======================
Chain hops into another leaf                     979                     168
Chain hop length, sum of placed distances        8,202 um                6,735 um
Scan inputs under the hold margin before repair  334                     81
Hold endpoints after the tree                    807                     748
Hold cells at the tree stage                     1,707                   754
Hold cells at global route                       97                      10
Hold cells in the routed tile                    1,804, 131.5 um2        764, 77.7 um2
Cells counted (own check)                        31,631, 3,851.6 um2     30,582, 3,796.0 um2
Utilization (own check)                          58.30%                  57.45%
Detailed route violations                        0                       0
Setup WNS, func, SS (TNS)                        +5.7 ps (0)             +16.4 ps (0)
Hold, func, FF / TT / SS                         +8.7 / +16.9 / +31.0 ps +7.8 / +16.5 / +26.9 ps
Clock latency and skew, SS                       325.4 ps, 33.0 ps       320.3 ps, 29.5 ps
DRC (stock markers left out)                     0 (15,232)              0 (14,854)
SLVT share of logic cells (own check)            0.75%                   0.49%
Power on the workload                            9.11 mW                 8.85 mW
Sign-off verdict                                 PASS                    FAIL, record only
================================================ ======================= =======================

Sign-off gave 27 checks passed, and ``record`` failed because two figures
moved more than 2% from tile-route-2's row in ``runs/signoff.csv``.

::

    FAIL  record       13 of 15 items passed, 0 s
            fail power_mw: 8.8459, recorded as 9.1078 (within 0.182)
            fail wire_length_um: 1.4056e+05, recorded as 1.4988e+05 (within 3e+03)

The record was not renewed, because ``signoff/bfp_tile.toml`` still names
tile-route-2's files, which the engine uses.

5.5 Own checks and views
-------------------------

The own checks ran on tile-route-3's ``6_final`` files with the make
targets' variables pointed at the ``util`` variant.

* Utilization (``make check-utilization``): 57.45%, PASS. The engine's
  channels, read from its unchanged database, pass as before.
* SLVT share (``make check-slvt``): 143 of 29,152 logic cells, 0.49%, PASS.
* Scan shift (``make check-scan``): the tile's four chains (624, 624, 624
  and 622 flops) shifted 1,312 cycles with no wrong bit, and the engine's
  eight chains, with the new tile netlist in its eight places, 10,048
  cycles with none.

``make tile-abstract-of TILE_VARIANT=util`` wrote the views, one corner a
session, to ``build/tile/util/abstract``. The LEF equals tile-route-2's,
and the clock latency is 247.5, 189.5 and 157.2 ps at SS, TT and FF against
249.5, 191.1 and 158.7 ps. The engine has not been built on them.

5.6 Open
--------

* 81 scan inputs still needed hold repair at the tree stage, and 69 of the
  HB cells sit on them. Their hops join leaves of one clock gate (mostly the
  accumulator group clocks) whose arrivals differ by a few picoseconds but
  which share less of the tree than flops of one leaf. The first flops of
  chains 2 and 3 are clocked late against their ``scan_in`` ports. The tree
  stage left them short (RSZ-0064, -10.1 ps in the repair's view), and
  global-route repair mended them.
* The flow's own setup repair at the tree stage stopped at +3.8 ps against
  its 20 ps margin (RSZ-0062, +20.3 ps in tile-route-2), on ``scan_en`` into
  the step clock gate's test enable. Sign-off holds ``scan_en`` by case
  analysis in both modes, so the path does not exist there.
* The platform bars xp cells to ease routing. Detailed routing with the
  753 HB4xp67 cells ended with no violation in eight iterations, as
  tile-route-2's did.
* The hook was edited after this run: comments, and the output buffer's
  place when a chain's last flop is swapped off a synchronizer's first
  stage, which did not arise here. ``make`` therefore builds the ``util``
  variant again from the tree stage.

6 Tile from a clean clone (tile-route-4 and tile-route-5)
=========================================================

tile-route-3 was built from tile-route-2's placement (section 5), so
``make tile-final`` had never run from synthesis with the current scripts.
tile-route-4 is that run, ``make signoff`` from a clean clone of commit
f30d5d2 at 8 threads, up to the tile's GDS and views in 70 minutes. Its
netlist is the same as tile-route-3's up to global placement, and repair
with the slew and capacitance margins then placed it differently. A
sign-off run of its files (``signoff run signoff/bfp_tile.toml -j 4``, out
of the release folder) gave SIGNOFF FAIL on slack and record, with every
other check passing.

::

    FAIL  slack        29 of 30 items passed, 1140 s
            fail setup/func/SS: -0.003448 ns (at least 0), peak/read_buffer$_DFF_P_/QN
            to peak/peak_bits[31]$_DFFE_PP_/D; 1 of 5002 endpoints miss

The path runs through a BUFx10 with 100 loads and R cells (an AND2x2 of
132 ps), and global-route repair had left it at +5.9 ps on its estimate,
short of its 20 ps margin. The flow had no step after the detailed route.

The tile's route stage now ends with a trade stage (``flow/bfp_tile/
trade.tcl``, procedures shared with the engine's trade session in
``flow/common/threshold_steps.tcl``). An extract session writes the
routed extraction without writing the database, and a trade session
reads it and steps every cell of the worst path to each endpoint under
the 20 ps setup margin from R to L to SL, while hold at FF through the
cell keeps 10 ps. Every step keeps the cell's footprint, so no wire moves
and no route follows. On tile-route-4's routed database it made 11 steps of 9
cells, ten on the path to ``peak/peak_bits[31]`` and one on the path to
``peak_bits[46]``, in 4.5 minutes at 4 threads, and read -3.4 ps before
and +21.4 ps after at SS, the figures that sign-off then gave. The last
six steps on the first path gained nothing, because another path to the
same register had become its worst at +14.1 ps: the stage walks the
cells of the path that it first found, and only the endpoint's slack
stops it. The result, finished and streamed, is
tile-route-5. Its sign-off ran through a copy of the configuration that
names its files (``-j 4``, 29 minutes).

=============================== ==================== ====================
Figure                          tile-route-4         tile-route-5
=============================== ==================== ====================
Setup WNS, func, SS             -3.4 ps, 1 endpoint  +21.4 ps
Hold, func, FF                  +6.0 ps              +6.0 ps
Cell area (sign-off)            3,752.9 um2          3,752.9 um2
Utilization (own check)         not run              57.43%
SLVT share (own check)          not run              0.46% of logic cells
DRC (stock markers left out)    0                    0 (14,928)
LVS, routing, power grid, IR    pass                 pass
Power on the workload           8.86 mW              8.86 mW
Sign-off verdict                FAIL, slack, record  FAIL, record only
=============================== ==================== ====================

tile-route-5's record failed only because the copy's name has no row in
``runs/signoff.csv``. Its figures lie within 2% of tile-route-3's row
(setup +21.4 against +16.4 ps, within 18.8 ps, wire 141,230 against
140,560 um). The release run builds the tile again with the trade stage
from a clean clone, and the tile's sign-off of record comes from that run.

