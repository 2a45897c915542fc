.. ============================================================================
.. runs.rst : table of implementation and verification runs
.. ============================================================================

=================
Sinoite-BFP runs
=================

1 Run table
===========

The implementation runs so far are listed in the following table. Placed
timing is read at SS from the placed database with ideal clocks; routed
timing is sign-off's, on extracted parasitics, setup at SS and hold at FF.
Overflow is the global router's, or the placer's density overflow where
marked (gpl).

=============== ============ ========= ========= ============ ========= ============
Run             Stage        Setup WNS Hold WNS  Overflow     DRC       Cell area
=============== ============ ========= ========= ============ ========= ============
tile-dots       synthesis    n/a       n/a       n/a          n/a       3,424 um2
tile-place      detailed     -6.5 ps   +48.8 ps  0.194 (gpl)  n/a       3,636 um2
engine-place    detailed     +45.1 ps  -5.3 ps   0.192 (gpl)  n/a       68,297 um2
tile-route-1    GDS          -15.1 ps  +7.7 ps   0            0         3,919 um2
tile-route-2    GDS          +5.7 ps   +8.7 ps   0            0         3,810 um2
tile-route-3    GDS          +16.4 ps  +7.8 ps   0            0         3,754 um2
tile-route-4    GDS          -3.4 ps   +6.0 ps   0            0         3,753 um2
tile-route-5    GDS          +21.4 ps  +6.0 ps   0            0         3,753 um2
tile-route-6    GDS          +21.4 ps  +6.0 ps   0            0         3,753 um2
engine-cts      clock tree   -252 ps   +10.0 ps  n/a          n/a       n/a
engine-cts-2    clock tree   -10.6 ps  +10.0 ps  n/a          n/a       n/a
engine-grt-2    global route -111.5 ps -150 ps   0            n/a       n/a
engine-cts-3    clock tree   -6.3 ps   +10.0 ps  n/a          n/a       n/a
engine-grt-3    global route -77.0 ps  +10.0 ps  0            n/a       n/a
engine-drt-1    detailed     n/a       n/a       46 (router)  n/a       n/a
engine-drt-2    detailed     n/a       n/a       10 (router)  n/a       n/a
engine-route-1  GDS          -70.2 ps  -16.4 ps  10 (router)  50        3,706 um2
engine-cts-8    clock tree   -40.6 ps  +10.0 ps  n/a          n/a       n/a
engine-grt-4    global route -139.1 ps +10.0 ps  0            n/a       n/a
engine-drt-3    detailed     n/a       n/a       38 (router)  n/a       n/a
engine-route-2  GDS          -191.1 ps -17.5 ps  38 (router)  0         3,638 um2
engine-cts-9    clock tree   -40.9 ps  +10.0 ps  n/a          n/a       n/a
engine-cts-10   clock tree   -70.7 ps  +10.0 ps  n/a          n/a       n/a
engine-cts-11   clock tree   n/a       -41.7 ps  n/a          n/a       n/a
engine-cts-12   clock tree   n/a       -129.1 ps n/a          n/a       n/a
engine-grt-5    global route -105.9 ps +10.0 ps  0            n/a       n/a
engine-grt-6    global route +3.1 ps   n/a       0            n/a       n/a
engine-drt-4    detailed     n/a       n/a       0 (router)   n/a       n/a
engine-route-3  GDS          -8.5 ps   -26.5 ps  0 (router)   0         3,372 um2
engine-cts-13   clock tree   -70.6 ps  +9.1 ps   n/a          n/a       n/a
engine-cts-14   clock tree   -77.4 ps  +10.0 ps  n/a          n/a       n/a
engine-grt-7    global route n/a       n/a       0            n/a       n/a
engine-grt-8    global route -76.9 ps  +8.4 ps   0            n/a       n/a
engine-drt-5    detailed     n/a       n/a       0 (router)   n/a       n/a
engine-route-4  GDS          -84.0 ps  -1.1 ps   0 (router)   n/a       n/a
engine-eco-6    ECO repair   -46.8 ps  +1.8 ps   n/a          n/a       n/a
engine-drt-6    detailed     n/a       n/a       6,785        n/a       n/a
engine-eco-7    ECO repair   -9.2 ps   -13.4 ps  0            n/a       n/a
engine-drt-7    detailed     -57.6 ps  -23.8 ps  0 (router)   n/a       n/a
engine-eco-8    ECO repair   -9.2 ps   -13.4 ps  0            n/a       n/a
engine-drt-8    detailed     -51.7 ps  -21.1 ps  0 (router)   n/a       n/a
engine-eco-9    ECO touch    +20.3 ps  +1.6 ps   0            n/a       n/a
engine-drt-9    detailed     -29.8 ps  -15.5 ps  0 (router)   0         4,309 um2
engine-eco-10   ECO touch    +20.4 ps  +1.4 ps   0            n/a       n/a
engine-drt-10   detailed     -20.6 ps  -15.0 ps  0 (router)   0         4,293 um2
engine-eco-11   ECO mend     +20.5 ps  +3.0 ps   0            n/a       n/a
engine-drt-11   detailed     -7.2 ps   +8.8 ps   0 (router)   0         4,302 um2
engine-eco-12   ECO mend     +19.7 ps  +2.0 ps   0            n/a       n/a
engine-drt-12   detailed     +3.3 ps   +10.1 ps  0 (router)   0         4,307 um2
engine-eco-13   ECO mend     +17.0 ps  +2.0 ps   0            n/a       n/a
engine-drt-13   detailed     +8.7 ps   +3.9 ps   0 (router)   0         4,309 um2
engine-release  GDS          +15.2 ps  +10.2 ps  0 (router)   0         4,343 um2
=============== ============ ========= ========= ============ ========= ============

