R31: make signoff with top buffers at the partitions' constant outputs, ended by a machine shutdown
===================================================================================================

The eighth ``make signoff`` from an empty build folder on a clean clone, at
commit ``98b1a54`` (R30's flow with a ``BUFx4f_ASAP7_75t_R`` of the top's
own at each partition output that has no arc)::

    make -j8 signoff HANDOFF_RUN=R31

It started at 07:26:33 UTC and was ended at about 09:12 UTC, when its
machine was shut down, with the base top in its ECO stage and the narrowed
top in ``7_fix``. The machine was replaced; none of the run's files
survive, so the figures below are the ones its log and stage logs showed
while it ran, and no sign-off of a top was reached. Release 1.0 is not
named by this run.

What it reached
---------------

=========================== ======= =========================================
Step                        Seconds Result
=========================== ======= =========================================
build-am_converter          1,546   as R30
build-am_slice              2,546   as R30
build-am_slice-narrow       3,288   as R30
run-am_converter            709     SIGNOFF PASS, as R30
build-am_top                -       ended in the ECO stage, below
build-am_top-narrow         -       ended in ``7_fix``; ``7_fix_before``: setup +12.7 ps, hold +15.5 ps
=========================== ======= =========================================

The base top
------------

The placement stage reported ``Buffers at the partitions' constant
outputs: 24`` (six outputs in each slice), and global route ended at
+0.3 ps of setup. The ECO stage started from -11.5 ps (``5_eco_before``).
Its detailed route stopped twice with DRT-1231, on pins of ``net7176`` and
``_1353_``, which the ECO route's second and third attempts routed whole
from their guides. The third attempt then stayed at 1,096 markers through
its passes, 1,033 of them in the north band (y 270 to 280 um), most of them
shorts on M2 and M4 between nets named ``net73xx``; R28's equivalent route
had stayed at 98. The stage then began its full route of every signal net
from the guides, in a session of its own, as in R28: 3,795 markers after
the first pass (R28: 3,682, then 0 after the fifth). The run was ended
there.

What follows
------------

The flow files are unchanged; R32 is the same ``make signoff`` from empty at
``3a41bb5``, whose flow files are ``98b1a54``'s. At a pinned thread count
the stages repeat, so R32's base top is expected to take the same ECO route
to the full route; whether that route reaches 0 markers, and whether the
constant outputs now meet the 23.04 fF limit at sign-off, is what R32
decides.
