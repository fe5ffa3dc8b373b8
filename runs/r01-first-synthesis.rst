R01: first synthesis and the lane count
=======================================

Commit ``6d74193``, ``make synth`` (Yosys with ``flow/synth.tcl``, SS corner,
LVT then RVT, no scan yet). Every level was synthesized at full size: the
slice with four lanes and 32 SRAMs, the converter with its six maps, and the
top with the partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - All cells
     - Flip-flops
     - Planned
   * - ``am_slice``, 3 lanes (trial)
     - 19,797
     - 22,137
     - 2,733
     - 22,000
   * - ``am_slice``, 4 lanes
     - 23,345
     - 26,010
     - 3,264
     - 22,000
   * - ``am_slice``, 5 lanes (trial)
     - 27,957
     - 31,049
     - 3,795
     - 22,000
   * - ``am_converter``
     - 10,988
     - 11,932
     - 2,505
     - 19,000
   * - ``am_top``, own logic
     - 4,506
     - 4,949
     - 1,134
     - 10,000

The trials with three and five lanes were made in a scratch folder with the
package constant changed, and are not kept.

Decision: ``LANES`` stays at 4, because 23,345 logic cells lie nearest the
planned 22,000. We count as the sign-off command does against a planned size,
without buffers and ties. Counted with buffers, three lanes would be nearer
(22,137 against 26,010), so the decision rests on that choice of count.

The slice's cells are mostly in the lanes (about 72%). Per lane the bitmap
write decode, the 64:1 row-flag and column selects and the bank read
multiplexers dominate. Flat synthesis had merged the four lanes' copies of the
fill write registers into one (22,284 cells), which would have run each
layer's decoded 128-bit write bus across the whole slice. ``flow/synth.tcl``
keeps every RTL register, so each lane decodes its own writes beside its
bitmaps.

An OpenSTA run on the netlists with ideal clocks and no wires gave +290 ps
(slice), +277 ps (converter) and +448 ps (top) of setup slack. That run is an
estimate only and is not repeated here.
