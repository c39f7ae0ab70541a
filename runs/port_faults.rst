Port faults and pin rows
========================

Three faults at the ports and in the pin file were mended in one change, laid out once at every level
(commits 814bdf7 to 13d946f). The new A0 layout then needed three measures before the A1 metal change
met its limits again. Every level was signed off in recording runs on the same layouts, listed below.

Faults and mends
----------------

Five-macro derivative, read that waits for ever. A partial store to a word raised ``rd_wait`` for an
outbound read of that word at the same edge, and the packer offered the read again with no limit. With a
byte or halfword store to one word in every slot, the reply's header went out and its data beat never
did, and the thread-control commands that would have stopped the stores waited behind the reply. The
banked data memory now counts the read's waits (``read_waits_q``), and at the third edge ``read_squash``
squashes the partial store through ``ls_squash``, beside the A1 term, so that its packet is replayed in
its thread's next slot with its replay flag set, and the read issues.

Every level, read or status command lost at a second core reset. A core reset cleared the packer's
``owner_q`` but kept the owed null beat, so the parser could take a read or status header before the null
beat was written. A second core reset then folded that reply into the same null beat. The packer now
gives the parser ``null_owed``, and only read and status headers wait on it.

A0, A1 and the grade, south pin row longer than the die edge. At 15.64 um the 150 pins spanned 2,330.36 um
of a 2,323.46 um die, and the end pins were forced into the die's corners with 11.96 um gaps. The row is
now 33 met2 tracks (15.18 um) apart, 2,261.82 um from x = 30.59 um. The new check items also found the
west row uneven on A0: the pin file rounded every pin to its track on its own, and a start half way
between tracks put ``thread_event[0]`` one met3 track low (a 14.28 um gap). The pin file now rounds the
first pin and steps by whole tracks.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.6 design
     - Mended design
   * - port scenarios (``make ports-bench``), 3 scenarios, 8 seeds, 4 levels
     - 40 of 96 runs fail: ``read_wait`` on the five-macro derivative and ``second_reset`` on every level
     - 96 of 96 pass
   * - faulty copies of the port scenarios (``make ports-bench-cases``)
     - not applicable
     - null_owed_ignored, every_header_waits and no_read_bound each fail their scenario at 8 of 8 seeds
   * - banked data memory (``make five-macro-banked``, ``five-macro-banked-cases``)
     - no_read_bound fails 4 of 4 seeds with read-bound, data, select and masked-write
     - 4 of 4 seeds pass with eight bound phases a bank; eight bad copies fail as listed
   * - placed check, pin rows
     - A0 placed: ``FAIL south_pin_row: 150 pins, 2323.00 um over a core span of 2303.22 um, gaps of
       11.96 um besides 15.64, 2 outside the span`` and ``FAIL west_pin_row: ... gaps of 14.28 um besides
       13.6``
     - every level passes both rows; the check's bad case moves A0's pins back and must fail both
   * - locked testbench, eleven runs
     - passes
     - passes on A1's, the compact and the five-macro derivatives' RTL, and in every sign-off run

The five-macro failure line was ``read of word 910: reply header out, but no data beat within 2000 core
cycles of the header crossing``, and the second reset's ``no status reply after the null beat, 10 of 11
expected beats received``.

The sign-off mutant draw picked the inverted ``reply_command`` in the parser's new header term, which the
locked testbench lets survive, so the control mutants fell to 19 of 20 (95%). The port scenario
testbench is now an extra bench of every level, and with it every level catches 20 of 20. At a release
only the design's own bench counts, so the release bars see 95%.

A1 on the new A0 layout
-----------------------

The pins and the parser moved A0's placement, and the two hooks of A1's port part, the drivers of
``ls_request`` and ``dmem_in_valid``, ended 175 um apart with the port group between them. The trials
below were each the A1 stage on a new A0 layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - A0 layout
     - A1 result
   * - a1-trial-1
     - pins and parser only
     - sign-off setup -0.272 ns; slew 1.503 ns on ``dmem_in_valid`` (a nor2b_1 under 49.65 fF) and 1.45 ns
       on the grant's loads
   * - a1-trial-2
     - hook drivers at drive strength 4, grant nor2_4
     - setup met at sign-off; the seven entry-bit gates (a21o_1) drive eight FIFO entries each at up to
       1.118 ns of slew, 27 pins over 1.0 ns
   * - a1-trial-3
     - entry-bit gates a21o_2
     - A0's placement moved again; the flow's report gave A1 -1.12 ns, with A0 at +1.77 ns on the same
       path, so the change costs that path 2.89 ns
   * - a1-trial-4
     - repair margin of 3.3 ns through ``dmem_in_valid``
     - the stage stopped: the squash part had been mapped on the port group's reserve cells, which the
       A1 netlist wires by name; the spare report now leaves them out
   * - eco-a1-2 on route-t6-6
     - the same, with the clock leaf step (one leaf at 154 ps at tt in A0 and A1)
     - SIGNOFF PASS, setup +1.581 ns, every own check passing

::

   worst slack max 1.46     (A1, flow's final report, without A0's margin)
   worst slack max 2.03     (A0, with the 3.3 ns margin through dmem_in_valid)
   clock slew, round 0: worst 154.1 ps over 5812 register clock pins, 1 drivers over 140 ps
   clock slew, round 1: worst 130.9 ps over 5812 register clock pins, 0 drivers over 140 ps

The grade and the derivatives do not use the A1 groups, the margin or the clock leaf step, and their
layouts after these changes are equal byte for byte to the ones signed off below.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Recording run
     - Setup (func, shift), hold
     - Power at tt
     - Release 1.6
   * - A0
     - route-t6-6
     - signoff-14
     - +2.334 ns, +4.750 ns; +0.100 ns
     - 85.207 mW
     - +2.131 ns; +0.073 ns; 85.2 mW
   * - A1
     - eco-a1-2
     - signoff-a1-10
     - +1.581 ns, +4.752 ns; +0.100 ns
     - 85.237 mW
     - +0.547 ns; +0.073 ns; 85.3 mW
   * - grade at 10.0 ns
     - g100-layout-4
     - g100-signoff-9
     - +0.659 ns, +4.535 ns; +0.112 ns
     - 100.796 mW
     - +0.494 ns; +0.102 ns; 100.7 mW
   * - compact derivative
     - compact-halo-layout-2
     - compact-signoff-9
     - +1.770 ns, +2.623 ns; +0.094 ns
     - 65.033 mW (goal at most 68.0 mW)
     - +1.837 ns; +0.093 ns; 64.230 mW
   * - five-macro derivative
     - five-macro-layout-5
     - five-macro-signoff-6
     - +2.052 ns, +4.774 ns; +0.115 ns
     - 61.400 mW (goal at most 63.0 mW)
     - +2.049 ns; +0.115 ns; 60.853 mW

Every run gave SIGNOFF PASS (29 passed, A1 30) with the record check not applicable, since each wrote
runs/signoff.csv. Equivalence, scan shift, the four-state check, the spare report, the clock report, the
A1 XOR and the power breakdowns passed at every level. Power figures are estimates, because the SRAMs have
typical views only.

The core_clk tree's mean arrival at the registers at the slow corner is now 3.128 ns in A0, 3.632 ns in
the grade (release 1.6: 3.486 ns), 3.403 ns in the compact derivative and 3.182 ns in the five-macro
derivative. The grade stays over its aim of 3.4 ns, by more than before.

Not done
--------

The margin through ``dmem_in_valid`` is an estimate of the change's cost taken from one trial. The A1
stage has no check of its own that the margin holds; its sign-off does. The grade's tree was not
reworked toward its aim.
