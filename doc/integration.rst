.. ============================================================================
.. integration.rst : datasheet of bfp_engine for chip integration
.. ============================================================================

==================================
Sinoite-BFP integration datasheet
==================================

1 Macro
=======

``bfp_engine`` is the block-floating-point training engine of the SoC, one
ASAP7 hard macro with one supply pair, VDD and VSS, at 0.7 V nominal. It holds
eight placements of the hardened tile ``bfp_tile`` and 18 SRAM macros. Its
ports, registers, commands and reset behaviour are specified in Sinoite-BFP
engine interface, and its design and floorplan in Sinoite-BFP engine
specification.

Both levels give SIGNOFF PASS in the release run (runs/release.rst): the
tile on tile-route-6, whose database the release run rebuilt byte for
byte, and the engine on engine-release. Section 12 lists every known
limitation and its reason. The figures of this datasheet come from the
routed databases of the runs named beside them. The release run's ``make
handoff`` wrote the hand-off views and its read-back checks passed; the
track, clock-arrival and read-back figures below are that run's, and the
pin and supply-strap tables of sections 3 and 4 were read from its LEF.
Every figure that names one of these runs will change with the next
build.

The outline is given in the following table.

============================ ========================================= ==============
Item                         Value                                     Run
============================ ========================================= ==============
Size                         362.880 x 272.160 um (98,761 um2)         engine-release
LEF class                    BLOCK                                     release run
Placement                    R0 or MX (section 5)
Signal pins                  513, on M5 at the south edge              release run
Supply pins                  VDD and VSS on M8 and M9                  release run
Routing layers used          M1 to M7, every third M7 track left open
Tile outline                 51.408 x 129.600 um, eight placements     tile-route-6
============================ ========================================= ==============

2 Views
=======

``make handoff`` writes the views of both levels into build/handoff/bfp_engine
and build/handoff/bfp_tile, with their checksums in build/handoff/manifest.txt,
and reads each view back. The LEF and the netlist are linked in OpenROAD with
the tile and SRAM views, the Liberty, SPEF and SDC are read in OpenSTA, and
the GDS by a stream reader of the project's own. The
views are generated and never committed, while flow/handoff.mk and the
scripts/handoff_* files that build them are. The routed databases are make
variables (HANDOFF_TILE_RESULTS and HANDOFF_ENGINE_RESULTS, or one variable
for each file), so that a later build is handed off by the same command. The
views of the engine are listed in the following table, and those of the tile
are the same with ``bfp_tile`` in place of ``bfp_engine``.

=============== ================================ ================================ ====================================
View            File                             Written by                       Read back by
=============== ================================ ================================ ====================================
Layout          bfp_engine.gds                   KLayout, in the flow's GDS merge the read-back's own stream reader,
                                                 with the tile's layout           and KLayout in the track check
Abstract        bfp_engine.lef                   OpenROAD write_abstract_lef,     OpenROAD, against the netlist,
                                                 M7 obstruction cut into bars     and the reserved-track check
Timing models   bfp_engine_ss.lib,               OpenROAD write_timing_model,     OpenSTA, against the netlist with
                bfp_engine_tt.lib,               one session a corner             the corner's SPEF
                bfp_engine_ff.lib
Netlist         bfp_engine.v                     OpenROAD, the flow's final       OpenROAD, linked with the tile and
                                                 netlist                          SRAM views
Parasitics      bfp_engine_ss.spef,              OpenRCX, the flow's final        OpenSTA, annotated on the netlist
                bfp_engine_tt.spef,              extraction
                bfp_engine_ff.spef
Constraints     bfp_engine_func.sdc,             OpenROAD write_sdc, from the     OpenSTA, read on the netlist
                bfp_engine_shift.sdc             project's SDC of each mode
=============== ================================ ================================ ====================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction under each corner's name. The netlist names the tile
and the SRAMs as cells, whose views are bfp_tile.lef and bfp_tile_*.lib, and
the kit's fakeram_256x64 and fakeram7_256x32. The results of the read-back are
recorded in runs/handoff.rst.

3 Pins
======

3.1 Signal pins
---------------

