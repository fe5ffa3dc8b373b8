R35: both outlines from an empty build folder with the core reset reaching the core logic after the AXI slave
=============================================================================================================

The AXI slave could take an access one core edge after the logic behind it
had entered reset. Commit ``7123785`` delays the core logic's reset copies by
two ``core_clk`` registers behind the copies that the slave and the road
port read, and adds a directed check to the bench's ``core_reset`` run. R35
laid out both outlines with that RTL from nothing::

    # make signoff at 7123785-dirty, THREADS=8
    # started 2026-12-24 15:09 UTC, 12077 s in all
    make signoff: all 33 steps passed

It is ``make -j8 signoff HANDOFF_RUN=R35`` in a fresh clone of ``7123785``
whose ``build/`` was a link to an empty folder. ``-dirty`` is
``runs/signoff.csv``, which each sign-off's ``--record`` rewrites; it is
committed from the clone. The floorplan pictures and pin tables were drawn
from the run's final DEFs afterwards, and the pin tables came out unchanged.

The bench check
---------------

``check_core_reset_phases`` presents a map write or read one core cycle
before, with, or one cycle after the pin's fall, with the pin falling after
an ``axi_clk`` edge or after a core-only edge, twelve cases in all. It takes
the core logic's reset edges from the interface, because the bench cannot
see inside the design. On ``7123785`` every case passes::

    core reset case 4 (map read, pin falls after an axi_clk edge, valids one cycle ahead, low over 4 edges): taken at edge 2 after the pin fell, answered SLVERR
    core reset case 3 (map write, pin falls after a core-only edge, valids with the pin, low over 7 edges): taken at edge 3 after the pin fell, answered SLVERR
    core reset case 0 (map read, pin falls after an axi_clk edge, valids with the pin, low over 4 edges): taken at edge 12 after the pin fell, answered OKAY

On the RTL of ``7d4e7a2`` the same bench fails six cases, the ones whose
access waits through the reset, because the slave raised its readies at
edge 4 or 5 after the pin rose, while the core logic was still in reset by
the interface's edges. With that RTL's own edge of reset entry (edge 2, as
the interface then stated) the handshakes at edges 2 and 3 fail as well::

    ERROR [core_reset] cycle 39518: core reset case 4 (...): access taken at edge 2 after the pin fell, while the core logic is in reset

Results
-------

==================== ======================= ======================= ======================= ======================= =======================
Figure (ps)          am_converter            am_slice                am_slice narrowed       am_top                  am_top narrowed
==================== ======================= ======================= ======================= ======================= =======================
Verdict              SIGNOFF PASS (27)       SIGNOFF PASS (28)       SIGNOFF PASS (28)       SIGNOFF PASS (28)       SIGNOFF PASS (30)
Setup SS / TT / FF   +11.1 / +105.9 / +159.7 +7.6 / +114.4 / +159.8  +13.1 / +111.6 / +156.9 +23.6 / +177.6 / +249.7 +26.4 / +168.1 / +233.9
Hold SS / FF         +45.5 / +16.0           +44.4 / +16.8           +37.2 / +15.6           +48.7 / +18.2           +48.5 / +22.1
Shift setup SS       +4,634.1                +182.0                  +107.7                  +4,848.5                +4,928.7
Clock slew TT        35.4                    40.7                    41.7                    49.3                    42.6
Port skew SS         16.4                    43.2                    28.1                    29.3                    26.1
IR drop              0.30%                   0.63%                   0.58%                   0.53%                   0.53%
Utilization          56.2%                   52.1%                   56.2%                   87.0%                   86.6%
Mutants (control)    27 (20)                 28 (19)                 28 (19)                 26 (16)                 26 (16)
==================== ======================= ======================= ======================= ======================= =======================

Shift hold equals func hold. TNS is 0, and DRC beyond the stock blocks' and
router violations are 0 at every level. The partitions' timing views are
byte for byte those of the last run, since their RTL and flow did not
change. Flat timing passes in both outlines::

    flat_timing: func slow setup WNS 10.4 TNS 0.0 hold WNS 45.5 TNS 0.0 ps
    flat_timing: func fast setup WNS 249.7 TNS 0.0 hold WNS 16.0 TNS 0.0 ps
    (narrowed) func slow setup WNS 13.1, func fast hold WNS 15.6 ps

The scan shift check passed (base 12, 20 and 7 chains, the top's 7 with
1,144 flip-flops), the four-state check passed, the narrowed pins match the
base (34 east pins of the top moved by -46 um, 530 held), and the hand-off
folders of both outlines were written.

The top's sign-off ECO inserted 71 hold buffers in the base and 342 in the
narrowed outline, and both ECO routes ended with 0 violations (743 and 900
nets). The base top's last stage swapped no cell, being 23.6 ps clear of
setup.

==================================== ============ ============
Base top (ps)                        R34          R35
==================================== ============ ============
func setup SS                        +14.4        +23.6
func hold FF, sign-off               +16.8        +18.2
func hold FF, flat timing            +9.1         +16.0
Hold buffers in the sign-off ECO     327          71
==================================== ============ ============

=========================== ======= ===========================
Step                        Seconds Result
=========================== ======= ===========================
build-am_converter          1,905
build-am_slice              3,291
build-am_slice-narrow       3,426
build-am_top                4,010
build-am_top-narrow         3,886
run-am_converter            990     SIGNOFF PASS
run-am_slice, narrowed      2,469   SIGNOFF PASS, and 1,451
run-am_top, narrowed        4,226   SIGNOFF PASS, and 4,116
flat-timing, narrowed       348     PASS, and 349
scan-shift, narrowed        147     PASS, and 99
handoff, narrowed           68      written, and 94
=========================== ======= ===========================

Unchecked
---------

The clone that R35 ran in had no locked limits beside it, so every
sign-off reported ``lock`` as not applicable (hence 27 to 30 checks, one
fewer than when the lock is compared). The configurations were compared
in a checkout whose design, flow and configuration files equal
``7123785``'s, where ``signoff lock`` and ``signoff run --only lock`` at
each of the five configurations pass. The hand-off folders were written and
not read back.
