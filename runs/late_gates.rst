============================
Late packer gates, revisited
============================

On r13 the core tree met its skew limit by 2.8 ps (57.2 ps against 60 at the slow corner), with the latest register
behind a packer word gate, so that a small change after release would break the limit first. The gates of the
core tree were read on r13 at the slow corner:

.. code-block:: text

   gate                                        flops  buffers  gate CLK  earliest  latest  gate to centroid  flop spread
   g_port[3]...g_cell[2].g_word[3].u_gate_word    64       15     251.2     341.3   356.7           17.1 um  84 x 98 um
   g_port[3]...g_cell[0].g_word[1].u_gate_word    64       18     222.0     312.4   356.0            1.9 um  84 x 101 um
   g_port[2]...g_cell[1].g_word[3].u_gate_word    64       19     251.2     338.2   353.1           15.3 um  88 x 107 um

Each packer word's 64 flops spread over about 85 x 100 um, across a bank channel, so the tree below the gate is
three buffers deep and takes 90 to 105 ps. The gates stand near the centroid of their flops, and the 30 um leaf
bound holds, so neither placement nor leaf length is the cause. The tree builder allows for less below a gate than
that, and tapped the latest gates 25 to 30 ps later than the others (251 against 220 to 225 ps). The gate copies of
r4 split the flops but left the late gate uncopied, as described in *Gated leaves of the packer*.

flow/gate_taps.tcl now reads every core clock gate after the tree, on placement estimates. A gate whose latest flop
comes more than 8 ps after the median of the core tree is fed from the branch whose arrival, with 0.25 ps/um of
wire, best brings it back, chosen within 40 um as the macro clock buffers are. On r18 six gates moved:

.. code-block:: text

   clock tree: gate g_port\[3\].u_port.u_packer.g_cell\[2\].g_word\[3\].u_gate_word.u_icg latest at 346.3 ps
     against a median of 321.8, fed from clknet_leaf_7__034265_, expected at 223.8 for 219.8
   clock tree: gate g_port\[2\].u_port.u_packer.g_cell\[1\].g_word\[3\].u_gate_word.u_icg latest at 343.9 ps
     against a median of 321.8, fed from clknet_leaf_7__034265_, expected at 224.0 for 217.1

The placement estimate puts these leaves about 10 ps earlier than the routed layout. A threshold of 12 ps (r14,
three gates) gave 45.1 ps of skew, but with r17's routing the latest register moved to a gate that had not been
moved, and skew came back to 52.7 ps. At 6 ps, in a run that also widened the macro branch search (r15), skew rose to
82.4 ps, and that run was taken back as a whole.

.. list-table:: core_clk from the clock report on extracted wires (ps)
   :header-rows: 1

   * - Corner
     - Figure
     - r13
     - r18
   * - SS
     - earliest
     - 299.5 at u_buffer.u_admit.class_drops[17][28]
     - 301.9 at u_buffer.u_admit.class_drops[17][28]
   * - SS
     - latest
     - 356.7 at g_port[3]...g_cell[2].g_word[3].word_value[46]
     - 353.8 at g_port[0]...g_cell[2].g_word[3].word_value[46]
   * - SS
     - skew
     - 57.2
     - 51.9
   * - FF
     - earliest
     - 196.4 at g_port[1]...g_cell[2].g_word[6].word_value[52]
     - 196.1 at the same register
   * - FF
     - latest
     - 236.6 at g_port[0]...g_cell[2].g_word[7].word_value[54]
     - 232.4 at g_port[0]...g_cell[0].g_word[7].word_value[54]
   * - FF
     - skew
     - 40.2
     - 36.3

The margin at the slow corner is now 8.1 ps, and the insertion 353.8 ps against 380. The latest registers are still
packer words, now behind gates that the placement estimate did not show as late. The lasting fix is to keep a
word's flops together, which the cell write buses pull apart, or to let the tree builder know the delay below each
gate; neither was tried in this round.
