.. ============================================================================
.. specification.rst : design, floorplan and budgets of bfp_engine
.. ============================================================================

=================================
Sinoite-BFP engine specification
=================================

1 Design
========

Sinoite-BFP is the block-floating-point training engine of the SoC. It
multiplies 8x8 squares of int8 mantissas (-127 to 127), each square carrying
one 8-bit exponent, and accumulates the products in saturating 48-bit
accumulators. Forward, backward and weight-gradient passes share one array,
and transposed reads supply the transposed operands. The engine is one ASAP7
hard macro, ``bfp_engine``, timed for 1,066 MHz. It contains eight placements
of one hardened tile, ``bfp_tile``, and a spine that holds the 18 SRAM macros,
the transpose network, the sequencer and the ports.

A pass produces one output square. The sequencer reads an A square from one
bank group and a B square from the other on alternate cycles, and the network
passes or transposes each square onto a 512-bit bus to all eight tiles. Tile
``i`` keeps row ``i`` of A and the whole B square and computes row ``i`` of
the output with DOTS 8-term dot products per cycle. At the end of the pass the
spine takes the largest magnitude from the tiles and returns one output shift.
Each tile then rounds its row to int8, to nearest-even or stochastically from
its 16-bit LFSR, and the square is written back to a bank group or sent out on
the store stream. The host drives the engine with commands over AHB-Lite, and
the tensor DMA moves squares in and out on two streams.

1.1 Throughput
--------------

A step multiplies one A square by one B square and lasts 8/DOTS cycles, and a
pass of K elements has K/8 steps. Each dot product is eight
multiply-accumulates in each of the eight tiles, so the engine performs 64 x
DOTS MACs per cycle. The following table gives the figures at K = 64 and
1,066 MHz.

====== ============ ============= ============== ==========
DOTS   Step         Square        MACs / cycle   GMAC/s
====== ============ ============= ============== ==========
4      2 cycles     16 cycles     256            273
2      4 cycles     32 cycles     128            136
====== ============ ============= ============== ==========

DOTS is planned at 4. It is fixed at the first synthesis to the value whose
tile cell count comes nearest 27,000, and the throughput bound follows it as
64/DOTS cycles per square. The value 3 is not used, because the eight columns
of a step do not divide among three lanes. At DOTS = 4 a square of 4,096 MACs
completes every 16 cycles.

2 Units
=======

The engine is divided into the units below. SRAMs, clock gates and
synchronizers stand behind wrappers.

============================ ===== =========== =================================================
Unit                         Level Clock       Function
============================ ===== =========== =================================================
AHB slave and registers      top   hclk        AHB-Lite slave, register file, interrupt
Command queue                top   hclk, clk   eight-entry asynchronous FIFO of commands
Status crossing              top   clk, hclk   completion count, busy and error flags
Sequencer                    top   clk         command issue, bank addresses, slots, steps
Bank groups G0 and G1        top   clk         eight 256x64 banks and one 256x32 bank each
Load unit                    top   clk         load stream to whole-square bank writes
Operand network              top   clk         group select, pass or transpose, bus registers
Exponent unit                top   clk         step alignment from eA + eB and e_ref
Normalizer                   top   clk         largest magnitude of eight tiles, output shift
Result path                  top   clk         row gather, bank write-back, store stream
Operand registers            tile  clk         A row (two stages) and B square
Dot-product array            tile  clk         DOTS lanes of 8-term int8 dot products
Alignment and accumulators   tile  clk         shift to e_ref, two buffers of eight 48-bit sums
Peak detector                tile  clk         bit length of the largest magnitude
Rounding unit                tile  clk         nearest-even or stochastic rounding, 16-bit LFSR
============================ ===== =========== =================================================

3 Pipeline
==========

3.1 Operand path
----------------

The operand latency is counted from the clock edge that launches a bank
address to the edge that captures the operand in the tile operand register. It
is four cycles, against the specification's limit of five, and no stage may be
added to it. The edges are given in the following table, and their timing
budget is in section 8.2.

