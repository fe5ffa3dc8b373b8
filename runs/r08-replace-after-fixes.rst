R08: slice and top placed again after the first sign-off fixes
===============================================================

``make top-place THREADS=8`` at commit ``e68f1fe``, which also places the
slice again and writes both partitions' abstracts from their placements.
The changes since R02 and R03 are those of R05 and R07: free scan controls
during repair, buffers on the scan inputs after stitching, 94 ps outside for
the scan ports in func mode, and the status pulses (``event_admitted``,
``event_refused``, ``trailer_sent``) crossing to the north band in two
register stages.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Overflow
   * - ``am_slice``
     - -3.8
     - -3.8
     - -14.2 (before the tree)
     - 51.6%
     - 0
   * - ``am_top``
     - -6.7
     - -12.1
     - +13.9
     - 87.0% with the partitions
     - 0

Both are within the 47 ps allowed at this stage. The top's worst path now
ends at the road output stage's valid registers; the 90 ps miss into
``u_admit.event_refused`` that a run between R03b and this one showed is
gone with the two-stage crossing::

    u_road_merge.u_output.main_valid$_SDFFE_PN0P_/D   889.8  896.6   -6.7 (VIOLATED)
    u_road_merge.u_output.spare_valid$_SDFFE_PP0P_/D  890.1  895.4   -5.3 (VIOLATED)

The top reads abstracts taken from placed partitions with ideal clocks, so
its figures are estimates until the partitions are routed.
