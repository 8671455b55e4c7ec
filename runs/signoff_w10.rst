===================
Whole run w10 (k12)
===================

Run w10 is the whole sign-off run of layout k12, the layout of release 2.2's build. A clean clone of commit
218a467, whose sibling folder holds the locked limits, rebuilt k12 from an empty build folder with ``make gds`` in
8.5 minutes, and its DEF and netlist equal those of the working tree bit for bit. ``signoff run
signoff/dalkeith_ibuf.toml -j 10 --record --out build/signoff/w10`` judged it in 75 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  structure    7 of 7 items passed, 77 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 171 s
   PASS  bench        32 of 32 items passed, 175 s
   PASS  coverage     8 of 8 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  crossings    8 of 8 items passed, 437 s
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  grid         7 of 7 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1032 s
   PASS  parasitics   3 of 3 items passed, 1036 s
   PASS  electrical   13 of 13 items passed, 1036 s
   PASS  corners      11 of 11 items passed, 1046 s
   PASS  slack        39 of 39 items passed, 1046 s
   PASS  macros       15 of 15 items passed, 1257 s
   PASS  rtl          7 of 7 items passed, 1365 s
   PASS  power        20 of 20 items passed, 1514 s
   PASS  drc          3 of 3 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 1869 s
   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  routing      6 of 6 items passed, 4372 s
   PASS  exceptions   3 of 3 items passed, 4489 s
   PASS  clocks       61 of 61 items passed, 4490 s
   PASS  constrained  19 of 19 items passed, 4490 s
   PASS  sdc          37 of 37 items passed, 4491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalkeith_ibuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list was empty. The item that failed in run w9 passes: the worst clock pin slew at TT is 37.7 ps, at
scan_lockup_0_3/CLK, in both modes, and no pin of 31,176 is over 60 ps. scan_lockup_3_3, which k11 fed from the far
end of lane 15's upper branch (67.0 ps), has a buffer of its own on k12.

.. list-table:: Worst slack of run w10 (ns)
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
     - +0.1354
     - +0.1827
     - +0.0316
     - +0.0191
     - +0.0094
   * - shift
     - +4.3343
     - +4.5413
     - +4.6554
     - +0.0316
     - +0.0191
     - +0.0094

.. list-table::
   :header-rows: 1

   * - Figure
     - k12 (w10)
     - k11 (w9)
   * - power on the workload run, SS
     - 109.2 mW (macros 83.6, clock 9.4, leakage 5.2)
     - 109.2 mW
   * - placed cells, cell area
     - 115,799, 19,580 um2
     - 115,798, 19,582 um2
   * - synthesized cells (sign-off size check)
     - 90,495
     - 90,495
   * - static IR drop
     - VDD 1.27%, VSS 1.39%
     - VDD 1.27%, VSS 1.39%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - clock slew, TT
     - 37.7 ps
     - 67.0 ps, a miss
   * - clock_skew_ns (no item judges it)
     - 52.0 ps
     - 52.1 ps

The bench's twelve runs passed, coverage is 99.8% of lines and 99.4% of branches, and the mutant check caught 26 of
30 and 18 of 20 with release 2.1's survivors, 0, 3, 20 and 29, and control survivors 102 and 109
(runs/mutant_survivors.rst, section Release 2.2).

Own checks
==========

On the same clone, ``make own-checks`` passed, with the clock check on OpenROAD's extraction: core_clk 307.3 to
361.5 ps (54.2 ps, 50.2 ps midway) at SS and 46.0 ps at FF, scan_clk 54.2 ps at SS and 57.2 ps at FF (52.1 ps
midway), SLVT 3.68% of 115,799 cells, every chain shifting as predicted. ``make handoff`` found the outline and all
1,916 pins with their 2,034 shapes equal to release 1.0's pin list, and ``make check-cases`` saw each of its 18
cases fail or refuse as expected. w10 wrote k12's figures to runs/signoff.csv.
