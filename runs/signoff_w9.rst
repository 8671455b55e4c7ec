==================
Whole run w9 (k11)
==================

Run w9 is the whole sign-off run of layout k11, the layout of release 2.2's build. A clean clone of commit
e84b064, whose sibling folder holds the locked limits, rebuilt k11 from an empty build folder with ``make gds``,
and its DEF and netlist equal those of the working tree bit for bit. ``signoff run signoff/dalkeith_ibuf.toml -j 10
--record --out build/signoff/w9`` judged it in 74 minutes and failed on one item of the clocks check:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  slack        39 of 39 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  ir           2 of 2 items passed, 1656 s
   FAIL  clocks       59 of 61 items passed, 4427 s
           fail slew/func/TT: 67.024 ps (at most 60), scan_lockup_3_3/CLK; 1 of 31176 pins over
           fail slew/shift/TT: 67.024 ps (at most 60), scan_lockup_3_3/CLK; 1 of 31176 pins over
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dalkeith_ibuf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The trim fed scan_lockup_3_3 from clknet_2_0__f__034607_, a branch above its leaf in lane
15's tree, whose routed wire to the latch leaves its clock pin 67.0 ps of slew at TT. The trim measures arrival and
not slew after a move. The item stands in signoff/pending, and k11 is not signed off.

.. list-table:: Worst slack of run w9 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0337
     - +0.1338
     - +0.1833
     - +0.0316
     - +0.0192
     - +0.0106
   * - shift
     - +4.3329
     - +4.5401
     - +4.6546
     - +0.0316
     - +0.0192
     - +0.0106

.. list-table::
   :header-rows: 1

   * - Figure
     - k11 (w9)
     - m5 (w6)
   * - power on the workload run, SS
     - 109.2 mW (macros 83.6, clock 9.4, leakage 5.2)
     - 109.1 mW
   * - placed cells, cell area
     - 115,798, 19,582 um2
     - 113,229, 19,206 um2
   * - synthesized cells (sign-off size check)
     - 90,495
     - 91,629
   * - static IR drop
     - VDD 1.27%, VSS 1.39%
     - VDD 1.64%, VSS 1.69%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - clock_skew_ns (no item judges it)
     - 52.1 ps, scan_clk in shift mode at FF
     - 61.5 ps, scan_clk in shift mode at SS

The bench's twelve runs passed, coverage is 99.8% of lines and 99.4% of branches, and the mutant check caught 26 of
30 and 18 of 20 with release 2.1's survivors (runs/mutant_survivors.rst, section Release 2.2). The sign-off's clock
figure on k11 lies between u_ahb.hrdata[13] (174.0 ps) and a packer word register of port 2 (226.0 ps) at FF.

Own checks
==========

On the same clone, ``make own-checks`` passed, with the clock check on OpenROAD's extraction: core_clk 307.3 to
361.5 ps (54.3 ps, 50.3 ps midway) at SS and 46.0 ps at FF, scan_clk 54.3 ps at SS and 57.2 ps at FF (52.1 ps
midway), SLVT 3.68% of 115,798 cells, every chain shifting as predicted. ``make handoff`` found the outline and all
1,916 pins with their 2,034 shapes equal to release 1.0's pin list, and ``make check-cases`` saw each of its 18
cases fail or refuse as expected, clock_late_fall among them. w9 wrote k11's figures to runs/signoff.csv.
