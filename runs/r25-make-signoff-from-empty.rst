R25: make signoff of the base outline from empty, every level SIGNOFF PASS
===========================================================================

The fourth ``make signoff`` from an empty build folder on a clean checkout,
at commit ``a34b5e1``, base outline only. Changes since R24 (``f1bbf7b``)
that reach the databases: the top's clock stage splits its leaves down to
two sinks at the cut where the larger part spans least and moves dummy
loads with their buffer, and the top's sign-off ECO round moves a port
register onto the net above its leaf only where that net spans at most
60 um (``780eaaa``). Both are R24's two faults of the top (its record).

The run
-------

A fresh clone of ``a34b5e1`` with no ``build/`` folder, on a new machine
(15 cores, 47 GB)::

    make -j8 signoff SIGNOFF_OUTLINES=base HANDOFF_RUN=R25

It started at 11:40:57 UTC and ended at 13:47:53 UTC, 7,616 s (2.12 hours)
in all. Thread counts are the pinned ones: converter 4, slice 8, top 12;
the partitions' sign-off runs 3 jobs each, the top's 14. The locked limits
lay beside the clone, so every level's run compares the lock. The narrowed
slice was built beside it from 11:41 in a second clone (8 threads at
``nice 19``, below), and nothing else ran. The make log names the commit
``a34b5e1-dirty``: the converter's ``signoff run --record`` writes
``runs/signoff.csv`` into the checkout before the later steps stamp it.

Verdicts (each level's ``signoff run --record``, the tool's own lines)::

    SIGNOFF PASS am_converter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS am_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS am_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 2245 s     (am_top)

and ``build/signoff/times.txt`` (step, exit status, seconds)::

    views 0 0                   synth-am_slice 0 18
    build-am_converter 0 1511   build-am_slice 0 2474
    abstracts 0 92              floorplan-base-top 0 55
    build-am_top 0 2429         run-am_converter 0 726
    run-am_slice 0 1427         run-am_top 0 2249
    scan-shift 0 90             xprop 0 1
    flat-timing 1 299           slvt-am_converter 0 0
    slvt-am_slice 0 1           slvt-am_top 0 2
    floorplan-am_converter 0 5  floorplan-am_slice 0 21
    floorplan-am_top 0 17       handoff 0 62
    make signoff: 1 of 20 steps failed: flat-timing

So every level gives SIGNOFF PASS, and every own script but flat timing
passes. ``runs/signoff.csv`` is the file that the three ``--record`` runs
wrote in the clone.

Figures
-------

