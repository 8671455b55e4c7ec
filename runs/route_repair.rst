======================
Timing after the route
======================

Run r3 met setup on extracted wires but missed hold at one scan chain hop between two packer words, whose gated
branches came out 45 ps apart:

.. code-block:: text

   Startpoint: g_port[1].u_port.u_packer.g_cell[0].g_word[6].word_value[21]$_DFF_P_
   Endpoint: g_port[1].u_port.u_packer.g_cell[0].g_word[2].word_value[21]$_DFF_P_ (SI)
   188.2  clock network delay (propagated), launch
   233.5  clock network delay (propagated), capture
   -8.1   slack (VIOLATED)

Hold had been repaired on global routes with a margin of 10 ps, and the routed clock differs from that estimate by
more than the margin where a leaf's wire grew. A hook after detailed routing now evens out the trees on their
routed wires and repairs setup and hold on extracted parasitics, with 3 ps of hold margin, routing what it changes.
It runs in the router's session and took 110 s.

.. list-table::
   :header-rows: 1

   * - Extracted, both corners (ps)
     - r3
     - r5
   * - Worst setup
     - +43.3
     - +43.3
   * - Worst hold
     - -8.1
     - +5.4
   * - Hold buffers added after routing
     - 0
     - 2,543

The tree builder's own evening-out kept the lane trees' rounds and took back its core tree rounds, which made
setup and hold worse, so the core tree's skew is not changed by this step.