tile-place was before the per-lane step-phase copy (RTL commit 9a32099),
which took the placed tile to +6.8 ps. The engine's cell area counts the
eight tile abstracts and the 18 SRAM macros as cells. engine-cts is the
flow's own estimate after repair at the tree stage, in the flow's view,
where scan_out paths are timed at the functional period (the worst, -252
ps, is at scan_out[0]). engine-cts-2 is the same estimate after the
changes of engine_route.rst, section 5 (its worst are three clock-gate
enables); engine-grt-2 is its global route, with the flow's repair on
global-route parasitics, stopped during hold repair (section 6); and
engine-cts-3 the tree stage with the tiles' clock drivers, and engine-grt-3
its global route with the clock nets on M4 to M7 (section 7). engine-drt-1
and engine-drt-2 are its detailed routes, the first stopped while it held
at 46 to 49 violations, and engine-route-1 the second's GDS with sign-off's
figures (sections 8 and 10). For detailed routes the overflow column gives
the router's violations left, and engine-route-1's cell area is sign-off's,
which leaves the tiles and SRAMs out. DRC is sign-off's deck, with the stock
blocks' markers left out.

tile-route-3 is tile-route-2's placement with the chains stitched again
along the clock tree and HB delay cells for hold (``tile_route.rst``,
section 5), 57.45% full. Its sign-off failed only on the record of
tile-route-2's figures.

tile-route-4 is ``make tile-final`` from a clean clone of commit f30d5d2,
the first tile built from synthesis with the current scripts, and
tile-route-5 its routed database through the tile's trade stage
(``tile_route.rst``, section 6).
tile-route-6 is ``make tile-final`` at commit 220e0df, with the mended
constraints of ``constraints.rst`` (spine ports at 400 ps, scan_en timed
in shift mode), and the tile of the release run.

engine-cts-4 to engine-cts-7 were trials of the fourth build's tree stage
(engine_route.rst, section 11); engine-cts-8 is the one that was routed,
through engine-grt-4 and engine-drt-3 to engine-route-2 (section 13).
engine-cts-9 tried the spine-edge output buffers and the port-register
move on the same placement, and was not routed.

