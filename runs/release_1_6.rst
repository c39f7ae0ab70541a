Release 1.6
===========

Release 1.6 is commit 3b3cf4d. It adds the five-macro derivative ``maizuru_dsp_five_macro``, the compact
derivative's function with its data memory in two 512x32 banks, signed off with its goals, and the
compact derivative laid out again with the grid's straps kept clear of the macros' top edges. The design,
constraints and results of A0, A1 and the 100 MHz grade are release 1.5's. The release run was
``make release`` in a fresh clone of that commit with an empty build folder, on a machine that held no
earlier build, then ``make handoff`` in the same clone. The release run took 126 minutes and
ended with ``35 passed, 0 failed``, the new steps being the five-macro derivative's layout, sign-off and own
checks.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_five_macro: 30 passed; not applicable: frozen, rebuilt, levels, faults
   35 passed, 0 failed

Every level passes its bench, coverage, mutants, gate-level runs, lock and record checks under the release
bars:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, hold
     - Power at tt
     - Coverage, mutants
   * - A0
     - signoff-13
     - +2.131 ns, +0.073 ns
     - 85.2 mW
     - 100%, 100%; 93.3%, 100% of control
   * - A1
     - signoff-a1-9
     - +0.547 ns, +0.073 ns
     - 85.3 mW
     - 100%, 100%; 93.3%, 100% of control
   * - grade at 10.0 ns
     - g100-signoff-8
     - +0.494 ns, +0.102 ns
     - 100.7 mW
     - 100%, 100%; 93.3%, 100% of control
   * - compact derivative
     - compact-signoff-8
     - +1.837 ns, +0.093 ns
     - 64.230 mW (goal at most 68.0 mW)
     - 100%, 100%; 93.3%, 100% of control
   * - five-macro derivative
     - five-macro-signoff-5
     - +2.049 ns, +0.115 ns
     - 60.853 mW (goal at most 63.0 mW)
     - 100% lines, 99.66% branches; 93.3%, 100% of control

The power figures are estimates, because the SRAMs have typical views only. The five-macro derivative's
branch coverage is short of 100% by the forwarding multiplexer's branch, which the locked testbench never
takes (runs/five_macro.rst).

An earlier release run on commit 5cfbb6c, in a clone with no copy of the specification's locked limits
beside it, passed 35 of 35 steps with the same figures at every level, but the sign-off command judged its
lock item not applicable. The run above was made with the locked limits in place and is the record.

Unchanged levels
----------------

The scripts that the five-macro derivative shares with the other levels (tools/flow.mk, flow/macros.tcl,
flow/pins.tcl, flow/pdn.tcl, flow/spares.tcl, flow/antenna_check.tcl, checks/placed_check.tcl,
checks/power_breakdown.py) gained paths that only a setting of flow/config_five_macro.mk or
flow/config_compact.mk selects. flow/config.mk, flow/config_100mhz.mk, the constraints, the RTL and the A1
change are release 1.5's. Release 1.5's results were built again from a fresh clone of its commit 6f566a4
on the same machine (synthesis and layout of each level, without sign-off), and compared with the
release clone's with ``cmp``:

.. list-table::
   :header-rows: 1

   * - Level
     - File
     - Against release 1.5
     - SHA-256, first 16 digits
   * - A0
     - build/synth/maizuru_dsp.synth.v
     - equal byte for byte
     - 2d2cb285c2b53649
   * - A0
     - build/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - equal byte for byte
     - 69b1064adc93932b
   * - A0
     - build/pnr/maizuru_dsp.final.def
     - equal byte for byte
     - bfef4ab8e37324b3
   * - A1
     - build/a1/synth-a1/maizuru_dsp.synth.v
     - equal byte for byte
     - f7cf59f7f044f35c
   * - A1
     - build/pnr/results/sky130hd/maizuru_dsp/a1/6_final.v
     - equal byte for byte
     - caf54398aac674e1
   * - A1
     - build/pnr/maizuru_dsp_a1.final.def
     - equal byte for byte
     - 44d29f6c2c6646d4
   * - grade
     - build/100mhz/synth/maizuru_dsp.synth.v
     - equal byte for byte
     - 7ad16f672225c3fc
   * - grade
     - build/100mhz/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - equal byte for byte
     - 98a4d359516f3dca
   * - grade
     - build/100mhz/pnr/maizuru_dsp.final.def
     - equal byte for byte
     - 7bec5d796d129aba
   * - compact derivative
     - build/compact/synth/maizuru_dsp.synth.v
     - equal byte for byte
     - af45c823b868e68a
   * - compact derivative
     - build/compact/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - differs: the strap halo
     - 97892fcba0b4c2b0
   * - compact derivative
     - build/compact/pnr/maizuru_dsp.final.def
     - differs: the strap halo
     - 4a4c4c5ff78355bd
   * - five-macro derivative
     - build/five_macro/synth/maizuru_dsp.synth.v
     - new level
     - 4a8532053f859c41
   * - five-macro derivative
     - build/five_macro/pnr/results/sky130hd/maizuru_dsp/base/6_final.v
     - new level
     - e0f4893c722415f4
   * - five-macro derivative
     - build/five_macro/pnr/maizuru_dsp.final.def
     - new level
     - 07bd3096cfd3a43a

