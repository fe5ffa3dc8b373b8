R05: the converter routed and through its first full sign-off
=============================================================

``make converter-finish THREADS=8`` at commit ``fd37e74`` (flow with the
0.096 um gap between stacked maps and supply connections after every stage),
then ``signoff run signoff/am_converter.toml -j 6``. This is the first level
with a GDS and a whole sign-off run.

Detailed routing ended with no router violation, where the run before the
macro gap left five M4 spacing markers between each map's lowest pin and the
obstruction of the map below::

    5_route: 5 router violations        (before the gap)
    5_route: 0 router violations        (with the gap)

The sign-off run passed 21 checks, among them equivalence, the RTL match,
crossings, corners, parasitics, constraints, exceptions, routing, DRC (no
marker beyond the stock blocks' rules), LVS, grid, power, IR drop and
coverage. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, FF (func)
     - +8.8 ps, +142.0 ps
   * - Hold slack at SS, TT, FF
     - -6.6 ps, -1.6 ps, -1.5 ps (one endpoint)
   * - Clock latency, skew, slew at TT
     - 214 ps, 40 ps, 60.5 ps
   * - Utilization
     - 52.9% of 8,151 um2
   * - Power at the workload, of it macros
     - 11.18 mW, 6.00 mW
   * - Static IR drop
     - 0.52% (3.6 mV), limit 2.0%
   * - Coverage (lines, branches)
     - 96.5%, 93.4%
   * - Mutants (all, control)
     - 24 of 30, 18 of 20

It failed six checks, with these causes:

* ``electrical``: 2,510 pins over the slew limit, worst 99 ns on the SE pins.
  The flow held ``scan_en`` at 0 by the SDC's case analysis during repair, so
  its net of 2,505 loads was never buffered. Two scan inputs also reached
  their first flops without a port buffer, because they drove nothing when
  the ports were buffered and were connected only by the stitching.
* ``slack``: one hold miss of 6.6 ps, from ``scan_in[9]`` to its first flop,
  the same unbuffered port.
* ``clocks``: one flop's clock slew is 60.5 ps at TT against 60 ps.
* ``structure``: ``scan_mode`` is unread in the converter, which has no clock
  gate and no synchronizer.
* ``gatesim``: every run from a random start stopped on the lane FIFO's
  full-push assertion in the slices (simulated as RTL), which checked random
  power-up state before the first reset.
* ``mutants``: 24 of 30 over the converter's modules, two short of the bar;
  the control bar passes.

Fixes, in commits ``aac5384`` and ``0511084``: the flow frees
``scan_en`` and ``scan_mode`` during repair and buffers the scan inputs
after stitching; the converter's clock clusters drop from 20 to 16 sinks; the
FIFO assertion waits for a first reset; ``scan_mode`` is listed as unread in
the converter's configuration. The mutant survivors have not been worked on
yet. ``record`` also failed, because ``runs/signoff.csv`` has no row yet.
