=================
Integration notes
=================

Maizuru-DSP is delivered as one flat hard block, ``maizuru_dsp``, with its GDS, LEF abstract, Liberty
timing models for the slow, typical and fast corners, routed netlist, SPEF and constraints
(``make handoff`` writes them into ``build/handoff``). This note gives what the chip needs to place,
feed, clock and time it. The ports and their behaviour are specified in the interface document.

Placement and pins
==================

The block is a rectangle of 2323.46 by 1863.20 um, long side south, with its core 10.12 um in from the
east and west edges and 10.88 um in from the north and south edges. The stream ports sit on the south
edge on met2, in the hub's order from the south-west corner, at a 15.18 um pitch (33 met2 tracks) centred
on the core, so the fabric hub abuts the south side. The row spans 2261.82 um, from x = 30.59 um to x =
2292.41 um, inside the core's x range. Clocks, resets, scan and the thread events sit on the west edge on
met3 at a 13.6 um pitch (20 met3 tracks), centred on the core. The north and east edges have no pins.
Signals inside the block use met1 to met4, and met5 carries only the block's power straps.

Power
=====

The supply nets are ``VDD`` and ``VSS`` (the SRAMs' ``vccd1`` and ``vssd1`` join them). The grid has met1
rails, met4 straps at 36.8 um and met5 straps at 40.8 um, 1.6 um wide. The chip grid must join every
met5 strap at both its east and west ends, where the sign-off IR analysis feeds it. The block takes half
of the 3% static drop limit, 27 mV at 1.80 V, and leaves the other half to the chip grid up to those
ends. The power at the typical corner on the sustained workload is given in the run records.

Clocks and resets
=================

``core_clk`` runs at 83.3 MHz and ``fab_clk`` at 50 MHz, asynchronous to each other. The crossing logic
assumes that ``core_clk`` is the faster clock: the fabric side clears its FIFO pointers one fabric cycle
after the core side has seen a fabric reset, which is safe only while a core cycle is shorter than a
fabric cycle. In shift mode both come from one 20 MHz tester clock. The insertion delay of ``fab_clk``
is matched to ``core_clk``'s inside the block (about 2.9 ns at the slow corner), so the chip should
balance the two clock pins to each other.

Each reset is synchronous to its own clock at the pin, with a 5.4 ns budget from the edge, and must last
at least eight cycles of its clock. The chip's reset controller must apply both resets after power-up,
because a core reset alone leaves the FIFOs as they powered up. ``thread_event`` is registered and has a
5.4 ns output budget to the interrupt controller.

Timing budgets
==============

The stream ports have 8.0 ns outside the block on ``fab_clk``, input and output, measured from the mean
clock arrival at the block's port registers. Inside the block they are met with the margins in the run
records. The project's constraints take the port budgets from that arrival through the sign-off
command's sdc.tcl. The hand-off constraints give the arrival as a number measured on the routed block
instead, so that a chip flow reads them without sdc.tcl. The arrival differs by corner, so there is one
file for each mode and corner (``maizuru_dsp_func_ss_100C_1v60.sdc`` and so on), and each corner's
analysis must read its own file. They are plain SDC, written back by sta from the project's constraints,
so every port delay is one number with its clock and every exception names its cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` arrival (ns)
     - ``fab_clk`` arrival (ns)
   * - ss_100C_1v60
     - 2.841
     - 2.963
   * - tt_025C_1v80
     - 1.551
     - 1.632
   * - ff_n40C_1v95
     - 1.037
     - 1.096

The figures are A0's (run handoff-10). A1's differ by at most 1.1 ps.

The timing models are written from the routed block with its clock trees, so the chip times the ports
against the block's own insertion delay. Their setup and hold arcs already hold the block's 5% derate,
and their clock-to-output arcs hold nominal delays, so the chip must apply its own cell derate to the
block's instance as to any cell. With the same derate, every port slack through A0's and A1's models came
within 6.2 ps on the optimistic side and 6.6 ps on the pessimistic side of the flat block with its
parasitics (run handoff-10; runs/handoff_views.rst, runs/port_buffers.rst). Every input other than the
two clocks drives one buf_4 within 14 um of its pin at every level, so a port's load is that buffer's
input and a short wire, which the models' pin capacitances give. The netlist without supplies keeps the antenna
diodes, whose pins the SPEF names.

Test
====

There are four scan chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,453, 1,453, 1,453 and 1,452 flops.
Chain 3 holds the ``core_clk`` flops first and the ``fab_clk`` flops after a lockup latch, so both clocks
must pulse together in shift. ``scan_en`` is high for shift and low for capture and functional operation,
and ``scan_out`` is low while ``scan_en`` is low.

Revision A1
===========

Revision A1 has the same outline, pins, pin order, cells and clock trees as A0, and differs only in
mcon, met1 to met5 and vias. Its views are delivered beside A0's, in a folder of their own, and the
chip must take one revision whole. A1 adds three things to the behaviour that the interface document
gives for A0.

- Fairness on data-memory port 0. An inbound write that has lost port 0 to loads and stores for three
  cycles running wins the fourth contested cycle. The packet that holds the losing load or store is
  squashed and replayed in its thread's next slot, so software sees it run later, never twice.
- Replay flags. Status bits 23:16 hold one sticky flag for each thread (21:16 at THREADS = 6), set by
  such a replay. A flag clears when the status reply that returns it enters the outbound FIFO, and a
  set in the same cycle wins. A core reset clears the flags, and a fabric reset can lose the ones that an emptied reply held.
- Revision field. Status bits 59:56 read 1 in A1 and 0 in A0, so software can tell the revisions apart
  and read the replay flags only where they exist.

Where four threads contend at THREADS = 6 with their idle slots together, the thread whose slot always
comes fourth can wait for the length of a long inbound write. Software that polls from several threads
while the host writes large blocks should expect that wait and may read the replay flags to see which
thread was held.

The spares that A1 uses and those left for a later change are listed in ``maizuru_dsp_spares.txt`` of each
revision, with each used spare's function.


The 100 MHz grade
=================

The grade ``maizuru_dsp_100mhz`` is revision A1's function implemented again for ``core_clk`` at 10.0 ns.
It has A0's outline, pins, pin file, macros and grid, so it drops into the same chip floorplan, and its
status field reads revision 1, as A1's does. Its views are delivered in a folder of their own
(``build/handoff/100mhz``) with the same files as A0's. Its cells, routing and clock trees are its own, so
no view of A0 or A1 may be mixed with it.

``fab_clk`` stays at 50 MHz, so the inbound port then supplies exactly one word per core cycle, and the
hub must offer a beat in every fabric cycle for the block to ingest one word a cycle. The event outputs
and ``core_rst_n`` keep their 5.4 ns outside, which leaves them 4.24 ns inside. The ``core_clk`` tree is
built of clock buffers alone from a root beside the pin. Its insertion delay, matched by ``fab_clk``'s,
is larger than A0's, so the chip balances the two pins at about 3.4 ns at the slow corner, against about
2.9 ns for A0. The macro power in the sign-off is 7.2 mW per 512x32 and 3.6 mW per 1024x8 macro, scaled
with the clock. The spares are the ordinary mix, with none reserved for a known change.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` arrival (ns)
     - ``fab_clk`` arrival (ns)
   * - ss_100C_1v60
     - 3.375
     - 3.357
   * - tt_025C_1v80
     - 1.846
     - 1.861
   * - ff_n40C_1v95
     - 1.222
     - 1.248

Every port slack through the grade's timing models came within 39.5 ps of the flat block's, at most
3.5 ps of it on the optimistic side (run handoff-10).

The compact derivative
======================

The derivative ``maizuru_dsp_compact`` is revision A1's function in a smaller outline, for the smaller
slot of a cost-reduced chip. Its die is 2205.24 x 1479.68 um, with A0's pin sides, pin order, layers and
grid pitches. The 150 south pins stand at a 14.26 um pitch, centred on the core, and the west pins keep
A0's pitch, centred on the middle band. The chip grid must join each of the level's own met5 straps at
both ends, as for A0. Its views are delivered in ``build/handoff/compact`` with the same files as A0's,
and no view of another level may be mixed with them.

The derivative gates the clocks of its fourteen macro ports and sixteen FIFO entries. A gate opens in a
cycle that uses its port or entry and, for a macro port, in the cycle after it. ``scan_en`` holds every
gate open, so scan shifts through all four chains as in A0. The function at the ports is revision A1's,
cycle for cycle. The workload power at the typical corner is 65.1 mW, an estimate because the SRAMs have
typical views only, against 84.8 mW for A0.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` arrival (ns)
     - ``fab_clk`` arrival (ns)
   * - ss_100C_1v60
     - 3.307
     - 3.390
   * - tt_025C_1v80
     - 1.806
     - 1.819
   * - ff_n40C_1v95
     - 1.188
     - 1.190

The arrivals are those of the registers that the hand-off constraints take as reference, and every port
slack through the derivative's timing models came within 57.3 ps of the flat block's, at most 2.0 ps of
it on the optimistic side (run handoff-10).

The five-macro derivative
=========================

The derivative ``maizuru_dsp_five_macro`` carries the compact derivative's function with its data memory
in two 512x32 banks, for a still smaller slot. Its die is 2205.24 x 1286.56 um, with the compact
derivative's width, pin sides, layers and grid pitches. The 150 south pins keep the hub's order from the
south-west corner at a 5.06 um pitch, from x = 12 um to about 766 um, and the west pins keep A0's pitch,
centred on the core. The chip grid must join each of the level's own 62 met5 straps at both ends. Its
views are delivered in ``build/handoff/five_macro`` with the same files as A0's, and no view of another
level may be mixed with them.

The function at the ports is the compact derivative's, cycle for cycle, except where an outbound read
meets a partial store to its word. The read then waits, at most two cycles, and a partial store that
meets a read that has already waited two cycles is squashed and replayed in its thread's next slot
(interface specification, "Five-macro derivative"). The reply's beats and order are those of the compact
derivative, and each word is the value that it holds in the cycle in which its read is issued.
``scan_en`` holds every clock gate open, so scan shifts through all four chains. The workload power at
the typical corner is 62.0 mW, an estimate because the SRAMs have typical views only.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` arrival (ns)
     - ``fab_clk`` arrival (ns)
   * - ss_100C_1v60
     - 2.940
     - 3.078
   * - tt_025C_1v80
     - 1.619
     - 1.677
   * - ff_n40C_1v95
     - 1.070
     - 1.110

The arrivals are those of the registers that the hand-off constraints take as reference, and every port
slack through the derivative's timing models came within 6.8 ps of the flat block's, at most 2.2 ps of
it on the optimistic side (run handoff-10).
