=================
Whole run w7 (k7)
=================

Run w7 was the whole sign-off run of layout k7. A clean clone of commit 10b046b, whose sibling folder holds the
locked limits, rebuilt k7 from an empty build folder with ``make gds``, and its DEF and netlist equal those of the
working tree bit for bit. ``signoff run signoff/dalkeith_ibuf.toml -j 10 --record --out build/signoff/w7`` passed
every check that it reached in 25 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  bench        32 of 32 items passed, 118 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  coverage     8 of 8 items passed, 223 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  crossings    8 of 8 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 568 s
   PASS  macros       15 of 15 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 895 s
   PASS  electrical   13 of 13 items passed, 1004 s
   PASS  parasitics   3 of 3 items passed, 1008 s
   PASS  corners      11 of 11 items passed, 1014 s
   PASS  slack        39 of 39 items passed, 1015 s
   PASS  power        20 of 20 items passed, 1038 s
   PASS  rtl          7 of 7 items passed, 1221 s
   PASS  ir           2 of 2 items passed, 1359 s
   PASS  drc          3 of 3 items passed, 1369 s
   PASS  mutants      2 of 2 items passed, 1514 s

It was stopped during the routing check, so routing, clocks, constrained, goals and record did not run, and it wrote
no figures. k7 has 116,898 standard cells besides fillers and taps, counted from its DEF as the sign-off's placement
figure counted m5's 113,229, so the goal of at most 116,000 placed cells would have failed (runs/build22.rst,
section Hold buffers). The mutant check drew the same mutants as release 2.1 but for one, and caught 26 of 30 and
18 of 20 with the same survivors (runs/mutant_survivors.rst, section Release 2.2).
