R20: slew at the partitions' pins, and a design-rule repair stage
==================================================================

Cause
-----

The flat timing miss of R19 (func setup at SS -163.2 ps on ``cfg_wdata[12]``
into slice 3) was read again on the ECO database of R19 with the top's own
timer (the top's sign-off session, its Liberty views and SPEF)::

    place3800/Y (BUFx6f)      cap 76.9 fF  slew   69.5 ps
    u_slice3/cfg_wdata[12]                 slew 1153.5 ps  wire delay 384.0 ps

The net runs about 330 um along the north channel from ``place3800`` to the
pins of slices 2 and 3, and the slice's first cell on it, a hold buffer,
sits 4 um inside the pin (``build/am_slice/6_final.odb``). The slew at the
pin is the top's own wire, not a chain inside the slice, as R19's record
had it. The top's sign-off saw the same 1.15 ns but judged nothing there:
the partitions' Liberty views, written by ``write_timing_model``, carry no
``max_transition`` on their input pins, and the top's SDC sets none, so
neither design repair nor sign-off's ``electrical`` check held those pins to
a limit. With ``set_max_transition 320`` on the design (the standard cell
libraries' ``default_max_transition``), the top's timer found 163 partition
pins above 320 ps, all on the configuration bus (``cfg_wdata``, ``cfg_addr``,
``cfg_write``, ``cfg_threshold``) and one ``core_rst_n``.

Changes
-------

- ``checks/flat_timing.tcl`` now also sets the libraries' 320 ps limit on the
  whole flat design and fails on any pin above it (``slew.rpt`` in each
  session's folder). On R19's ECO database it fails as intended::

      flat_timing: func slow 152 pins above 320 ps of slew
      flat_timing: func fast 102 pins above 320 ps of slew

  every one the first cell behind a partition input (``u_slice3/hold12604/A``
  at 1,153.7 ps at SS).
- The sign-off ECO stage (``flow/stage/fix.tcl``) sets the same limit on the
  design and runs design repair before its first round's timing repair.
  Every clock driver but the moved leaf buffers is held in place during the
  stage. Setup repair runs with ``-skip_buffer_removal``: the first trial of
  this stage stopped in its second round with a segmentation fault in
  OpenROAD's ``Resizer::stitchTrees``, called from buffer removal.
- A new stage, ``make top-drv`` (``flow/stage/drv.tcl``, database
  ``8_drv``), extracts the ECO database, repairs slew on it with the same
  limit, repairs only the setup and hold that this costs, routes the touched
  nets again and refills. The top's sign-off configuration and ``make
  signoff`` now name ``8_drv``.

The sign-off ECO
----------------

``make top-fix`` from R18's final database, 93 minutes on 8 threads::

    7_fix_before: setup WNS 5.1 ps, TNS 0.0 ps; hold WNS 4.9 ps
    7_fix: 7 clock leaf buffers moved
    7_fix: 190 clock drivers held in place
    7_fix: 5 port registers moved to another leaf
    [INFO RSZ-0034] Found 104 slew violations.
    [INFO RSZ-0038] Inserted 197 buffers in 104 nets.
    7_fix: round 1, 386 nets routed again
    7_fix: round 1, 0 router violations
    7_fix_round_2: setup WNS -13.0 ps, TNS -109.9 ps; hold WNS -10.6 ps
    [INFO RSZ-0051] Resized 32 instances: 15 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 11 hold buffers.
    7_fix: round 2, 506 nets routed again
    7_fix: round 2, 0 router violations

The second round began 13 ps short of setup on paths from slices 2 and 3
into ``u_regs.core_rdata``. The trunk buffers did not move and the routes of
``clknet_trunk_root`` and ``clknet_trunk_east`` are the same in both DEFs,
yet their extracted loads grew from 48.7 to 56.1 fF and from 14.2 to
26.1 fF: the new buffers' wires in the north channel run beside the trunk,
and the slices' launch clock came later by their coupling. Round 2's repair
recovered it. Sign-off's timing checks on this database
(``--only parasitics,slack,clocks,electrical,sdc``)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst _7330_/B1 0.3351 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: setup_slack_ns=0.005652 hold_slack_ns=0.004384

The one pin over is driven by a BUFx2, ``place4000``, 140 um away along
the channel, on a net that round 2 routed again after round 1's slew
repair had judged it.

Design-rule repair
------------------

``make top-drv``, 46 minutes on 8 threads, most of it in detailed
routing::

    8_drv_before: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 4.4 ps
    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 19 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    8_drv: 62 nets routed again
    8_drv: 0 router violations
    8_drv: core 204220 um2, cells and taps 1384 um2, macros 176073 um2, utilization 86.9%

The flow's extraction of the ECO database read the same WNS as sign-off.
Sign-off's timing checks on ``8_drv``::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=0.943 setup_slack_ns=0.006023 hold_slack_ns=0.011452

.. list-table::
   :header-rows: 1

   * - Figure
     - R19 ECO database
     - R20 ``8_drv``
   * - func setup WNS at SS, TT, FF (ps)
     - +7.3, +149.5, +231.3
     - +6.0, +148.9, +230.4
   * - func hold WNS at SS, TT, FF (ps)
     - +39.5, +25.0, +10.5
     - +38.2, +24.5, +11.5
   * - shift setup WNS at SS, FF (ps)
     - +5,183.4, +5,525.3
     - +4,675.8, +5,192.2 (the resets now bounded by the shift period)
   * - Worst data slew at SS (ps, limit 320)
     - 1,153.5 at a slice pin, not judged
     - 261.5
   * - Clock slew at TT (ps, limit 60)
     - 38.6
     - 38.6
   * - Port skew of core_clk at SS (ps, limit 47.2)
     - 40.2
     - 41.0
   * - Cells and taps (um2)
     - 1,365
     - 1,384

Own checks on ``8_drv``: scan shift through all 7 chains (1,139 flops),
SLVT share 0 of 9,652 cells, floorplan and utilization pass.

Flat timing of the hierarchy on ``8_drv``, with the top's parasitics from
sign-off's extraction of that database (2 threads, 12 minutes)::

    flat_timing: func slow setup WNS 3.5 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: func slow 0 pins above 320 ps of slew
    flat_timing: func fast setup WNS 223.4 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: func fast 0 pins above 320 ps of slew
    flat_timing: shift slow setup WNS 4677.2 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: shift slow 0 pins above 320 ps of slew
    flat_timing: shift fast setup WNS 5188.4 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: shift fast 0 pins above 320 ps of slew
    FLAT TIMING PASS

The ``cfg_wdata[12]`` path into slice 3 that missed by 163.2 ps now
passes, and the flat row leaves ``signoff/pending``.

Both stages were run from the flow of commit ``38615cb``, except that one
comment in ``flow/stage/fix.tcl`` (on why the clock drivers are held) was
corrected after its run; the stage's commands are the ones that ran.

Shift mode's resets
-------------------

The landing of R19 failed CI: the top's early sign-off run failed
``constrained`` (``port_hold``: ``core_rst_n`` and ``axi_rst_n`` timed for
setup against a clock with hold cut). In shift mode the resets now get a
``set_max_delay`` of the 10 ns shift period with ``-ignore_clock_latency``
on top of their 4 ns input delay, as every asynchronous input must. The
early run and the ECO database's ``constrained``, ``exceptions``, ``sdc``
and ``slack`` pass with it (commit ``cc395f0``). Shift setup at SS is now
judged on the reset paths against that bound (+4,675.8 ps, from
``core_rst_n`` to ``admit_reset_n``).

Full sign-off
-------------

``signoff run signoff/am_top.toml -j 12 --record`` on ``8_drv``, 103
minutes::

    PASS  slack        36 of 36 items passed, 411 s
    PASS  ir           2 of 2 items passed, 1409 s
    PASS  mutants      2 of 2 items passed, 1617 s
    PASS  routing      6 of 6 items passed, 2186 s
    PASS  lvs          7 of 7 items passed, 2744 s
    PASS  drc          3 of 3 items passed, 6182 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS am_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures from its report: IR drop 0.53% on VSS and 0.48% on VDD (limit
1.0%), 0 DRC markers beyond the stock blocks' 166,065, 0 opens and shorts
in 10,503 signal nets, mutants 26 of 30 and 17 of 20 in control logic,
coverage 98.9% of lines and 97.9% of branches, bench figures 636 and 532
cycles, utilization 86.9% with the partitions, and ``levels`` reads the
partitions' R16 runs as PASS. The run read ``signoff/pending`` with the flat
row still in it, a row of the project's own that sign-off does not judge.
