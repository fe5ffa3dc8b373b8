R02: partition placement
========================

``make slice-place converter-place`` at commit ``b255c55`` (THREADS=8),
from the scan netlists of R01. Timing is at SS with the specification's
uncertainty, 5% derates and 10% on the SRAMs, with parasitics estimated from
the placement and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um2)
     - Cells and taps (um2)
     - Macros (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``am_slice``
     - 41,552
     - 3,432
     - 17,977
     - 51.5%
     - -8.3
     - -8.3
     - -14.7
   * - ``am_converter``
     - 8,151
     - 1,966
     - 2,107
     - 50.0%
     - +1.8
     - 0.0
     - -10.1

.. image:: ../doc/images/am_slice_place.png
   :width: 40%

The slice follows the plan's floorplan: each lane is a column with its two
banks (FN) on the west and its six bitmaps (N) on the east, and bitmap k of
every lane at one height. Cells gather in the lane channels and at the south
end, where the fill logic with its 768 row flags and the drain sit. The row
flags of the swept buffer go to all four lanes, which pulls lane logic toward
the middle lanes, and the outer lanes' channels stay sparse.

Both levels are within the 47 ps (5% of the period) that this stage allows.
The negative hold figures are before the clock tree and hold repair. The
converter's utilization is below its 56% because its logic came out at about
60% of the planned cell count. Its outline, like the slice's, is fixed from
the trial run after clock tree synthesis and hold repair, at RTL freeze.

Not checked at this stage: clock skew and latency, routing congestion beyond
the placer's estimate, and the FF corner.
