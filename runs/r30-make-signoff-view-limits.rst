R30: make signoff of both outlines with output limits in the views; one check missed at the base top
====================================================================================================

The seventh ``make signoff`` from an empty build folder on a clean checkout,
at commit ``9511d82``: R28's flow with the ECO routes of ``3b953aa`` and
``57b9831``, the step order of ``a502220``, and partition views that give
every output pin without an arc a ``max_capacitance`` of 23.04 fF (R29's
record gives the cause). Every step passed but the base top's sign-off,
which failed one item of its ``electrical`` check on that new limit.
Release 1.0 is not named by this run.

The run
-------

A fresh clone of ``9511d82`` with no ``build/`` folder (15 cores, 47 GB)::

    make -j8 signoff HANDOFF_RUN=R30

It started at 04:25 UTC and ended at 07:20 UTC, 10,519 s in all. Thread
counts are the pinned ones: converter 4, slice 8, top 12. The
``times.txt`` header reads ``9511d82-dirty`` because it is written at the
end, after the sign-off runs' ``--record`` has rewritten
``runs/signoff.csv`` in the clone; nothing else in the clone changed.

=========================== ======= ======= ==========================================
Step                        Status  Seconds Note
=========================== ======= ======= ==========================================
views, xprop                0       1, 1
synth-am_slice              0       16
build-am_converter          0       1,556
build-am_slice              0       2,564
abstracts                   0       98      ``max_capacitance`` on 6 slice outputs
floorplan-base-top          0       53
build-am_top                0       3,395   ``8_vt``: setup +19.3, hold +7.9 ps
run-am_converter            0       726     SIGNOFF PASS (28)
run-am_slice                0       2,029   SIGNOFF PASS (29)
run-am_top                  1       3,326   SIGNOFF FAIL: ``electrical``
scan-shift                  0       108
flat-timing                 0       411     setup +14.0 ps at SS, hold +7.9 ps at FF
slvt, floorplan (base)      0       1 to 20
handoff                     0       114
build-am_slice-narrow       0       3,398
abstracts-narrow            0       140
build-am_top-narrow         0       3,434   ``8_vt``: setup +20.2, hold +14.9 ps
run-am_slice-narrow         0       1,368   SIGNOFF PASS (29)
run-am_top-narrow           0       3,202   SIGNOFF PASS (31)
narrow-pins                 0       3       34 road pins moved by -46.0 um, 530 held
scan-shift-narrow           0       79
flat-timing-narrow          0       328     setup +11.0 ps at SS, hold +12.4 ps at FF
slvt, floorplan (narrowed)  0       1 to 22
handoff-narrow              0       73
=========================== ======= ======= ==========================================

::

    make signoff: 1 of 33 steps failed: run-am_top

Partitions
----------

The converter, the slice and the narrowed slice gave R28's figures to the
tenth of a ps at every stage, since nothing of their flow changed; only
their views gained the new limit.

The base top
------------

The ECO stage's route ended with 0 markers in its first round, with no
DRT-1231, and so did ``7_fix``'s, so neither new step of the ECO route ran.
Sign-off::

    SIGNOFF FAIL am_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    capacitance/func/SS fail 1 pins over; worst u_slice1/road_data[10] 25.32 fF (at most 23.04)

Every other figure met its target: setup +19.3 ps at SS, +167.6 ps at TT
and +237.2 ps at FF; hold +44.1, +26.5 and +7.9 ps; shift setup +4,724.2
ps at SS; TNS 0; IR drop 0.53%; clock slew 47.8 ps at TT; port skew 21.6
ps. The flat timing, which reads the slice's own netlist behind the pin,
passed with 0 pins above 320 ps of slew in both modes and corners: R28's
two slew misses are gone.

``u_slice1/road_data[10]`` is one of the six constant outputs. Its net
runs about 100 um east along the south band to two gates
(``_5293_``, ``_5198_``), 109 um of wire in the final DEF. The top's repair
found one capacitance violation at ``5_route``, at ``5_eco`` and at
``7_fix``, and inserted nothing for it: with no arc behind the pin, repair
has no drive resistance to buffer against. ``98b1a54`` therefore gives each
constant partition output a ``BUFx4f_ASAP7_75t_R`` of the top's own,
inserted at the pin before the placement stage's repair
(``flow/am_top/setup.tcl``), so that the pin drives a stub and the net has a
driver with arcs. On R30's top placement the 24 buffers legalized within
2.2 um of their pins. R31 runs with it.

The narrowed top
----------------

Its sign-off passed whole, the frozen pins among them::

    SIGNOFF PASS am_top-narrow: 31 passed; not applicable: antenna, rebuilt, record

setup +20.2 ps at SS, +161.6 at TT, +242.4 at FF; hold +47.0, +27.9 and
+14.9 ps; shift setup +4,708.1 ps; clock slew 41.7 ps; port skew 40.4 ps;
IR drop 0.53%; 195,160 um2 at 86.6%.
