R18: partition views with their wires, repeaters between the bands, and the top's second sign-off run
======================================================================================================

``make top-finish`` (8 threads, 98 minutes) rebuilt ``am_top`` from its
floorplan with the flow of commit ``32f04f3``, over new timing views of the
partitions' R16 databases. The partitions themselves were not rebuilt.

Partition views without wires
-----------------------------

The abstract session ran ``extract_parasitics`` but never gave its result to
the timer, so ``write_timing_model`` wrote every partition's view with pin
capacitances only. The converter's clock pin read 1.16 fF (one BUFx12 input)
and the slice's 2.32 fF. The top's sign-off in R17 timed the converter's
``ss_valid[2]`` through an arc of 246 ps at SS where the converter's own
parasitics give 362 ps, so its +8.0 ps on ``ss_valid[2]`` into
``u_admit.table_refused`` stood for about -124 ps. The top's clock
balancing used the same views and placed the partitions' clock pins too
late by the missing internal latency.

The abstract session now extracts in a session of its own, as the ECO stage
does, reads that SPEF and writes the model with the ports unloaded, since
the arcs are tabled over the output load. Only the views were written
again:

.. list-table::
   :header-rows: 1

   * - View figure (SS)
     - R17
     - R18
   * - ``am_converter`` ``core_clk`` pin capacitance
     - 1.16 fF
     - 13.29 fF
   * - ``am_slice`` ``core_clk`` pin capacitance
     - 2.32 fF
     - 17.37 fF
   * - ``am_converter`` ``ss_valid[2]`` clock-to-output at 5.76 fF
     - 246 ps
     - 362 ps
   * - ``am_slice`` clock tree paths, min and max
     - not recorded
     - 229 and 327 ps

With the new views the trunk balancing took the converter's delay chain
from six BUFx4 to four, and the groups arrive at 540 to 581 ps at SS::

    Trunk balance 3: clknet_trunk_south            556.3 ps slow,  367.6 ps fast
    Trunk balance 3: clknet_trunk_north            581.1 ps slow,  354.3 ps fast
    Trunk balance 3: u_converter                   561.3 ps slow,  369.0 ps fast
    Trunk balance 3: u_slice0                      546.4 ps slow,  356.2 ps fast
    Trunk balance 3: u_slice1                      540.3 ps slow,  360.5 ps fast
    Trunk balance 3: u_slice2                      560.9 ps slow,  359.3 ps fast
    Trunk balance 3: u_slice3                      560.6 ps slow,  359.0 ps fast

Wires between the bands
-----------------------

R17's electrical miss was read from the routed database. The two nets over
the limit, ``net8191`` and ``net8190``, ran 266 um on M3 down the channel
between slices 0 and 1, each from a BUFx2 in one band to a BUFx16f in the
other. One of them carries ``scan_in[6]`` to the AXI chain in the north
band, so the R17 record's reading that both were core reset nets was
wrong. Repair had no row between the bands to put a repeater on, because
only the clock channel kept rows, and legalization pulled its buffers into
the bands.

Every channel now keeps 6 um of rows at half height. Before each design
repair the top puts a BUFx6f there on every net with pins in both bands,
driving its loads in the far band, and puts one back after timing repair if
that took it out. This build added 4 at placement and 7 after setup repair,
on the reset, scan and chain nets. Repair also aims 20% below the slew
limit, because sign-off read up to 50 ps more slew than the flow on the
band's long wires into the partitions. ``electrical`` passes at every
corner.

Other changes
-------------

* The top's M7 straps are at a 5.4 um pitch instead of 10.8. ``ir`` now
  passes.
* The leaf split also splits the tree builder's branch nets wider than
  150 um. One south branch of 12 buffers spanned 285 um and had 341 ps of
  slew at SS in R17.
* In shift mode the resets are tester inputs with the 4 ns budget of every
  other port. The functional 943 ps bound, counted from the mean clock
  arrival, applies only to the wire to the synchronizers, and it had been
  carried into shift mode, where the bypass reaches the reset registers of
  both bands.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - Placement
     - +8.1
     - 0.0
     - -5.8 (before the tree)
   * - Clock tree and hold repair (1,978 hold buffers)
     - +6.7
     - 0.0
     - -9.4
   * - Global route, after repair (199 hold buffers)
     - +1.1
     - 0.0
     - +20.0
   * - ECO, on the flow's own extraction, before repair
     - +5.1
     - 0.0
     - -16.2

The clock tree stage split 41 leaves and branches in four passes, and one
more after the last legalization. Detailed routing ended with 0 violations
after 51 minutes, and the ECO stage's with 0 after 164 nets were routed
again. The top's cells and taps take 1,332 um2 after the tree and hold
repair, and 2,195 hold buffers were added in all (3,025 in R17).

Sign-off
--------

``signoff run signoff/am_top.toml -j 12 --record`` ran every check on the
final database (124 minutes, most of it in the DRC's 418 windows beside the
sign-off ECO's first run). 26 checks pass and three fail::

    PASS  lock, size, structure, design, equiv, placement, crossings, grid,
          parasitics, electrical, corners, bench, coverage, rtl, gatesim,
          macros, power, constrained, exceptions, ir, mutants, routing, lvs,
          drc, levels, goals
    FAIL  slack   setup/func/SS: -0.011756 ns (at least 0), road_ready to u_road_merge.u_output.main_data[4]$_DFFE_PP_/D; 18 of 3171 endpoints miss, by 0.07143 ns in all
    FAIL  clocks  port_skew/func/SS/core_clk: 0.055865 ns (at most 0.04715), u_admit.slice_id[153]$_DFF_P_/CLK at 0.4602, mean 0.5161; 3 of 77 port registers over
                  slew/func/TT: 74.024 ps (at most 60), u_axi_slave.read_data[12]$_SDFFE_PN0P_/CLK; 17 of 1143 pins over
                  port_skew/func/TT/core_clk: 0.048264 ns (at most 0.04715), 2 of 77 port registers over
    FAIL  sdc     input_delay/shift: axi_rst_n, core_rst_n: set_input_delay lacks -min -fall and -min -rise
    SIGNOFF FAIL am_top (not signed off): 26 passed; failed: slack, clocks, sdc

Every R17 miss is cured: ``electrical`` passes (worst 306 ps of slew at SS
against 320), ``ir`` drops to 0.53% on VSS and 0.48% on VDD, the shift mode
has 5.19 ns of setup slack at SS, and the top's ``mutants`` check catches 26
of 30 with the new tests. DRC found 0 markers beyond the 165,457 in the
rules that the stock blocks break too, and ``levels`` passes on the
partitions' R16 runs.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -11.8
     - +38.9
   * - func, TT
     - +139.3
     - +25.2
   * - func, FF
     - +221.7
     - +4.9
   * - shift, SS
     - +5,186.8
     - +38.9
   * - shift, TT
     - +5,400.2
     - +25.2
   * - shift, FF
     - +5,526.4
     - +4.9

The three misses, read from the reports:

* ``slack``: ``road_ready`` fans out through a BUFx3 to 32 enables of the
  output stage, and its budget counts from the mean clock arrival of all
  registers (550 ps), while these registers' leaf arrives at 481 ps. The
  flow's own extraction read +5.1 ps on the same paths before the ECO
  stage's repair.
* ``clocks``: five axi_clk leaves and two north-band leaves kept their
  buffer beside the parent, up to 46 um from their registers, and the
  chains' end flops, which count as port registers in the functional mode,
  sit on leaves up to 61 ps from the port registers' mean.
* ``sdc``: the new shift-mode input delays of the resets had no minimum. The
  SDC now gives one.
