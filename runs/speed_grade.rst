Speed grade at 100 MHz
======================

The grade ``maizuru_dsp_100mhz`` is revision A1's RTL (the frozen RTL with eco/a1/rtl.patch) synthesized
and laid out for a 10.0 ns core clock at A0's outline, macros, macro positions and pins. Its figures come
from run g100-layout-3 (the layout of commit ee7ae8d) and the sign-off command's recording run
g100-signoff-2 on it, unless another run is named. Figures that rest on the SRAMs' typical-only Liberty
(their timing, power and IR drop) are estimates.

Ingest and the testbench
------------------------

The grade's testbench was run before any layout, with ``make g100-bench`` (every run of design.json and
the replay run, on the patched RTL, core_clk at 10.0 ns)::

   FIGURE ingest_words_per_cycle 1.000
   FIGURE macs_per_cycle 2.0000
   10 passed, 1 failed

The inbound port takes a beat in every fabric cycle through the ingest run, and the FIFO crossing and the
parser keep up with it, so the goal of one word a cycle is met at the port's own rate. The sign-off
command's bench gave the same figures (``bench_ingest_words_per_cycle=1``).

The run that fails is ``test=control``. Its fit of the thread-control squash takes the command one core
cycle later for each word added to the write packet before it. At 10.0 ns against 20.0 ns every fabric
beat lands on the same core-clock phase, so the command moves two cycles every second word, and the
counts by offset come out as 2,1,1,2,2,2,2,1,1,2. Every count is 1 or 2, as the squash rule allows for a
five-cycle window at six threads. A0's RTL gives the same counts at 10.0 ns. The patched RTL passes the
run at 10.5, 11.0 and 12.0 ns, and A0's passes it at 12.0 ns in its own sign-off. The bench is locked, so
the run stays in tb/pending, with the coverage, mutant and gate-level items that it leaves open at this
level. On the same RTL at 12.0 ns, the A1 level measures 100% line and branch coverage and kills 93.3% of
all mutants and 100% of the control mutants.

Synthesis
---------

Synthesis for 10.0 ns (``make g100-synth``) left 1.38 ns by its own layout estimate.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Cell area (um2)
   * - A0, 12.0 ns
     - 25,946
     - 5,613
     - 242,317
   * - A1, 12.0 ns, A1's hooks kept
     - 26,072
     - 5,621
     - 243,236
   * - grade, 10.0 ns
     - 26,444
     - 5,621
     - 244,605

These are the synthesis script's counts, which include the seven SRAM macros. The sign-off command
counts the same netlists without them (25,939, 26,065 and 26,437 cells), and the README's size row gives
that count.

With the units kept apart (``make g100-unit-counts``), only the MAC slot grew at 10.0 ns (4,108 to
4,204 cells), and the register file (14,964 to 14,547), the ALU/branch slot (1,182 to 1,108), the
sequencer and the decoder came out smaller. The kept builds do not add up to the flat ones (27,018 and
26,468), so these are differences in the synthesis of each unit, not parts of the flat total.

Clock tree
----------

Run g100-layout-1 laid the grade out with A0's tree settings, in which the tree builder picks its cells
from the whole library. Its tree reached the core_clk registers at 2.606 ns on average at the slow corner,
with a spread of 0.171 ns, through 8 to 12 levels of 23 cell types, among them buf_12, inv_12, inv_1,
buf_2 and bufbuf_8. The planned tree (flow/cts_100mhz.tcl, flow/cts_repair_100mhz.tcl, doc/plan.rst) has
its root beside the west pin and a trunk on met3 and met4 at twice the width and spacing to the middle of
the band's registers, and is built of clkbuf_16, clkbuf_8 and clkbuf_4 alone.

