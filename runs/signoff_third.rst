Sign-off of A0 at the frozen outline
====================================

Run signoff-5 was the sign-off command with ``--record`` on the layout of route-t6-5, made by the
scripts of commit c0521bd from an unchanged netlist and constraints. It wrote the A0 rows of
runs/signoff.csv. A first run on the layout before the 50% slew margin (stopped, not recorded) failed
electrical on five pins up to 1.051 ns against the 1.0 ns slew limit at ss, and failed the gate-level and
mutant runs on a testbench that then passed THREADS to the netlist.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS maizuru_dsp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The die is 2323.46 by 1863.20 um, 4,329,070.7 um2, inside the goal of 4,330,000 um2. The project's own
scripts passed on the same layout: the scan shift through the four chains, the four-state reset check on
the RTL and the routed netlist, the placed-design check, the spare report (97 groups, 2.06% of cell area,
widest spacing 194.6 um) and the clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - setup slack, func, ss (ns)
     - +2.293
     - +2.131
   * - setup slack, shift, ss (ns)
     - +1.451
     - +3.470
   * - hold slack, func, ff (ns)
     - +0.118
     - +0.073
   * - hold slack, shift, ff (ns)
     - +0.034
     - +0.073
   * - clock skew, port skew (ns)
     - 0.274, 0.208
     - 0.288, 0.229
   * - clock slew, tt (ps)
     - 127.5
     - 120.0
   * - power, workload at tt (mW, estimate)
     - 84.66
     - 85.23
   * - IR drop (%, estimate)
     - 0.340
     - 0.343
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - cell area without macros (um2)
     - 331,897
     - 341,827
   * - mutants killed
     - 28 of 30, 20 of 20
     - 93.3%, 100% of control

The SRAM timing, power and drop rest on the macros' typical-only views and the specification's macro
power figures, so those numbers are estimates. The cell area grew by 10,000 um2 of slew repair at the
50% margin.

Revision A1
-----------

Run signoff-a1-1 was the sign-off command with ``--record`` on the A1 layout of eco-a1-1
(``signoff/maizuru_dsp_a1.toml``, scripts of commit 9e979e1). It wrote the A1 rows of runs/signoff.csv.
A first run on the layout before the reserve gates repeated the squash and status signals was stopped
after its electrical check failed 16 pins on slew and one on load.

::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS maizuru_dsp_a1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no cell added, removed, moved or resized, and 103 nets routed again. The worst
setup slack in func at ss is +0.547 ns, on the port-0 path through the A1 grant, against +2.131 ns in A0;
every other figure of the table above is the same in A1 within the record's 2%.