Every signal pin of the engine is a 0.024 x 0.240 um rectangle on M5 at the
south edge (y = 0), within x = 132.288 to 230.616 um of the macro's left edge.
The pins are grouped by interface as given in the following table, in the
engine's LEF of the release run.

================= =================================================== ===== ===================== =======
Interface         Ports                                               Pins  x (um)                Clock
================= =================================================== ===== ===================== =======
Load stream       ld_valid, ld_ready, ld_data[255:0],                 266   132.288 to 183.192    clk
                  ld_exponent[7:0]
Store stream      st_valid, st_ready, st_data[127:0],                 139   183.360 to 209.880    clk
                  st_exponent[7:0], st_last
Compute clock     clk, rst_n                                          2     210.048 to 210.264
Fabric clock      hclk, hresetn                                       2     210.432 to 210.648    hclk
AHB-Lite          hsel, haddr[11:0], htrans[1:0], hwrite,             86    210.816 to 227.160    hclk
                  hsize[2:0], hwdata[31:0], hready, hreadyout,
                  hresp, hrdata[31:0]
Interrupt         irq                                                 1     227.328               hclk
Scan              scan_en, scan_in[7:0], scan_out[7:0]                17    227.520 to 230.616    both
================= =================================================== ===== ===================== =======

3.2 Tile pins
-------------

The tile's views serve flat timing and the reading of the engine's layout,
and are not placed by the SoC. Its 695 signal pins are on M4 along the edge
that faces the spine, the east edge in R0, and its supply pins are the VDD
and VSS straps on M5 (17 of each). Its interface is given in Sinoite-BFP
engine interface, section 7.

4 Power
=======

4.1 Supply pins
---------------

The supply pins are the straps of the engine's two top layers, given in the
following table from the LEF of the release run. Each M8 strap runs the whole
width of the macro and each M9 strap nearly its whole height.

====== ===== ============ ====== ======= ============ =============================
Net    Layer Direction    Width  Pitch   Straps       First centre line
====== ===== ============ ====== ======= ============ =============================
VDD    M8    horizontal   1.6 um 8.64 um 31           y = 7.13 um
VSS    M8    horizontal   1.6 um 8.64 um 32           y = 2.81 um
VDD    M9    vertical     1.6 um 8.64 um 42           x = 6.32 um
VSS    M9    vertical     1.6 um 8.64 um 42           x = 2.00 um
====== ===== ============ ====== ======= ============ =============================

The SoC supplies the engine from above M9, on every one of the 42 M9 straps
of each net. Sign-off's drop analysis takes each M9 strap as an ideal source,
so a strap that the SoC leaves unconnected, or feeds through a long path,
adds drop that no figure below contains. M8 and M9 are covered by the
engine's obstructions outside its pins, so the SoC routes no signal on them
over the macro.

4.2 IR-drop share
-----------------

The static drop of 3% per rail is shared between the levels, whose drops add.
The following table gives each level's share and the drop measured by
sign-off on the sustained workload.

========== ======= =============================== ==============
Level      Share   Measured                        Run
========== ======= =============================== ==============
bfp_tile   1.0%    0.21%                           tile-route-6
bfp_engine 2.0%    VDD 0.97%, VSS 0.99%            engine-release
Total      3.0%
========== ======= =============================== ==============

The engine's drop peaks at u_tile_7's supply pins on VSS (6.96 mV) and at
u_tile_4's on VDD (6.77 mV). The SoC's own drop to the M9 straps comes in
addition to the 3%.

4.3 Power
---------

Sign-off's power on the sustained workload, the testbench's K = 64 passes at
one square every 16 cycles, is given in the following table.

============== ================================================ ==============
Level          Power                                            Run
============== ================================================ ==============
bfp_engine     211.5 mW, of which 193.3 mW in the 26 macros     engine-release
bfp_tile       8.86 mW, of which 2.10 mW in the clock tree      tile-route-6
============== ================================================ ==============

Each fakeram_256x64 is counted at 4 mW and each fakeram7_256x32 at 2 mW, 68 mW
in all, as the specification sets for the typical-only SRAM views. These
figures are estimates (section 11).

5 Reserved M7 tracks
====================

