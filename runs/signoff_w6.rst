=================
Whole run w6 (m5)
=================

Run w6 is the whole sign-off run of layout m5, the layout of release 2.1's build. A clean clone of commit 76547d9,
whose sibling folder holds the locked limits, rebuilt m5 with ``make gds`` (from global routing on, over m4's
stages) and its DEF and netlist equal those of the working tree bit for bit. ``signoff run
signoff/dalkeith_ibuf.toml -j 10 --record --out build/signoff/w6`` then judged it in 70 minutes and wrote the
figures to runs/signoff.csv, so its record check compared nothing:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 55 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 64 s
   PASS  bench        32 of 32 items passed, 180 s
   PASS  coverage     8 of 8 items passed, 238 s
   PASS  crossings    8 of 8 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 389 s
   PASS  placement    4 of 4 items passed, 484 s
   PASS  grid         7 of 7 items passed, 631 s
   PASS  lvs          7 of 7 items passed, 702 s
   PASS  gatesim      24 of 24 items passed, 933 s
   PASS  macros       15 of 15 items passed, 1023 s
   PASS  parasitics   3 of 3 items passed, 1076 s
   PASS  electrical   13 of 13 items passed, 1076 s
   PASS  slack        39 of 39 items passed, 1098 s
   PASS  corners      11 of 11 items passed, 1102 s
   PASS  power        20 of 20 items passed, 1107 s
   PASS  ir           2 of 2 items passed, 1428 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  rtl          7 of 7 items passed, 1475 s
   PASS  mutants      2 of 2 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 3966 s
   PASS  clocks       61 of 61 items passed, 4159 s
   PASS  constrained  19 of 19 items passed, 4159 s
   PASS  exceptions   3 of 3 items passed, 4159 s
   PASS  sdc          37 of 37 items passed, 4160 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalkeith_ibuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending is empty. The release run s9 on the release commit 3a3e9ce compared its figures with this record
(runs/signoff_s9.rst).

.. list-table:: Worst slack of run w6 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0343
     - +0.1321
     - +0.1797
     - +0.0328
     - +0.0170
     - +0.0042
   * - shift
     - +4.5405
     - +4.6680
     - +4.7406
     - +0.0238
     - +0.0170
     - +0.0042

The worst setup path at SS runs from the core reset synchronizer to port 3's FCS flag; the worst hold at FF is a
packer word register to another. The shift-mode hold at SS, which failed on m4 at the bus slave's phase_write, is
+23.8 ps, at a scan input.

Function and figures
====================

The bench's twelve runs passed on the RTL in 34.3 s of simulation together, and the gate-level runs (four of each run
on each of the synthesized and the routed netlist) passed. Coverage is 99.8% of lines (1,561 of 1,564) and 99.4% of
branches (619 of 623); the lines left are the AHB slave's ERROR response to an access in its PENDING state during a
core reset. The mutant check caught 26 of 30 and 18 of 20, with the survivors of release 2.0
(runs/mutant_survivors.rst, section Release 2.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - m5 (w6)
     - n16 (s8)
   * - power on the workload run, SS
     - 109.1 mW (macros 83.6, clock 9.5, leakage 5.2)
     - 108.0 mW
   * - placed cells, cell area
     - 113,229, 19,206 um2
     - 113,619, 19,221 um2
   * - synthesized cells (sign-off size check)
     - 91,629
     - 90,171
   * - static IR drop
     - VDD 1.64%, VSS 1.69%
     - VDD 1.42%, VSS 1.13%
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The sign-off clocks check judges slew, propagation and port skew, all passed, and gives a figure clock_skew_ns of
61.5 ps that no item holds to a limit; the domain skew and insertion limits are the project's own clock check, which
gives core_clk 48.3 ps and 346.4 ps at SS with the macro clock pins (runs/m5_clock_tree.txt). How the sign-off
figure is formed was not analysed.

Own checks
==========

On the same clone, ``make handoff`` found the outline and all 1,916 pins with their 2,034 shapes equal to release
1.0's pin list, ``make own-checks`` passed every check (clock trees in both modes at both corners, Gray pointers,
latency 10 cycles, SLVT 4.03% of 113,229 cells, leakage, X propagation, scan shift of 32 chains, the hand-off
views, loss watch, drop saturation, link depth, handoff watch and the AHB reset skew), and ``make check-cases`` saw
each of its 17 checks miss or refuse on its bad input.