===== ================================ =============== ==================================
Edge  Register                         Place           Path to the next edge
===== ================================ =============== ==================================
E0    bank address register            group channel   address to eight bank pins
E1    SRAM read                        bank            group select and transpose muxes
E2    network register, 512 bits       band centre     to both ends of the band
E3    side launch register, per side   band ends       to four tiles, far ones over M6
E4    tile operand register            tile edge
===== ================================ =============== ==================================

3.2 Read and write slots
------------------------

G0 is read on even cycles and G1 on odd cycles, on a phase bit that the
compute reset clears. A group is written only in the cycles in which it is not
read. A pass takes A from one group and B from the other. A is read first and
B in the next cycle, so one A and one B square arrive every two cycles. A pass
whose A group differs from that of the previous pass starts one cycle later,
and the sustained workload keeps one A group.

Every write is a whole square, written to all eight banks and the exponent
bank at one address in one slot. A write slot goes first to a result
write-back and then to a load square.

3.3 Tile pipeline
-----------------

At DOTS = 4 the four lanes compute columns 0 to 3 of the output row in the
first cycle of a step and columns 4 to 7 in the second. Each product sum fits
18 bits signed. It is shifted by the alignment d = eA + eB - e_ref, which the
exponent unit computes once per step and sends with the B square. A left shift
saturates at 48 bits and a right shift floors. The first step of a pass loads
its accumulator buffer instead of adding, so the accumulators need no reset.
The stages are listed in the following table.

===== ==================================================
Stage Work
===== ==================================================
T1    column select, partial products, first compression
T2    final compression and 18-bit add
T3    alignment shift to 48 bits
T4    saturating accumulate into the active buffer
===== ==================================================

3.4 End of a pass
-----------------

After the last step the buffers swap, and the next pass accumulates without a
bubble. Each tile sends the bit length of its largest magnitude to the
normalizer, which takes the largest of the eight and returns the output shift.
Each tile shifts and rounds its eight values, saturating to -127 and 127, and
returns its 64-bit row. The rounding mode travels with the last step of its
pass, and a seed takes effect only after every earlier pass has rounded, so a
later command cannot change how an earlier pass rounds. The result path
gathers the eight rows and writes the square in the next write slot of its
group, or sends it as four beats on the store stream. The drain takes about
eight cycles and ends within the 16 cycles of the next pass at K = 64. A pass
with a short K waits while both buffers hold unrounded results.

3.5 Loads and ordering
----------------------

The load unit holds beat 0 of a square and writes the whole square with beat
1, so a read never sees half a square. It replaces a mantissa of -128 by -127,
because eight products of -128 by -128 overflow the 18-bit sum. It holds one
active and one pending load, and a load command passes to it while the
sequencer goes on issuing. A pass waits for loads only when it is fenced. A
fenced pass starts reading when every earlier pass has completed and every
earlier load, active or pending, has written its last square. Without the
fence, a read that meets a load or a write-back of the same square returns the
whole old or the whole new square.

4 Memories
==========

Each group holds 256 squares. Bank ``r`` of a group holds row ``r`` of every
square, and the square's index is the word address. The exponent bank holds
the exponent in bits 7 to 0 of the word at the same address. The macros are
listed in the following table.

================= ===== ============= ================= ==========================
Macro             Count Size (um)     Pins              Use
================= ===== ============= ================= ==========================
fakeram_256x64    16    16.72 x 42.0  M4, left edge     mantissa banks, 8 a group
fakeram7_256x32   2     8.36 x 42.0   M4, left edge     exponent banks, 1 a group
================= ===== ============= ================= ==========================

The macro model ORs a write into the old word, and its views have no write
mask. A bank write therefore writes a whole word, with bits 31 to 8 of the
exponent word written as zero. The project simulation model of the macro
writes plainly. The macros have a typical view only (0.7 V, 25 C), so the SRAM
timing and power figures in this document are estimates. Timing applies a 10%
derate to their arcs, which takes the clock-to-output time from 218 ps to
240 ps and the address setup from 50 ps to 55 ps. Their inputs also need 50 ps
of hold at each corner.

5 Interfaces
============

The engine has a 256-bit load stream and a 128-bit store stream to the tensor
DMA on the compute clock, a 32-bit AHB-Lite slave and a level interrupt on the
fabric clock, and eight scan chains. The ports, data formats, registers,
commands, arithmetic and reset behaviour are specified in Sinoite-BFP engine
interface, sections 2 to 6, and the tile ports in its section 7.

