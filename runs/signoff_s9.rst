===================
Release run s9 (m5)
===================

Run s9 is the release run of release 2.1 on layout m5. A clean clone of the release commit 3a3e9ce, whose sibling
folder holds the locked limits, rebuilt m5 with ``make gds`` (its DEF equal to m5's bit for bit), and ``signoff run
signoff/dalkeith_ibuf.toml -j 12 --release`` judged it in 63 minutes:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        32 of 32 items passed, 138 s
   PASS  coverage     8 of 8 items passed, 227 s
   PASS  crossings    8 of 8 items passed, 313 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  placement    4 of 4 items passed, 516 s
   PASS  grid         7 of 7 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  macros       15 of 15 items passed, 854 s
   PASS  parasitics   3 of 3 items passed, 982 s
   PASS  electrical   13 of 13 items passed, 982 s
   PASS  slack        39 of 39 items passed, 986 s
   PASS  corners      11 of 11 items passed, 986 s
   PASS  power        20 of 20 items passed, 1019 s
   PASS  rtl          7 of 7 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1242 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  routing      6 of 6 items passed, 3636 s
   PASS  clocks       61 of 61 items passed, 3761 s
   PASS  constrained  19 of 19 items passed, 3762 s
   PASS  exceptions   3 of 3 items passed, 3762 s
   PASS  sdc          37 of 37 items passed, 3763 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. The record check found all 20 figures within 2% of runs/signoff.csv, which the whole run
w6 wrote on the same layout (runs/signoff_w6.rst); the slack, power, area and mutant figures equal w6's. The
project's own checks, make handoff and make check-cases ran on w6's clone of the same layout and passed there; they
were not repeated on this clone.
