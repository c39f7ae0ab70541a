Compact derivative
==================

``maizuru_dsp_compact`` is revision A1's function (the frozen RTL with eco/a1/rtl.patch) synthesized and
laid out at A0's clocks in a 1.5:1 outline at 60% utilization at start. doc/plan.rst, section "Compact
derivative", derives the outline, bands, grid, spares and pins. The figures below come from the runs
named with them. Figures that rest on the SRAMs' typical-only Liberty (their timing, power and IR drop)
are estimates.

Synthesis and outline
---------------------

The level's own synthesis (compact-synth-1, ``make compact-synth``) gave 26,011 cells with the seven
macros, 26,004 by the sign-off command's count, and 243,075.6 um2 of cells, with 1.81 ns to spare by its
own layout estimate. It differs from the A1 level's synthesis (243,235.8 um2) only by the spare hooks,
which this level does not keep. At 60% and 1.5:1 the site grid gives a core of 4750 sites by 536 rows
(2185.00 x 1457.92 um) and a die of 2205.24 x 1479.68 um, 3,263,050 um2 against the goal of 3,270,000.

First placement
---------------

The first placement (compact-place-1) passed the placed-design check, but its spares came to 63 groups
and 1.39% of the cell area. The 200 um grid over the smaller core has 12 columns and four rows of band
groups, and the instruction row's gaps, which carry routes only, hold none. Each group then got a
multiplexer, an XOR and an OAI, the bands' groups an AND and the others a NOR and a buffer
(compact-place-2, 2.03% at placement).

The worst setup path of each class at placement, with the placement's wire estimates, ideal clocks and
the func constraints at the slow corner (``make compact-path-classes-placed``)::

   class SRAM input                            3.205  u_stream.u_in_fifo.rd_ptr_q[1]$_DFFE_PP_/Q -> u_dmem.u_lane0.u_macro/din0[6]
   class SRAM read                             2.554  u_imem.u_slot0.u_macro/dout1[7] -> u_fetch.id_words[7]$_DFFE_PP_/D
   class between clocks                        5.439  u_stream.u_in_fifo.storage_q[0][60]$_DFFE_PP_/Q -> u_stream.u_packer.issue_word_q[1]$_DFFE_PP_/D
   class input port (core_clk)                 4.407  core_rst_n -> core_rst_q$_DFF_P_/D
   class output port (core_clk)                3.222  thread_event[5]$_DFF_P_/Q -> thread_event[5]
   class register to register (core_clk)       1.936  u_decode.ex1_mac_op[2]$_DFF_P_/Q -> u_mac.ex2_row0_q[31]$_DFFE_PP_/D

Every class has at least 1.9 ns. The worst path is A0's kind, the MAC operand in EX1 into the EX2
accumulator rows, and nothing between the rows is near the limit.

The nets across each row, counted against the vertical tracks of its gaps (``make compact-row-crossings``,
the same count on A0's placed design for comparison)::

   row sky130_sram_1kbyte_1rw1r_8x1024_8 from 140.84 to 587.30 um: gaps 91.90 60.00 60.00 60.00 91.90 um, 153 nets cross, 76 macro pins on the west and east faces, 1181 met2 and met4 tracks, 19 met4 straps, 832 tracks after adjustment, demand 28%
   row sky130_sram_2kbyte_1rw1r_32x512_8 from 991.86 to 1408.40 um: gaps 33.92 33.92 33.92 33.92 um, 82 nets cross, 48 macro pins on the west and east faces, 436 met2 and met4 tracks, 8 met4 straps, 305 tracks after adjustment, demand 43%
   (A0) data row 21%, instruction row 14%

The data row carries the count that the plan's review gave (about 231 nets and 76 side pins at 1.25:1,
here 153 and 76) through twice its gap width, so its demand rises only from 21 to 28%. The instruction
row carries 82 nets, against 34 in A0, because the north band's write pipeline now lies nearer the middle
band's logic, and its narrow gaps still leave more than half their tracks free.

First global route
------------------

The clock trees and global route of compact-place-2 (compact-grt-1) left +1.58 ns of setup at the slow
corner on the sign-off extraction rules, with hold repaired to the flow's 0.15 ns margin. The global
router ended 386 tracks over its adjusted capacity on 374 gcell edges, against 625 tracks on 478 edges in A0, and every edge
still had free tracks::

   [INFO GRT-9010] 374 gcell edges exceed the adjusted capacity by 386 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (979.8, 690.0) (1007.4, 717.6) um: 108% of what detailed routing can fill; 0.6% of the die is above 100%.

The congestion report marks 345 overflowing gcells, 285 of them in the middle band around the register
file (the tightest area lies there), 60 at the data row and none at the instruction row. Since no edge was short of tracks
and timing was met, detailed routing went ahead. It finished with no violation, and the whole layout
from floorplan to GDS takes about three minutes on eight threads.