The SoC keeps every third M7 track across the macro for its own buses. The
M7 tracks lie at x = 0.016 + 0.064 i um from the macro's left edge, and the
reserved ones are those with ``i`` divisible by 3, at x = 0.016 + 0.192 k um,
1,890 of them over the macro's width. No engine shape comes closer than
0.048 um to a reserved centre line, which leaves room for a 0.032 um SoC wire
on each at 0.032 um spacing. The engine's own M7 power straps are minimum
width on free tracks, VSS at x = 0.080 um and VDD at 0.144 um, and then every
4.224 um.

The LEF's M7 obstruction is 1,890 bars, one between each two reserved tracks,
each ending 0.048 um from both centre lines, so that a router sees every
reserved track open across the macro. The macro's left edge must lie
0.016 um left of one of the SoC's reserved tracks, so that both sets
coincide. With the SoC's M7 tracks on the same grid as the macro's
(0.016 + 0.064 i um from its origin, every third one reserved), that is a
left edge at a multiple of 0.192 um. The macro may be placed R0 or MX.
A placement that reverses x (MY or R180) moves the reserved tracks to
x = 0.176 + 0.192 k um, off the SoC's set, and is not supported.

scripts/check_reserved_tracks.py holds every M7 shape to the 0.048 um rule on
the routed database, on the GDS with the tiles' layout merged (every M7
shape of every cell, flattened) and on the LEF's pins and obstructions. The
results of the release run's ``make handoff`` are given in the following
table.

============================= ============ ================= ==========
Input                         M7 shapes    Closest to a line Result
============================= ============ ================= ==========
Routed database               23,771       0.048 um          pass
GDS, tiles merged             23,852       0.048 um          pass
LEF pins and obstructions     1,890        0.048 um          pass
============================= ============ ================= ==========

6 Clocks
========

The engine has two clocks, asynchronous to each other, given in the
following table.

====== =========== ========= ============ ============ =====================================
Port   Frequency   Period    Setup        Hold         Source
                             uncertainty  uncertainty
====== =========== ========= ============ ============ =====================================
clk    1,066 MHz   938 ps    28 ps        8 ps         LPDDR4X-4266 controller clock, also
                                                       the tensor DMA's
hclk   400 MHz     2.5 ns    75 ps        8 ps         fabric clock
====== =========== ========= ============ ============ =====================================

Every signal between the two domains passes the command queue, the status
crossing or a reset synchronizer inside the engine, so the SoC needs no
relation between the clocks and no constraint between them. The hand-off
SDCs bound each crossing at one compute period, from the other clock to the
D pin of a synchronizer's first stage or of the queue's head register,
without a hold check. The scan inputs of those flip-flops keep both checks. In scan shift
both clocks run at 100 MHz.

Both clock pins drive the engine's own trees. The mean clock arrival at the
flip-flops of each clock, from its pin, is given in the following table from
the release run's read-back (netlist with SPEF, no derate). The Liberty arcs
include it, since a setup arc is the data path less this arrival and a
clock-to-output arc starts from the pin. The SoC's clock tree balances the
engine's port registers by clocking the engine's pin this much earlier than
its own registers.

====== ============= =========== =========== ===========
Clock  Flip-flops    SS          TT          FF
====== ============= =========== =========== ===========
clk    3,057         589.2 ps    461.1 ps    389.3 ps
hclk   872           157.3 ps    120.8 ps    101.1 ps
====== ============= =========== =========== ===========

Sign-off's clock check, with 5% OCV, gave a mean clock arrival of 685.6 ps
at clk's port registers at SS, and port-register skew of 43.7 ps at SS,
40.2 ps at TT and 36.7 ps at FF against a limit of 46.9 ps
(engine-release).

7 Resets
========

The resets are given in the following table. Their effects, alone and
together, and the window in which a push near a reset is kept, are specified
in Sinoite-BFP engine interface, section 6.

========= ============= ============================== ==========================================
Port      Active        Timing                         Minimum length
========= ============= ============================== ==========================================
rst_n     low           asynchronous, synchronized     64 clk cycles and 24 hclk cycles (60 ns)
                        inside
hresetn   low           synchronous to hclk, with the  64 clk cycles and 24 hclk cycles (60 ns)
                        AHB-Lite input budget
