R22: make signoff of the base outline from an empty build folder
================================================================

The first ``make signoff`` from an empty build folder on a clean checkout,
at commit ``ac0c1c4``. Two changes since R21 stand in it:

Trunk balance on the routed wires (``3013839``)
    R21's flat timing missed by 30.4 ps because the clock stage balanced the
    trunk groups on placement parasitics (``set_wire_rc -clock -layer M5``),
    which overestimate the trunk that is now routed at double spacing on M5
    to M7: the north band got 14 delay buffers and arrived 75 ps after the
    south band at SS. The top's ECO stages (``5_eco`` and ``7_fix``) now
    balance the groups again on the extracted parasitics of the routed
    database, before their design repair: each group's delay chain gains or
    loses buffers so that its mean arrival over SS and FF comes within half
    a buffer of the latest group's earliest arrival, and the root chain of
    ``axi_clk`` follows the north band.

The SRAM views as a step of their own (``ac0c1c4``)
    The converter's and the slice's builds start together, and both wrote
    the SRAM views while the other's synthesis read them.

The run
-------

A fresh clone of ``ac0c1c4`` with no ``build/`` folder::

    make -j8 signoff SIGNOFF_OUTLINES=base HANDOFF_RUN=R22

It started at 13:12 UTC. Thread counts are the pinned ones: converter 4,
slice 8, top 12, sign-off runs of the partitions 3 jobs each and of the top
14. Beside it ran, at lower priority (``nice``), the narrowed slice's and
then the narrowed top's build in a second clone, and from 16:44 a sign-off
run of the top's timing checks alone (``--only slack,clocks,electrical``,
3 jobs) with our flat timing on its parasitics, to read the result early.

The partitions' sign-off runs report ``lock`` as not applicable: signoff
looks for the locked limits next to the checkout, and the clone had none
there. ``signoff lock`` was then run in the clone (LOCK PASS, 0 of 3 locked
files missing or changed) and the top's run compared the lock (``PASS
lock 2 of 2``).

.. list-table:: Steps and their times (``build/signoff/times.txt``)
   :header-rows: 1

   * - Step
     - Threads
     - Time
     - Result
   * - SRAM views
     - 1
     - 0 s
     - pass
   * - ``am_converter`` synthesis to GDS
     - 4
     - 51.3 min (route 28, ECO 17)
     - ``6_final``
   * - ``am_slice`` synthesis to GDS
     - 8
     - 92.6 min (placement 7, route 43, ECO 35)
     - ``6_final``
   * - Partition abstracts and views
     - 1
     - 5.0 min
     - LEF with the inside blocked, slow, typical and fast views
   * - ``am_top`` synthesis to ``8_vt``
     - 12
     - 113.1 min (synthesis 0.5, floorplan 1, placement 3, clock 2,
       route 36, ECO 38, finish 1, sign-off ECO round 28.5, VT 1.5)
     - ``8_vt``
   * - ``signoff run`` ``am_converter``
     - 3 jobs
     - 20.1 min
     - SIGNOFF PASS
   * - ``signoff run`` ``am_slice``
     - 3 jobs
     - 53.7 min
     - SIGNOFF PASS
   * - ``signoff run`` ``am_top``
     - 14 jobs
     - 95.8 min (DRC 95.6 min)
     - SIGNOFF PASS
   * - Four-state check
     - 1
     - 1 s
     - pass
   * - Scan shift through every chain
     - 1
     - 3.3 min
     - pass
   * - SLVT share and floorplan checks
     - 1
     - 1.5 min in all
     - pass
   * - Flat timing of the hierarchy
     - 4
     - 12.6 min
     - FAIL at func SS (below)
   * - Hand-off views
     - 1
     - 2.5 min
     - ``build/handoff/base`` with its manifest

``build/signoff/times.txt`` as written (the checkout reads as dirty because
``signoff run --record`` rewrote ``runs/signoff.csv`` during the run)::

    # make signoff at ac0c1c4-dirty, THREADS=8
    # started 2026-12-21 13:12 UTC, 19140 s in all
    views 0 0
    build-am_converter 0 3077
    build-am_slice 0 5556
    abstracts 0 297
    build-am_top 0 6787
    run-am_converter 0 1206
    run-am_slice 0 3222
    run-am_top 0 5746
    scan-shift 0 198
    xprop 0 1
    flat-timing 1 754
    slvt-am_converter 0 1
    slvt-am_slice 0 5
    slvt-am_top 0 4
    floorplan-am_converter 0 9
    floorplan-am_slice 0 33
    floorplan-am_top 0 38
    handoff 0 148

