R04: mutants at the top
=======================

``signoff run signoff/am_top.toml --only lock,design,bench,mutants -j 4``,
first on commit ``3d31df9`` (seven bench runs), then on the bench of commit
``e0082d1`` (nine runs).

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - Seven runs
     - 17 of 30 (57%)
     - 12 of 20 (60%)
   * - Nine runs, with ``rows`` and ``back_to_back``
     - 23 of 30 (77%)
     - 17 of 20 (85%)
   * - Bar
     - 26 of 30
     - 14 of 20

The first draw left 21 survivors. Each was traced to what it changes at the
ports, and eleven got a test: alignment with layer 5 leading, the whole
16-entry repeat history on every layer, staging writes that must not reach a
bank, pattern reads in every slice, the slice's two-entry event queue around
the end of a sweep (``back_to_back``), the first-write flag of every bitmap
row (``rows``), IDLE while the converter is still stopping, and AXI
handshakes from the first clock edge of a reset.

Seven survivors are left, and we found no port at which they show:

* 0 and 28: one slice's refusal bit stuck at 0, or its mismatch flag lost.
  The merge ORs these fields over the four slices' end words, which carry the
  same values.
* 4: extra module-map reads in idle cycles, whose data nothing samples.
* 8: one bit of the clear address inverted. The clear still visits all 256
  addresses and ends in the same cycle.
* 9: one skid entry less in slice 3's drain while its relay is full. Nothing
  is lost or reordered, and only the timing of a waiting road changes.
* 19 and 21: a bitmap's write clock, or a lane's gated clock, inverted. The
  write lands half a cycle early on a buffer that is not being read, and the
  lane's roads reach the drain a cycle early, which the order rules allow.

The all-modules bar is therefore missed, and ``am_top:mutants`` stands in
``signoff/pending`` with these reasons. The bench runs take 2.5 s together.