========= ============= ============================== ==========================================

Both clocks must run while either reset is asserted, because every register
resets synchronously. Either clock may stop while neither reset is asserted,
and the bounds in hclk cycles of the engine interface then count from when
both clocks run again. At power-on both resets are asserted together, which
clears the crossings. Pushes get ERROR until STATUS.COMPUTE_RESET reads 0.
After either reset the DMA must drop the remaining beats of an abandoned load
before the host pushes a new load command, or the new load takes the old
beats.

8 Port budgets
==============

The engine was signed off to the budgets in the following table, each the
part of the clock period left to the SoC outside the engine. An input budget
is the latest arrival at the pin after the clock edge, and an output budget
the time the SoC needs after the pin. Both are counted from the engine's mean
flip-flop clock arrival (section 6), so they hold when the SoC balances its
tree to it. The Liberty views carry the engine's side of each path, with the
clock arrival included, and do not depend on these figures.

========================== ====== ============ ============== ==========
Ports                      Clock  Mode         Input          Output
========================== ====== ============ ============== ==========
ld_*, st_*                 clk    func, shift  375 ps         375 ps
hresetn, AHB-Lite, irq     hclk   func, shift  1.25 ns        1.25 ns
scan_in[6:0]               clk    func         469 ps
scan_out[6:0]              clk    func                        234 ps
scan_in[7], scan_out[7]    hclk   func         1.25 ns        1.25 ns
scan_in, scan_out          both   shift        5 ns           5 ns
scan_en                    both   shift        2.5 ns
rst_n                      clk    func, shift  938 ps from
                                               the pin
========================== ====== ============ ============== ==========

rst_n is asynchronous and reaches only the first stage of its synchronizer,
so it carries a maximum delay of one compute period from the pin and no hold
check. Functional mode holds scan_en low, so shift mode alone times it, for
setup and hold at every scan enable and clock gate test enable against both
clocks. The load, store and AHB-Lite ports keep their functional budgets in
shift mode. Every port is timed with a BUFx2_ASAP7_75t_R driver and a 10 fF load,
which bfp_engine_func.sdc and bfp_engine_shift.sdc keep. The Liberty views
were written without them (section 9).

9 Timing views
==============

Each Liberty view is written by write_timing_model in an OpenROAD session
that loads one corner alone, because with several loaded the fast view took
the slow corner's delays. The session reads the final netlist, its SPEF and
the functional mode's SDC, in which scan_en is held low and so has no arc.
The SDC is read without a driving cell on any port, the clock ports
included, because write_timing_model counts a port's driver into every arc.
The model leaves out the port budgets, the loads and the derates, so its
arcs hold no 5% OCV and no SRAM derate, and the SoC's own timing applies
both.

The read-back compares each view with OpenSTA's timing of the netlist and
SPEF at the same corner, under the conditions of the model, on 7 inputs
(setup and hold) and 7 outputs (clock-to-output at 10 fF) of the engine,
and 5 inputs and 4 outputs of the tile. The largest differences of the
release run's read-back are given in the following table; runs/handoff.rst
holds every port of handoff-8, whose earliest clock-to-output differences
were largest at hrdata[0] and norm_peak[5].

========== ====== ============================= ================================
Level      Corner Setup, hold and latest        Earliest clock-to-output, not
                  clock-to-output               modelled
========== ====== ============================= ================================
bfp_engine SS     0.5 ps                        464.9 ps
bfp_engine TT     0.3 ps                        309.8 ps
bfp_engine FF     0.3 ps                        223.2 ps
bfp_tile   SS     1.0 ps                        18.8 ps
bfp_tile   TT     0.6 ps                        13.6 ps
bfp_tile   FF     0.5 ps                        10.9 ps
========== ====== ============================= ================================

A Liberty output has one clock-to-output table, the latest path's, which
also serves as the earliest. The netlist's earliest path is shorter by the
figure in the last column, so a hold check at an SoC register that captures
an engine output is optimistic by that much when it is timed on the Liberty
view. Flat timing with the netlist and SPEF has no such error.

10 Scan
=======