The fifth build (engine_route.rst, section 14) started again from the
floorplan with the SRAM stack gap. engine-cts-10 is its tree stage with
SLVT clock gates and gate splits of up to eight clones, read on the saved
database with placement parasitics (setup) and from the flow's hold
repair; engine-cts-11 and engine-cts-12 were trials with up to 32 clones,
whose hold figures are the flow's repair and a reading of the saved
database, and were not routed. engine-grt-5 is engine-cts-10's global
route, engine-grt-6 the same database after the relays on the failing
tile outputs (its setup read on the global-route estimate), engine-drt-4
its detailed route, and engine-route-3 the GDS with sign-off's figures.
engine-cts-13 and engine-cts-14 were later trials of the tree stage on
engine-cts-10's placement (engine_route.rst, section 14.4), read the same
way, and were not routed. engine-grt-7 and engine-grt-8 belong to the
sixth build, made again from synthesis with the transition limit, the
nested-gate clones and the clock trim (engine_route.rst, section 15).
engine-grt-7 was stopped twice in the stock repair after global route;
engine-grt-8 skips that repair, and its figures were read in a session of
its own on the written database, in the flow's view. engine-drt-5 is its
detailed route and engine-route-4 the GDS, with the figures of a partial
sign-off run (slack, clocks, electrical and routing only).
engine-eco-6 is the ECO stage's repair on a copy of engine-route-4, read
on its routed extraction with the changed nets on their placement
estimate, and engine-drt-6 its detailed route of the whole die, stopped
before it ended, with the router's violations after its last whole
iteration (engine_route.rst, section 16). engine-eco-7 is the changed
stage on another copy (section 17): its repair figures are on the
routed extraction after the clock edits, with the changed nets on their
placement estimate, and its overflow is that of the global route of the
changed and far input nets; engine-drt-7 is its detailed route with the
figures of a partial sign-off; its routing check passed once the finish
session wrote the database before its extraction, which drops the
router's patches. engine-eco-8 and engine-drt-8 are the same on a third
copy with the far input drivers sized and the early registers brought
within 25 ps of the mean (section 17.4). engine-eco-9 is the stage's
second round (touch) on engine-eco-8's routed database, read the same
way, and engine-drt-9 its detailed route of the whole die, with the
figures of its sign-off run (section 18). engine-eco-10 and
engine-drt-10 are the touch round of the current scripts on another copy
of engine-eco-8's routed database (section 18.4). engine-eco-11 is the
first mend round on engine-eco-10's routed database, which keeps every
unchanged net's wires, read the same way, and engine-drt-11 its detailed
route of the changed nets, with the figures of its sign-off run (section
19.2). A second mend round on it (variant r24, section 19.3) was worse;
the current scripts' second and third rounds (variants r25 and r26,
sections 19.4 and 19.5) had partial sign-offs only and have no row.
engine-eco-12 is the fourth mend round, on r26, with the session that
takes the tile nets off their wires for the global route and lays guides
by hand for a tile clock that still goes round (section 19.7), and
engine-drt-12 its detailed route, with the figures of its sign-off run,
SIGNOFF PASS. engine-eco-13 is the fifth mend round, on engine-eco-12,
which also routes again u_tile_7's round-about clock and repairs with
55 ps of setup margin at the tiles' edges (its figures are those of the
margined view), and engine-drt-13 its detailed route with the trade
session's threshold-voltage steps, with the figures of its sign-off run,
SIGNOFF PASS (section 19.8). engine-release is the release run's engine
(release.rst), built from synthesis under the mended constraints through
the ECO stage's five mend rounds, the split round and the trade session,
whose last run (commit 902d424) also stepped the path of ``scan_out[0]``,
with the figures of its sign-off run, SIGNOFF PASS, and flat timing
passing (signoff.rst, section 16); its databases stand
in the release run's build folder, not in the base folders of the
working checkout.

2 Records
=========

The runs that decided something have their own records:

* ``sizing.rst``: first synthesis at DOTS = 4 and DOTS = 2, and the choice of DOTS.
* ``tile_place.rst``: the tile's outline, pins and placed timing.
* ``engine_place.rst``: the engine's floorplan and placed timing.
* ``verification.rst``: the testbench, the throughput figure, coverage,
  mutants and the two simulation faults met on the way.
* ``tile_route.rst``: the tile's three routing runs.
* ``engine_route.rst``: routing over the tiles, the M7 straps, the engine's
  clock structure and its routing.
* ``signoff.rst``: the sign-off runs of both levels and the own checks.

3 Continuous integration
========================

``bash .ci/run`` on a clean clone of commit ae8cc3c, with an empty HOME,
passed in about 33 minutes, while the engine's global route ran beside it.
On commit 84f17a2 it failed in its last step: signoff's sdc check wants an
output budget above zero, and scan_out[6:0] had none in functional mode.
With a quarter of the period (commit 5b72818), ``make ci-early`` passed on
the same clone's placed databases, and the engine's floorplan check
passed with the new settings; the steps before it had passed on 84f17a2.
``make ci`` now includes coverage in its sign-off checks. The floorplan
check's planted failure printed its two expected misses (a tile turned to
R0, and its pins off the top's tracks), and the run went on.

On commit fd661b7 (the transition limit, the nested-gate clones and the
clock trim) ``.ci/run`` passed on a clean clone with an empty HOME in
25.6 minutes, while the engine's global route ran beside it.
On commit fca7561 (the records of the sixth build, with the ECO stage's
sessions) it passed again in 26.8 minutes, beside the engine's detailed
route.

On commit d856a86 (the ECO stage reworked) ``.ci/run`` passed on a clean
clone with an empty HOME in 23.1 minutes, and on commit f4508f5 (the
stage taken out of ``engine-final``) in 24.3 minutes, the first beside
the ECO's detailed route. On commit 0d2bfd0 (far input drivers sized,
early registers within 25 ps of the mean) ``.ci/run`` passed on a clean
clone with an empty HOME in 24.5 minutes, and on commit e42b6dc (the ECO
stage in ``engine-final``) in 25.0 minutes, beside engine-eco-8's repair
and then its sign-off. On commit 8bb7db7 (the ECO stage's second round)
``.ci/run`` passed on a clean clone with an empty HOME in 27.0 minutes,
beside engine-eco-9's detailed route, and on commit c48f486 (the second
touch round's scripts) in 25.6 minutes, beside engine-eco-9's sign-off
run.

On commit 7a163c7 (the fifth mend round and the trade session of the ECO
stage) ``.ci/run`` passed on a clean clone with an empty HOME in 31.4
minutes, beside the engine's release-bars sign-off run and the first
stages of a build from a clean clone. The commits after 7a163c7 change
only records, README, doc/ and signoff/pending.
