===========================================
Shift-mode hold, scan ports and the supply
===========================================

Run s1 left four groups open on layout r10: shift-mode hold, unbuffered scan inputs, static drop and one
synchronizer crossing. Layout r11 had also missed the core_clk skew limit by 0.9 ps and the scan_clk insertion
limit by 39 ps. Layouts r12 and r13 take the frozen RTL through the changes below. Both were read by the sign-off
command with ``--only`` for the groups concerned, and by the project's own checks.

Shift-mode hold
===============

The flow repaired hold with the functional constraints only, so the tester's inputs, which count from the mean
scan_clk arrival, reached the lane capture flops up to 63 ps too early. The repair on global routes and the last
repair on extracted wires now time the shift mode beside the functional one, at both corners
(``flow/shift_mode.tcl``). The repair after the clock tree leaves it out, because the scan clock legs are trimmed
only after that repair.

On r12 four rx_data paths of lane 11 were still short in sign-off, where the routed repair had met them with 3 ps to
spare:

.. code-block:: text

   fail hold/shift/SS: -0.009792 ns (at least 0), rx_data[761] to g_lane[11].u_lane.u_write.rx_data_q[35]$_DFF_P_/D;
        4 of 65677 endpoints miss

The repair's shift mode therefore gives the lane input registers 20 ps more hold uncertainty than the constraints.
On r13 every slack item of both modes passes.

Scan ports and scan_clk
=======================

The ports were buffered before the chains were stitched, when seven scan inputs had no load yet. Each chain now
gets a buffer of its own at its scan_in and scan_out pins. The scan_clk port buffer, which the scan clock legs
start from, was shrunk back to BUFx2 by repair in the functional mode, where scan_clk times nothing, and added about
17 ps to every shift-mode arrival. It is now held at BUFx12f, and the scan_clk insertion is that of core_clk.

The tree builder and the evening out after routing aim at 30 ps in place of 40. The core_clk skew came out at
57.2 ps on r13, against 52.1 on r10 and 60.9 on r11, so the bound moved it little. The late pins are still packer
word registers behind their clock gates.

Supply
======

The drop analysis of s1 was replayed on the routed r10 layout with other grids and feed points. Three causes were
found:

* Each bump fed the grid through one 1.6 um square of an M9 strap, where its 16 um pad covers the strap over 16 um.
  With the pads modelled, the drop fell from 10.5% to 6.2%.
* M9 is thin (0.4 ohm a square in sign-off), and with one strap pair every 10.8 um on M8 and M9 the mesh alone
  dropped 4 to 5% between bumps of one rail 70 um apart.
* The lane stores, 8.4 um wide, were crossed by one or two M5 straps and took their supply through a few single
  cuts, which added several millivolts at the west stores.

.. list-table:: Static drop replayed on r10 (worst of the two rails)
   :header-rows: 1

   * - Grid and feed points
     - Drop
   * - s1 as run: 1.6 um points, straps every 10.8 um
     - 10.5%
   * - pads modelled
     - 6.2%
   * - pads, M8 and M9 every 5.4 um, bumps of one rail 70 um apart
     - 3.9%
   * - the same, lane store straps every 1.08 um
     - 3.4%
   * - the same, bumps of one rail 50 um apart
     - 2.3%
   * - pads, M8 and M9 every 5.4 um, bumps 50 um apart, lane store straps unchanged
     - 2.6%

The grid now has a strap pair every 5.4 um on M8 and M9, the densest that the spacing of wide straps allows, and
the lane stores have M5 straps every 1.08 um. The bumps stand on a 35 um checkerboard of VDD and VSS, so that
bumps of one rail are 50 um apart, and ``scripts/bump_map.py`` writes the points under each pad into
``signoff/bumps.toml``. On r12 sign-off read 2.03% on VDD and 2.11% on VSS.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
     - r13
   * - setup, func SS (sign-off)
     - 
     - +57.1 ps
     - +55.9 ps
   * - hold, worst of both modes and corners (sign-off)
     - 
     - -9.8 ps (shift)
     - +7.3 ps
   * - core_clk skew, SS
     - 60.9 ps
     - 58.0 ps
     - 57.2 ps
   * - scan_clk insertion, SS
     - 419.0 ps
     - 357.3 ps
     - 356.5 ps
   * - static drop, VDD and VSS
     - 
     - 2.03%, 2.11%
     - 
   * - Gray pointer spread and launch to capture, worst bus, SS
     - 35.7 ps, 164.8 ps
     - 
     - 72.9 ps, 261.6 ps
   * - area, routed
     - 48,737 um2 (70%)
     - 48,887 um2 (70%)
     - 49,179 um2 (71%)

The shift mode costs cells. r13 has 139,814 cells besides fillers and taps, 27,900 of them hold buffers, against
132,715 and 20,221 on r11, and the routed area grew by 0.9%.

The Gray pointer buses are timed as one clock in shift mode, so the shift-mode repair pads some of their bits for
hold. The worst spread rose from 35.7 to 72.9 ps (lane 6 write pointer), still within the 350 ps limit.

Run r12 was also read by the crossings and routing checks, which passed. r13 was read by the slack and electrical
checks, which passed, and by every own check. The whole run on r13 is recorded in *Whole sign-off run s2*.