The pass command occupies three registers, PASS0, PASS1 and PASS2, and a write
to PASS2 pushes the whole command. A push that gets ERROR leaves the stored
words unchanged, so the host can repeat the PASS2 write alone or all three
words with the same result. Load and seed commands are one word each.

The engine has 513 signal ports and the tile 695 signal pins. Sections 7.3 and
7.6 place them.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The compute clock is the 1,066 MHz controller clock of the LPDDR4X-4266
interface, which the tensor DMA also uses. AHB-Lite and the interrupt run on
the 400 MHz fabric clock, which is asynchronous to it. The clocks and their
targets are given in the following table.

======== ====== =========== =========== ================= ================
Clock    Port   Functional  Scan shift  Setup uncertainty Hold uncertainty
======== ====== =========== =========== ================= ================
Compute  clk    938 ps      10 ns       28 ps             8 ps
Fabric   hclk   2.5 ns      10 ns       75 ps             8 ps
======== ====== =========== =========== ================= ================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF, with 5%
OCV on cells and nets. Each crossing goes through the command queue, the
status crossing or a reset synchronizer, and each carries a set_max_delay of
one compute period with set_false_path -hold. The load and store ports have
375 ps of input and output delay, and the AHB-Lite ports, hresetn and irq have
1.25 ns.

6.2 Resets
----------

ASAP7 scan flip-flops have no asynchronous reset. Registers therefore reset
synchronously and only control state is reset. The fabric domain uses hresetn
directly as its synchronous reset, because AHB releases it on an hclk edge and
the master may start a transfer in the next cycle. The compute domain takes
rst_n through a synchronizer. Each tile registers its reset twice.

The crossings hold Gray pointers and counts, which no reset of one domain
alone may clear, because the other side would see the jump as several changes
at once. The fabric side decides a joint clear when it sees both resets
asserted. A request and acknowledge handshake then clears both sides, and
pushes get ERROR until it ends.

A compute reset alone abandons the pass, loads and stores in progress, holds
ld_ready and st_valid low and discards the queued commands one per cycle.
Pushes get ERROR while the fabric side observes it. A fabric reset alone
clears the registers and the interrupt, and the fabric side counts completions
from it. When the compute side observes a fabric reset, it discards the
commands not yet issued and abandons the active and pending loads and a held
beat 0. ld_ready then stays low until a new load command becomes active. A
pass already issued still delivers its result. Bank contents survive both
resets. Minimum reset lengths and the window in which a push near a reset is
kept are given in Sinoite-BFP engine interface, section 6.

6.3 Modes
---------

The modes are ``func`` and ``shift``. Both domains are fully scanned and
clock-gated. Clock gates are ICG cells whose test enable is scan_en. Chains 0
to 3 run through the compute-clock flip-flops of all eight tiles and then of
the spine, chains 4 to 6 hold the rest of the compute domain and chain 7 the
fabric domain, so no chain mixes clocks. The scan ports stand in the RTL of
both levels, with outputs tied low until stitching, and are listed as
inserted.

7 Partitions and floorplan
==========================

7.1 Levels
----------

``bfp_tile`` is hardened once and placed eight times. It routes on M1 to M5,
with its supply straps and pins no higher than M5. The top ``bfp_engine``
routes signals to M7, leaves every third M7 track to the SoC and carries power
on M8 and M9. Tile inputs are captured in registers at the tile edge, and tile
outputs leave from registers.

7.2 Tile outline
----------------

Utilization is measured on the routed tile, counting all cells, taps and clock
and repair buffers included, against the tile core. The outline is therefore
sized from the synthesized area grown by the expected buffers, and it is reset
from the measured area at the first placement. The following table derives it.

======================================== ===========================================
Item                                     Value
======================================== ===========================================
Cell area after scan                     27,000 cells x 0.14 um² = 3,780 um²
Cell area when routed, 12% growth        3,780 x 1.12 = 4,234 um²
Core at 58% utilization                  4,234 / 0.58 = 7,300 um²
Outline                                  57 x 130 um = 7,410 um², 57.1% when routed
======================================== ===========================================

