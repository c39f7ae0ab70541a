Release 1.5
===========

Release 1.5 is commit 6f566a4. It adds the power patch of the compact derivative ``maizuru_dsp_compact``
and signs the level off with its two new goals, workload power at most 68.0 mW and setup at least
+0.6 ns. The design, constraints and results of A0, A1 and the 100 MHz grade are release 1.4's. The
release run was ``make release`` in a fresh clone of that commit with an empty build folder, then
``make handoff`` in the same clone. The release run took 90 minutes and ended with ``27 passed, 0 failed``,
the new step being the power breakdown of A0 and the derivative.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   27 passed, 0 failed

Every level passes its bench, coverage, mutants, gate-level runs and record check under the release bars:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, hold
     - Power at tt
     - Coverage, mutants
   * - A0
     - signoff-12
     - +2.131 ns, +0.073 ns
     - 85.2 mW
     - 100%, 100%; 93.3%, 100% of control
   * - A1
     - signoff-a1-8
     - +0.547 ns, +0.073 ns
     - 85.3 mW
     - 100%, 100%; 93.3%, 100% of control
   * - grade at 10.0 ns
     - g100-signoff-7
     - +0.494 ns, +0.102 ns
     - 100.7 mW
     - 100%, 100%; 93.3%, 100% of control
   * - compact derivative
     - compact-signoff-6
     - +2.169 ns, +0.124 ns
     - 64.358 mW (goal at most 68.0 mW)
     - 100%, 100%; 93.3%, 100% of control

The power figures are estimates, because the SRAMs have typical views only.

Unchanged levels
----------------

The scripts that the derivative shares with the other levels (flow/cts.tcl, flow/cts_repair.tcl,
checks/clock_report.tcl, tools/flow.mk) gained paths that only a macro clock pin behind a clock gate or a
setting of flow/config_compact.mk takes. flow/config.mk, flow/config_100mhz.mk, the constraints, the RTL
and the A1 change are release 1.4's. The release clone's results were compared with release 1.4's clone
with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Against release 1.4
   * - A0
     - build/synth/maizuru_dsp.synth.v, the routed netlist 6_final.v, build/pnr/maizuru_dsp.final.def
     - equal byte for byte
   * - A1
     - build/a1/synth-a1/maizuru_dsp.synth.v, the routed netlist of the a1 variant,
       build/pnr/maizuru_dsp_a1.final.def
     - equal byte for byte
   * - grade
     - build/100mhz/synth/maizuru_dsp.synth.v, the routed netlist, build/100mhz/pnr/maizuru_dsp.final.def
     - equal byte for byte

The figures of A0, A1 and the grade are therefore release 1.4's to the last digit, and each level's own
checks pass as before.

Compact derivative
------------------

The clean build of the derivative gave a synthesized netlist, routed netlist and final DEF equal byte
for byte to those of compact-power-layout-5, on which the recording run compact-signoff-5 was made, and
its figures are that run's (runs/compact_power.rst). Its own checks passed in the release run:

- equivalence of the routed netlist with the RTL patched for A1 and for power;
- scan shift through chains of 1,441, 1,440, 1,440 and 1,440 flops, every clock gate held open by
  scan_en;
- the four-state reset check;
- the spare report: 63 groups, 6,847 um2 or 2.07% of the cell area, at most 183.9 um apart;
- the clock report: core_clk at 2.921 ns mean at the slow corner with a 0.162 ns spread, macro pins
  within 0.25 ns of the flops;
- the power breakdown of A0 and the derivative, whose tables match each run's power_mw.

The placed-design check passed its 33 items in the layout step. The PR-01 test and its five bad cases
run in CI, outside the release.

Hand-off
--------

``make handoff`` in the same clone (run handoff-6, 13 minutes) built and checked the views of the four
levels. A0's, A1's and the grade's results are those of release 1.4's handoff-5, the largest difference
of a timing model from the flat block being 45.0 ps pessimistic at A0's m_axis_tready at the slow corner.
The derivative's models land between 4.7 ps optimistic and 7.8 ps pessimistic of its flat block (57.6 ps
pessimistic in release 1.4). For every level the read-back passed, each of its six constraints files gave
the numeric constraints' endpoint slacks, and each of the four bad cases of the hand-off checks failed as
it must.

The SRAM timing, power and drop rest on the macros' typical-only views, so those numbers are estimates.
