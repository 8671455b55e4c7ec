=====================
Release run s10 (k12)
=====================

Run s10 is the release run of release 2.2 on layout k12. A clean clone of the release commit ceccb6c, whose sibling
folder holds the locked limits, rebuilt k12 with ``make gds`` (its DEF and netlist equal to k12's bit for bit), and
``signoff run signoff/dalkeith_ibuf.toml -j 10 --release --out build/signoff/s10`` judged it in 69 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        32 of 32 items passed, 143 s
   PASS  placement    4 of 4 items passed, 145 s
   PASS  coverage     8 of 8 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  crossings    8 of 8 items passed, 408 s
   PASS  lvs          7 of 7 items passed, 637 s
   PASS  grid         7 of 7 items passed, 857 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   PASS  parasitics   3 of 3 items passed, 1139 s
   PASS  electrical   13 of 13 items passed, 1139 s
   PASS  slack        39 of 39 items passed, 1147 s
   PASS  corners      11 of 11 items passed, 1147 s
   PASS  power        20 of 20 items passed, 1374 s
   PASS  rtl          7 of 7 items passed, 1427 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  macros       15 of 15 items passed, 1542 s
   PASS  ir           2 of 2 items passed, 1663 s
   PASS  mutants      2 of 2 items passed, 1695 s
   PASS  routing      6 of 6 items passed, 3990 s
   PASS  clocks       61 of 61 items passed, 4154 s
   PASS  exceptions   3 of 3 items passed, 4155 s
   PASS  constrained  19 of 19 items passed, 4155 s
   PASS  sdc          37 of 37 items passed, 4157 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. The record check found all 20 figures within 2% of runs/signoff.csv, which the whole run
w10 wrote on the same layout (runs/signoff_w10.rst); the slack, power, area and mutant figures equal w10's. On the
same clone, ``make own-checks``, ``make handoff`` and ``make check-cases`` (18 cases) passed.
