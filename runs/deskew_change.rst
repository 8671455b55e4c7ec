=================
Deskew change
=================

Run r11 is the first layout of the frozen RTL (commit e4f286b), built by the CI targets from a clean clone with an
empty build folder. The only RTL change since r10 is the deskew rule that drops alignment when a lane presents an
ordinary block where its marker is due, and the scan stitch now keeps the middle stage of the Gray synchronizers away
from lockup latches, which the crossing check of sign-off run s1 had failed on.

Routing, timing and equivalence held, but the core clock tree lost its margin:

.. code-block:: text

   | core_clk  |     27212 |         306.6 |       367.5 |      60.9 | 28, latest 376.8       | miss   | g_port[0].u_port.u_packer.g_cell[0].g_word[3].word_value[25]$_DFF_P_/CLK |
   | scan_clk  |     31080 |         358.1 |       419.0 |      60.9 | 28, latest 428.2       | miss   | g_port[0].u_port.u_packer.g_cell[0].g_word[3].word_value[25]$_DFF_P_/CLK |

The latest register is again a packer cell word behind its own clock gate, as in the runs of *Gated leaves of the
packer*. The same settings gave 49.6 to 72.6 ps of core skew over r7 to r10, so the 52.1 ps of r10 was not a margin
that a small netlist change keeps. The scan_clk legs are trimmed to arrive 15 ps ahead of the core tree as it stood
on global routes; the core tree then came out later after routing, and the scan path to the packer words reads
419 ps against 380.

.. list-table::
   :header-rows: 1

   * - 
     - r10
     - r11
   * - Setup WNS, slow (ps)
     - +52.8
     - +43.8
   * - Hold WNS, fast (ps)
     - +8.7
     - +8.4
   * - core_clk skew, slow / fast (ps)
     - 52.1 / 52.6
     - 60.9 / 60.3
   * - scan_clk insertion, slow (ps)
     - 373.3
     - 419.0
   * - Gray spread, worst (ps)
     - 33.4
     - 35.7
   * - SLVT share
     - 5.2%
     - 7.5%

The next fix is structural rather than another round of settings: keep each packer word's flops together in
placement so that a gated word leaf stays short, and trim the scan legs on routed wires. Both misses stand in
signoff/pending. Sign-off has not been run on r11.