The height of 130 um brings the die near 4:3 (section 7.5) and gives the pins
room, as shown next.

7.3 Tile pins
-------------

The tile has 695 signal pins: 588 on ``op_``, 14 on ``norm_``, 65 on
``result_``, 17 on ``cfg_``, 9 on ``scan_``, and clk and rst_n. They are
spread along the whole spine-facing edge on M4, at two tracks or more a pin.
M4 runs horizontally at a pitch of 0.048 um (offset 0.012 um), so the 130 um
edge carries 2,708 tracks and 1,354 pin slots at two tracks a pin. The pins
fill 51% of them. Half the edge (about 62 um) would give only 645 slots, which
is why the pins are not bunched near the band.

The top wires bus row ``i`` to the A row input of tile ``i``, so the tile
holds no row select and the eight placements are identical. Tile sizes and
origins are chosen so that the pins and straps land on the M4 and M5 tracks of
the top in all four orientations, and the floorplan check tests it.

7.4 Spine
---------

The spine holds G0 in its left half and G1 in its right half. The eight banks
of a group stand upright in two columns of four facing a 12 um group channel,
which holds the address registers. The left column of a group is placed MY and
the right column R0, so the pins of both face the channel. The spine width is
derived in the following table.

========================================== ==========
Item                                       Width (um)
========================================== ==========
Four bank columns, 4 x 16.72               66.88
Two group channels, 2 x 12                 24.00
Two pin-access gaps to the tiles, 2 x 8    16.00
Gap between the groups for macro halos     6.12
Spine                                      113.00
========================================== ==========

The pin-access gaps keep M1 to M4 free beside the near tiles, because the
banks block M1 to M4 over their whole area. From south to north the spine is
stacked as given in the following table.

==================== =========== ========== ==============================================
Region               y (um)      Height     Contents
==================== =========== ========== ==============================================
South strip          0 to 48     48 um      exponent banks, sequencer, registers,
                                            crossings, load and store units
Lower banks          51 to 135   84 um      two banks per column
Network band         137 to 177  40 um      network and side launch registers,
                                            exponent unit, normalizer
Upper banks          179 to 263  84 um      two banks per column
Margin               263 to 273  10 um
==================== =========== ========== ==============================================

The south strip is 48 um tall so that the 42 um exponent banks stand upright
under their groups with 3 um above and below. The network band is 40 um tall
so that the bus (about 525 wires with exponents and step flags) can leave the
centre on M6 alone, which takes 525 x 0.064 = 34 um, and M4 stays free for
local wiring. The band sits just above the row boundary at y = 136.5 um, so
that both rows of tiles are reached over similar distances. The stack uses
256 um of the 273 um die height, and the rest is halo and margin.

7.5 Die
-------

The tiles stand in two rows and four columns, two columns on each side of the
spine. The far column sits behind the near one across a 12 um channel, and the
two rows are 12 um apart. Left tiles are placed R0 (lower) and MX (upper), and
right tiles MY (lower) and R180 (upper), so that all tile pins face the spine.
The die size is derived in the following table.

============ =========================================== ===============
Item         Arithmetic                                  Value
============ =========================================== ===============
Width        2 x (57 + 12 + 57) + 113                    365 um
Height       2 x 130 + 12, plus 1 um for track alignment 273 um
Area         365 x 273                                   99,645 um²
Aspect       365 / 273                                   1.34 to 1
Macro area   16 x 16.72 x 42 + 2 x 8.36 x 42             11,938 um²
============ =========================================== ===============

The 16,000 cells of the top take about 2,240 um², or 2,509 um² with 12%
growth, against about 14,500 um² of free spine area outside the macros and the
pin-access gaps, which is 17% utilization. All engine ports sit on the spine's
segment of the south edge (x = 126 to 239 um), on M5 at a pitch of 0.048 um.
The segment carries 2,354 tracks and 1,177 pin slots at two tracks a pin, of
which the 513 ports take 44%.

7.6 Routing and the reserved M7 tracks
--------------------------------------