.. list-table:: Sign-off's figures (``report.json`` of each level's run; ps unless named)
   :header-rows: 1

   * - Figure
     - ``am_converter``
     - ``am_slice``
     - ``am_top``
   * - func setup WNS at SS, TT, FF
     - +7.2, +104.2, +155.7
     - +12.2, +120.4, +173.3
     - +8.7, +166.3, +244.5
   * - func hold WNS at SS, TT, FF
     - +45.3, +27.8, +12.4
     - +30.1, +22.1, +13.5
     - +41.0, +28.1, +15.3
   * - shift setup WNS at SS, TT, FF
     - +4,630.2, +4,727.2, +4,778.7
     - +156.8, +368.3, +487.1
     - +4,741.6, +5,033.1, +5,195.3
   * - shift hold WNS at SS, TT, FF
     - as func
     - as func
     - as func
   * - TNS, setup and hold, both modes
     - 0
     - 0
     - 0
   * - Clock slew at TT; port skew at SS
     - 35.8; 15.4
     - 42.2; 35.0
     - 39.1; 29.9
   * - Static IR drop (estimate)
     - 0.30% (2.1 mV)
     - 0.47% (3.3 mV)
     - 0.53% (3.7 mV)
   * - DRC markers beyond the stock blocks' (stock)
     - 0 (8,897)
     - 0 (20,446)
     - 0 (168,175)
   * - Die area against its goal (um2)
     - 8,042.2 of 8,060
     - 42,664 of 42,680
     - 208,362 of 208,500
   * - Utilization (sign-off's figure)
     - 56.1%
     - 52.0%
     - 87.0% with the partitions
   * - Mutants killed, all and control logic
     - 90.0%, 100%
     - 93.3%, 95.0%
     - 86.7%, 85.0%

The partitions' figures are R24's to the tenth of a ps: their netlists,
scripts and thread counts did not change, and the runs repeat exactly.

Against R16 and R20 (the last runs before ``make signoff`` existed) and
R24:

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - R16 / R20
     - R24
     - R25
   * - Converter hold at FF
     - +1.4 (R16)
     - +12.4
     - +12.4
   * - Slice hold at FF
     - +5.7 (R16)
     - +13.5
     - +13.5
   * - Top func setup at SS
     - +8.0 (R20)
     - +16.3
     - +8.7
   * - Top hold at FF
     - +8.4 (R20)
     - -2.4 (fail)
     - +15.3
   * - Top clock slew at TT
     - fail (R20)
     - 331.8 (fail)
     - 39.1
   * - Top IR drop
     - 1.005% (R20, limit 1.0%)
     - 0.53%
     - 0.53%
   * - Steps to the top's sign-off
     - about 7.5 hours by hand
     - 3.55 hours
     - 1.37 hours

The flow's stage lines of the top match the by-hand rebuild of R24 with
``780eaaa`` line for line (``4_cts`` -39.7 ps, ``5_route_global`` -3.2 ps,
``5_eco_before`` -24.3 ps and hold -0.9 ps, ``7_fix_before`` -45.5 ps,
``8_vt`` +22.8 ps and hold +15.3 ps), and the top's sign-off figures match
that rebuild's partial run.

Step times
----------

From the stage databases' times (minutes):

- ``am_converter``, 4 threads, 25.2 min: floorplan 0.2, placement 0.7,
  clock 0.9, route 12.6, ECO 10.0, finish 0.2.
- ``am_slice``, 8 threads, 41.2 min: floorplan 0.7, placement 2.2, clock
  1.8, route 20.4, ECO 15.1, finish 0.3.
- ``am_top``, 12 threads, 40.5 min: placement 1.2, clock 1.0, route 12.3,
  ECO 12.0, finish 0.2, sign-off ECO round 12.2, VT and GDS 0.7.

The critical path: the slice's GDS at 12:21 (40 min), the abstracts and the
top's floorplan at 12:24, the top's ``8_vt`` at about 13:05 (1.37 hours),
the top's sign-off run (37.5 min, 37.4 of it DRC) to 13:42, flat timing to
13:47. The step times are about 40% of R24's for the same work on the
previous machine: the same thread counts, a faster machine. Detailed
routing is still most of each build.

Flat timing
-----------

Our flat timing of the hierarchy failed at one session::

    flat_timing: func slow setup WNS -7.4 TNS -7.4 hold WNS 38.9 TNS 0.0 ps
    flat_timing: func fast setup WNS 246.6 TNS 0.0 hold WNS 9.5 TNS 0.0 ps
    flat_timing: shift slow setup WNS 4761.3 TNS 0.0 hold WNS 38.9 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5197.8 TNS 0.0 hold WNS 9.5 TNS 0.0 ps
    FLAT TIMING FAIL

The failing path is the top's sign-off's worst path,
``u_road_merge.u_output.main_data[30]`` to ``road_data[30]``, with the same
data arrival (1,043.6 ps) in both reports. Only the output delay's
reference differs. The SDC counts each port budget from the register
nearest the clock's mean arrival (``at_mean_arrival`` of sign-off's SDC
helper), whose measure leaves out every instance of a block master. At the
top's sign-off the partitions are blocks, so the reference is the top's own
``u_road_merge.relay[3].u_relay.main_data[17]`` (559.3 ps at SS); in the
flat netlist the partitions' 20,000 registers are leaf cells, the mean
moved and the reference became ``u_slice2/u_sweep.busy_q`` (543.2 ps),
16.1 ps less time for every output. The check judged a budget that is not
the one the top signs off and hands to the chip (*Prudhoe-AM integration
notes*, Insertion delay).

