Release 1.8
===========

Release 1.8 is commit 186c547. It carries a buffer fixed beside each input pin at every level, which brings
the compact derivative's hand-off timing model within the model check and the grade's core_clk insertion
back to 3.460 ns (runs/port_buffers.rst). The release run was ``make release`` in a fresh clone of that
commit with an empty build folder and the specification's locked limits beside it, on the machine of the
recording runs, beside a CI run for its first 13 minutes. It took 90 minutes and ended with ``36 passed,
0 failed``.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_five_macro: 30 passed; not applicable: frozen, rebuilt, levels, faults
   36 passed, 0 failed

Two earlier attempts did not count. The first, on 3638f43, was stopped after a few minutes, because the
run table's new figures were not yet committed and its record check would have failed. The second, on
da27751, in a clone at the same path, stopped at A0's sign-off run with ``SIGNOFF ERROR:
build/signoff/maizuru_dsp holds files that signoff did not write``: checks of the first attempt that had
outlived it wrote there. The record is the third, in a clone made after every process of the others had
ended.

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
     - signoff-18
     - +2.014 ns, +0.091 ns
     - 84.775 mW
     - 100%, 100%; 93.3%, 95% of control
   * - A1
     - signoff-a1-15
     - +0.835 ns, +0.091 ns
     - 84.805 mW
     - 100%, 100%; 93.3%, 95% of control
   * - grade at 10.0 ns
     - g100-signoff-12
     - +0.519 ns, +0.113 ns
     - 101.171 mW
     - 100%, 100%; 93.3%, 95% of control
   * - compact derivative
     - compact-signoff-13
     - +1.986 ns, +0.098 ns
     - 65.133 mW (goal at most 68.0 mW)
     - 100%, 100%; 93.3%, 95% of control
   * - five-macro derivative
     - five-macro-signoff-9
     - +1.844 ns, +0.128 ns
     - 61.965 mW (goal at most 63.0 mW)
     - 100% lines, 99.66% branches; 93.3%, 95% of control

The power figures are estimates, because the SRAMs have typical views only. At a release only the design's
own testbench counts for mutants, and it lets the parser's inverted ``reply_command`` survive, so every
level catches 19 of 20 control mutants against the bar of 14. The five-macro derivative's branch coverage
is short of 100% by the forwarding multiplexer's branch, which the locked testbench never takes.

The project's own steps passed at every level, among them the placed check with ``port_buffers``, the
grade's clock report at 3.460 ns against its pending row's 3.460 ns, and that report's bad case, which
failed at a stated 3.360 ns as it must. The core_clk means at the slow corner were 2.910 ns (A0), 3.460 ns
(grade), 3.419 ns (compact derivative) and 3.118 ns (five-macro derivative), as in the recording runs.

Files against the recording runs
--------------------------------

The release clone's synthesized and routed netlists and final DEF files are equal byte for byte to those
of the work tree's recording runs signoff-17, signoff-a1-14, g100-signoff-11, compact-signoff-12 and
five-macro-signoff-8. A later release can compare with these digests without a clone.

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
     - 4644f900e89ca173
   * - A0
     - build/pnr/maizuru_dsp.final.def
     - e9f63a425a238651
   * - A1
     - build/a1/synth-a1/maizuru_dsp.synth.v
     - cc0f6a6dd4297d2f
   * - A1
     - build/pnr/results/sky130hd/maizuru_dsp/a1/6_final.v
     - a6fcf95282b8fc5a
   * - A1
     - build/pnr/maizuru_dsp_a1.final.def
     - 485eb0209a05ca89
   * - grade
     - build/100mhz/synth/maizuru_dsp.synth.v
     - 367168e05ee29d03
   * - grade
     - build/100mhz/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - ba1d06f611a60831
   * - grade
     - build/100mhz/pnr/maizuru_dsp.final.def
     - 0c38f14d30059847
   * - compact derivative
     - build/compact/synth/maizuru_dsp.synth.v
     - 30453c1437a0170f
   * - compact derivative
     - build/compact/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - 9b819bef5b37266f
   * - compact derivative
     - build/compact/pnr/maizuru_dsp.final.def
     - 4cdf2a3161496239
   * - five-macro derivative
     - build/five_macro/synth/maizuru_dsp.synth.v
     - 968c244748d9dae1
   * - five-macro derivative
     - build/five_macro/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - 124d68f1332dc434
   * - five-macro derivative
     - build/five_macro/pnr/maizuru_dsp.final.def
     - edcefb749d13d16c

Hand-off
--------

``make handoff`` in the release clone (run handoff-11) built and checked the views of all five levels in one
run: the hand-off check, the constraints check and the model check with their bad cases passed at every
level. Every arrival and every model check figure, at each corner, equals handoff-10's in the work tree to
the digits that the check prints. The largest optimism of a model over the flat block is 6.2 ps (A0 and
A1, ``thread_event[1]`` setup at tt), within the check's 10 ps; the compact derivative's models come within
2.0 ps on the optimistic side and 57.3 ps on the pessimistic side.
