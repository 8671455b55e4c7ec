==============================
scan_clk balance in shift mode
==============================

In shift mode scan_clk reaches all 31,080 registers through the 18 clock muxes and is judged as one domain. The
functional trees differ by about 200 ps in insertion (the core tree 290 to 320 ps at the slow corner, the lane
trees 90 to 140 ps, hclk 95 ps), so the net from the scan_clk pin to the muxes is rebuilt as one leg for each mux,
and the legs to the 17 small trees are lengthened by trim buffers until each tree's middle arrival meets the core
tree's.

The first version measured each leg in the functional session, with a probe clock on scan_clk and the tree behind
each mux timed by its own clock, and aimed at the latest tree of each round. Every round added delay to all legs,
because the trims were slower than the 14 ps assumed, and the target moved up with them:

.. code-block:: text

   scan clock: round 0 g_lane[0].u_rx_clock_mux.u_mux   477.3 ps
   scan clock: round 1 u_hclk_mux.u_mux                 609.1 ps, 20 trims
   scan clock: round 2 g_lane[3].u_rx_clock_mux.u_mux   658.2 ps, 11 trims

Three causes were found and mended:

* The tree builder moved the core mux from the south edge to the middle of its sinks, 200 um from the scan_clk
  pin, so the core leg alone took 130 ps. The mux now stands between the core_clk and scan_clk pins and is held
  there while the tree is built. The tree's root buffer still lands at the die centre.
* The port buffer drove the core mux and all 17 legs, at a slew of 90 ps. It now drives the core mux and one hub,
  and the hub drives the legs.
* The target is the latest tree as first measured, and the legs are timed in a session of their own that reads
  the shift-mode constraints, so that what is balanced is what the clock check judges. The trims are repeated on the
  global routes, because the legs are long signal nets whose estimate was 20 to 70 ps slow.

.. list-table::
   :header-rows: 1

   * - scan_clk at the slow corner (ps)
     - Earliest
     - Latest
     - Skew
   * - legs timed in the functional session (estimate, c2)
     - 
     - 655.6
     - 
   * - shift session after the tree, routed (r6)
     - 271.0
     - 377.3
     - 106.3
   * - trimmed again on global routes, trims on the core leg too (r7)
     - 357.5
     - 430.5
     - 73.1
   * - no trims on the core leg (r8)
     - 322.7
     - 386.0
     - 63.3
   * - legs aim 15 ps ahead of the core tree on global routes (r9)
     - 330.2
     - 403.0
     - 72.7

In r6 the lanes came out 20 to 70 ps early once routed, which led to the second trim on global routes. In r7 the
first trim had put 3 trims on the core leg itself, which moved the whole domain 43 ps later than the functional
core tree. In r8 the core leg got none, but hclk came out 35 ps late once routed. In r9 all 17 small trees lie
inside the core tree's own window (330.2 to 403.0 ps), so scan_clk skew equals the core tree's, and what remains
is that tree's skew and insertion, which move by about 20 ps from run to run (see *Gated leaves of the packer*). The shift
mode's hold is not repaired by the flow beyond what the functional mode's scan hops get, and it was not checked.
