R28: make signoff of both outlines at ba413e8; the base top's ECO route stopped
===============================================================================

The sixth ``make signoff`` from an empty build folder on a clean checkout,
at commit ``ba413e8``, the first with ``8e0c66c``'s two fixes (routed
stages read the SPEF before the SDC; the top's repair at global route
keeps its buffers) from the start. Every partition step and the narrowed
top's build passed, and the base top's build stopped in its ECO stage. The
cause was found in a copy of the top's files, the ECO stages' detailed
route was changed (``3b953aa``, then ``57b9831``), and the base top was
finished and both tops signed off by hand from R28's files. Both tops pass
sign-off, and every own script of the narrowed outline passes, but the
base outline's flat timing finds two top pins 1.3 and 9.9 ps over its
320 ps slew limit at SS. Release 1.0 is not named by this run: it needs one
``make signoff`` from empty that passes whole.

The run
-------

A fresh clone of ``ba413e8`` with no ``build/`` folder (15 cores, 47 GB)::

    make -j8 signoff HANDOFF_RUN=R28

It started at 22:43:50 UTC. Thread counts are the pinned ones: converter 4,
slice 8, top 12.

=============================== ======= ========= =====================================
Step                            Status  Seconds   Note
=============================== ======= ========= =====================================
views, xprop                    0       0, 1
synth-am_slice                  0       19
build-am_converter              0       1,539
build-am_slice                  0       2,586
abstracts                       0       94
floorplan-base-top              0       54
build-am_top                    2       2,207     DRT-1231 in the ECO stage's route
run-am_converter                0       722       SIGNOFF PASS (28)
run-am_slice                    0       1,998     SIGNOFF PASS (29)
slvt and floorplan, partitions  0       0 to 22
build-am_slice-narrow           0       3,452
abstracts-narrow                0       140
run-am_slice-narrow             0       1,339     SIGNOFF PASS (29)
build-am_top-narrow             0       3,356     ``8_vt``: setup +22.4, hold +15.1 ps
scan-shift-narrow               0       73
slvt, floorplan (narrowed)      0       1 to 27
=============================== ======= ========= =====================================

The base top's sign-off run, which had started on a missing database, was
stopped, and so was the narrowed top's, whose frozen table compares with the
base top's final database; with it the make itself ended, so there is no
``times.txt``. The base top's own checks, flat timing and hand-off failed
on the missing database. ``narrow-pins`` failed the same way: it read the
base top's final DEF. Both narrowed steps had started because
``flow/narrow.mk`` let them wait only for the narrowed builds. They now
wait for the base builds too (``a502220``).

Partitions
----------

The converter gave R26's figures at SS and in hold (its setup at FF read
0.3 ps less), and the narrowed slice R27's to the tenth of a ps. The base slice's ECO, which now reads the SPEF first, ended
0.1 ps better in setup and 8.6 ps better in hold at SS::

    SIGNOFF PASS am_converter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS am_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS am_slice-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================================ ================ ================ ================
(ps)                             ``am_converter`` ``am_slice``     ``am_slice`` narrowed
================================ ================ ================ ================
func setup at SS, TT, FF         +7.2, +104.2,    +12.3, +121.9,   +4.1, +112.6,
                                 +155.4           +173.3           +168.8
func hold at SS, TT, FF          +45.3, +27.8,    +38.7, +26.5,    +34.1, +29.6,
                                 +12.4            +13.5            +18.6
shift setup at SS                +4,630.2         +156.8           +189.9
IR drop                          0.30%            0.47%            0.59%
Die (um2), utilization           8,042.2, 56.1%   42,664, 52.0%    39,626, 56.1%
================================ ================ ================ ================

The base top's ECO route
------------------------

The top's ECO stage repaired 114 setup endpoints from -17.7 ps on
``5_route``'s extraction (R26: 95 from -24.3 ps), with 37 slew buffers and
2 hold buffers, and routed 199 nets again. Its detailed route went from
1,768 markers to 98 in its first pass (R26: 1,770, then 95, 43 and 0), and
stopped at the start of the next::

    [ERROR DRT-1231] Pin u_regs.cfg_wdata\[31\]$_DFFE_PP_/SE does not have access point