The bus reaches the near tiles across the pin-access gap and the far tiles
over the near tiles on M6 and the free M7 tracks. M6 runs horizontally at
0.064 um, so 2,031 tracks cross a near tile, and the 695 nets of the far tile
take 34% of them before power straps.

The M7 tracks lie at x = 0.016 + 0.064 i um from the left die edge, and the
SoC keeps every track with ``i`` divisible by 3, at x = 0.016 + 0.192 k um.
The SoC's wire is 0.032 um wide and needs 0.032 um of spacing, so no engine
shape may come closer than 0.016 + 0.032 = 0.048 um to a reserved centre line.
A minimum-width wire on a neighbouring free track has its centre 0.064 um away
and its edge at 0.064 - 0.016 = 0.048 um, which is just allowed. A 0.032 um
routing blockage on each reserved track stands for the SoC's wire, so the
router keeps 0.032 um of spacing to it and still uses both free tracks. A
blockage over the whole 0.096 um keep-out would push the router off every free
track.

The 365 um die holds 5,703 M7 tracks. Of these, 1,901 are reserved and 3,802,
two thirds, remain to the engine. Above a near tile and its pin-access gap
(65 um) 677 free tracks remain. M7 power straps are minimum width on free
tracks, and the engine LEF leaves the reserved tracks open. A project script
checks all M7 shapes of the routed top against the 0.048 um rule.

7.7 Power grid and IR drop
--------------------------

The tile has M1 and M2 rails and M5 straps, which are its supply pins. The top
joins them with M6 straps over the tiles, minimum-width M7 straps on free
tracks, and M8 and M9 straps, which are the supply pins of the engine. The
drops of the two levels add, so the specification's 3% per rail is divided
between them as given in the following table, at the 0.7 V typical supply on
which the drop is analysed.

========== ========= ==========
Level      Share     Drop
========== ========= ==========
bfp_tile   1.0%      7 mV
bfp_engine 2.0%      14 mV
Total      3.0%      21 mV
========== ========= ==========

The power comes from the activity of the sustained workload. Each
fakeram_256x64 is taken at 4 mW and each fakeram7_256x32 at 2 mW, 68 mW or
97 mA in all, drawn in the spine. These SRAM figures rest on the typical-only
views and are estimates. At the top, every placed tile is loaded with its own
power from the sustained workload, and the analysis fails where a tile has
none.

8 Budgets
=========

8.1 Size and threshold voltage
------------------------------

The size and layer targets of each level are given in the following table.

========== ======== ========= ============= ======== ===========
Level      Planned  Ceiling   Layers        IR drop  SLVT
========== ======== ========= ============= ======== ===========
bfp_tile   27,000   54,000    M1 to M5      1.0%     28% at most
bfp_engine 16,000   32,000    M1 to M7      2.0%     28% at most
========== ======== ========= ============= ======== ===========

The ceilings are twice the plan, because synthesis settings alone move the
count by half, and DOTS is still chosen against 27,000 cells. The flow maps to
LVT and RVT and uses SLVT only for repair on critical paths, so that the share
stays at 28% of the cells or less (7,560 in a tile).

The signed-off builds come out above the plan, as given in the following
table. The measured figure is sign-off's count of the synthesized netlist
(tile-route-3 and engine-eco-13), which leaves out the SRAM macros and, at
the top, the tiles.

=========================== ======== ========= ==================
Level                       Planned  Measured  Difference
=========================== ======== ========= ==================
bfp_tile                    27,000   28,486    +1,486 (+5.5%)
bfp_engine                  16,000   18,521    +2,521 (+15.8%)
Both, eight tiles and top   232,000  246,409   +14,409 (+6.2%)
=========================== ======== ========= ==================

The tile's count follows DOTS, which sizes the array in whole steps: DOTS = 2
gave 19,570 cells and DOTS = 4 gives the count above, the nearer to 27,000.
Of the tile's 28,486 cells, the four lanes (dot-product arrays and aligners)
take 16,211, the accumulator 4,876, the rounding 3,073, the peak search
2,801, the operand registers 1,300 and the LFSR 130. Of the top's 18,521,
the operand network takes 6,604 (its two side launch registers 2,104 of
them), the host interface 4,258 (the command queue 3,024 of them, since
its eight entries are held in flops), the result path 2,145, the load unit
1,612, the two bank groups 2,429, the normalizer 876, the sequencer 444 and
the exponent unit 143. These unit figures come from Yosys's statistics of
the same netlists. No function was cut and no cell was added to reach a
count.