The critical path runs through the slice (92.6 min), the abstracts (5.0),
the top's build (113.1), the top's sign-off (95.8 min (DRC 95.6 min)) and the flat
timing (12.6 min): about 319 minutes from the run's start to the end of the flat timing (19,140 s, 5.3 hours, for the whole target) in all, against the aim of about 5 hours.

The top's stages
----------------

The ECO stage's trunk balance on ``5_route``, from its log (SS and FF mean
arrival of each group's registers, buffers added or removed)::

    Trunk rebalance: clknet_trunk_south   502.5 ps slow,  321.4 ps fast, mean  412.0 ps, +1 buffers, +25.0 ps
    Trunk rebalance: clknet_trunk_north   576.3 ps slow,  350.0 ps fast, mean  463.2 ps, -1 buffers, -19.4 ps
    Trunk rebalance: u_converter          530.2 ps slow,  343.0 ps fast, mean  436.6 ps, +1 buffers, +19.4 ps
    Trunk rebalance: u_slice0             542.5 ps slow,  345.7 ps fast, mean  444.1 ps, +0 buffers, +0.0 ps
    Trunk rebalance: u_slice1             542.4 ps slow,  352.5 ps fast, mean  447.5 ps, +0 buffers, +0.0 ps
    Trunk rebalance: u_slice2             528.6 ps slow,  330.4 ps fast, mean  429.5 ps, +1 buffers, +19.3 ps
    Trunk rebalance: u_slice3             527.3 ps slow,  329.4 ps fast, mean  428.3 ps, +1 buffers, +19.3 ps
    Trunk rebalance: axi_clk -61.0 ps ahead of the north band, -3 buffers, -57.8 ps
    5_eco: 6 clock nets changed by the trunk balance
    5_eco: 139 nets routed again
    5_eco: 0 router violations

The sign-off ECO round on the extracted ``6_final`` then found the groups
within 28 ps of each other at SS (south band 525.9 ps, north band 551.3,
converter 554.2, slices 542.4 to 552.8) and added one more buffer to the
south band. Its starting point was positive this time, where R21's was
-15.9 ps::

    7_fix_before: setup WNS 19.0 ps, TNS 0.0 ps; hold WNS 14.9 ps
    Port registers of core_clk: 79, mean arrival 532.2 ps, spread 504.1 to 552.9 ps
    7_fix: 14 nets routed again
    7_fix: 0 router violations
    8_vt_before: setup WNS 20.3 ps, TNS 0.0 ps; hold WNS 15.7 ps
    8_vt: setup WNS 20.3 ps, TNS 0.0 ps; hold WNS 15.7 ps

Extracted loads of the trunk's nets (fF), from the flow's extraction of
``5_route``, ``6_final`` and ``7_fix`` and from sign-off's SS parasitics of
``8_vt``:

.. list-table::
   :header-rows: 1

   * - Net
     - R20 before ECO
     - R20 after ECO
     - R22 ``5_route``
     - R22 ``6_final``
     - R22 ``7_fix``
     - R22 sign-off
   * - ``clknet_trunk_root``
     - 48.7
     - 59.3
     - 44.3
     - 44.2
     - 44.2
     - 44.2
   * - ``clknet_trunk_east``
     - 14.2
     - 26.7
     - 13.1
     - 13.1
     - 13.1
     - 13.1
   * - ``clknet_trunk_west``
     - 25.9
     - 37.8
     - 26.7
     - 26.7
     - 26.7
     - 26.7
   * - ``clknet_trunk_channel``
     - 24.0
     - 24.0
     - 19.1
     - 19.1
     - 19.1
     - 19.1

Results
-------

