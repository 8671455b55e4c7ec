============================
Hand-off views of layout r13
============================

The hand-off views were built from layout r13, the layout signed off in run s2, with
``make handoff HANDOFF_RESULTS=<copy of r13's results> HANDOFF_DIR=build/handoff-dev HANDOFF_LAYOUT=r13 THREADS=4``
and then read back with ``make handoff-check`` and ``make handoff-check-case`` on the same variables. The views
took 1 minute, the check 7.4 minutes (eight flat OpenSTA runs of about 50 s each) and the bad case 16 s.

Hand-off SDC
============

Sign-off times the port budgets from the mean clock arrival at the port registers, through ``at_mean_arrival``,
a procedure of the sign-off installation that an integrator does not have. The hand-off SDC of each mode and
corner is the committed SDC with that procedure evaluated on the routed database and its SPEF. Each port delay is written as a number that
holds the reference register's late arrival for late checks and its early arrival for early checks, which is how
OpenSTA, and so sign-off, reads a reference pin. The router's own timer reads a reference pin on an output the
other way round (early for a late check, with reconvergence credit). A first hand-off SDC followed the router's
reading, and its core outputs came out 48 ps short of sign-off, the spread between the register's early and late
arrival.

.. list-table:: Reference registers of layout r13 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Register nearest the mean arrival
     - Early
     - Late
   * - hclk
     - SS
     - ``u_ahb.request_wdata[12]``
     - 103.04
     - 121.15
   * - hclk
     - FF
     - ``u_ahb.request_wdata[8]``
     - 68.57
     - 79.72
   * - core_clk
     - SS
     - ``g_port[1].u_port.u_packer.g_cell[1].g_word[1].word_value[32]``
     - 274.94
     - 323.25
   * - core_clk
     - FF
     - ``g_port[1].u_port.u_packer.g_cell[1].g_word[3].word_value[25]``
     - 183.23
     - 212.23
   * - scan_clk
     - SS
     - ``u_buffer.g_bank[2].u_cell_bank.read_data[215]``
     - 276.18
     - 323.34
   * - scan_clk
     - FF
     - ``g_port[0].u_port.u_packer.g_cell[0].g_word[6].word_value[54]``
     - 181.00
     - 210.92

The check times the flat block in OpenSTA twice, with the hand-off SDC and with the committed SDC, and finds them
within 2.72 ps at every compared port. The rest comes from ``at_mean_arrival`` itself, whose form for the router
picks a register other than its OpenSTA form does (1.01 ps later at hclk, SS).

Models against the flat block
=============================

Each model was read on a small top with the block's own port names, from the abstract in a floorplan, under the
hand-off SDC of its mode and corner, and its slack from or to each port was held against the flat block's
(netlist, SPEF and hand-off SDC in OpenSTA). The tolerance is 10 ps. Slack is in ps.

================= ===== ======= ============ ======= ============
Port              Check Flat SS Model - flat Flat FF Model - flat
================= ===== ======= ============ ======= ============
rx_data[0]        setup 3203.98 +0.16        3270.86 +0.07
rx_data[0]        hold  418.03  +0.82        391.68  +0.35
rx_data[700]      setup 3214.21 +0.15        3282.32 +0.08
rx_data[700]      hold  417.35  +0.63        379.73  +0.14
rx_data[1055]     setup 3228.26 +0.13        3287.39 +0.08
rx_data[1055]     hold  403.36  +0.66        373.84  +0.19
rx_valid[9]       setup 3155.27 -0.12        3245.93 -0.11
rx_valid[9]       hold  467.32  +0.84        412.93  +0.48
hsel              setup 700.60  -0.18        871.80  -0.12
hsel              hold  68.29   +0.82        28.74   +0.31
haddr[0]          setup 714.14  -0.13        881.85  -0.11
haddr[0]          hold  92.19   -8.36        43.28   -5.02
hwdata[0]         setup 925.07  +0.18        995.69  +0.06
hwdata[0]         hold  55.37   +0.80        19.73   +0.31
hrdata[0]         late  932.50  +0.50        1049.50 +0.09
hrdata[0]         early 192.31  -0.19        99.68   -0.04
hreadyout         late  937.98  +0.56        1053.18 +0.13
hreadyout         early 188.33  0.00         96.99   -0.09
m_axis_tready     setup 54.01   -0.54        189.41  -0.45
m_axis_tready     hold  65.99   -0.97        31.62   -0.72
m_axis_tvalid     late  169.21  +0.38        271.18  -0.07
m_axis_tvalid     early 149.62  -0.01        76.06   -0.15
m_axis_tdata[0]   late  206.60  +0.54        276.91  -0.14
m_axis_tdata[0]   early 128.63  +0.07        70.31   +0.08
m_axis_tdata[511] late  206.02  +0.10        281.51  -0.04
m_axis_tdata[511] early 124.41  -0.18        66.31   -0.08
m_axis_tdest[4]   late  188.39  +0.37        275.04  -0.06
m_axis_tdest[4]   early 141.68  0.00         72.09   +0.02
pause_req[0]      late  207.46  +0.68        318.93  +0.18
pause_req[0]      early 184.23  -0.34        92.88   -0.16
pause_quanta[63]  late  256.81  +0.91        345.77  +0.26
pause_quanta[63]  early 138.16  -0.34        70.01   -0.03
================= ===== ======= ============ ======= ============

