.. ============================================================================
.. tile_route.rst : record of the tile's routing runs and sign-off
.. ============================================================================

==========================
Tile routing and sign-off
==========================

1 Runs
======

Both runs take ``bfp_tile`` from synthesis to GDS with ``make tile-final``
(ORFS, eight threads for the first, seven for the second), and then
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