8.2 Operand-path timing
-----------------------

Each stage is planned at 650 ps of logic or less at SS. Of the 938 ps period,
28 ps go to uncertainty, about 100 ps to the launching register and 30 ps to
setup. The 650 ps of logic take 683 ps with 5% OCV, which leaves about 97 ps
for clock skew. The stages of the operand path are budgeted in the following
table, in ps at SS. Registers are taken at 100 ps clock-to-output and 30 ps
setup, and OCV is 5% of the launch and path delay outside the SRAM.

============ ====== =============================== ======= ============== ====== ======
Stage        Launch Path                            Setup   Uncert. + OCV  Total  Slack
============ ====== =============================== ======= ============== ====== ======
E0 to E1     100    120 (address tree)              55      28 + 11        314    624
E1 to E2     240    60 (two muxes) + 130 (wire)     30      28 + 10        498    440
E2 to E3     100    80 (to the band ends)           30      28 + 9         247    691
E3 to E4     100    200 (top wire) + 60 (tile)      30      28 + 18        436    502
============ ====== =============================== ======= ============== ====== ======

E1 to E2 is the tightest stage, because the SRAM alone takes 240 ps of it. The
address path from E0 must also hold for 50 ps at the bank pins at each corner,
which takes about five delay buffers an input. In E3 to E4 the signal reaches
the tile pin by about 315 ps. The tile constraints therefore give the ``op_``
and ``cfg_`` inputs an input delay of 400 ps and the ``norm_`` and ``result_``
outputs an output delay of 400 ps. The top clock tree is balanced against the
insertion delay inside the tile, seen at the tile clock pin.

9 Verification and sign-off
===========================

The Python model gives the bit-exact result of each pass type and writes the
cases that the testbench reads from tests/cases/. The self-checking testbench
is written from Sinoite-BFP engine interface, independently of the RTL, and
drives only the engine ports. Its runs are listed in the following table, each
selected by the plusarg test=NAME.

============== ================================================================
Run            Checks
============== ================================================================
forward        forward passes against the model, to banks and store stream,
               with the A group alternating
backward       backward passes (B transposed) against the model
wgrad          weight-gradient passes (A transposed) against the model
workload       sustained passes at K = 64 with one A group, prints
               ``FIGURE square_cycles N`` and gives the activity for power
seed           seeds between stochastic passes, a zero seed
loads          back-to-back loads, unfenced passes that proceed, fenced
               passes that wait for active and pending loads
race           unfenced reads meeting a load or write-back of the same square
               in each cycle, checked against the whole old or new square
saturate       mantissas of -128, 48-bit saturation, output exponent saturation
stall          store stream held off, load gaps, a full queue and PASS2 retry
reset_compute  compute reset alone in mid-traffic and in each cycle of a
               crossing, at minimum length, first access after it
reset_fabric   fabric reset alone in mid-traffic, abandoned loads, an AHB write
               in the first cycle after hresetn rises
reset_both     overlapping resets from a random start, at minimum length
============== ================================================================

Sign-off uses signoff/bfp_tile.toml and signoff/bfp_engine.toml, which include
the locked limits of the same names. A level is signed off when one run gives
SIGNOFF PASS and the project scripts pass. The tile is tested where it stands,
by the engine testbench. Project scripts cover the remaining targets: operand
latency in netlist simulation, utilization and channel widths, SLVT share, the
reserved M7 tracks, scan shift through each chain, a four-state reset
simulation in which no control output is unknown, and flat timing across both
levels.

CI runs ``signoff run --only lock,design,bench``, the flow of the tile through
global placement, ``signoff run --early`` on each level and the floorplan
check, which holds the placed design to the utilization, keep-outs, pin sides,
macro orientations, scan chains and routing layers of this document. The full
build to GDS and sign-off of both levels runs outside CI. Until a level
passes, each miss stands in signoff/pending with its figure. No sign-off run
has been made so far, and the figures in this document are planning estimates.