Sign-off, one run a level, against R16 (partitions), R20 (top) and R21:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``am_converter`` R16, R21, R22
     - ``am_slice`` R16, R21, R22
     - ``am_top`` R20, R21, R22
   * - Verdict
     - PASS, PASS, PASS
     - PASS, PASS, PASS
     - PASS, PASS, PASS (29 passed)
   * - func setup WNS at SS, TT, FF (ps)
     - +7.3 / +158.3 at SS and FF; +7.3, +104.2, +158.3; the same
     - +9.0 / +171.4; +6.4, +123.2, +173.1; the same
     - +6.0, +148.9, +230.4; +6.0, +146.5, +225.7; +13.3, +152.7, +231.0
   * - func hold WNS at SS, TT, FF (ps)
     - +15.3 / +1.4 at SS and FF; +40.0, +24.1, +2.0; the same
     - +26.3 / +5.7; +22.1, +13.7, +3.7; the same
     - +38.2, +24.5, +11.5; +39.8, +25.1, +15.6; +45.7, +27.4, +14.0
   * - shift setup WNS at SS, FF (ps); shift hold equals func hold
     - +4,630.3, +4,781.3; the same; the same
     - +197.8, +522.4; +141.8, +469.2; the same
     - +4,675.8, +5,192.2; +4,746.3, +5,229.2; +4,712.4, +5,207.5
   * - TNS, both modes
     - 0; 0; 0
     - 0; 0; 0
     - 0; 0; 0
   * - Clock slew at TT, port skew at SS (ps)
     - 35.8; 35.8, 15.5; the same
     - 41.3; 41.6, 38.1; the same
     - 38.6, 41.0; 47.0, 37.0; 47.0, 22.1
   * - IR drop
     - 0.30%; 0.30%; 0.30%
     - 0.77%; 0.47%; 0.47%
     - 0.53%; 0.53%; 0.53%
   * - DRC beyond stock, LVS, router violations
     - 0, pass, 0 in each
     - 0, pass, 0 in each
     - 0, pass, 0 in each
   * - Die area (um2), goal
     - 8,042; 8,042; 8,042 (8,060)
     - 42,008 at 158.0 um; 42,664; 42,664 (42,680)
     - 205,492; 208,362; 208,362 (208,500)
   * - Utilization (own floorplan check)
     - 56.0% in R21 and R22
     - 52.0% in R21 and R22
     - 86.9% with the partitions
   * - Mutants, all and control
     - 27 and 20 of 30 and 20 in each
     - 28 and 19 in each
     - 26 and 17 in each
   * - Power on the workload at TT
     - 11.4 mW in R21 and R22
     - 66.5 mW in R21 and R22
     - 281.0; 280.8; 280.8 mW

The top's sign-off lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 347 s
    PASS  clocks       16 of 16 items passed, 452 s
    PASS  electrical   13 of 13 items passed, 347 s
    PASS  ir           2 of 2 items passed, 1624 s
    PASS  lvs          7 of 7 items passed, 2570 s
    PASS  drc          3 of 3 items passed, 5735 s
            note: the deck ran on 424 of the die's 2117 windows; --seed draws others
            note: 167436 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       2 of 2 items passed, 0 s
    figures: ... die_area_um2=2.0836e+05 ... power_mw=280.82 period_ns=0.943 setup_slack_ns=0.013348 hold_slack_ns=0.013976
    SIGNOFF PASS am_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the final databases: the scan shift through every chain
(converter 12, slice 20, top 7) passes, as do the four-state check, the
SLVT share (0% at every level) and the floorplan and utilization check
(converter 56.0%, slice 52.0%). Flat timing of the hierarchy::

    flat_timing: func slow setup WNS -38.7 TNS -303.4 hold WNS 26.3 TNS 0.0 ps
    flat_timing: func fast setup WNS 234.1 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: shift slow setup WNS 4732.3 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5210.7 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: func slow 0 pins above 320 ps of slew
    FLAT TIMING FAIL

Flat timing still misses
------------------------

The trunk balance worked as intended: the groups lie within 28 ps of each
other at SS where R21's spread over 75 ps. Flat timing still misses, by
38.7 ps at func SS, on twelve paths: eleven from ``slice_reset_n[0]`` in the
north band to ``core_rst_n`` of slices 3 and 0, and one from
``u_regs.cfg_wdata[3]`` to slice 3. The top's sign-off times the same paths
through the slice's view and finds them met: +30.1 ps at
``u_slice3/core_rst_n`` and +72.5 ps at ``u_slice0/core_rst_n``. The two
analyses differ by 69 ps on one path, and the difference lies inside the
slice, in the first cell behind the pin:

.. list-table:: ``slice_reset_n[0]`` to ``u_slice3/u_fill.in_valid_q[5]``, func SS
   :header-rows: 1

   * - Inside the slice
     - Slice alone, as the view is written
     - Flat, in the top
   * - Slew at ``core_rst_n``
     - 0 ps (ideal edge)
     - 114 ps leaving the top's last buffer, 143 ps at the pin in the
       top's own timing
   * - ``hold7924`` (BUFx2, the slice's input hold buffer)
     - 27.5 ps
     - 96.5 ps
   * - Pin to the register's D
     - 369.0 ps
     - 438.7 ps

The view is written with no driving cell, so that its arcs do not carry a
driver's delay (the 25 ps that ``write_timing_model`` folds into every arc
otherwise), and its setup and hold arcs are scalars: they hold for an ideal
edge at the pin and do not grow with the pin's slew. One register in the
middle of the north band, ``slice_reset_n[0]`` at x = 332 um, drives
``core_rst_n`` of all four slices; slices 0 and 3 lie 220 to 290 um away,
reached through two placement buffers each, and the slew at their pins is
138 and 143 ps at SS, inside the
320 ps limit, so no repair touches them. 374 of the 932 partition input pins
see more than 60 ps at SS in ``8_vt``, but only six of those have less than
100 ps of setup slack in the top's sign-off: ``core_rst_n`` of slices 0 and
3 and ``cfg_wdata[1]``, ``[3]``, ``[4]`` and ``[8]`` of slice 3.