With clock buffers alone, the tree builder's own tree put the register-file clock gates five levels
down, among the free registers, and padded every free register to match the gates' trees behind them.
In the plan, the gates have a branch of their own off the trunk and stand at the middle of their
registers, the builder builds the band's tree and each gate's tree apart, and clock buffers at the head
of the earlier branches bring all seven branches within 0.1 ns of the latest. The set-ups below were
judged at global route, by the flow's mean core_clk arrival at the slow corner on estimated wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Set-up
     - Mean arrival (ns)
   * - g100-layout-t1
     - A0's settings (g100-layout-1)
     - 2.62
   * - g100-layout-t2
     - clock buffers, builder's own tree
     - 3.36
   * - g100-layout-t3
     - clock buffers and clock inverters, builder's own tree
     - 3.38
   * - g100-layout-t4
     - as t3, with the builder's gate copies
     - 3.15
   * - g100-layout-t5
     - gates moved to the middle of their registers, builder's own tree
     - 4.19
   * - g100-layout-t6
     - as t5, looser slew (0.3 ns) and clusters of 32
     - 3.33
   * - g100-layout-t7
     - trunk, all gates and free registers on one tree, gate trees built with it
     - 5.07
   * - g100-layout-t8
     - trunk, gates' branch apart, two branches matched
     - 3.35
   * - g100-layout-t9
     - as t8, every gate's tree matched (the plan)
     - 3.31
   * - g100-layout-t10
     - as t9, with the north and stream bands' registers on a branch of their own
     - 3.84
   * - g100-layout-t11
     - as t9, with clkbuf_1 for the last step of matching
     - 3.45
   * - g100-layout-t12
     - as t9, gates' trees built first and the gates hung on the band's tree
     - 3.55
   * - g100-layout-t13
     - as t9, looser slew and clusters of 32, or a skew limit of 0.2 ns
     - 3.33, 3.31
   * - g100-layout-t14
     - as t9, north and stream bands in two or four branches behind one buffer at the trunk's end
     - 3.34, 3.36

The band's own tree needs 2.4 ns to reach from the middle of the band to the stream band's corners, and
with the north and stream bands taken out it needs 2.0 ns, but their branches then need the same time
over their longer wires. The gate copies of t4 were not taken, because they change the netlist outside the
plan. The plan (t9), with the trunk then routed as a clock net, is g100-layout-3.

.. list-table::
   :header-rows: 1

   * - Slow corner, extracted
     - A0 (signoff-8)
     - Grade, A0's settings (g100-layout-1)
     - Grade, planned tree (g100-layout-3)
   * - core_clk mean arrival at registers (ns)
     - 3.123
     - 2.606
     - 3.486
   * - spread at registers (ns)
     - 0.220
     - 0.171
     - 0.238
   * - macro clock pins (ns)
     - 3.129 to 3.198
     - 2.586 to 2.715
     - 3.484 to 3.602
   * - levels to the registers
     - 6 to 14
     - 8 to 12
     - 8 to 10
   * - cell types in the tree, clock gates aside
     - 30
     - 23
     - 3 (clkbuf_16, clkbuf_8, clkbuf_4)
   * - tree cells
     - 642
     - 583
     - 608

The aim of an insertion delay below A0's 3.4 ns was missed by 0.09 ns on the mean. Release 1.7's layout
(g100-layout-4) reached 3.632 ns, and the layout with the port buffers (g100-layout-5) 3.460 ns
(runs/port_buffers.rst). The spread stays
inside the clock report's 0.25 ns, and fab_clk is matched to core_clk within 0.032 ns.

Worst paths
-----------

Worst setup slack of each class at ss_100C_1v60 in func mode, flat with the sign-off command's parasitics
(``make g100-path-classes``).

