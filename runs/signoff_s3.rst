====================================
Release run s3
====================================

Run s3 is the release run of release 1.0. A clean clone of commit 81a55ad, whose sibling folder holds the locked
limits, rebuilt layout r18 with ``make gds`` (the same DEF as the working tree's r18 build, 5.5 minutes), and then
``signoff run -j 6 --release signoff/dalkeith_ibuf.toml`` judged it in 94 minutes, with the release bars and the
lock compared. ``make own-checks`` ran on the same layout beside it. Both passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 1844 s
   PASS  ir           2 of 2 items passed, 3580 s
   PASS  drc          3 of 3 items passed, 4241 s
   PASS  mutants      2 of 2 items passed, 4506 s
   PASS  routing      6 of 6 items passed, 5651 s
   PASS  clocks       61 of 61 items passed, 5654 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ...
   own checks: all passed

The 29 checks that passed are lock, size, structure, design, crossings, lvs, equiv, electrical, parasitics, slack,
corners, grid, placement, rtl, bench, coverage, power, macros, gatesim, ir, drc, mutants, routing, constrained,
exceptions, clocks, sdc, goals and record. The not applicable ones have nothing to judge: nothing is frozen, the kit
has no antenna rules, no view is listed as rebuilt, no macro is a hardened block and no fault is listed.

A first start of the release on the same clone, with ``--record`` added, was refused before any check ran (releases
compare with the record and may not write it), so runs/signoff.csv had been renewed for cell area and wire length by
a run of the placement and routing checks on r18 (commit 81a55ad holds it).

.. list-table:: Worst slack of run s3 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +0.0575
     - +0.1407
     - +0.1863
     - +0.0198
     - +0.0127
     - +0.0069
   * - shift
     - +4.6016
     - +4.6971
     - +4.7463
     - +0.0162
     - +0.0101
     - +0.0069

.. list-table:: Other figures of run s3
   :header-rows: 1

   * - Figure
     - Value
   * - static drop
     - VDD 2.10%, VSS 2.12% (limit 3%)
   * - power at SS on the workload
     - 220.2 mW, of which 178.9 mW the macros' stated power
   * - coverage
     - 99.5% of lines, 98.8% of branches
   * - mutants caught
     - 27 of 30, 18 of 20 in control logic
   * - cells
     - 99,388 synthesized, 20,275 um2 of cell area, die 72,099 um2
   * - wire
     - 1.333 m

The own checks on the same layout:

.. code-block:: text

   clock tree: every domain within its limits in mode func at corner slow
   clock tree: every domain within its limits in mode shift at corner fast
   gray buses: all 32 within their limits at corner fast
   FIGURE latency_cycles 10
   vt share: SLVT 5.81% of 125384 cells, pass
   xcheck: 64065 samples of the control outputs, 0 unknown, 24 frames out
   scan shift: every chain shifts as predicted
   handoff check: func at slow, 32 port checks within 10 ps
   handoff check: shift at fast, 20 port checks within 10 ps
   own checks: all passed

Not run here: the bench on TT views of the macros (there are none), a DRC of the whole layout rather than the deck's
sampled windows (146 of 726), and a chip-level read of the views beyond the hand-off check.