The figures of A0, A1 and the grade are therefore release 1.5's to the last digit, and each level's own
checks pass as before. The digests let a later release compare its files without this clone. The earlier
release run on commit 5cfbb6c gave the same bytes for every file of the table.

Compact derivative
------------------

The compact derivative's synthesized netlist is release 1.5's byte for byte. Its layout changed: the grid
keeps its top straps 2 um clear of the macros' top edges (``MACRO_TOP_STRAP_HALO``), which removed the
cause of the router faults at the instruction macros' pins (runs/router_faults.rst). The routed netlist
and final DEF therefore differ from release 1.5's. The release's figures equal those of the recording run
compact-signoff-7 on compact-halo-layout-1 to the last digit, and its record check passed against that
run's row:

::

   figures: synth_cells=24768 die_area_um2=3.263e+06 cell_area_um2=3.326e+05 power_mw=64.23
   setup_slack_ns=1.8367 hold_slack_ns=0.093422 timed_endpoints=29383

Its own checks passed in the release run:

- equivalence of the routed netlist with the RTL patched for A1 and for power;
- scan shift through chains of 1,441, 1,440, 1,440 and 1,440 flops;
- the four-state reset check;
- the spare report: 63 groups, 6,847 um2 or 2.06% of the cell area;
- the clock report: core_clk at 3.084 ns mean at the slow corner, fab_clk at 3.198 ns, macro pins within
  0.25 ns of the flops;
- the power breakdown of A0 and the derivative, whose tables match each run's power_mw.

Five-macro derivative
---------------------

The five-macro derivative's clean build gives the figures of its recording run five-macro-signoff-4 on
five-macro-layout-4 to the last digit, and its record check passed against that run's row:

::

   figures: synth_cells=24880 die_area_um2=2.8372e+06 cell_area_um2=3.2786e+05 power_mw=60.853
   setup_slack_ns=2.0491 hold_slack_ns=0.11545 timed_endpoints=29311

Its own checks passed in the release run:

- equivalence of the routed netlist with the RTL patched for A1, for power and for the banked data memory;
- scan shift through chains of 1,438, 1,437, 1,437 and 1,437 flops, every clock gate held open by
  scan_en;
- the four-state reset check;
- the spare report: 58 groups, 6,371 um2 or 1.94% of the cell area, at most 183.5 um apart, no cell more
  than 127.1 um from a group;
- the clock report: core_clk at 2.871 ns mean at the slow corner, fab_clk at 2.897 ns, macro pins within
  0.25 ns of the flops;
- the power breakdown, whose table matches power_mw, with the two banks' ports at 2.219 mW in all.

The placed-design check passed in the layout step. The banked memory's unit test with its seven bad cases,
the port band and row crossing counts' bad cases and the strap check run in CI, outside the release.

Hand-off
--------

``make handoff`` in the same clone (run handoff-7, 19 minutes) built and checked the views
of the five levels. A0's, A1's and the grade's results are those of release 1.5's handoff-6, the largest
difference of a timing model from the flat block being 45.0 ps pessimistic at A0's m_axis_tready at the
slow corner. The compact derivative's models land within 9.3 ps of its flat block, at most 2.5 ps on the
optimistic side; the five-macro derivative's within 10.7 ps, at most 2.7 ps on the optimistic side. For
every level the read-back passed, each of its six constraints files gave the numeric constraints' endpoint
slacks, and each of the four bad cases of the hand-off checks failed as it must. doc/integration.rst
gives both derivatives' clock arrivals from this run.

The SRAM timing, power and drop rest on the macros' typical-only views, so those numbers are estimates.
