.. ============================================================================
.. verification.rst : testbench, throughput and mutants on the RTL
.. ============================================================================

=======================
RTL verification
=======================

1 Testbench
===========

The bench drives only the engine's ports and checks stores bit for bit
against the reference model's cases in tests/cases/. Its twelve runs passed
under ``signoff run signoff/bfp_engine.toml --only bench``, 16 of 16 items,
in 39 s with the build (2.5 s of simulation). The same twelve also passed
with 144 random seeds and random register start states, and with all
registers starting at one. The sustained workload printed::

    FIGURE square_cycles 16.00

2 Faults met on the way
=======================

Throughput. With the first sequencer, a tile buffer was counted busy until
its rounded row returned, 19 cycles after the last step's operands, and the
workload measured 19 cycles a square (22 at worst). The tile copies a buffer
into its rounding unit when the output shift arrives, so the sequencer now
frees the buffer at ``norm_shift_valid``. The workload then measured 16.00.

Simulation of class-driven inputs. Verilator 5.046 did not re-evaluate the
design's combinational logic when a method of a class inside the bench
wrote a variable that drives a port. The AHB slave's push word kept the
previous cycle's hwdata, so loads got wrong counts and every run failed.
Each input now reaches its pin through a copy written by module-level code
10 ps after each edge of its clock.

Simulation of the elaborated design. The mutant check simulates the design
as Yosys elaborates it. An indexed part-select on the left of an assignment
in the rounding unit reached that model as a shift by a negative amount,
which Verilator reads wrongly, so only element 0 of each row survived. The
row is now written with one enable per element, the same logic.

3 Mutants
=========

``signoff run signoff/bfp_engine.toml --only mutants`` first passed both
bars in 417 s with five survivors. Two got better tests: a stochastic case
that, at output shifts from 8 to 25, makes every fraction bit of every tile
decide a rounding carry, and a left-shift case that puts each sum's top bit
at bit 46, 47 and 48 in every lane and tile. After them the run caught 28 of
30 and 19 of 20 (``--only bench,mutants``, about 6.5 minutes).

======== ================================================ ==========================
Mutant   Change                                           Status
======== ================================================ ==========================
6        tile 3 rounding fraction bit 6 stuck at 0        caught (seed, stochastic)
12       tile 7 lane 1 left-shift overflow term stuck     caught (saturate, left_shift)
25       exponent clamp constant -17 read as -25          not observable
30       saturation Gray count bit 3 stuck at 1           not observable, zero delay
92       command queue head valid ignores the discard     not observable in spec
======== ================================================ ==========================

Mutant 25 lets alignments of -18 to -25 reach the tile unclamped, but any
right shift of 17 bits or more floors an 18-bit sum to the same 0 or -1, as a
sweep of all 2**18 sums confirmed. Mutant 30 still changes the Gray count at
every event, so the flag sets at the same edge; only the first step becomes a
three-bit jump, which matters through synchronizer skew and not in a
zero-delay simulation. Mutant 92 differs only if commands wait behind the one
dropped in the last held cycle. Resets of the minimum length drain the queue
long before that, and a side-by-side simulation of 86,000 such resets found no
difference, while resets of 1 to 12 clk cycles, below the minimum, did.

The tile's own run, ``signoff run signoff/bfp_tile.toml --only
design,bench,mutants``, tests the tile where it stands in the engine's bench.
It passed both bars in 146 s, with seven survivors. Five of them sit in the
rounding unit's slot for a second output shift during a rounding, and in the
peak and step-phase control. The engine's normalizer never sends a second
shift before the first row returns, so that slot is not reached from the
engine's ports, and those survivors are listed here as not reachable by the
bench rather than answered.

======== ================================================ =========================
Mutant   Change                                           Status
======== ================================================ =========================
17       pending shift bit 4 stuck at 1                   slot not reached
96       pending flag stuck at 0                          slot not reached
97       step phase compare stuck at 1                    open
101      peak read valid stuck at 1                       open
103      pending shift load enable stuck at 0             slot not reached
108      second reset stage stuck at 1 in T2 valid        open
109      rounding start stuck at 1                        open
======== ================================================ =========================

The tile's whole sign-off run of tile-route-2 drew the mutants again after
the per-lane step-phase copy changed the tile's RTL: 29 of 30 and 16 of 20
caught, with five survivors.

======== ================================================ =========================
Mutant   Change                                           Status
======== ================================================ =========================
17       pending shift bit 4 stuck at 1                   slot not reached
96       pending flag stuck at 0                          slot not reached
100      peak read valid stuck at 1                       reasoned unobservable
104      pending shift load enable stuck at 0             slot not reached
108      reset term of the next step phase stuck at 0     reasoned unobservable
======== ================================================ =========================

Mutant 100 keeps the peak bits of the previous row, but each peak starts at
phase 0, which clears them. Mutant 108 leaves the step phase unreset, but
t1_valid is set only by op_b_load, which clears the phase in the same cycle.
Both are reasoning, not proof.

4 Coverage
==========

``signoff run --only coverage`` on both configurations: engine lines 100%
(664 of 664) and branches 100% (263 of 263); tile 100% (205 of 205) and
100% (79 of 79). One exclusion stands in both configurations: the round
unit's slot for a second output shift during a rounding, which the result
path never fills (it issues the next shift only after the previous
result_valid). The both_resets run sweeps the fabric reset's fall from 1 to
6 hclk after rst_n rises, which reaches the joint-clear handshake's arm
where neither reset is seen any more. On a copy of the RTL that abandons the
handshake in that arm, the run fails; unchanged, it passes.

5 Gate-level runs
=================

The tile's sign-off run passed gatesim (24 of 24: every bench run on the
synthesized and the final netlist, from three random starts and from all
ones), equiv and rtl (with scan_en at 0, scan_out not compared), and
crossings. The engine's are not run yet.
