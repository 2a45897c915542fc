.. ============================================================================
.. interface.rst : ports, registers and commands of bfp_engine
.. ============================================================================

=================================
Sinoite-BFP engine interface
=================================

1 Overview
==========

``bfp_engine`` multiplies 8x8 squares of int8 mantissas that share one 8-bit
exponent per square. The host writes pass, load and seed commands over a
32-bit AHB-Lite slave on the fabric clock ``hclk``. The tensor DMA moves
squares in on the 256-bit load stream and out on the 128-bit store stream,
both on the compute clock ``clk``. This document gives everything that is
visible at the ports and registers, so that the engine can be verified from
it alone.

A square ``X`` has elements ``X[r][c]`` (row ``r``, column ``c``, both 0 to 7)
and an exponent ``eX``. Its value is ``X[r][c] * 2**eX``. Mantissas lie
between -127 and 127, and exponents are two's complement from -128 to 127.

2 Ports
=======

The ports are listed in the following table. Every port is synchronous to the
clock given. ``rst_n`` is asynchronous and is synchronized inside, while
``hresetn`` is synchronous to ``hclk``.

================ ===== ======= ==============================================
Port             Dir   Clock   Function
================ ===== ======= ==============================================
clk              in            compute clock, 1,066 MHz
rst_n            in    async   compute reset, active low
ld_valid         in    clk     load beat valid
ld_ready         out   clk     load beat accepted when both are high
ld_data[255:0]   in    clk     load beat, four square rows
ld_exponent[7:0] in    clk     square exponent, read with beat 0
st_valid         out   clk     store beat valid
st_ready         in    clk     store beat accepted when both are high
st_data[127:0]   out   clk     store beat, two square rows
st_exponent[7:0] out   clk     square exponent, steady for all four beats
st_last          out   clk     marks the fourth beat of a square
hclk             in            fabric clock, 400 MHz
hresetn          in    hclk    fabric reset, active low, synchronous
hsel             in    hclk    AHB-Lite slave select
haddr[11:0]      in    hclk    AHB-Lite address
htrans[1:0]      in    hclk    AHB-Lite transfer type
hwrite           in    hclk    AHB-Lite write
hsize[2:0]       in    hclk    AHB-Lite transfer size
hwdata[31:0]     in    hclk    AHB-Lite write data
hready           in    hclk    AHB-Lite transfer done on the bus
hreadyout        out   hclk    AHB-Lite slave ready
hresp            out   hclk    AHB-Lite response, 1 for ERROR
hrdata[31:0]     out   hclk    AHB-Lite read data
irq              out   hclk    interrupt, active high, level
scan_en          in    both    scan shift enable and clock-gate test enable
scan_in[7:0]     in    both    scan chain inputs
scan_out[7:0]    out   both    scan chain outputs
================ ===== ======= ==============================================

Scan chains 0 to 3 run through the flip-flops of all eight tiles, from
u_tile_0 to u_tile_7, and hold no spine flip-flop. Chains 4 to 6 hold the
spine's compute-clock flip-flops, and chain 7 holds the fabric-clock
flip-flops. In
functional mode ``scan_en`` must be held low.

3 Data formats
==============

3.1 Load stream
---------------

A square is loaded as two beats. Beat 0 carries rows 0 to 3 and the square's
exponent on ``ld_exponent``, and beat 1 carries rows 4 to 7. Row ``r`` sits in
``ld_data[64*(r%4)+63 : 64*(r%4)]`` of its beat, and element ``c`` of a row in
bits ``8*c+7 : 8*c`` of the row. ``ld_exponent`` is ignored on beat 1.

A mantissa of -128 (0x80) is stored as -127, because eight products of -128
by -128 overflow the 18-bit product sum.

The engine holds beat 0 and writes the whole square, its eight rows and its
exponent, in one cycle, at most five ``clk`` cycles after beat 1 is accepted.
A pass therefore never reads half a square.

``ld_ready`` is high only while a load command is active and the load unit
can take a beat. Beats offered with no active load are not taken.

3.2 Store stream
----------------

