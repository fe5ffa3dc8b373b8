R29: make signoff with stronger port buffers on constant outputs, stopped at global route
=========================================================================================

A ``make -j8 signoff HANDOFF_RUN=R29`` from an empty build folder on a clean
clone of ``7e04498``, started at 04:09:35 UTC and stopped by hand at 04:24
UTC, when the three partition builds had reached global route.

Why it ran
----------

R28's flat timing of the base outline read 329.9 ps of slew at SS on
``place4800/A`` and 321.3 ps on ``wire5376/A``, against 320 ps. Both are the
first top cells on ``slice_cfg_rdata[94]`` and ``[111]``, which slices 2 and
3 drive from ``cfg_rdata[30]`` and ``cfg_rdata[15]``. In the flat session
(R28's netlists and stitched SPEF at SS) the driver inside the slice is a
``BUFx2_ASAP7_75t_L`` whose input is a ``TIELOx1`` output: the register bit
reads as a constant 0. Its slew is 277.2 ps at its output with 41.5 fF of
load (41.2 fF of wire, 168 um to ``place4800`` in the north band), and the
wire takes it to 329.9 ps. The slice's view has no arc for such a pin, so
the top's repair had seen no drive on it, and the top's sign-off, which
reads the same view, found at most 255.9 ps anywhere at SS. Six outputs of
the slice are constant in this way: ``cfg_rdata[30]``, ``[15]`` and
``[14]`` and ``road_data[10]``, ``[9]`` and ``[8]``.

``7e04498`` sized the port buffers of tie-driven outputs to ``BUFx6f`` at
placement (95 ps into 46 fF at SS), in every level.

What it showed
--------------

The placement logs counted 26 such buffers in each slice and 12 in the
converter. The partitions then left R28's results from placement on (setup
WNS, estimated parasitics):

===================== ============ ==== =================
Level                 Stage        R28  R29
===================== ============ ==== =================
``am_converter``      4_cts        +6.6 +0.3
``am_converter``      global route +2.4 +0.3
``am_slice``          3_place      +8.1 +1.1
``am_slice``          global route +0.6 -6.5 (TNS -9.3)
``am_slice`` narrowed 3_place      +0.7 -1.6
``am_slice`` narrowed 4_cts        +2.2 +0.5 (hold -41.6)
``am_slice`` narrowed global route +0.2 -15.6 (TNS -38.8)
===================== ============ ==== =================

R28's partitions had passed sign-off from the same netlists, and R26's
narrowed slice had missed by 0.2 ps from a start like R29's. The run was
stopped, and the fix moved to the views, which leave the partitions'
layouts as R28 built them: ``9511d82`` gives every output pin without an arc
a ``max_capacitance`` of 23.04 fF (where the ``BUFx2`` gives 137 ps at SS),
and takes ``7e04498``'s sizing back. On R28's top placement, with slice
views written that way, the top's ``repair_design`` found five capacitance
violations on these pins and put a ``BUFx6f`` 46 um from slice 2's
``cfg_rdata[30]``, whose net then had 9.4 fF. R30 runs with it.