.. list-table::
   :header-rows: 1

   * - Class
     - A0's settings (ns)
     - Planned tree (ns)
     - Worst path, planned tree
   * - register to register, core_clk
     - +0.611
     - +0.494
     - ``u_seq.rr_thread[0]`` to ``u_lsu.ex1_address[11]``
   * - SRAM read (4.06 ns after the falling edge)
     - +1.349
     - +2.099
     - ``u_dmem.u_lane2.u_macro/dout1[1]`` to ``u_dmem.rd_data[17]``
   * - SRAM input
     - +0.798
     - +0.613
     - ``u_stream.u_in_fifo.rd_ptr_gray_q[3]`` to ``u_dmem.u_lane0.u_macro/addr0[5]``
   * - between clocks (bound 10.0 ns)
     - +3.077
     - +2.969
     - ``u_stream.u_in_fifo.storage_q[6][39]`` to ``u_stream.u_parser.slot_q[1]``
   * - input, core_clk (core_rst_n, 4.24 ns inside)
     - +1.549
     - +1.756
     - ``core_rst_n`` to ``core_rst_q``
   * - output, core_clk (thread_event, 4.24 ns inside)
     - +2.513
     - +2.041
     - ``thread_event[5]``
   * - input, fab_clk (stream)
     - +7.031
     - +6.777
     - ``m_axis_tready`` to ``u_stream.m_axis_tkeep[1]``
   * - output, fab_clk (stream)
     - +7.126
     - +7.190
     - ``m_axis_tdata[39]``

The event outputs use 2.2 of their 4.24 ns and core_rst_n 2.5. The SRAM reads gained 0.75 ns and the
register paths lost 0.12 ns against g100-layout-1. Both layouts differ throughout, and the causes of
these two differences were not traced.

Sign-off
--------

The recording run g100-signoff-2 gave, in part::

   OPEN  bench        14 of 15 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      20 of 22 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=100.7 period_ns=10 setup_slack_ns=0.49442 hold_slack_ns=0.10159 ...
   SIGNOFF OPEN maizuru_dsp_100mhz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

Every item that is open comes from the control run. The other 25 checks pass, among them equivalence,
crossings, clocks, electrical rules, antennas, IR drop (0.407%, an estimate) and the die-area goal. The
earlier whole run g100-signoff-1, on g100-layout-2, had the same verdicts before the rows were listed, and
its one other failure, the record, was what the recording run was for.

The project's own checks on the routed grade pass: the scan shift through four chains of 1,453, 1,453,
1,453 and 1,452 flops, the four-state reset check, the spare report (95 groups, 1.93% of cell area,
widest spacing 195.2 um, farthest cell 135.5 um from a group), the clock report and the equivalence of
the routed netlist with the patched RTL, scan_en held low.

Shared scripts
--------------

The grade changed four shared files: the synthesis script, the spare placement and the spare report each
take a switch that only the grade sets, and the make include takes the flow configuration and a clock
plan as settings. After the change, A0's placement stage ran again in the working build, because its
spare script changed, and gave a database equal to the old one, so the later stages kept their results,
and A0's and A1's final DEF, GDS and routed netlists stayed equal byte for byte to those of release 1.1.
In the clean build of release 1.2 (runs/release_1_2.rst) the synthesized, routed and final netlists and
the final DEF of both revisions are again equal byte for byte to release 1.1's, and the GDS files are
equal as layouts by KLayout's comparison, their bytes differing only in the time stamps that each
stream-out writes.

Testbench at every clock ratio
------------------------------

The control run's failure above came from the testbench, not from the design. Its offset section took a
thread-control command one core cycle later for each word of the write ahead of it, which holds only
while the parser sets the pace. The interface specification now states when the parser can take a
crossed beat and when a command executes (section "Inbound timing"), and the section predicts each
command's cycle from the transfer edges that the source records and those rules. The thread phase comes
from the timing of issue, counted from reset, and one latency of 0 or 1 cycle for the whole run is the
only free value. The ten offsets now run for every thread in turn, so that commands of both parities
reach all six positions against the thread's fetch cycles even at 2:1 (tb/README.rst, section
"Thread-control offsets"). The replay run's flags with thread 0 idle are predicted the same way, because
the review of the other runs found that a fixed expectation fails at 13.5 and 14.0 ns.

Moving threads 1 and 2 alone left one mutant of the sign-off draw alive at 10.0 ns (thread 0's command
not setting its redirect flag), which the control run caught at 12.0 ns only by chance of the random
redirects. With thread 0 moved as well, the section catches it at every period.

``make offset-sweep`` ran the control run on the patched RTL at nineteen core periods (runs/offset_sweep.rst,
generated by the target). Every period passes with latency 0 and all six positions reached. At 10.0 ns
thread 1 gives the counts 2,1,1,2,2,2,2,1,1,2 that release 1.2's fit rejected, now as predicted. The pace
by offset is:

.. list-table::
   :header-rows: 1

   * - Core period
     - Pace at offsets 0 to 9
   * - 8.0 to 10.1 ns
     - the port at every offset
   * - 10.05 ns
     - the port at 0, 1 and the odd offsets, the parser at 2, 4, 6 and 8
   * - 10.15 and 10.2 ns
     - the parser at even offsets, the port at odd ones
   * - 10.25 to 14.0 ns
     - the parser at every offset

``make offset-cases`` shows the check failing on each bad input::

   failed as it must  +offset_miscount=3 +period_ns=10 : thread-control counts fit no latency
   failed as it must  +offset_miscount=14 +period_ns=12 : thread-control counts fit no latency
   failed as it must  +offset_crossings_in=build/offsets/crossings_10.txt +period_ns=12 : thread-control counts fit no latency
   failed as it must  +offset_crossings_in=tests/cases/offsets/crossings_short.txt +period_ns=12 : cannot be parsed
   failed as it must  no_ex1_squash +offsets_only +period_ns=10 : thread-control counts fit no latency
   failed as it must  no_fetch_squash +offsets_only +period_ns=10 : thread 2 sent 0 messages 0x20
   failed as it must  no_redirect_thread0 +offsets_only +period_ns=10 : thread 0 sent 0 messages 0x20
   7 cases failed as they must, 0 did not

The 12.0 ns run judged against the 10.0 ns crossings fails as it must. Judged against the 10.0 ns transfer
times in ns instead, it passes, because at 12.0 ns the parser sets the pace and beats that transfer
earlier move no predicted cycle. The three RTL copies each lose one squash term, and each fails in the
offset section alone (``+offsets_only``).

At 12.0 ns the corrected bench is at least as strict on A0 and A1. The sign-off command's function groups
(lock, design, bench, coverage, mutants) gave, with the corrected bench, runs fn-a0, fn-a1 and fn-g100:

.. list-table::
   :header-rows: 1

   * - Level
     - Core period
     - Bench runs
     - Lines, branches
     - Mutants, all and control
     - Survivors
   * - A0
     - 12.0 ns
     - 11 of 11 pass
     - 100%, 100%
     - 93.3%, 100%
     - register-file clock gate inverted; core_reset_seen_q stuck at 1
   * - A1
     - 12.0 ns
     - 11 of 11 pass
     - 100%, 100%
     - 93.3%, 100%
     - the same two
   * - grade
     - 10.0 ns
     - 11 of 11 pass
     - 100%, 100%
     - 93.3%, 100%
     - the same two

These are release 1.2's figures for A0 and A1, and tb/README.rst gives the reason why the two survivors
cannot be caught by any input that the specification allows. A1's draw and verdicts are those of its
release 1.2 sign-off. A0's draw differs from release 1.2's in one control mutant: the sign-off command
replaced the decoder's ``ex1_alu_write`` inversion with ``ex1_thread == t`` stuck at 0 in the sequencer's
enable logic, and both are caught.

The grade's recording run g100-signoff-4 (``signoff run signoff/maizuru_dsp_100mhz.toml --record`` on
commit 482ebfe, the layout of g100-layout-3) signs it off at 10.0 ns with the corrected testbench::

   PASS  coverage     3 of 3 items passed, 415 s
   PASS  bench        15 of 15 items passed, 784 s
   PASS  slack        36 of 36 items passed, 859 s
   PASS  gatesim      22 of 22 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1335 s
   figures: ... power_mw=100.7 period_ns=10 setup_slack_ns=0.49442 hold_slack_ns=0.10159 ...
   SIGNOFF PASS maizuru_dsp_100mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record it wrote equals the one of g100-signoff-2 figure for figure, so runs/signoff.csv is unchanged.
Coverage is 100% of lines and branches, and the mutants stand at 93.3% of all and 100% of the control
draw, with the two survivors that A0 and A1 have. The gate-level runs of the synthesized and routed
netlists pass every run at 10.0 ns, the control run included. tb/pending keeps only the project's row
for the clock insertion.
