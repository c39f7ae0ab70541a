Release 1.2
===========

Release 1.2 is commit a1fad6e. It adds the 100 MHz grade ``maizuru_dsp_100mhz`` (runs/speed_grade.rst) and
keeps A0's and A1's design, constraints and layout. The release run was ``make release`` in a fresh clone
of that commit with an empty build folder, then ``make handoff`` in the same clone. The release run took
82 minutes and ended with ``18 passed, 1 failed``, and the hand-off of the three levels took 12 minutes.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL maizuru_dsp_100mhz (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: frozen, rebuilt, levels, faults
   == signoff-g100-run FAILED
   18 passed, 1 failed

A0 and A1 are signed off again with release 1.1's figures to the last digit (setup +2.131 and +0.547 ns,
hold +0.073 ns, 4,329,070.7 um2). Their synthesized and routed netlists and final DEF files are equal byte
for byte to release 1.1's, and their GDS files are equal as layouts, differing only in time stamps.

The grade is not signed off. Under the release bars its open items count as failures, and all four come
from the locked testbench's control run, which misjudges the squash count at the 2:1 clock ratio
(tb/pending). Its other 26 checks pass, the record check among them, with the figures of run
g100-signoff-2 (setup +0.494 ns, hold +0.102 ns). Its own checks pass: equivalence of the routed netlist
with the patched RTL, scan shift through chains of 1,453, 1,453, 1,453 and 1,452 flops, the four-state
reset check, the spare report (95 groups, 1.93% of cell area, widest spacing 195.2 um) and the clock report
(3.486 ns mean at the slow corner, 0.238 ns spread). Every check of A0 and A1 passed as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Hand-off check, each level
     - A0 and A1
     - 100 MHz grade
   * - read-back of models, abstract, netlist and pin file
     - passed, 34,365 cells of which 50 diodes
     - passed, 34,656 cells of which 42 diodes, pin file equal to A0's
   * - six constraints files, two modes at three corners
     - 3,706 (func) and 8,682 (shift) endpoint slacks as in the numeric constraints
     - the same counts
   * - timing model against the flat block
     - -0.045 ns (ss), -0.018 ns (tt), -0.011 ns (ff)
     - -0.009 ns (ss), -0.005 ns (tt), -0.003 ns (ff)
   * - bad cases
     - each failed as it must
     - each failed as it must

The SRAM timing, power and drop rest on the macros' typical-only views, so those numbers are estimates.

README summary
--------------

The README gave this account of the release until release 1.4.

Release 1.2 is commit a1fad6e. It adds the 100 MHz grade. ``make release`` on a clean checkout of that
commit rebuilt all three levels from the committed files and gave ``SIGNOFF PASS maizuru_dsp: 30 passed``
(run signoff-9) and ``SIGNOFF PASS maizuru_dsp_a1: 31 passed`` (run signoff-a1-5) with release 1.1's
figures, and ``SIGNOFF FAIL maizuru_dsp_100mhz: 26 passed; failed: bench, coverage, mutants, gatesim``
(run g100-signoff-3) under the release bars. Of the project's own steps 18 of 19 passed, the one failure
being that sign-off. ``make handoff`` in the same clone built and checked the views of all three levels
(run handoff-3, runs/release_1_2.rst).

A0 and A1 stay signed off. The grade is not signed off: every check of its layout, timing, power and
equivalence passes at 10.0 ns (setup +0.494 ns, hold +0.102 ns), and its four failures all come from the
locked testbench's control run, which misjudged the squash count at the 2:1 clock ratio. They stood in
tb/pending with that reason (runs/speed_grade.rst) until release 1.3 corrected the testbench.
