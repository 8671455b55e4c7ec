=================
Whole run w5 (m4)
=================

Run w5 is a whole sign-off run on layout m4, on a clean clone of commit 9cc4a69 beside the locked limits, after
``make gds`` there had rebuilt m4's DEF and netlist bit for bit. It ran ``signoff run signoff/dalkeith_ibuf.toml -j 8
--record --out build/signoff/w5``, to renew runs/signoff.csv for the new layout ahead of the release run, since a
release run compares its figures with the record and may not write it. A release run started on the same clone
before it was stopped after 28 minutes, with every check that had ended passed, since its record check would have
failed on the new figures. w5 was stopped after 46 minutes, once its slack check
had failed, before the routing, exceptions, clocks, constrained, sdc, goals and record checks had ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  placement    4 of 4 items passed, 178 s
   PASS  bench        32 of 32 items passed, 205 s
   PASS  coverage     8 of 8 items passed, 262 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 425 s
   PASS  crossings    8 of 8 items passed, 491 s
   PASS  lvs          7 of 7 items passed, 1373 s
   PASS  macros       15 of 15 items passed, 1584 s
   PASS  power        20 of 20 items passed, 1678 s
   PASS  rtl          7 of 7 items passed, 1798 s
   PASS  parasitics   3 of 3 items passed, 1860 s
   PASS  electrical   13 of 13 items passed, 1861 s
   FAIL  slack        38 of 39 items passed, 1871 s
           fail hold/shift/SS: -0.00236 ns (at least 0), hwrite to u_ahb.phase_write$_DFFE_PP_/D; 1 of 65991 endpoints miss, by 0.00236 ns in all
   PASS  corners      11 of 11 items passed, 1872 s
   PASS  gatesim      24 of 24 items passed, 1883 s
   PASS  ir           2 of 2 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2566 s
   PASS  mutants      2 of 2 items passed, 2759 s

The miss is a tester input in shift mode. The input delay counts from the mean scan_clk arrival, here a link slot
register at 272.2 ps with the early derate, and the slave's phase_write register is clocked through its scan leg at
319.1 ps, so the 57.7 ps of input path fell 2.4 ps short. The routed repair had met it with 3 ps to spare on its own
reading of the constraints, taken before the clock trim; layout m5 gives the slave's input registers the extra hold
uncertainty that the lane inputs have (runs/build21.rst). The mutant check drew as on release 2.0 and caught 26 of 30
and 18 of 20, with the same survivors (0, 3, 20, 30; control 102, 109). Nothing else failed, and the checks that had
not ended were not judged on m4.
