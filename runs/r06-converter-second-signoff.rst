R06: the converter's second sign-off
====================================

``make converter-finish THREADS=8`` at commit ``e68f1fe``, then ``signoff
run signoff/am_converter.toml -j 8``. The flow now frees the scan controls
during repair and buffers the scan inputs after stitching, the clock clusters
hold 16 sinks, the FIFO assertion waits for a first reset and ``scan_mode``
is listed as unread (R05 gives the causes).

26 checks passed, against 21 in R05. The four timing and structure checks
that failed there now pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Setup slack at SS, FF (func)
     - +8.8 ps, +142.0 ps
     - +2.4 ps, +135.9 ps
   * - Hold slack at SS, FF (func)
     - -6.6 ps, -1.5 ps
     - +42.0 ps, +12.3 ps
   * - Pins over the slew limit
     - 2,510 (99 ns on SE)
     - 0
   * - Clock slew at TT, skew
     - 60.5 ps, 40 ps
     - 57.7 ps, 47 ps
   * - Utilization
     - 52.9%
     - 53.0%
   * - Power, of it macros
     - 11.18 mW, 6.00 mW
     - 11.33 mW, 6.00 mW
   * - Static IR drop (limit 2.0%)
     - 0.52%
     - 0.47% (3.3 mV)
   * - Gate-level runs
     - 0 of 14
     - 14 of 14
   * - Mutants (all, control)
     - 24 of 30, 18 of 20
     - 24 of 30, 18 of 20

Still failing: ``mutants`` (24 of 30 against 26) and ``record``, since
``runs/signoff.csv`` had no row. A run with ``--record`` on the same
database then wrote the figures to ``runs/signoff.csv``, with the same
verdicts otherwise. The survivors are listed in
``signoff/pending``; several sit behind decoding that the top already does,
so no port reaches them, and one is an end-word number bit of a layer whose
tag no slice reads. These have not been worked on yet.

Power and IR drop use the SRAM views without power tables, so each map counts
at exactly the specification's 1 mW and the figures are estimates. The
converter's utilization is below the specification's 56%, because its
outline is still the plan's estimate; it is fixed at RTL freeze.
