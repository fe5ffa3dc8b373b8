R03: top placement
==================

The top was placed with the converter and the four slices as hard macros,
read through their abstracts (LEF, and Liberty written one corner a session
from the placed partitions).

R03a, with the RTL of commit ``3d31df9`` and the flow scripts as they stood
then (not yet committed), gave a setup WNS of -172.8 ps and a TNS of
-1,004.8 ps. The worst endpoints were::

    scan_out[5] (output)                  536.0  708.8 -172.8 (VIOLATED)
    road_data[31] (output)                493.0  643.5 -150.5 (VIOLATED)
    u_slice3/core_rst_n (am_slice)        547.2  641.6  -94.4 (VIOLATED)
    u_regs.slice_cfg_valid[0]$_SDFF_PP0_/D  876.4  955.0  -78.6 (VIOLATED)
    u_admit.word_forwarded$_SDFF_PN0_/D   889.1  952.3  -63.1 (VIOLATED)

Reading the paths gave four causes:

* The top's scan ports sat far from the partitions' scan pins, so each
  partition chain crossed the die to reach its port.
* ``road_data`` left its output register through 400 ps of wire, because
  the register was placed between the merge and the east pins.
* One reset register drove every partition and both bands. Its net took
  260 ps of wire to reach slice 3, and the configuration registers'
  synchronous reset came through the same net.
* ``word_forwarded`` sampled the converter's ``ss_valid`` pins through
  400 ps of wire into a register placed near the registers block.

Fixes: the top's RTL now has one reset register per partition and per top
unit, and the forwarded-word flag crosses in two register stages (commit
``74387c0``). The floorplan places each partition chain's scan port straight
below the partition's scan pin, and the road pins on the east edge level with
the south band.

R03b, at commit ``b255c55``, gave -2.7 ps and -5.1 ps, within the 47 ps that
this stage allows.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - R03a
     - -172.8
     - -1,004.8
     - +12.5
   * - R03b
     - -2.7
     - -5.1
     - -6.1

The top's slack counts only its own paths and the partitions' Liberty views.
Flat timing across the partition pins has not been run yet.
