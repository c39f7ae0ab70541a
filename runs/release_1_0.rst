Release 1.0
===========

Release 1.0 is commit 94d5322. The release run was ``make release`` in a fresh clone of that commit with
an empty build folder: ``make signoff`` with the sign-off command's release bars, which allow nothing to
stand open. It rebuilt A0 from synthesis to GDS, ran the sign-off command on it and the project's own
checks, then built A1 on A0's routed database, ran its sign-off and the A1 proofs. Both levels reproduced
the recorded figures of signoff-5 and signoff-a1-1 to the last digit, so the record check passed at
both. The layout took about 10 minutes, each sign-off run about 45 minutes and the whole run 90 minutes. It ended with
``12 passed, 0 failed``.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step of make release
     - Result
   * - ``signoff-layout``
     - synthesis, placed-design check (30 of 30), layout to GDS, picture
   * - ``signoff-run``
     - SIGNOFF PASS maizuru_dsp, 30 passed (run signoff-6)
   * - ``signoff-scan-shift``
     - 5,811 flops through four chains
   * - ``signoff-xcheck``
     - no control output unknown after reset, RTL and routed netlist
   * - ``signoff-spares``
     - 97 groups, 2.06%, 194.6 um widest spacing, A1 mapped; the short-mapping case fails as it must
   * - ``signoff-clocks``
     - clock report passes
   * - ``signoff-a1-layout``
     - A1 change, final report, GDS, picture, patched RTL, A1 synthesis
   * - ``signoff-a1-run``
     - SIGNOFF PASS maizuru_dsp_a1, 31 passed (run signoff-a1-2)
   * - ``signoff-a1-equiv``
     - routed A1 netlist equivalent to the patched RTL
   * - ``signoff-a1-xor``
     - 33 layers through li1, none differs; the moved-cell copy differs on 14, as it must
   * - ``signoff-a1-scan-shift``
     - 5,811 flops through four chains of the A1 netlist
   * - ``signoff-a1-xcheck``
     - no control output unknown after reset on the A1 netlist

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-6)
     - A1 (signoff-a1-2)
   * - setup slack, func, ss (ns)
     - +2.131
     - +0.547
   * - setup slack, shift, ss (ns)
     - +3.470
     - +3.470
   * - hold slack, func and shift, ff (ns)
     - +0.073
     - +0.073
   * - die area (um2), goal at most 4,330,000
     - 4,329,070.7
     - 4,329,070.7
   * - cell area without macros (um2)
     - 341,827
     - 341,827
   * - IR drop (%, estimate)
     - 0.343
     - 0.343
   * - power, workload at tt (mW, estimate)
     - 85.23
     - 85.25
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - cells added, removed, moved, resized; nets routed again
     -
     - 0, 0, 0, 0; 103

The SRAM timing, power and drop rest on the macros' typical-only views and the specification's macro
power figures, so those numbers are estimates. ``make handoff`` then built every view of both revisions in
the release clone in 2 minutes (build/handoff/a0 and a1), and its own checks passed, among them the
read-back of the hand-off constraints without sdc.tcl.
