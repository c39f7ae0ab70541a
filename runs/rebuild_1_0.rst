Release 1.0 rebuilt on a replaced machine
=========================================

The build machine was replaced, with the same tool versions (tools/README.rst) and an empty build
folder. ``make signoff`` in the project checkout at commit a2086f6, whose design, constraints and layout
scripts are those of release 1.0 (94d5322), rebuilt both revisions from the committed files in 48
minutes and ended with ``12 passed, 0 failed``. Both sign-off runs gave the figures of the release runs
to the last digit, so the record check passed at both levels without a new record.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (signoff-7)
     - A1 (signoff-a1-3)
   * - setup slack, func, ss (ns)
     - +2.131
     - +0.547
   * - hold slack, ff (ns)
     - +0.073
     - +0.073
   * - cells by the sign-off count
     - 25,939
     - 26,065 (own synthesis)
   * - die area (um2)
     - 4,329,070.7
     - 4,329,070.7
   * - static IR drop, estimate
     - 0.343%
     - 0.343%
   * - power at tt, estimate (mW)
     - 85.2
     - 85.2
   * - DRC markers
     - 0
     - 0

Hand-off constraints
--------------------

The hand-off constraints of release 1.0 gave each port delay as a Tcl expression over a table of clock
arrivals, so a flow that reads SDC without Tcl could not take them. From commit ec42734 sta reads those
numeric constraints against the routed netlist and writes them back with ``write_sdc``, so every port
delay is one number with its clock, and every exception names its cells. The constraints check now also
refuses any Tcl variable, expression or control command, and compares every endpoint slack of the plain
file with the numeric one. ``make handoff`` on this build gave for both revisions::

   build/handoff/a0/maizuru_dsp_func.sdc: plain SDC, read without sdc.tcl and without warning, 2 clocks, 3706 endpoint slacks as in the numeric constraints
   build/handoff/a0/maizuru_dsp_shift.sdc: plain SDC, read without sdc.tcl and without warning, 2 clocks, 8682 endpoint slacks as in the numeric constraints
   build/handoff/a1/maizuru_dsp_func.sdc: plain SDC, read without sdc.tcl and without warning, 2 clocks, 3706 endpoint slacks as in the numeric constraints
   build/handoff/a1/maizuru_dsp_shift.sdc: plain SDC, read without sdc.tcl and without warning, 2 clocks, 8682 endpoint slacks as in the numeric constraints

The check failed, as it must, on the project's own constraints (they source sdc.tcl) and on a copy of
the plain func file with the first maximum output delay raised by 1 ns, whose slack at
``m_axis_tdata[0]`` moved from 12.8174 to 13.8174 ns in the comparison. The A0 and A1 files differ only
in the measured arrivals, by up to 0.5 ps on ``core_clk``. The clock trees are frozen in A1, so the
difference comes from the extraction of the rerouted A1 nets beside the clock wiring. Each file now opens
with the arrivals that its port delays count. The sign-off runs above did not read the hand-off views, which change nothing that
they judge.