The flop had not moved, and its net (``net4754``, the register block's
scan enable) was not one of the 199: the router reaches the pins of an
untouched net through its old wire, and the pin had no access point of its
own once a pass ripped that wire up. The same stage, run on R28's files in
a separate clone at 12 threads, stopped at the same pin in the same pass.

Routed again in that session with ``net4754``'s wire destroyed, the route
passed that point, but stayed at 98 markers from its 4th to its 20th pass:
39 end-of-line keep-outs, 28 metal spacings, 15 shorts, 11 cut spacings
and 5 others, all in the north band (y 270 to 285 um) and the south band
(y 0 to 10 um), between nets of cells that the ECO had not moved, some
with new repair buffers (``wire7129``, ``wire7146``, ``wire7155``). The
routed database was then opened in a session of its own, every signal
net's wire (9,848) destroyed, and the block routed again from the guides
that global routing had left in the database: 3,682, 1,069, 751, 13 and
then 0 markers, in 20 minutes at 12 threads.

``flow/lib/eco_route.tcl`` (``3b953aa``) made both steps part of the ECO
stages' route (``5_eco`` and ``7_fix``): after DRT-1231 it destroys the named
pin's net's wire and routes again (at most four attempts, a pin never
twice), and where markers remain at the end it routes every signal net
again from its guides. Every other ECO route of R28 (converter, both
slices, the narrowed top's ``5_eco`` and ``7_fix``) ended with 0 markers
and no DRT-1231, and takes neither step.

The whole ECO stage was then run again in the copy with ``3b953aa``'s
script, to see the steps in one session. The first two attempts went as
above, but the full route, in the stage's own session after them, went
3,780, 1,167, 849, 111, 102 and then 98 markers to its 20th pass, where the
separate session had reached 0. ``57b9831`` therefore runs the full
route in a session of its own (``flow/lib/full_reroute.tcl``) on the
database that the stage has saved, and writes it back, the DEF too in
``7_fix``. The ECO stage, run once more in the copy with that script
(02:56 to 03:26 UTC at 12 threads), stopped at DRT-1231, ended attempt 2 at
98 markers, and its separate full route went 3,682, 1,069, 751, 13 and 0
markers::

    eco_full_reroute: 5_eco kept 98 markers; every signal net is routed again from its guides in a session of its own (logs/5_eco.full.log)
    full_reroute: 0 router violations after the full route of 9848 nets

Its ``5_eco.odb`` has the same md5 as the database that the base top was
finished from below (``9a7130d8742614dff579361a39b074f3``). ``7_fix`` takes
the full route only where its own route leaves markers, which no run has
yet shown.

The base top finished by hand
-----------------------------

In R28's clone, with ``3b953aa``'s files, the fully rerouted database was
put in as ``build/am_top/5_eco.odb``, and make was told not to remake the
partitions' final databases, GDS and abstracts or the top's ``5_eco``
(``make -o``)::

    make top-vt VARIANT=base ABSTRACT_STAGE=6_final THREADS=8 -o ...

It took 689 s (finish, the sign-off ECO ``7_fix``, the VT swap and the
GDS)::

    7_fix_before: setup WNS -12.8 ps, TNS -28.2 ps; hold WNS 14.8 ps
    7_fix: 32 nets routed again
    7_fix: 0 router violations
    8_vt: setup WNS 21.4 ps, TNS 0.0 ps; hold WNS 13.2 ps
    8_vt: core 207074 um2, cells and taps 1340 um2, macros 178697 um2, utilization 86.9%

The full route had cost the ECO's repair 12.8 ps on its own paths, and
``7_fix``, which repairs on the extracted wires, won it back.

Both tops signed off
--------------------

Both tops' sign-off runs were started by hand at 01:25 UTC, side by side
with 14 jobs each, as ``make signoff`` gives them::

    signoff run signoff/am_top.toml -j 14 --record --out build/signoff/am_top
    signoff run signoff/am_top-narrow.toml -j 14 --record --out build/signoff/am_top-narrow

    SIGNOFF PASS am_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS am_top-narrow: 31 passed; not applicable: antenna, rebuilt, record

The narrowed top is the one that R28's make built (its 5_eco and 7_fix
routes ended with 0 markers); only its sign-off run was repeated.

