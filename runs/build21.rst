======================================================
Release 2.1's build: macro clock pins and gated groups
======================================================

Release 2.1 is a new build of release 2.0's flow on the RTL with four faults mended (the lane overflow flag in
lane reset, the lock past a lowered MARKER_SPACING, the marker period counted by the port, and the AHB crossing
registers' load under hresetn). Its runs are m1 to m5, each from the stage that changed, at eight threads (seven
for m2 and m2b, which ran side by side). Clock figures are those of ``make check-clock-tree``, which from this
build counts the macro clock pins in their domain, at SS in the functional mode unless a column says otherwise.

Macro clock pins
================

Until this build the clock tree check counted each macro clock pin in a column of its own and left it out of the
skew, the insertion and the verdict. On release 2.0's layout n16, rebuilt by ``make gds`` at commit c162972, the
new check misses in both modes at both corners::

    | core_clk  |     27240 |   297.7 |   415.3 |   117.7 |   142.2 |   30.0 | 28, 297.7 to 415.3  | miss
    | core_clk  |     27240 |   188.4 |   269.5 |    81.1 |    72.3 |   18.3 | 28, 188.4 to 269.5  | miss   (FF)
    | scan_clk  |     31108 |   295.1 |   412.8 |   117.7 |   142.2 |   28.8 | 44, 295.1 to 412.8  | miss
    | scan_clk  |     31108 |   183.0 |   267.5 |    84.4 |    72.3 |   17.6 | 44, 183.0 to 267.5  | miss   (FF)

The registers of core_clk lay between 306.4 and 360.6 ps. The banks' macro pins came at 350.5 to 415.3 ps with
141 ps of slew: each bank's two fakeram7_256x256 clock pins load 50 fF on one three-fold clock gate, which took 92
to 97 ps. The lane stores' read clock gates took 55 to 58 ps for one 25 fF pin. The branches had been chosen for a
gate delay of 30 ps and a lead of 40 ps on placement estimates, and some gates found no branch near the target
within reach: lane 0's read clock gate was fed at 361.9 ps for a target of 286.8, bank 0's at 372.2.

An eight-fold gate (ICGx8DC) takes 36 ps for one pin and 48 ps for two, with 29 and 57 ps of slew (swapped in a
session on n16's routed wires). flow/macro_taps.tcl now measures, after the tree, each macro clock driver with its
own delay and its wire, and feeds it from the branch that brings its pins to the tree's median less 10 ps, in four
rounds that keep the best branch measured. The lane stores' write clock buffers, which count only in shift mode,
aim 5 ps after their lane tree's median.

Gated groups
============

With the macros in place, each routed layout still left a few gated groups outside the window: packer word gates
(ICGx1 and ICGx2 driving root nets of up to 170 um) 30 to 55 ps after the median, and one link slot gate 25 ps
before it. The placement estimate at the tree had them within range, as in release 2.0's build. On m2 the latest
path ran through a two-fold gate with 85 ps of slew::

     4    8.1   13.3   19.0  900.1 ^ clkbuf_leaf_39__034364_/Y (BUFx12f_ASAP7_75t_SL)
     5   13.2   85.2   45.1  945.2 ^ g_port[0].u_port.u_packer.g_cell[0].g_word[7].u_gate_word.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     1   16.6   22.2   37.8  983.0 ^ clkbuf_split_routed_1/Y (BUFx24_ASAP7_75t_SL)
     5    4.8   17.2   44.2 1027.2 ^ clkbuf_leaf_0__034495_/Y (BUFx8_ASAP7_75t_SL)

flow/clock_trim.tcl, which the route repair calls in two rounds on wires extracted for the timer, gives a group
whose latest register lies more than 25 ps after the median the strongest gate, and then feeds it from the branch
above or from a nearby branch that keeps its earliest register in the window; an early group gets buffers ahead of
its gate. Only the changed nets are routed again. On m4 it made 10 changes: seven gates to ICGx8DC, two gates fed
from earlier branches, and two buffers ahead of the link slot gate of bank 2.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk at SS (ps), macros
     - core_clk at FF
     - scan_clk at SS / FF
   * - m1
     - the new RTL, eight-fold macro gates, macro taps in two rounds
     - 343.4 to 421.7 (78.4), 343.4 to 394.9
     - 54.8
     - 86.7 / 77.4
   * - m2
     - four rounds, the best branch kept (a new synthesis)
     - 298.2 to 377.6 (79.3), 301.9 to 322.1
     - 51.1
     - 79.3 / 61.1
   * - m2b
     - m2 with BUFx12f and BUFx16f alone in the tree
     - 314.0 to 382.2 (68.2), 314.0 to 342.2
     - 64.5
     - 68.2 / 80.5
   * - m3
     - m2 from routing on, with the trim
     - 301.6 to 363.1 (61.5), 301.9 to 322.1
     - 52.2
     - 61.5 / 66.2
   * - m4
     - m3 from the tree on, write clocks after their median, nearby branches in the trim
     - 299.1 to 346.9 (47.8), 302.0 to 340.8
     - 41.0
     - 47.8 / 51.2

   * - m5
     - m4 from global routing on, every bus slave register that takes a bus input with the lane inputs' hold
       uncertainty
     - 298.1 to 346.4 (48.3), 302.1 to 321.3
     - 40.4
     - 48.3 / 50.7

m1's tree came out 45 ps later than n16's throughout (a median of 379 ps, a 12-level tree against 10), from a
synthesis 155 cells larger whose placement spread the packer words and lane write sides further; m2's synthesis
(the deskew's compare one term shorter) placed like n16. Without BUFx8 (m2b) the tree was no faster at the tree
stage (312 to 326 ps estimated against 297 to 318) and came later once routed, so it was not kept. m4's flow
report gives setup +35.0 ps at SS after the threshold swap and 8,373 hold buffers against n16's 9,674.

The whole run w5 on m4 (runs/signoff_w5.rst) found one hold miss, in shift mode at SS: hwrite to the bus slave's
phase_write register, -2.36 ps, where the routed repair had left 3 ps::

    fail hold/shift/SS: -0.00236 ns (at least 0), hwrite to u_ahb.phase_write$_DFFE_PP_/D; 1 of 65991 endpoints miss

The tester's inputs are timed from the mean scan_clk arrival, which the repair takes when it reads the constraints,
before the clock trim moves a few gated groups, and the slave's phase registers sit about 45 ps after that mean in
shift mode. The repair gave its extra 20 ps of hold uncertainty to the lane input registers and the slave's request
registers only; m5 gives it to every register of the slave that takes a bus input. The global route stage ran again
with it, and every later stage: m5 has the same overflow count on global routes (2,173) and
7,601 hold buffers against n16's 9,674 (runs/m5_hold_buffers.txt). The bank macro inputs take 1,967 against 3,622,
the lane stores' 694 against 350, since their read clocks now come near the median rather than up to 35 ps before
it. Its flow report gives setup +35.0 ps at SS, and the slave's inputs clear hold in shift mode at SS in the flow's
own timing, whose worst endpoints there are scan inputs at +25.6 ps.

m5 came out the same, DEF and netlist bit for bit, at seven threads in the working tree and at eight on the clean
clone of the whole run w6. Not run: the flow at other thread counts, and the trim with other windows.
