=======================
Whole sign-off run s2
=======================

Run s2 is ``make signoff`` on a clean clone of commit 9740f62, with ``SIGNOFF_JOBS=6`` and
``SIGNOFF_OPTIONS=--record``. It rebuilt the design to GDS, giving layout r13 bit for bit (the same DEF and netlist as
the r13 build in the working tree), then ran the whole sign-off command, both modes at SS, TT and FF with the
workload for power, and then the project's own checks. The command passed, and so did every own check:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 3000 s
   PASS  ir           2 of 2 items passed, 3191 s
   PASS  drc          3 of 3 items passed, 3858 s
   PASS  routing      6 of 6 items passed, 5822 s
   PASS  clocks       61 of 61 items passed, 5942 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dalkeith_ibuf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   ...
   own checks: all passed

The 27 checks that passed are size, placement, structure, design, equiv, lvs, bench, crossings, coverage, grid,
power, electrical, parasitics, slack, corners, ir, macros, gatesim, rtl, drc, mutants, routing, constrained,
clocks, exceptions, sdc and goals. The lock check had no locked limits to compare in the clone's folder; it passes
in the project's own checkout, where ``make test`` runs it. The whole run took 99 minutes after the 7 minutes of the
flow.

.. list-table:: Worst slack of run s2 (ns)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +0.0559
     - +0.1895
     - +0.0163
     - +0.0073
   * - shift
     - +4.5705
     - +4.7263
     - +0.0163
     - +0.0073

.. list-table:: Other figures of run s2
   :header-rows: 1

   * - Figure
     - Value
   * - static drop, VDD and VSS
     - 2.04%, 2.20% (13.9 mV)
   * - power with the workload
     - 220.2 mW
   * - clock latency, skew and port skew (sign-off's own measure)
     - 299.7 ps, 53.0 ps, 17.6 ps
   * - clock pin slew at the typical corner
     - 44.0 ps
   * - router markers, DRC markers judged
     - 0, 0
   * - placed cells, utilization
     - 139,814, 70.5%
   * - coverage, lines and branches
     - 99.5%, 98.8%
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
   * - line rate, lossless drops
     - 100%, 0

The own checks read the same layout: core_clk skew 57.2 ps and insertion 356.7 ps at SS, scan_clk 57.2 ps and
356.5 ps in shift mode, the worst Gray pointer spread 72.9 ps, the latency bound 10 cycles, SLVT 4.0% of the cells,
every scan chain shifting as predicted and no control output unknown after reset. The skew margin is 2.8 ps.

The drc check ran its deck on 146 of the die's 726 windows, as the command draws them, and left 141,627 markers of
16 rules that stock blocks break too unjudged. The macros have typical timing views only, so the paths that touch
them are estimates.