A square is stored as four beats. Beat ``b`` carries row ``2*b`` in
``st_data[63:0]`` and row ``2*b+1`` in ``st_data[127:64]``, with elements
packed as on the load stream. ``st_exponent`` holds the square's exponent on
all four beats, and ``st_last`` is high on beat 3 only. Once ``st_valid`` is
high, it stays high, and ``st_data``, ``st_exponent`` and ``st_last`` stay
steady, until the beat is accepted or a compute reset abandons the store.
``st_ready`` may be held low for any number of cycles.

3.3 Bank layout
---------------

Each of the two bank groups, G0 and G1, holds 256 squares. Bank ``r`` of a
group holds row ``r`` of every square, and the square's index is the word
address. The exponent bank holds the exponent in bits 7 to 0 of the word at
the same address. Bank contents are not initialized and are not changed by
either reset.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide at word addresses. Only word transfers
(``hsize`` = 2) are supported. A transfer of another size gets an ERROR
response at any address and changes nothing. Reads of an unmapped address
return 0. Writes to an unmapped address or to a read-only register are
ignored with an OKAY response.

======= ============ ====== ==================================================
Offset  Name         Access Function
======= ============ ====== ==================================================
0x000   ID           RO     0x42465031
0x004   STATUS       RO     queue and engine state (4.2)
0x008   ERROR        W1C    sticky error flags (4.3)
0x00C   DONE         RO     passes completed since the fabric reset
0x010   IRQ_STATUS   W1C    interrupt causes (4.4)
0x014   IRQ_ENABLE   RW     interrupt enables, bits 1 to 0
0x020   PASS0        RW     pass command word 0
0x024   PASS1        RW     pass command word 1
0x028   PASS2        RW     pass command word 2; a write pushes the pass
0x030   LOAD         RW     load command; a write pushes it
0x034   SEED         RW     seed command; a write pushes it
======= ============ ====== ==================================================

Bits without a field read 0, except in PASS0 to PASS2, LOAD and SEED, which
read back every bit as written. In ERROR and IRQ_STATUS, an event in the same
cycle as a write of 1 to its bit leaves the bit set. Every register resets to
0 on ``hresetn``, except ID.

4.2 STATUS
----------

========= ============= =====================================================
Bits      Name          Meaning
========= ============= =====================================================
0         BUSY          a command is queued or executing, a load is active
                        or pending, or a result is still to be written or
                        stored
1         FULL          the command queue holds eight commands
2         COMPUTE_RESET the compute side is in reset or the crossings are
                        being cleared, so pushes get ERROR
11:8      LEVEL         commands in the queue, 0 to 8, as the fabric side
                        sees it, and a command leaves LEVEL at most 4
                        ``hclk`` cycles after it issues
========= ============= =====================================================

BUSY reads 1 in every transfer after a push that got OKAY, until that
command has completed. It reads 0 at the latest 8 ``hclk`` cycles after the
last completion. When BUSY reads 0, DONE counts every completed pass.

4.3 ERROR
---------

Each bit is set by its event and cleared by writing 1 to it or by
``hresetn``. Every event also sets IRQ_STATUS.ERROR in the same cycle, even
when its ERROR bit is already set.

===== ========== ==============================================================
Bit   Name       Event
===== ========== ==============================================================
0     OVERFLOW   a push found the queue full and got ERROR
1     EXP_SAT    a pass saturated its output exponent at 127
2     RESET_PUSH a push got ERROR because of COMPUTE_RESET
3     COMMAND    a PASS2 push with pass type 3 got ERROR
===== ========== ==============================================================

4.4 Interrupt
-------------

IRQ_STATUS bit 0 (DONE) is set when a pass whose interrupt flag is set
completes. Bit 1 (ERROR) is set by every event of 4.3. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered, so it rises one ``hclk`` cycle after
the cause is set and falls one cycle after the cause is cleared.

4.5 Pushes
----------

A write to PASS2, LOAD or SEED pushes a command into the eight-entry queue.
The push is decided in the data phase of the write. It gets ERROR, and
changes neither the queue nor the written register, when any of these holds:

* the queue is full (ERROR.OVERFLOW),
* STATUS.COMPUTE_RESET is 1 (ERROR.RESET_PUSH),
* a PASS2 write has pass type 3 (ERROR.COMMAND).

