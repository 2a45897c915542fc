.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=================================
Sinoite-BFP design review
=================================

The plan was checked before design work by working concrete cases through it,
and rows 18 to 22 come from a second reading after the first fixes. The
following table gives each fault with its failing case, its severity, the fix
now in the design or the reason for none, and the bench run (test=NAME) or
script that covers it. A row stays open until its cover has run and passed.
The bench rows passed in ``signoff run signoff/bfp_engine.toml --only bench``
on the RTL, all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 16 8

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
     - Status
   * - 1
     - A seed command pushed right behind a stochastic pass issues before that
       pass rounds and changes its result, and a rounding mode held on a
       configuration port fails the same way.
     - serious
     - The rounding mode travels with the last step of its pass, and a seed
       takes effect only after every earlier pass has rounded.
     - seed, saturate, random
     - passed (bench on RTL, 12 of 12 runs)
   * - 2
     - An unfenced pass that reads a square between the two beats of its load
       sees new rows 0 to 3 with old rows 4 to 7, and a compute reset between
       the beats leaves that mix in the bank.
     - serious
     - The load unit holds beat 0 and writes the whole square and its exponent
       in one slot.
     - loads, compute_reset
     - passed (bench on RTL, 12 of 12 runs)
   * - 3
     - A pass whose A group differs from that of the previous pass reads its
       first A square one cycle late, so its square takes 17 cycles.
     - minor
     - No fix. The extra cycle is specified in Sinoite-BFP engine interface,
       section 5.8, and the sustained workload keeps one A group.
     - seed
     - passed (bench on RTL, 12 of 12 runs)
   * - 4
     - K was counted in elements in the text and in squares in the command, so
       a pass written with 64 ran 128 cycles a square.
     - minor
     - K counts elements, and the command holds the step count K/8.
     - workload (16.00 cycles a square)
     - passed (bench on RTL, 12 of 12 runs)
   * - 5
     - The load beat map placed row r at bits 64r+63 to 64r, so rows 4 to 7
       fell outside the 256-bit beat.
     - minor
     - Row r sits at bits 64(r mod 4)+63 to 64(r mod 4) of its beat.
     - passes, every case run
     - passed (bench on RTL, 12 of 12 runs)
   * - 6
     - With DOTS = 2 chosen by the sizing rule, the fixed two-cycle step and
       the bound of 16 cycles no longer held.
     - serious
     - A step lasts 8/DOTS cycles, the RTL builds at 2 and 4, and the
       throughput bound is 64/DOTS cycles.
     - workload; first synthesis at both values (runs/sizing.rst)
     - passed
   * - 7
     - Two queued loads ahead of passes made every pass wait for the second
       load, about 1,000 idle cycles.
     - minor
     - The load unit holds an active and a pending load, and only fenced
       passes wait for loads.
     - loads
     - passed (bench on RTL, 12 of 12 runs)
   * - 8
     - With hresetn through a synchronizer, an AHB write in the first cycle
       after release met registers still in reset and got OKAY, and hreadyout
       was unknown at power-on.
     - serious
     - hresetn is the synchronous reset of the fabric domain directly, with
       the AHB input budget, and only its copy into the compute domain is
       synchronized.
     - fabric_reset, both_resets; four-state reset simulation
       (tests/netlist, make check-four-state)
     - bench passed; four-state passed on the RTL and a placed netlist
   * - 9
     - After a compute reset alone, a push in the two to three cycles before
       the fabric side saw it got OKAY and was lost, and a cleared Gray count
       could be sampled as a wrong value.
     - serious
     - No reset of one domain alone clears a Gray pointer or count. The
       compute side discards the commands it has seen pushed, Sinoite-BFP
       engine interface (section 6.5) gives the window in which a push near a
       reset is kept, and the fabric side counts completions from its own
       reset.
     - compute_reset, fabric_reset, both_resets
     - passed (bench on RTL, 12 of 12 runs)
   * - 10
     - Eight products of -128 by -128 sum to 131,072, which wraps the 18-bit
       product sum.
     - minor
     - The load unit stores a mantissa of -128 as -127.
     - saturate
     - passed (bench on RTL, 12 of 12 runs)
   * - 11
     - A seed of zero locks the LFSR at zero.
     - minor
     - A zero seed loads 0xACE1, the value that the compute reset also sets.
     - saturate, seed
     - passed (bench on RTL, 12 of 12 runs)
   * - 12
     - About 690 tile pins on half of the spine-facing edge (62 um of M4) have
       only 645 slots at two tracks a pin, and the bank column behind a near
       tile blocks M1 to M4.
     - serious
     - The pins spread over the whole 130 um edge (1,354 slots), and the spine
       keeps an 8 um pin-access gap on each side.
     - floorplan check (scripts/check_floorplan.py), global route of the top without overflow (engine-grt-3, engine-grt-4)
     - passed
   * - 13
     - The limits carry twice the planned cell count of each level, while the
       size check already allows 1.5 times the setting.
     - serious as raised, not adopted
     - Synthesis settings alone move the count by half, so the limits hold
       twice the estimate as a ceiling. DOTS is still chosen against 27,000
       cells, and the planned sizes stand.
     - sign-off size check (engine-route-3, tile-route-3), cell counts at first synthesis (runs/sizing.rst)
     - passed
   * - 14
     - A 124 um tile placed MX at y = 136 um puts its M4 pins 8 nm off the
       tracks of the top.
     - minor
     - Tile sizes and origins are chosen so that pins and straps land on the M4
       and M5 tracks of the top in all four orientations.
     - floorplan check (scripts/check_floorplan.py), detailed route of the top (engine-drt-4) and sign-off's routing check (engine-route-3)
     - passed, no router mark
   * - 15
     - An outline sized at exactly 58% of the synthesized area reaches about
       64% once repair buffers, clock buffers and taps are added.
     - minor
     - Utilization is measured on the routed tile with all cells counted, and
       the outline is sized from the area grown by 12% (57 x 130 um).
     - utilization script on the routed tile (scripts/check_utilization.py), 57.45% on tile-route-3
     - passed
   * - 16
     - With the network band centred on the row boundary, 40 um remained below
       the lower banks for a 42 um exponent bank.
     - serious
     - The band sits just above the row boundary, and the south strip is 48 um
       tall and holds both exponent banks upright.
     - floorplan check (scripts/check_floorplan.py), ``signoff run --early``
     - passed
   * - 17
     - A minimum-width wire on a free M7 track has its edge 0.048 um from the
       reserved centre line, so a blockage over the whole 0.096 um keep-out
       would push the router off every free track.
     - minor
     - No shape comes closer than 0.048 um to a reserved centre line, and a
       0.032 um blockage on each reserved track stands for the SoC wire.
     - floorplan check on the placed top, seen to fail on a planted shape; reserved-track check on the routed database, the engine GDS and the hand-off LEF (runs/handoff.rst)
     - passed
   * - 18
     - A fenced pass waited only for the active load, so it started while a
       pending load was still to be written and read old operands.
     - serious
     - A fenced pass waits until every earlier load, active or pending, has
       written its last square.
     - loads
     - passed (bench on RTL, 12 of 12 runs)
   * - 19
     - A fabric reset alone left the active and pending loads undefined, so
       later load data went to the wrong squares.
     - serious
     - On an observed fabric reset the load unit abandons the active and
       pending loads and a held beat 0, and ld_ready stays low until a new load
       command becomes active.
     - fabric_reset
     - passed (bench on RTL, 12 of 12 runs)
   * - 20
     - Briefly overlapping resets cleared only one side of the crossings,
       which gave false completions.
     - serious
     - The fabric side alone decides a joint clear when it sees both resets. A
       request and acknowledge handshake then clears both sides, and pushes
       get ERROR until it ends.
     - both_resets
     - passed (bench on RTL, 12 of 12 runs)
   * - 21
     - An interrupted three-word pass command could misalign the words of
       later commands.
     - serious
     - PASS0, PASS1 and PASS2 are separate registers, and a write to PASS2
       pushes the whole command. A push that gets ERROR leaves the stored words
       unchanged, so repeating PASS2 alone or all three words gives the same
       result.
     - queue (full queue, PASS2 repeated alone), compute_reset
     - passed (bench on RTL, 12 of 12 runs)
   * - 22
     - The IR-drop plan of the top gave the eight tiles no current, so the top
       drop would be computed without them.
     - serious
     - The drop analysis of the top loads every placed tile with its own
       power from the sustained workload, and the check fails where a tile
       has no power assigned.
     - signoff ir at the top (engine-route-3): each of the eight tiles draws
       8.85 mW (tile-route-3's own figure), each bank SRAM 7.02 mW and each
       exponent SRAM 5.01 mW in the power list of the drop analysis; the
       current file was not summed pin by pin
     - passed, VSS 0.99% and VDD 0.97%
