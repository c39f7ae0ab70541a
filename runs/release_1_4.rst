Release 1.4
===========

Release 1.4 is commit 368e6bd. It adds the compact derivative ``maizuru_dsp_compact`` and signs it off at
12.0 ns with the die-area goal. The design, constraints and results of A0, A1 and the 100 MHz grade are
release 1.3's. The release run was ``make release`` in a fresh clone of that commit with an empty build
folder, then ``make handoff`` in the same clone. The release run took 99 minutes and ended with
``26 passed, 0 failed``.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   26 passed, 0 failed

Every level passes its bench, coverage, mutants, gate-level runs and record check under the release bars:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, hold
     - Coverage, mutants
   * - A0
     - signoff-11
     - +2.131 ns, +0.073 ns
     - 100%, 100%; 93.3%, 100% of control
   * - A1
     - signoff-a1-7
     - +0.547 ns, +0.073 ns
     - 100%, 100%; 93.3%, 100% of control
   * - grade at 10.0 ns
     - g100-signoff-6
     - +0.494 ns, +0.102 ns
     - 100%, 100%; 93.3%, 100% of control
   * - compact derivative
     - compact-signoff-4
     - +2.100 ns, +0.122 ns
     - 100%, 100%; 93.3%, 100% of control

Unchanged levels
----------------

The layout scripts that the derivative shares with the other levels (flow/macros.tcl, flow/spares.tcl,
flow/cts_repair.tcl) gained settings that only flow/config_compact.mk sets, and the placed-design check
reads each level's own configuration files. flow/config.mk, flow/config_100mhz.mk, the constraints, the
RTL and the A1 change are release 1.3's. The release clone's results were compared with release 1.3's
clone with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
     - Against release 1.3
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

The figures of A0, A1 and the grade are therefore release 1.3's to the last digit, and each level's own
checks pass as before.

Compact derivative
------------------

The clean build of the derivative gave a synthesized netlist, routed netlist and final DEF equal byte
for byte to those of compact-layout-3, on which the recording run compact-signoff-3 was made, and its
figures are that run's (runs/compact_derivative.rst). Its own checks passed in the release run:

- equivalence of the routed netlist with the patched RTL;
- scan shift through chains of 1,437, 1,437, 1,437 and 1,436 flops;
- the four-state reset check;
- the spare report: 63 groups, 6,847 um2 or 2.01% of the cell area, at most 184.3 um apart;
- the clock report: core_clk at 3.003 ns mean at the slow corner with a 0.131 ns spread, fab_clk 0.108 ns
  later, macro pins within 0.25 ns of the flops.

The placed-design check passed its 33 items in the layout step.

Hand-off
--------

``make handoff`` in the same clone (run handoff-5, 15 minutes) built and checked the views of the four
levels. A0's, A1's and the grade's results are those of release 1.3's handoff-4. For every level the
read-back passed, each of its six constraints files gave the numeric constraints' endpoint slacks, and
its timing models landed within the allowed band of the flat block, the derivative's at most 57.6 ps
pessimistic (at m_axis_tready at the slow corner). Every bad case of the hand-off checks failed as it
must, 32 in all.

The SRAM timing, power and drop rest on the macros' typical-only views, so those numbers are estimates.
