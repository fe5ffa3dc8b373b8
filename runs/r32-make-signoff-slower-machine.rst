R32: make signoff from empty at 3a41bb5 on a slower machine; the base top's ECO route ends at 0 markers through the full route
==============================================================================================================================

The ninth ``make signoff`` from an empty build folder on a clean clone, at
commit ``3a41bb5``, whose flow files are ``98b1a54``'s: R31 again, on a
new machine of the same kind (15 cores, 47 GB)::

    make -j8 signoff HANDOFF_RUN=R32

It started at 09:13:30 UTC. Thread counts are the pinned ones: converter
4, slice 8, top 12. From 11:21 UTC the narrowed outline's processes ran
at nice 15, so that the base top's steps took the cores first; priority
changes no result at a pinned thread count. This record was written
while the run went on, at 15:05 UTC; the steps not listed below had not
ended then, and no later step is recorded here.

The machine
-----------

Every step took about twice R30's time or more. The single-thread steps
(the top's floorplan, the abstracts) took 1.8 to 1.9 times as long, and
the builds, which share the cores, 2.7 to 3.0 times; ``top`` showed
13% of the CPU time stolen by the host. At this speed ``make signoff``
takes about 7 to 8 hours in place of R30's 2.9.

=========================== ======= ======= ======= ==================================
Step                        Status  R32 (s) R30 (s) Result
=========================== ======= ======= ======= ==================================
synth-am_slice              0       51      16
build-am_converter          0       4,367   1,556   as R30 at every stage
build-am_slice              0       6,988   2,564   as R30 at every stage
abstracts                   0       183     98
floorplan-base-top          0       96      53
run-am_converter            0       1,603   726     SIGNOFF PASS (27 passed)
run-am_slice                0       3,290   2,029   SIGNOFF PASS (28 passed)
build-am_slice-narrow       0       9,823   3,398   at nice 15 from 11:21
abstracts-narrow            0       253     140
run-am_slice-narrow         0       3,101   1,368   SIGNOFF PASS (28 passed)
build-am_top                0       10,311  3,395   ``8_vt``: setup +21.7, hold +3.3 ps
scan-shift                  0       195     108
=========================== ======= ======= ======= ==================================

Each partition's sign-off gave ``lock`` as not applicable, with nothing
compared: the clone stands outside the project's own folder, beside which
the locked limits lie. ``make ci`` runs ``signoff lock`` in the checkout,
and a release run made in the checkout itself, with ``build/`` empty, has
the comparison in every level's sign-off.

The converter, the slice and the narrowed slice gave R30's sign-off
figures: setup +7.2, +12.3 and +4.1 ps at SS, hold +12.4, +13.5 and +18.6
ps at FF, IR drop 0.30%, 0.47% and 0.59%.

The base top
------------

Placement put a buffer at each of the 24 constant partition outputs, and
the top went as R31: +0.3 ps of setup at global route, 0 markers at
``5_route``, -11.5 ps on ``5_route``'s extraction. The ECO stage repaired,
routed 72 nets again, and its detailed route stopped with DRT-1231 on the
scan enable of ``u_road_merge.relay[1].u_relay.spare_data[17]`` (net
``net7176``) in its first pass, and again in the second attempt on the D
pin of ``u_road_merge.relay[0].u_relay.main_data[27]`` (``_1353_``). The
third attempt stayed at 1,096 markers from its 2nd pass to its 20th, as
R31's did. Its full route from the guides, in a session of its own, went
3,795, 994, 854, 16 and 0 markers in 33 minutes::

    eco_full_reroute: 5_eco kept 1096 markers; every signal net is routed again from its guides in a session of its own (logs/5_eco.full.log)
    full_reroute: 0 router violations after the full route of 10068 nets

``7_fix`` started at +21.9 ps of setup and +14.9 ps of hold (R28: -12.8
ps after its full route), routed 19 nets again with 0 markers, and
``8_vt`` ended at +21.7 ps of setup and 87.0% utilization. Its sign-off
(``run-am_top``) had started at about 14:10 UTC.

The ECO route's attempts after DRT-1231
---------------------------------------

The two attempts after the first DRT-1231 took 65 minutes of the ECO
stage (the sum of the router's elapsed times after the first stop; each
attempt's first two passes walk the whole block, 12 minutes each here),
and neither ended clean, here as in R28 (98 markers) and R31 (1,096).
``flow/lib/eco_route.tcl`` therefore gains ``eco_full_on_access_error``,
which the top sets: the ECO route then stops at the first DRT-1231, the
stage saves its database, and the full route from the guides follows, as
it did after the attempts. The stage's log reads the result through
``eco_route_result``, since the router's marker count stops with
DRT-0002 after a route that DRT-1231 ended; the first trial of the change
stopped there, in a copy of R32's base top from its ``5_route.odb``.

The second trial, the same ECO stage in that copy at 12 threads with the
change, stopped at the same pin in its first pass, saved the stage, and
began the full route 14 minutes after the stage's start (R32's began
60 minutes after)::

    eco_detailed_route: stopped with DRT-1231 on u_road_merge.relay\[1\].u_relay.spare_data\[17\]$_DFFE_PP_/SE; the block is routed again from its guides once the stage is saved
    5_eco: round 1: route stopped at DRT-1231
    eco_full_reroute: 5_eco stopped at DRT-1231; every signal net is routed again from its guides in a session of its own (logs/5_eco.full.log)
    full_reroute: 9994 signal wires destroyed

It destroyed 9,994 wires where R32's full route destroyed 10,068, since
the nets that the stage had routed again had none yet, and routed the
same guides: its first two passes ended at 3,795 and 994 markers, R32's
figures. Its later passes had not ended when this record was written, so
the change's end result is not yet compared with R32's 0 markers; the
next ``make signoff`` is its first full run.

The base top's sign-off
-----------------------

While ``run-am_top`` went on, its ``max_capacitance`` reports of the
functional mode were read: the worst pin at SS, TT and FF is ``_7344_/Y``
at 13.8 to 13.9 fF against 23.04 fF, so none of the constant outputs that
failed R30's ``electrical`` check is near its limit. The check's verdict
and the rest of the sign-off are not recorded here.