.. list-table:: Sign-off's figures (``report.json``; ps unless named)
   :header-rows: 1

   * - Figure
     - ``am_top`` (R26)
     - ``am_top`` (R28, by hand)
     - ``am_top`` narrowed (R27)
     - ``am_top`` narrowed (R28)
   * - func setup at SS, TT, FF
     - +8.7, +166.3, +244.5
     - +21.4, +156.6, +229.0
     - +20.3, n/a, +244.3
     - +22.4, +170.7, +246.0
   * - func hold at SS, TT, FF
     - +41.0, +28.1, +15.3
     - +44.4, +28.1, +13.2
     - +44.6, n/a, +15.1
     - +47.7, +30.4, +15.1
   * - shift setup at SS, FF
     - +4,741.6, +5,195.3
     - +4,768.2, +5,229.5
     - +4,741.6, +5,222.2
     - +4,728.2, +5,220.8
   * - TNS, both modes
     - 0
     - 0
     - 0
     - 0
   * - Clock slew at TT; port skew at SS
     - 39.1; 29.9
     - 37.6; 30.9
     - 43.8; 23.8
     - 50.3; 36.8
   * - IR drop; DRC beyond stock
     - 0.53%; 0
     - 0.53%; 0
     - 0.53%; 0
     - 0.53%; 0
   * - Die (um2); utilization
     - 208,362; 87.0%
     - 208,362; 86.9%
     - 195,160; 86.6%
     - 195,160; 86.6%

The R27 column's TT figures were not carried into its record.

Own checks, run by hand by their make commands in R28's clone (status,
seconds)::

    scan-shift         0  131   12, 20 and 7 chains (2,505, 3,264 and 1,139 flops)
    slvt-am_top        0    2   0 of 8,995 cells SLVT
    floorplan-am_top   0   14   utilization 86.9%, 5 macros, 7 chains
    narrow-pins        0    2   34 road pins moved by -46.0 um, 530 others held; slice 253 held
    flat-timing-narrow 0  305   setup +11.0 ps at SS, hold +12.4 ps at FF: PASS
    flat-timing        1  321   setup +14.0 ps at SS, hold +12.4 ps at FF; slew: FAIL
    handoff (base)     0   70   34 files, MANIFEST naming R28 and ba413e8-dirty
    handoff (narrow)   0   63   34 files

Flat timing of the base outline fails on slew at SS in both modes::

    Pin                                   Limit   Slew  Slack
    place4800/A                           320.0  329.9   -9.9 (VIOLATED)
    wire5376/A                            320.0  321.3   -1.3 (VIOLATED)

Both are top buffers on ``slice_cfg_rdata[94]`` and ``slice_cfg_rdata[111]``,
nets that a slice's output drives up to the north band. The top's sign-off
reads those drivers through the slice's timing view and found at most
255.9 ps at SS anywhere. Flat timing, with the slice's own cells and
parasitics, reads the real driver on the wires that the full route laid,
and the top's repair, which aims at 300 ps on the views, does not see it.
R26's routes of the same nets passed. This stays open.

What this run leaves
--------------------

R28 is not a run of ``make signoff`` that passed. Its partitions, the
narrowed slice and the narrowed top's build are ``make signoff``'s own; the
base top was finished by hand from a fully rerouted ECO database, and both
tops' sign-off runs and the base top's own checks were run by hand, at
``3b953aa`` with ``a502220``'s make change (which changes only the order of
steps). The base outline's results of record stay R26's, and the narrowed
outline's R27's. ``runs/signoff.csv`` is not taken from this run.

Open after R28:

- The base outline's flat timing misses slew on two slice-driven nets
  (329.9 and 321.3 ps against 320 ps at SS) after the full route. The top's
  repair reads a slice's outputs through its view; a fix is not yet made.
- Release 1.0 waits for one ``make signoff`` from empty that passes whole.