Routing and sign-off
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Verdict
     - Setup, hold
     - Spares (routed)
   * - compact-signoff-1
     - first routed layout
     - 29 passed, record failed (no row yet)
     - +1.897 ns, +0.089 ns
     - 1.87%
   * - compact-signoff-2
     - AOI22 in every spare group
     - 28 passed, clocks failed
     - +2.175 ns, +0.129 ns
     - 2.01%
   * - compact-signoff-3
     - a copy of the leaf driver for a far macro clock pin
     - SIGNOFF PASS, 29 passed
     - +2.100 ns, +0.122 ns
     - 2.01%

The first routed layout failed only the record check, which needs a recording run. Its spares came to
1.87% of the routed cell area, which holds the clock trees, repair buffers and antenna diodes, so every
group got an AOI22 as well. With that the tree builder clustered the leaves differently, and the second
run failed on clock slew::

   fail slew/func/tt_025C_1v80: 181.16 ps (at most 150), u_mac.ex2_row1_q[21]$_DFFE_PP_/CLK; 21 of 5748 pins over

The leaf net clknet_leaf_30_core_clk drove 21 MAC flops and the write-port clock pin of instruction slot 0
(clk0, on the macro's west face at (44.6, 1366.7) um). That pin stands in the instruction row's west end
gap, which holds no rows, and the north band has only 24 flops, so the nearest leaf driver was 528 um
away. The macro pins join the register tree after it is built, each on the nearby leaf that brings it
nearest the mean arrival of its port's registers, and this one brought 0.10 pF of wire onto a buf_12
leaf. A pin more than 300 um from every leaf now gets a copy of its leaf's driver, placed beside that
driver on the same parent net, to drive the long wire alone. Slot 0's clk0 then arrives at 2.978 ns
against its registers' 2.966 ns (3.042 ns before), and the worst clock slew is 113.75 ps at a spare flop.
A0, A1 and the grade do not set the distance, so their trees are built as before.

Sign-off line of the recording run compact-signoff-3 on compact-layout-3 (commit 2acb4bf)::

   figures: bench_macs_per_cycle=2 bench_ingest_words_per_cycle=1 synth_cells=26004 die_area_um2=3.263e+06 core_area_um2=3.1856e+06 cell_area_um2=3.3988e+05 wire_length_um=2.0322e+06 power_mw=84.704 period_ns=12 setup_slack_ns=2.0999 hold_slack_ns=0.1219 timed_endpoints=29223 exceptions=18 excepted_endpoints=636 max_delays_ns=12
   SIGNOFF PASS maizuru_dsp_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (compact-signoff-3)
     - A0 (signoff-10)
   * - die
     - 3,263,050 um2
     - 4,329,071 um2
   * - setup at ss, func and shift
     - +2.100 ns, +4.993 ns
     - +2.131 ns, +3.470 ns
   * - hold at ff, func and shift
     - +0.136 ns, +0.122 ns
     - +0.073 ns, +0.073 ns
   * - worst setup path
     - u_seq.rr_thread[0] to u_lsu.ex1_address[5]
     - ALU control in EX1 to the EX2 result
   * - clock slew, port skew, clock skew
     - 113.75 ps, 0.108 ns, 0.155 ns
     - 119.97 ps, 0.229 ns, 0.288 ns
   * - IR drop, estimate
     - 5.97 mV on VDD (0.332%), 5.17 mV on VSS
     - 6.17 mV (0.343%)
   * - power at tt, estimate
     - 84.7 mW, 56.5 mW of it in the SRAMs
     - 85.2 mW
   * - routed cell area, wire length
     - 339,881 um2, 2.03 m
     - 341,827 um2, 2.04 m
   * - coverage, mutants
     - 100%, 100%; 93.3%, 100% of control
     - the same

The project's own checks on compact-layout-3 all pass: the placed-design check (33 items), the spare
report (63 groups, 6,847 um2, 2.01%, at most 184.3 um apart, no cell more than 132 um from a group, two
scan flops in each group on the nearest ungated leaf), the clock report (core_clk 3.003 ns mean at the
slow corner with a 0.131 ns spread, fab_clk 0.108 ns later, macro pins within 0.25 ns), the scan shift
through chains of 1,437, 1,437, 1,437 and 1,436 flops, the four-state reset check, and equivalence of
the routed netlist with the patched RTL. The placed check's two new items fail as they must on A0's
placed design against the derivative's outline (``FAIL aspect_ratio``) and on the derivative with one
row added in the instruction row's west end gap (``FAIL routing_only``), in ``make compact-check-cases``.

The hand-off views built and passed their checks (``make handoff``). Each timing model lies within
57.6 ps pessimistic of the flat block at any port, at m_axis_tready at the slow corner.

Not run or not judged here: the DRC deck's density rules, which the sign-off command leaves out at every
level, and the inside of the SRAM macros, which LVS and DRC take as the kit's black boxes.

Later change
------------

Since release 1.4 the derivative carries a power patch, with clock gates on its macro ports and FIFO
entries, and the figures above are those of its first form. runs/compact_power.rst records the patched
level, signed off in compact-signoff-5 at 64.358 mW.