Fixed in ``f59820a``: the flat check reads the SDC through a copy that
leaves the registers under ``u_converter`` and ``u_slice0`` to
``u_slice3`` out of that measure, and prints the reference registers. Run
by hand on R25's databases and parasitics::

    flat_timing: core_clk budgets count from u_road_merge.relay[3].u_relay.main_data[17]$_DFFE_PP_/CLK
    flat_timing: func slow setup WNS 8.7 TNS 0.0 hold WNS 38.9 TNS 0.0 ps
    flat_timing: func fast setup WNS 244.5 TNS 0.0 hold WNS 9.5 TNS 0.0 ps
    flat_timing: shift slow setup WNS 4741.6 TNS 0.0 hold WNS 38.9 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5195.3 TNS 0.0 hold WNS 9.5 TNS 0.0 ps
    FLAT TIMING PASS

Setup at SS now equals the top's sign-off (+8.7 ps). Each flat session
loads one corner, so at FF the reference is the register nearest the FF
mean (``u_admit.slice_id[285]``), not sign-off's one register for all
corners; the FF setup figure (+244.5 ps) again equals sign-off's. Hold at FF
inside the flat hierarchy is +9.5 ps against the top's +15.3 ps, the
partitions' internal paths seen with the top's wires. The by-hand pass is
not a run of record: the ``make signoff`` from empty with ``f59820a`` is
R26. The new part of the check was seen to fail on a bad input: given a
copy of the top's func SDC without the line that sources sign-off's SDC
helper (``FLAT_SDC``), every session stops with ``flat_timing: FAIL ...
must source sign-off's SDC helper exactly once`` and the check ends
``FLAT TIMING FAIL``.

The narrowed slice beside it
----------------------------

A second clone of ``a34b5e1`` built the narrowed slice
(``make slice-finish VARIANT=narrow``, 8 threads at ``nice 19``) from
11:41, on the cores the run left free. Its stage lines::

    3_place: setup WNS 0.7 ps, TNS 0.0 ps; hold WNS -13.6 ps
    3_place: global route overflow in 0 gcells
    4_cts: setup WNS 2.2 ps, TNS 0.0 ps; hold WNS 9.1 ps
    5_route_global: setup WNS 0.2 ps, TNS 0.0 ps; hold WNS 13.3 ps
    6_final: core 39180 um2, cells and taps 4019 um2, macros 17977 um2, utilization 56.1%

It reached GDS; its ECO stage read ``5_eco_before: setup WNS -19.9 ps,
TNS -32.0 ps; hold WNS -0.9 ps`` and routed 777 nets again. Its sign-off by
hand (``signoff run signoff/am_slice-narrow.toml -j 3`` at ``nice 19``
beside R26, without ``--record``, the base slice's ``6_final`` from R25 as
the frozen start) passed 26 checks, ``frozen`` among them (every port and
pin where the base has it), and failed one::

    FAIL  slack        35 of 36 items passed, 598 s
            fail setup/func/SS: -0.000198 ns (at least 0), road_ready to u_drain.road_data_q[4]$_DFFE_PP_/D; 1 of 10748 endpoints miss

DRC had not ended when this was written. The miss is 0.2 ps on one input
path on the extracted wires after the ECO stage, which repairs on
estimated wires and does not time its own rerouted database (the same gap
as the top's ECO stage in R24); hold passes.

Not done or not checked
-----------------------

- Flat timing failed in the run itself; it passes with ``f59820a`` by hand
  on the run's results, and R26 (``make signoff`` from empty at
  ``f59820a``) had started at 17:06 UTC when this was written.
- The narrowed outline: its slice reached GDS beside the run and fails
  its sign-off by hand by 0.2 ps of setup at SS on one input path; its top
  was not built.
- The hand-off folder was written (``handoff`` 62 s); its contents were not
  read here.
