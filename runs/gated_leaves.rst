==========================
Gated leaves of the packer
==========================

Once routed, the core tree missed its skew limit although the tree builder had reported 24 ps. Every late register
was a packer cell word behind its own clock gate:

.. code-block:: text

   | core_clk | 27212 | 297.8 | 376.4 | 78.6 | 28, latest 372.9 | miss | g_port[2]...g_cell[1].g_word[3].word_value[37]/CLK |

   9   33.1   63.1   37.9   clkbuf_leaf_1__034331_/Y (BUFx6f_ASAP7_75t_SL)
              130.2  35.8   g_port[2].u_port.u_packer.g_cell[1].g_word[3].word_value[37]$_DFF_P_/CLK

The 64 flops behind one packer gate are spread over about 100 x 60 um, across a bank channel and a link channel,
because each bit sits near the cell write bus that it feeds. A leaf of nine of them came to 191 um of wire and
130 ps of slew at its farthest flop. Three changes were tried, one at a time:

* Leaf wires estimated as M2 and M3 instead of M5 (r3). The trunks are priced by their own layers, so that value
  serves the leaves alone, and the leaves reach their flops on the lower layers. The latest register came in by
  13 ps and the slew limit was met in the estimate, but skew stayed at 73 ps.
* Copies of the clock gates for groups of their flops (r4). The late word's gate was not copied, skew stayed at
  72 ps and setup fell to -8.7 ps, so it was taken back.
* Leaf clusters of at most 30 um (r6). The late leaf's farthest flop now sits on a leaf of its own, and the routed
  slew at core_clk pins fell from 146 to 72 ps by the tree builder's own count.

.. list-table::
   :header-rows: 1

   * - core_clk, slow corner (ps)
     - r2
     - r3
     - r4
     - r6
   * - Earliest register
     - 297.8
     - 289.7
     - 300.6
     - 303.6
   * - Latest register
     - 376.4
     - 363.0
     - 373.1
     - 360.1
   * - Skew
     - 78.6
     - 73.3
     - 72.5
     - 56.6

The figures are the clock check's, on the extracted layout, with the late derate of the constraints. Fast corner
skew in r6 is 54.9 ps.

The same settings then gave 73.1 ps on the next RTL (r7), 49.6 ps (r8) and 72.6 ps (r9), with the late register
again behind a packer gate or in the link scheduler, so leaves of 30 um alone do not hold the limit. The evening-out
of the trees after routing had always taken its core tree round back, because the round cost setup and hold. In
r10 its rounds are judged by skew instead, and the repair of timing on extracted wires follows it:

.. code-block:: text

   [INFO CTS-0903] Routed: skew of core_clk 112.2 ps, slew 61.7 ps, setup slack 52.8 ps, hold slack 1.1 ps
   [INFO CTS-0905] Round 1 undone: skew of core_clk 97.4 ps, slew 61.7 ps, setup slack 43.9 ps, hold slack -26.9 ps
   [INFO CTS-0904] Round 1 kept: skew of rxclk_0 12.1 ps, slew 24.8 ps, setup slack 572.5 ps, hold slack 9.6 ps

The core round was still taken back (hold, which was met, would have failed), and only the lane trees' rounds were
kept, yet the clock check then read 52.1 ps of core_clk skew at the slow corner and 52.6 ps at the fast one. The
tree builder's own skew figure counts derates and paths, not the spread of register arrivals, so it does not follow
the check. Because the core figure has moved by 20 ps between runs with the same settings, the margin of r10 (8 ps
to the limit) is thin. A placement that keeps each packer word's flops together was not tried.
