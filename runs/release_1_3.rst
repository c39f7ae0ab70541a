Release 1.3
===========

Release 1.3 is commit 482ebfe. It corrects the testbench at every ratio of the two clocks and signs off
the 100 MHz grade. The design, constraints and layout scripts of all three levels are release 1.2's. The
release run was ``make release`` in a fresh clone of that commit with an empty build folder, then
``make handoff`` in the same clone. The release run took 77 minutes and ended with ``19 passed, 0 failed``.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_100mhz: 30 passed; not applicable: frozen, rebuilt, levels, faults
   19 passed, 0 failed

Every level passes its bench, coverage, mutants, gate-level runs and record check under the release bars:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup, hold
     - Coverage, mutants
   * - A0
     - signoff-10
     - +2.131 ns, +0.073 ns
     - 100%, 100%; 93.3%, 100% of control
   * - A1
     - signoff-a1-6
     - +0.547 ns, +0.073 ns
     - 100%, 100%; 93.3%, 100% of control
   * - grade at 10.0 ns
     - g100-signoff-5
     - +0.494 ns, +0.102 ns
     - 100%, 100%; 93.3%, 100% of control

The figures of A0 and A1 are release 1.2's to the last digit, apart from the RTL simulation time, which is
not a recorded figure. The grade's are those of its recording run g100-signoff-4, now with coverage and
mutants measured. The synthesized netlists and final DEF files of all three levels are equal byte for
byte to release 1.2's. The grade's own checks pass as before: equivalence of the routed netlist with the
patched RTL, scan shift through chains of 1,453, 1,453, 1,453 and 1,452 flops, the four-state reset
check, the spare report (95 groups, 1.93% of cell area, widest spacing 195.2 um) and the clock report
(3.486 ns mean at the slow corner).

``make handoff`` in the same clone (run handoff-4, 12 minutes) built and checked the views of the three
levels with the results of release 1.2's handoff-3. Each level's read-back passed, its six constraints
files gave the numeric constraints' endpoint slacks, and its timing models landed within the allowed band
of the flat block (A0 and A1 at most 45.0 ps pessimistic at the slow corner, the grade at most 9.3 ps).
Every bad case of the hand-off checks failed as it must.

The SRAM timing, power and drop rest on the macros' typical-only views, so those numbers are estimates.

README summary
--------------

The README gave this account of the release until release 1.4.

Release 1.3 is commit 482ebfe. It corrects the testbench at every ratio of the two clocks and signs off
the 100 MHz grade. ``make release`` on a clean checkout of that commit rebuilt all three levels from the
committed files and gave ``SIGNOFF PASS maizuru_dsp: 30 passed`` (run signoff-10),
``SIGNOFF PASS maizuru_dsp_a1: 31 passed`` (run signoff-a1-6) and ``SIGNOFF PASS maizuru_dsp_100mhz: 30
passed`` (run g100-signoff-5) under the release bars, with 19 of 19 of the project's own steps passing.
``make handoff`` in the same clone built and checked the views of all three levels (run handoff-4). All
three designs are signed off (runs/release_1_3.rst). A0's and A1's figures are release 1.2's to the last
digit, and the netlists and final DEF files of all three levels are equal byte for byte to release 1.2's.
Later commits change documents and run records only.

The control run's offset section now predicts each thread-control command's cycle from the beats'
transfer edges and the parser rules that the interface specification states in its section "Inbound
timing", and moves every thread at ten offsets, so that every position against the thread's fetch cycles
is reached at any clock ratio. It passes on the patched RTL at nineteen core periods from 8.0 to 14.0 ns
(``make offset-sweep``, runs/offset_sweep.rst), and ``make offset-cases`` shows it failing on each bad input
(runs/speed_grade.rst, section "Testbench at every clock ratio"). At 12.0 ns A0 and A1 keep release
1.2's verdicts, coverage and mutant figures with the corrected bench.