The engine has two modes. In functional mode scan_en is held low, and
bfp_engine_func.sdc times the engine at 938 ps and 2.5 ns. In scan shift
both clocks run at 100 MHz, and bfp_engine_shift.sdc times the engine with
scan_en free, so the chain hops, the capture paths and scan_en itself are
timed at that period. scan_en is the shift enable and the test enable of every clock
gate. The eight scan chains are given in the following table from the
netlist simulation of engine-release.

====== ======= ============ ============================================
Chain  Clock   Flip-flops   Contents
====== ======= ============ ============================================
0      clk     4,992        the eight tiles' chain 0, u_tile_0 to u_tile_7
1      clk     4,992        the tiles' chain 1
2      clk     4,992        the tiles' chain 2
3      clk     4,976        the tiles' chain 3
4      clk     1,019        spine compute-clock flip-flops
5      clk     1,019        spine compute-clock flip-flops
6      clk     1,019        spine compute-clock flip-flops
7      hclk    872          fabric-clock flip-flops
====== ======= ============ ============================================

No chain mixes clocks. ASAP7's scan flip-flops have only an inverted output,
so each chain inverts at every flip-flop: a bit shifted in comes out inverted
when the chain's length is odd. The chains are stitched by clock gate and then
by place, so their order follows the build and changes with it.

11 SRAM views
=============

The 16 fakeram_256x64 and 2 fakeram7_256x32 macros come from the kit, which
gives a typical view only. Their limits are given in the following table.

============================= ================================================================
Limit                         Effect
============================= ================================================================
Typical Liberty only          The engine's timing at SS and FF uses the typical SRAM arcs with
                              a 10% derate (late 1.10, early 0.90) in its SDC, which also
                              raises their setup checks by 10% (address setup 55 ps) and keeps
                              their 50 ps hold, and every figure that rests on it is an estimate
Derate not in the Liberty     write_timing_model leaves derates out, so the engine's arcs that
                              pass an SRAM hold its typical delay without the 10%
No layout                     The kit's SRAMs are abstracts, and the engine's GDS holds each as an
                              empty cell of the same name, to be replaced by the SoC's layout
No power view                 Power and drop take each at the specification's 4 mW and 2 mW
No write mask                 The model ORs a write into the old word, so the engine writes whole
                              words only
============================= ================================================================

12 Known limitations
====================

The following table lists every known limitation of the hand-off, with its
reason.

========================================== ================================================================
Limitation                                 Reason and effect
========================================== ================================================================
Tile view at the engine's edge             The tile's Liberty view has single-valued setup arcs and
                                           clock-to-output tables by load alone, so it does not see the
                                           edge at a tile pin; it read 43 to 45 ps optimistic against flat
                                           timing on engine-eco-12. The engine repairs its tiles' edges
                                           with 55 ps of margin at its clock pins and at registers that
                                           capture a tile output, and steps the paths of its outputs fed
                                           from a tile output to 70 ps over its setup margin. Flat timing
                                           of engine-release passes with setup +8.4 ps at SS and hold
                                           +0.9 ps at FF
Earliest clock-to-output                   A Liberty output has one table, the latest path's, so the hold of an
                                           SoC register that captures an engine output is optimistic by up
                                           to 465 ps at SS on the Liberty view (section 9)
No derate in the Liberty                   write_timing_model leaves derates out, so the arcs hold neither the
                                           5% OCV nor the SRAMs' 10%
Ideal clock edge at the clock pins         The arcs were written with no driver on clk and hclk, so the SoC's
                                           clock driver and its slew add to them
One extraction for three corners           ASAP7 has one set of extraction rules, so the three SPEF files
                                           are the same extraction
SRAM cells empty in the GDS                The kit's SRAMs have no layout (section 11)
Typical-only SRAM views                    Every figure that rests on them is an estimate (section 11)
Flat names in the netlist                  The final netlist is flat, and its names hold '/' (for example
                                           u_group0/_1886_), escaped in Verilog. The hand-off SDC names
                                           pins in the same way, and OpenSTA reads it on the netlist
                                           without a warning. OpenROAD's read_spef on the routed engine's
                                           own database finds none of these nets, so the engine's Liberty
                                           is written from the linked netlist instead
========================================== ================================================================
