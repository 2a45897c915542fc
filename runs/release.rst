.. ============================================================================
.. release.rst : record of the release run of make signoff
.. ============================================================================

=====================
Release 1.0 run
=====================

1 Run
=====

Release 1.0 is the result of one ``make signoff`` from a clean clone of
the repository, with an empty HOME and the machine's tools, on this
15-core machine. The tile's stages run on 8 threads and the engine's on
12. The run builds both levels to GDS, runs ``signoff run`` on each, writes
the hand-off views and runs the own checks with their planted faults. It
takes longer than one working session, so it is resumed in its own build
folder after each stop: the flow's stages are files, the engine's ECO
stage marks each session that ends well, and each sign-off, hand-off and
own-check step keeps its exit status (README, section Use).

======================= ==========================================
Item                    Value
======================= ==========================================
Commit                  473ff98
Started                 2026-12-27 13:46 UTC
Command                 ``make signoff`` (NUM_CORES 8, ENGINE_CORES 12)
State                   ECO stage, touch session (section 3)
======================= ==========================================

2 First attempt
===============

A first run started from commit f30d5d2. It built the tile to its GDS and
views in 70 minutes (tile-route-4), and a sign-off run of that tile,
started beside it, gave SIGNOFF FAIL on setup: -3.4 ps at SS on one path
in the peak unit (``tile_route.rst``, section 6). tile-route-3, the tile
of the recorded builds, had been built from an older placement and never
by the current scripts from synthesis. The run was stopped in the
engine's tree stage. The tile's route stage then got its trade stage, and
``make signoff`` its resumable steps (commits 0459f8c and 473ff98), and
the run started again from the later commit.

3 Stages
========

The stage times below are wall-clock times of this run, read from the
dates of its logs and databases.

====================================== ============ =====================
Stage                                  Time         Result
====================================== ============ =====================
Tile, synthesis to global route        20 min       setup +5.9 ps (estimate)
Tile, detailed route and fill          44 min       0 violations
Tile, trade stage                      3 min        -3.4 to +21.4 ps at SS
Tile, finish, GDS and views            5 min        equal to tile-route-5
Engine, synthesis to tree stage        19 min
Engine, global route and its repair    42 min
Engine, detailed route and fill        66 min       0 violations
ECO repair session                     8 min        setup -43.2 ps at SS
ECO route session                      59 min       0 violations
ECO finish session                     2 min        setup -170.2 ps at SS
ECO touch session                      stopped      resumes next
====================================== ============ =====================

The tile's trade database is byte for byte the one of tile-route-5, whose
sign-off passed every check but the record of a renamed configuration.

The ECO stage's repair session read the routed extraction at setup -43.2
ps (TNS -991.7 ps) at SS, hold -0.2 ps at FF and 1,163 pins over the
transition limit, the kind of start that the recorded builds had
(engine-route-4: 1,103 pins). It changed 4,714 nets, sized 1,885 far-input
drivers up and left the 2,030 far input nets to a new global route.
The finish session of that first round read setup -170.2 ps at SS (TNS
-568.7 ps), hold -9.8 ps at FF and 64 pins over the transition limit,
and the worst of the endpoints that it lists, u_load_unit/rows_high[135],
at -41.4 ps. The endpoint of the -170.2 ps path was not read.
The touch round and the five mend rounds follow. The run was stopped at
18:20 UTC in the touch session, with the marks of the repair, route and
finish sessions kept, so that it resumes at the touch session.