Otherwise the write gets OKAY, the register takes the written value, and
the command is queued. A PASS2 push takes PASS0 and PASS1 as they stand, so
after an ERROR the host can repeat the PASS2 write alone or all three words
with the same result. ERROR responses take two cycles, as AHB-Lite requires.
OKAY responses have no wait state.

5 Commands
==========

Commands execute in the order of their pushes. A load command passes to the
load unit and the next command issues at once, so a pass waits for a load
only when the pass is fenced.

5.1 Pass command
----------------

The pass command's three words are laid out as follows.

======= ========== ========================================================
Word    Bits       Field
======= ========== ========================================================
PASS0   1:0        type: 0 forward, 1 backward, 2 weight gradient
PASS0   2          A group: 0 for A in G0 and B in G1, 1 for the reverse
PASS0   3          rounding: 0 nearest-even, 1 stochastic
PASS0   4          fence
PASS0   5          interrupt on completion
PASS0   15:8       steps minus one (1 to 256 steps of eight elements)
PASS0   23:16      reference exponent ``e_ref`` (two's complement)
PASS1   7:0        A base address
PASS1   15:8       A stride
PASS1   23:16      B base address
PASS1   31:24      B stride
PASS2   0          destination: 0 bank group, 1 store stream
PASS2   1          destination group
PASS2   15:8       destination address
======= ========== ========================================================

Other bits are ignored. The destination group and address are ignored for a
pass to the store stream. ``K`` counts elements, so a pass of ``n`` steps has
``K = 8*n``.

5.2 Pass arithmetic
-------------------

Step ``s`` (0 to ``n-1``) reads square ``As`` from the A group at address
``(A base + s * A stride) mod 256`` and square ``Bs`` from the other group at
``(B base + s * B stride) mod 256``. The operands are

* forward: ``A' = As``, ``B' = Bs``;
* backward: ``A' = As``, ``B' = transpose(Bs)``;
* weight gradient: ``A' = transpose(As)``, ``B' = Bs``.

For each output element ``(i, j)`` the step's product sum is
``P[i][j] = sum over t of A'[i][t] * B'[t][j]``, which fits 18 bits. It is
aligned by ``d = eAs + eBs - e_ref``::

    d >= 0 :  T = sat48(P * 2**d)
    d <  0 :  T = floor(P / 2**(-d))

``sat48`` clamps to the 48-bit two's complement range, -2**47 to 2**47-1. The
accumulator takes ``C = T`` at step 0 and ``C = sat48(C + T)`` at later steps.

At the end of the pass, ``L`` is the largest bit length of ``|C[i][j]|`` over
the whole square (the bit length of 0 is 0), and the output shift is
``sh = max(0, L - 7)``. The output exponent is ``e_out = e_ref + sh``. If it
exceeds 127, ``e_out`` is 127 and ERROR.EXP_SAT is set at completion; the
mantissas are still those rounded with ``sh``.

Each element is rounded with ``sh``:

* nearest-even: ``q`` is ``C / 2**sh`` rounded to the nearest integer, ties
  to the even one;
* stochastic: ``q = floor((C + R) / 2**sh)``, where ``R`` is
  ``S mod 2**sh`` for ``sh <= 16`` and ``S * 2**(sh-16)`` for ``sh > 16``,
  ``S`` being the row's LFSR state.

The result mantissa is ``q`` clamped to -127 to 127.

5.3 LFSR
--------

Each row ``i`` of the output is rounded by tile ``i``, which keeps its own
16-bit LFSR. Its next state is ``{S[14:0], S[15]^S[13]^S[12]^S[10]}``. The
compute reset sets it to 0xACE1. A stochastic pass rounds the elements of
its row in column order 0 to 7. Each element uses the current state, and the
LFSR then advances once, so a stochastic pass advances each LFSR eight
times. A nearest-even pass leaves the LFSR alone.

5.4 Destination and completion
------------------------------

A pass to a bank group writes the square and ``e_out`` at the destination
address. A pass to the store stream sends the square as four beats. The pass
completes when its square is written, or when its last beat is accepted.
Completions increment DONE, in the order of the passes.

5.5 Fence
---------

A fenced pass starts reading only when every earlier pass has completed and
every earlier load command, active or pending, has written its last square.
Without the fence, a pass that reads a square while a load or a result
write-back of the same square is in flight gets either the whole old or the
whole new square, rows and exponent alike. Which one it gets is not
specified. The same holds for a load and a result write-back of one square
that are in flight together: the square ends as one of the two whole
squares. A load pushed after a pass that has not finished reading may change
what that pass reads, unless the load's squares are not among its operands.

5.6 Load command
----------------

The LOAD word is laid out as follows.

===== ======= ===============================================================
Bits  Field   Meaning
===== ======= ===============================================================
0     group   0 for G0, 1 for G1
15:8  first   address of the first square
23:16 count   squares minus one (1 to 256)
===== ======= ===============================================================

Other bits of the word are ignored. Squares go to addresses ``first``,
``first+1`` and on, modulo 256. The load
unit holds one active and one pending load. When the active load has written
its last square, the pending one becomes active. A third load command waits
at the head of the queue, and so do the commands behind it.

5.7 Seed command
----------------

The SEED word carries the tile index in bits 2 to 0 and the seed in bits 31 to
16, and its other bits are ignored. The seed replaces the LFSR state of that
tile (row) after every earlier pass has rounded and before any later pass
rounds. A seed command completes when it takes effect. A seed of 0 loads
0xACE1, because the zero state locks the LFSR.

5.8 Throughput
--------------

A step reads the A square in one cycle and the B square in the next. G0 is
read only in even cycles and G1 only in odd cycles, counted from the
compute reset, and a group is written only in cycles in which it is not
read. A step lasts 8/DOTS cycles, so a pass of ``n`` steps occupies the
array for ``8*n/DOTS`` cycles. With DOTS = 4 and K = 64, one output square
completes every 16 cycles. A pass whose A group differs from the previous
pass's starts one cycle later.

The tiles hold two accumulator buffers. A pass waits to start while both
hold unrounded results, so a run of short passes is limited by the result
drain rather than by the steps. A seed command holds the commands behind it
until every earlier pass has rounded.

6 Resets
========

6.1 Minimum length
------------------

``rst_n`` and ``hresetn`` must each be held low for at least 64 ``clk`` cycles
and at least 24 ``hclk`` cycles (60 ns). This covers the reset synchronizer,
the other domain's observation of the reset, the tiles' reset pipeline, the
discard of the queued commands (up to 15 after power-on, when the queue
pointers start from any value) and the clearing of the crossings.

6.2 Compute reset alone
-----------------------

``rst_n`` reaches the compute domain through a synchronizer. While the
compute side is in reset:

* the pass, loads and stores in progress are abandoned, and a square whose
  second beat was accepted is written whole or not at all;
* ``ld_ready`` and ``st_valid`` are low;
* the compute side discards every queued command, one per cycle;
* STATUS.COMPUTE_RESET reads 1 and pushes get ERROR;
* the LFSRs return to 0xACE1.

The registers, DONE and the bank contents are kept. After release, the first
load or pass command pushed executes normally.

6.3 Fabric reset alone
----------------------

``hresetn`` is the fabric domain's synchronous reset, so a transfer in the
first cycle after it rises is served. It clears every register and the
interrupt, and DONE then counts from 0. While ``hresetn`` is low, no event
sets an ERROR or IRQ_STATUS bit. When the compute side observes it:

* queued commands that have not issued are discarded;
* the active and pending loads and a held beat 0 are abandoned, and
  ``ld_ready`` stays low until a new load command becomes active; a square
  whose second beat was accepted is still written;
* a pass already issued runs to completion and delivers its result, and its
  completion counts in DONE.

After either reset, the DMA must drop the remaining beats of an abandoned load
before the host pushes a new load command.

6.4 Both resets
---------------

When the fabric side sees both resets asserted together, it clears the queue
pointers and the completion counts on both sides by a request and acknowledge
handshake, so that either both sides clear or neither does. The joint clear
also holds DONE at 0, which drops any completion counted since ``hresetn``
fell. STATUS.COMPUTE_RESET reads 1 and pushes get ERROR until the handshake
ends. The handshake ends at most 16 ``hclk`` cycles after the later reset is
released. The fabric side decides from its own view, in which the compute
reset arrives after three or four ``clk`` edges and then two or three ``hclk``
edges, 1.7 to 4.5 ``hclk`` cycles after ``rst_n`` falls. Resets that overlap
for less than that at the pins may therefore give no joint clear, in which
case each side acts as for a reset alone and nothing is cleared.

6.5 Pushes and completions near a reset
---------------------------------------

A command pushed with OKAY is queued. The compute side observes a fabric
reset at the second to fourth ``clk`` edge after the ``hclk`` edge at which
``hresetn`` is first sampled low. A command is kept if the sequencer issued
it before that, and discarded otherwise. A command pushed at least four
``hclk`` cycles before ``hresetn`` falls, into an empty queue with the
sequencer idle, is always kept. The sequencer holds one pass beyond those in
the tiles, taken during the previous pass's last step, and that pass counts
as issued.

DONE is set to 0 at the first ``hclk`` edge that samples ``hresetn`` low, and
then counts every completion that reaches the fabric side, during the reset
too. A completion more than four ``hclk`` cycles before that edge is not
counted, and one less than two cycles before it is counted. In normal
operation DONE includes a completion at most 8 ``hclk`` cycles after it,
which is also the bound on BUSY in 4.2.

After ``rst_n`` falls, pushes get ERROR from at most 6 ``hclk`` cycles later.
A push that got OKAY before then is discarded. Without a joint clear,
STATUS.COMPUTE_RESET reads 0 at most 5 ``hclk`` cycles after ``rst_n`` rises.

6.6 Error priority
------------------

A refused push sets one ERROR bit. RESET_PUSH wins over COMMAND, and COMMAND
wins over OVERFLOW, because the queue level has no meaning while the compute
side is in reset.

7 Tile interface
================

The tile ``bfp_tile`` is hardened once and placed eight times. Tile ``i``
computes row ``i`` of the output square. Its ports, all on ``clk``, are listed
in the following table.

================== === ==========================================================
Port               Dir Function
================== === ==========================================================
clk                in  compute clock
rst_n              in  synchronous reset, active low, registered twice inside
op_bus[511:0]      in  the B' square, row r and column c at bits 64r+8c+7 : 64r+8c
op_row[63:0]       in  row i of the A' square, wired from row i of the bus
op_a_load          in  takes op_row into the first A stage
op_b_load          in  takes op_bus, moves the A row to the second stage, starts a step
op_shift[6:0]      in  the step's alignment d, clamped to -17 to 48, with op_b_load
op_first           in  first step of a pass, with op_b_load
op_last            in  last step of a pass, with op_b_load
op_round           in  rounding mode of the pass, with op_b_load and op_last
norm_peak[5:0]     out bit length of the largest magnitude of a finished pass
norm_peak_valid    out one-cycle strobe for norm_peak
norm_shift[5:0]    in  output shift sh for the oldest unrounded pass
norm_shift_valid   in  one-cycle strobe: round the oldest unrounded pass
result_row[63:0]   out rounded row, element j at bits 8j+7 : 8j
result_valid       out one-cycle strobe for result_row
cfg_seed[15:0]     in  LFSR seed
cfg_seed_load      in  one-cycle strobe: load cfg_seed (0 loads 0xACE1)
scan_en            in  scan shift enable and clock-gate test enable
scan_in[3:0]       in  scan chain inputs
scan_out[3:0]      out scan chain outputs
================== === ==========================================================

The top keeps the tiles in lockstep and reads the strobes of tile 0 only. A
buffer is busy from the first ``op_b_load`` of its pass until the cycle of its
``norm_shift_valid``. The tile copies the buffer into its rounding unit when
the shift arrives, so the next pass into that buffer may start with its first
``op_b_load`` three cycles later. ``norm_peak_valid`` follows the last
``op_b_load`` of a pass by eight cycles, and ``result_valid`` follows
``norm_shift_valid`` by ten. A second ``norm_shift_valid`` during a rounding is
held and served next. The tile ignores its strobes in the two cycles after its
``rst_n`` rises.

The clamp of ``op_shift`` changes no result, because a product sum is below
2**17 in magnitude and any left shift of 48 or more saturates a non-zero
value.