In shift mode the 20 checks (scan_in[0], scan_in[12], scan_out[0], scan_out[12] and six other ports against
scan_clk) differ by at most 1.70 ps at SS and 1.09 ps at FF.

The one model difference above 2 ps is the hold from haddr[0], where the model is 8.36 ps short at SS. The model's
writer is the router's timer, and its own flat timing of that path gives 84.02 ps, like the model's 83.83. The
path ends at ``u_ahb.state[1]`` through ``_137989_`` (OA331x1), whose rising A1 to Y arc the router's timer takes
as 15.8 ps where OpenSTA takes 25.4 ps. The model is pessimistic there, so it was left as it is.

The models hold the block's 5% derate in their setup and hold arcs but not in their clock-to-output arcs, which the
top's own derate covers. With the derate of the block instance set to 1.0 on the top, the outputs came out 15.6
to 26.8 ps optimistic. The router's model writer does not count a driving cell into its arcs (a model written with
the driving cells kept was the same file), so dropping them from the model's constraints is harmless here.

A model written without the block's derates (``tests/cases/handoff_underated_model.sdc`` added to the model's
constraints) missed as it should:

.. code-block:: text

   rx_data[0]      setup   rxclk_0   3203.98  3203.98  0.00  3218.68  14.70  miss
   m_axis_tready   setup   core_clk  54.05    54.01   -0.04  79.50    25.49  miss
   handoff check: func at slow, 15 of 32 port checks differ by more than 10 ps

What the abstract leaves out
============================

.. list-table::
   :header-rows: 1

   * - Item
     - In the abstract
   * - outline
     - 328.86 x 219.24 um, the GDS top cell ``dalkeith_ibuf`` has the same box
   * - signal pins
     - 1,914 pin bits in 32 ports, 1,757 of them on M4 (west and east) and 157 on M5 (south), none on M6
   * - supply pins
     - 60 VDD and 60 VSS straps on M9
   * - obstructions
     - M1 to M9 over the whole outline, and the threshold implant layers, so nothing of the chip can cross it
   * - antenna data
     - none, because the ASAP7 LEFs carry no antenna rules or areas, so a chip antenna check sees no gate area
       behind the inputs and no diffusion behind the outputs
   * - macro paths
     - the macros have typical-only views, so arcs through them are estimates in the models as in the flat
       timing
   * - exceptions
     - exceptions that name a ``-to`` or ``-through`` point do not enter the models, such as the bound on the scan
       outputs in the functional mode

Not checked
===========

OpenSTA passes no rising edge through a clock gate whose SE is held high, so in a flat shift run at SS it leaves
17 scan inputs, 16 scan outputs and the egress data ports without a timed path. The shift models carry arcs for
them, from the router's timer, and sign-off times them, but they were not compared. The DEF and the database are
copies of r13's and were not read again, and the GDS was read only for its top cell and box. No route was tried
on the top, and there are no views at TT.

Views of layout r18
===================

The release clone of commit 81a55ad rebuilt r18 and ran ``make own-checks``, which builds the views with ``make
handoff`` and reads them back with ``make handoff-check``. Every compared port stayed within the 10 ps tolerance:

.. list-table:: Largest differences on r18 (ps)
   :header-rows: 1

   * - Mode and corner
     - Hand-off SDC against sign-off SDC
     - Model against flat
   * - func, SS
     - 1.60
     - 7.99 (hold from haddr[0])
   * - func, FF
     - 0.43
     - 4.59 (hold from haddr[0])
   * - shift, SS
     - 1.33
     - 1.61 (hold from scan_in[12])
   * - shift, FF
     - 2.47
     - 1.01 (hold from scan_in[12])

The abstract is 328.86 x 219.24 um with 1,757 signal pin shapes on M4 and 157 on M5, 60 VDD and 60 VSS straps on M9,
M1 to M9 blocked, and no antenna statement.
