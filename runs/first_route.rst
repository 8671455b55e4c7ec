===============
The first route
===============

The first detailed route (run r1) converged in 28 s to 50 markers, every one of them a spacing between the VDD and
VSS straps of the power grid:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:VSS
       bbox = (4.9600, 2.1510) - (5.5040, 217.0890) on Layer M9
   [WARNING DRT-9910] 50 violations are left after 9 rounds; this layout does not close.

The straps on M8 and M9 are 1.6 um wide with 0.544 um between VDD and VSS. The kit's spacing table asks 1.0 um
between wires of 1 um and more over a parallel run of 1.8 um, which the grid generator does not check. The spacing
is now 1.0 um. The VSS straps keep their place and the VDD straps move 0.456 um east, so the feed points of the
sign-off configuration still lie on them.

The global route of that run ended with 1,792 tracks of overflow, 1,545 of them on M6, where the horizontal buses
cross the north bank row over the macros (tightest gcell at 156, 148 um, 109% of capacity, 0.5% of the die over
100%). Detailed routing cleared it in its first rounds, so it was started despite the overflow, and it has done so
in every later run.

.. list-table::
   :header-rows: 1

   * - 
     - r1
     - r2
   * - Router markers
     - 50 (supply spacing)
     - 0
   * - Global route overflow
     - 1,792
     - 2,363
   * - Setup WNS, slow (ps)
     - 
     - +1.6
   * - Hold WNS, fast (ps)
     - 
     - -3.1

Run r2 also showed 294 supply pins open on the cells that the clock scripts create (macro clock buffers, scan clock
legs and trims), because the global connection was not run again after them. It now runs at the end of each of
those steps, and the route check counts open supply pins.
