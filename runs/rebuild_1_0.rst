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

Hand-off views
--------------

``make handoff`` on this build, with checks added to it, found three faults in the hand-off views: Tcl
expressions in the constraints, antenna diodes missing from the netlist that the SPEF names, and one
constraints file a mode where the port references differ by corner. They are fixed, and the record is
runs/handoff_views.rst. The sign-off runs above did not read the hand-off views.