The cause is therefore the views, not the trunk. Writing the slice's slow
view again in a session with ``set_input_transition`` on every data input
gave these setup values at ``core_rst_n`` (rising data, ps)::

    input slew     0      80     160    320
    setup        104.6  129.6  144.6  165.8

and the view at an ideal edge equals the step's own file byte for byte.
``write_timing_model`` also leaves out the SDC's derates: timed in the same
session with them, the slice needs 136.4 ps at that pin and an ideal edge
(369.0 ps of data inside at 1.05, 268.9 ps of clock at 0.95, 36.2 ps of
library setup), the view's 104.6 ps being exactly the same sum without the
derates. So the view missed 37 ps of slew and 32 ps of derates, 69 ps in
all, the whole gap between the two analyses.

Since commit ``9123bdb`` the abstract stage writes each corner's view at
input slews of 0, 80, 160 and 320 ps, takes each input's setup and hold
slack with and without the derates (from an input delay at the ideal
edge, since the SDC's budgets refer to a register's clock pin whose latency
the derates move too), and ``flow/tools/view_tables.py`` joins them into one
view whose setup and hold arcs are tables over the input's slew with the
derates' share added. It fails on views that differ anywhere else, and was
seen to fail on a pair of unrelated views. On R22's databases:

- the new views (slow, typical and fast of both partitions) add the derates
  on 159 slice inputs and 270 converter inputs, up to 63.5 ps of setup on
  the slice's ``scan_en`` at an ideal edge and 31.7 ps on ``core_rst_n``;
- our STA of R22's ``8_vt`` with sign-off's SS parasitics and the new slow
  views reads -40.3 ps at ``u_slice3/core_rst_n`` and -11.6 ps at
  ``u_slice3/cfg_wdata[3]`` (flat timing: -38.7 and -10.6 ps; the old views:
  +30.1 and +29.3 ps), and at FF hold stays at +15.7 ps, inside the top;
- the top's placement and clock stages, run again from R22's floorplan with
  the new views, repaired those paths: after placement setup WNS -8.5 ps
  (R22: -19.6), after the clock stage -10.9 ps on ``conv_reset_n``, a path
  inside the top, with no partition pin among the worst four (R22: +0.1 ps),
  hold -10.5 ps after 1,690 hold buffers (R22: -1.3 ps after 1,795),
  placement overflow 0. The ECO stages repair the rest on routed parasitics,
  as in R22. The routed stages and sign-off have not run with these views.

A first trial in the other direction, a ``max_transition`` of 60 ps on
every partition input in the old views, raised placement's slew repairs
from 323 to 421 nets, and the rebuffering pass then stopped (RSZ-2008, wire
step options empty at ``_4302_/Y``). It was dropped.

The top's own hand-off Liberty (``make handoff``) is still written at an
ideal input edge and without derates, and so has the same weakness for the
chip's timing.

Hold margins
------------

Hold at FF is +2.0 ps in the converter and +3.7 ps in the slice, as in R21,
and +14.0 ps at the top; the flat hierarchy holds by +2.0 ps at FF (the
converter's path from a stub register into a module map). All stay positive
after a rebuild from empty, and every figure of both partitions equals
R21's: the build repeats exactly at the pinned thread counts.

Not done or not checked
-----------------------

- Flat timing fails (above), so ``make signoff`` fails in that one step, and
  the base outline is not closed.
- The narrowed outline's steps were left out (``SIGNOFF_OUTLINES=base``).
  Beside the run, by hand and at lower priority, the narrowed slice was
  built to GDS at 149.0 um (56.1% by the stage report, 0 router violations
  after 5 passes of detailed routing), and the narrowed top reached its ECO
  stage. A sign-off run of the narrowed slice, started by hand, reported
  slack, electrical, IR, LVS, routing, frozen pins (``PASS frozen 2 of 2``)
  and the bench passed, and failed clock slew at TT: 147.8 ps on 14 of
  3,264 clock pins, at ``g_lane[2].u_lane.pattern_valid_q`` and others
  (limit 60 ps); its DRC had not finished at the time of writing. The
  cause of that slew is not yet traced.
- Since this run, ``make signoff`` starts the narrowed slice once the
  slice's netlist exists and the narrowed top once the base top's
  floorplan exists (``161476e``), so both outlines build side by side.
- The new partition views (``9123bdb``) have been run through the top's
  placement and clock stages only.
