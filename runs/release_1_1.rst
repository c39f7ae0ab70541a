Release 1.1
===========

Release 1.1 is commit ca394d8. It holds the design, constraints and layout scripts of release 1.0, and
corrected hand-off views with two new checks (runs/handoff_views.rst). The release run was ``make
release`` in a fresh clone of that commit with an empty build folder, then ``make handoff`` in the same
clone. The release run took 49 minutes and ended with ``12 passed, 0 failed``, and the hand-off took 6
minutes.

::

   SIGNOFF PASS maizuru_dsp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS maizuru_dsp_a1: 31 passed; not applicable: rebuilt, levels, faults
   xor: 33 layers through li1 compared, 0 differ
   equivalence: routed A1 netlist equal to the patched RTL, scan_en held low

Both levels gave the figures of release 1.0 to the last digit (setup +2.131 and +0.547 ns, hold +0.073
ns, 4,329,070.7 um2, 25,939 cells), so the record check passed at both. Every one of the project's own
checks passed, as listed in the release 1.0 record.

.. list-table::
   :header-rows: 1

   * - Hand-off check, each revision
     - Result
   * - read-back of models, abstract, netlist and pin file
     - passed, 34,365 cells of which 50 diodes
   * - six constraints files, two modes at three corners
     - plain SDC, 3,706 (func) and 8,682 (shift) endpoint slacks as in the numeric constraints
   * - timing model against the flat block
     - largest difference -0.045 ns (ss), -0.018 ns (tt), -0.011 ns (ff)
   * - bad cases
     - renamed port, wrong abstract size, open met4, constraints that source sdc.tcl, output delay 1 ns
       off, typical model at the slow corner, each failed as it must

The SRAM timing, power and drop rest on the macros' typical-only views, so those numbers are estimates.

README summary
--------------

The README gave this account of the release until release 1.4.

Release 1.1 is commit ca394d8. ``make release`` on a clean checkout of that commit rebuilt both revisions
from the committed files and gave ``SIGNOFF PASS maizuru_dsp: 30 passed`` (run signoff-8) and
``SIGNOFF PASS maizuru_dsp_a1: 31 passed`` (run signoff-a1-4) with the sign-off command's release bars, the
record check passing at both levels, and every one of the project's own checks passing: 12 of 12 steps.
``make handoff`` in the same clone then built and checked the views of both revisions (run handoff-2,
runs/release_1_1.rst). Both designs are signed off.

Release 1.1 keeps the design, constraints and layout scripts of release 1.0 (commit 94d5322, runs
signoff-6 and signoff-a1-2, runs/release_1_0.rst), and both releases gave the same figures to the last
digit. It corrects the hand-off views. The constraints are now plain SDC with one file for each mode and
corner, the netlist keeps the antenna diodes that the SPEF names, and each timing model is checked
against the flat block (runs/handoff_views.rst).
