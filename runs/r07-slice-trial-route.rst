R07: first detailed route of the slice
======================================

``make slice-route THREADS=8`` at commit ``7cbfd0a``, as a trial of the
routing stage on the full slice (32 SRAMs, 33,184 cells after the clock tree
and hold repair, taps included). Detailed routing took 50 minutes on 8
threads, and 310,559 um of wire.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
   * - Placement
     - -1.9
     - -1.9
     - -14.5 (before repair)
     - 51.5%
   * - Clock tree and hold repair
     - -0.4
     - -0.5
     - +9.9
     - 52.8%
   * - Global route, after repair
     - +2.5
     - 0.0
     - +19.6
     -

Global routing left no overflow, and detailed routing ended with no router
violation::

    5_route: 0 router violations

Before this run the clock tree stage missed by 57 ps on ``scan_out[19]``: the
placement-ordered chain 19 ends at the configuration registers at the north
end, and its port is on the south edge. The scan ports carry no function in
func mode, so that mode's budget for them was relaxed (commit ``7cbfd0a``,
later 94 ps outside in ``0511084``), and the miss went away.

This route is a trial. Its database was not taken on to fill and GDS,
because the flow changed after it (free scan controls during repair, scan
input buffers), and the slice has been placed again from those scripts
(R08). The slice has not been through sign-off yet. The trial shows that the
lane channels route at this utilization on M1 to M6.
