Release 1.7
===========

Release 1.7 is commit 13d946f. It carries the mended parser at every level, the five-macro derivative's
bound on the read's wait, A0's south pin row at 15.18 um inside the core and the A1 preparation of A0's
layout (runs/port_faults.rst). The release run was ``make release`` in a fresh clone of that commit with an
empty build folder and the specification's locked limits beside it, on the machine of the recording runs.
It took 100 minutes and ended with ``36 passed, 0 failed``, the new step being the port scenarios with
their faulty copies.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_five_macro: 30 passed; not applicable: frozen, rebuilt, levels, faults
   36 passed, 0 failed

Every level passes its bench, coverage, mutants, gate-level runs, lock and record checks under the release
bars, with the recording runs' figures to the last digit:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, hold
     - Power at tt
     - Coverage, mutants
   * - A0
     - signoff-15
     - +2.334 ns, +0.100 ns
     - 85.207 mW
     - 100%, 100%; 93.3%, 95% of control
   * - A1
     - signoff-a1-11
     - +1.581 ns, +0.100 ns
     - 85.237 mW
     - 100%, 100%; 93.3%, 95% of control
   * - grade at 10.0 ns
     - g100-signoff-10
     - +0.659 ns, +0.112 ns
     - 100.796 mW
     - 100%, 100%; 93.3%, 95% of control
   * - compact derivative
     - compact-signoff-10
     - +1.770 ns, +0.094 ns
     - 65.033 mW (goal at most 68.0 mW)
     - 100%, 100%; 93.3%, 95% of control
   * - five-macro derivative
     - five-macro-signoff-7
     - +2.052 ns, +0.115 ns
     - 61.400 mW (goal at most 63.0 mW)
     - 100% lines, 99.66% branches; 93.3%, 95% of control

The power figures are estimates, because the SRAMs have typical views only. At a release only the design's
own testbench counts for mutants, and it lets the parser's inverted ``reply_command`` survive, so every
level catches 19 of 20 control mutants against the bar of 14. The port scenario bench catches that mutant
in the runs outside a release. The five-macro derivative's branch coverage is short of 100% by the
forwarding multiplexer's branch, which the locked testbench never takes.

Files against the recording runs
--------------------------------

The release clone's synthesized and routed netlists and final DEF files are equal byte for byte to those
of the work tree's recording runs signoff-14, signoff-a1-10, g100-signoff-9, compact-signoff-9 and
five-macro-signoff-6. A later release can compare with these digests without a clone.

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - SHA-256, first 16 digits
   * - A0
     - build/synth/maizuru_dsp.synth.v
     - 53f742468d15fc01
   * - A0
     - build/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - 6761e5fac3226bad
   * - A0
     - build/pnr/maizuru_dsp.final.def
     - af5482b30ecb6b56
   * - A1
     - build/a1/synth-a1/maizuru_dsp.synth.v
     - cc0f6a6dd4297d2f
   * - A1
     - build/pnr/results/sky130hd/maizuru_dsp/a1/6_final.v
     - a40f170329ac2d5a
   * - A1
     - build/pnr/maizuru_dsp_a1.final.def
     - 0b079466ab356355
   * - grade
     - build/100mhz/synth/maizuru_dsp.synth.v
     - 367168e05ee29d03
   * - grade
     - build/100mhz/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - 30639d0dabf9c6de
   * - grade
     - build/100mhz/pnr/maizuru_dsp.final.def
     - ca3fc7b500477d87
   * - compact derivative
     - build/compact/synth/maizuru_dsp.synth.v
     - 30453c1437a0170f
   * - compact derivative
     - build/compact/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - b49e17af6651e887
   * - compact derivative
     - build/compact/pnr/maizuru_dsp.final.def
     - 1c99decefdce1367
   * - five-macro derivative
     - build/five_macro/synth/maizuru_dsp.synth.v
     - 968c244748d9dae1
   * - five-macro derivative
     - build/five_macro/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - ff8e8b995c812f3e
   * - five-macro derivative
     - build/five_macro/pnr/maizuru_dsp.final.def
     - dd2b9be44ed21dde

Hand-off
--------

``make handoff`` in the release clone (run handoff-9) built and checked the views of A0, A1 and the grade,
then stopped at the compact derivative's model check::

   ss_100C_1v60: FAIL s_axis_tdata[4] min: flat 0.6840 ns, model 0.6969 ns

The model gives that port's hold slack 12.9 ps more than the flat block does, over the check's 10 ps, as in
the work tree's handoff-8 on the same layout. The integration notes give the margin that a chip flow must
add. The five-macro derivative's views were not built in the release clone; handoff-8 built and checked
them on the same layout, with every port within 6.7 ps of the flat block. The hand-off is therefore open
for the compact derivative and complete for the other four levels.
