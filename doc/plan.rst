================
Maizuru-DSP plan
================

Maizuru-DSP is the interleaved VLIW DSP core of a narrowband industrial modem, implemented flat in
sky130hd as the level ``maizuru_dsp``. It was planned with five threads and is built with six, the count
whose first synthesis came nearest to the planned size. Every core cycle the sequencer fetches one three-slot packet for
the next thread in a fixed rotation and issues it to a MAC slot, an ALU/branch slot and a load/store slot.
Threads share the slots and the memories, and each owns a register bank, a packet counter and an enable. A
stream engine on the fabric clock loads programs and data, controls threads, answers reads and carries
thread messages out. What is seen at the ports is specified in the interface document; this document is
the implementation plan: pipeline, units, memories, floorplan, power grid, clocking and budgets.

Revision A0 is signed off by ``signoff/maizuru_dsp.toml``. Revision A1 is a metal-only ECO on the A0
database (see `Revision A1`_).

Targets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - core_clk
     - 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C; hold also at ff, 1.95 V, -40 C
   * - fab_clk
     - 50 MHz (20.0 ns), asynchronous to core_clk
   * - modes
     - func; shift at 20 MHz (50.0 ns)
   * - uncertainty
     - setup 0.36 ns (core), 0.6 ns (fabric); hold 0.05 ns
   * - port budgets
     - stream ports 8.0 ns in and out; thread_event and both resets 5.4 ns
   * - utilization at start
     - 45%, rectangular outline 1.25:1, long side south
   * - layers
     - signals met1 to met4; power grid met4 and met5
   * - static IR drop
     - at most 3% per rail, with 6 mW per 512x32 and 3 mW per 1024x8 macro
   * - scan
     - four balanced chains
   * - spares
     - groups at most 200 um apart, about 2% of cell area, two scan flops each on the nearest clock leaf
   * - throughput
     - one packet and two MACs per core cycle; one inbound word per core cycle with the load/store slot idle

Pipeline
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - FA
     - sequencer picks the thread in rotation and drives the instruction macros' read address
   * - FM
     - instruction macros read, data after the falling edge, packet register at the next rising edge
   * - ID
     - three slot decoders, register indices, illegal-operation check
   * - RR
     - seven operand reads from the thread's bank
   * - EX1
     - ALU result, branch compare and next PC, load/store address and data-memory request, message push,
       multiplier partial products, stops, squash
   * - EX2
     - data-memory read captured at the next rising edge, multiplier reduction
   * - WB
     - load alignment, final add with accumulate and saturation, three register writes

A thread's RR falls in cycle ``c`` and its writes land at the end of ``c+3``, so its next RR at
``c+THREADS`` sees them for every THREADS of 4 or more. Nothing is bypassed and nothing interlocks. The PC
register is written at the end of EX1 and read by FA. When THREADS is 4, a thread's EX1 and its next FA fall
in the same cycle, so FA takes the next PC from the branch compare when the thread's own live packet is in
EX1, the PC register when that packet is squashed, and issues an empty packet when that packet stops the
thread. For larger counts FA reads the PC register alone.

A packet is squashed in EX1 when its message store meets a FIFO that cannot take it, when its thread's
redirect flag is set, or when a thread-control command for its thread executes in that cycle. The redirect
flag is set by a thread-control command and cleared at the thread's next FA, so no packet fetched under the
old PC can have an effect.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``maizuru_dsp``
     - top, reset pin register, event outputs
   * - ``thread_sequencer``
     - rotation, PC, enable, redirect and event state per thread, fetch address, squash, stops
   * - ``fetch_unit``
     - packet register
   * - ``packet_decoder``
     - three slot decoders, RV32E and slot legality checks
   * - ``register_file``
     - THREADS x 15 x 32 flops, seven read and three write ports, one clock gate per thread
   * - ``mac_slot``
     - Zmmul and the packed 16-bit multiply-accumulates, radix-4 Booth 33x33 array split for two 16x16
       products, reduction across EX1 and EX2, final add and saturation in WB
   * - ``alu_branch_slot``
     - RV32I ALU, shifter, compare, branch and jump targets
   * - ``load_store_slot``
     - address, byte lanes, alignment, message window
   * - ``instruction_memory``
     - three 512x32 macros, write pipeline, write-to-fetch forwarding
   * - ``data_memory``
     - four 1024x8 byte lanes, port-0 arbitration, write-to-read forwarding
   * - ``stream_engine``
     - inbound parser, outbound packer and read engine, status, thread control, port registers, reset
       sequencing
   * - ``async_fifo``
     - Gray-pointer FIFO, 73 bits by 8 entries, one each way
   * - ``clock_gate``, ``sync_2ff``, ``sram_512x32``, ``sram_1024x8``
     - wrappers around kit cells and macros

Size
====

The unit estimates of the plan were made at THREADS = 5 and summed, with pipeline registers and buffers,
to about 37,000 cells. The first synthesis (synth-t6) gave 26,152 cells at THREADS = 6, so the planned
size is corrected to 26,150 cells, and the cells limit of 52,300 is twice that. No logic was added or cut
for the size. The table gives each unit at the first synthesis, built with the units kept apart
(runs/synth_units.rst), beside its estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned at 5 threads
     - First synthesis at 5 threads
     - First synthesis at 6 threads
   * - ``register_file``
     - 13,000
     - 13,552
     - 15,112
   * - ``mac_slot``
     - 4,500
     - 3,977
     - 3,927
   * - ``async_fifo``, both
     - 2,800
     - 3,139
     - 3,191
   * - ``stream_engine``
     - 3,500
     - 1,194
     - 1,194
   * - ``alu_branch_slot``
     - 2,000
     - 1,164
     - 1,163
   * - ``packet_decoder``
     - 1,200
     - 478
     - 471
   * - ``load_store_slot``
     - 1,200
     - 291
     - 290
   * - ``thread_sequencer``
     - 900
     - 526
     - 610
   * - ``instruction_memory``, ``data_memory``
     - 900
     - 545
     - 559
   * - ``fetch_unit``
     - 400
     - 194
     - 194
   * - ``maizuru_dsp`` (top)
     - 300
     - 322
     - 324
   * - pipeline registers and buffers
     - about 6,300
     - in the units
     - in the units
   * - sum of the kept units
     - 37,000
     - 25,382
     - 27,035
   * - flat netlist
     -
     - 24,581
     - 26,152

The register file and the FIFOs came out near their estimates, because storage is most of them. Every
stored bit is a flop with its own hold or write multiplexer, since enable flops are barred for scan. The
rest of the design is far smaller than planned. The stream engine builds each outbound entry in the cycle
that it enters the FIFO and holds one beat register, the slot decoders decode only their own class, the
ALU/branch slot adds 9-bit packet indices for its targets, and the load/store address is 13 bits wide.
The 6,300 cells that the plan set aside for pipeline registers and buffers are part of the unit rows here,
and buffers are left to the layout. The kept units come to 3.4% more cells than the flat netlist, because
synthesis builds wide multiplexers in other forms once the structure changes, so each row holds to about
10% for the small units and 3% for the register file.

The netlist now signed off (THREADS = 6) has 25,939 cells by the sign-off count (signoff-5). It differs
from the first synthesis only by the nets that revision A1 cuts, which synthesis keeps whole (see
`Revision A1`_).

Memories
========

The instruction memory is three ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um), one for each
slot. Fetch uses the read port (port 1) and the stream engine writes through the read-write port (port 0).
The data memory is four ``sky130_sram_1kbyte_1rw1r_8x1024_8`` (455.3 x 446.46 um), byte lane ``k`` holding
bits ``8k+7:8k``. Port 0 serves the load/store slot and inbound writes, port 1 outbound reads.

The macros register their inputs at the rising edge and give read data after the falling edge. The capture
register sits beside the data pins, and only the forwarding multiplexer stands between them. A port-0 write
and a port-1 read of one word registered at the same edge give undefined read data in the macro, so the
data memory takes each written lane's write data into the port-1 capture, and the instruction memory takes
the written word into the fetched packet's slot. The macros have a typical Liberty view only, so their
arcs are derated by 10% in both directions, and every figure that rests on them is an estimate.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk
     - fab_clk
     - Case analysis
   * - func
     - 12.0 ns
     - 20.0 ns, asynchronous
     - scan_en = 0
   * - shift
     - 50.0 ns
     - 50.0 ns, same tester clock
     - core_rst_n = 1, fab_rst_n = 1

scan_en is free and timed in shift mode, with the scan ports' input and output delays at 20 ns, so that the
scan_en tree and the capture after shift are timed. Each reset is synchronous to its own clock at the pin.
core_rst_n is registered near the west edge and fab_rst_n in the stream band, and each is then a
synchronous reset. No flop has an asynchronous reset, so scan needs no reset bypass.

The core clock tree covers the north band, the middle band, both macro rows and the core side of the
stream band. Macro clock pins are balanced with the registers that exchange data with them. The register
file has one ``sdlclkp`` gate per thread, with its test enable on scan_en. The fabric clock tree covers the
stream band only.

Crossings are the two FIFOs' Gray pointers through ``sync_2ff``, the FIFO words read under a synchronized
pointer, and the fabric reset's path into the core side through ``sync_2ff``. Each is bounded by a
maximum delay of one core period with the clock latencies ignored, and its hold check is removed.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - core_clk inside a cycle
     - 12.0 - 0.36
     - 11.64 ns, scan flops and OCV included
   * - stream ports inside
     - 20.0 - 8.0 - 0.6
     - 11.4 ns
   * - thread_event, core_rst_n inside
     - 12.0 - 5.4 - 0.36
     - 6.24 ns
   * - fab_rst_n inside
     - 20.0 - 5.4 - 0.6
     - 14.0 ns
   * - macro read to capture
     - half a cycle less the macro's access after the falling edge
     - about 5 ns plus clock to data (estimate, typical view derated by 10%)
   * - branch compare to fetch address
     - one cycle at THREADS = 4, through the east channels
     - 11.64 ns
   * - IR drop, block
     - half of 3% of 1.80 V on each rail, the other half left to the chip grid
     - 27 mV

Floorplan
=========

Every input other than the two clocks drives one buf_4, fixed at the free row site nearest its pin and
kept from repair, at every level. A port is then a buffer's input a few microns from the pin, and the
hand-off timing model, which sees the port as a lumped load driven from the chip, times it as the flat
block does.

Utilization is the synthesized standard-cell area plus the macro area, over the core area, at the
floorplan before taps, scan and buffering. It is 45%. The macros take 1,666,708 um2, and the six-thread
netlist 242,714 um2 of cells, so the core needs 4,243,160 um2. At 1.25:1 that is 2303.0 by 1842.4 um,
which the site grid rounds to 5007 sites by 677 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core
     - 2303.22 x 1841.44 um (4,241,241 um2), origin (10.12, 10.88)
   * - die
     - 2323.46 x 1863.20 um (4,329,070 um2)
   * - utilization at start
     - 45.02%
   * - instruction row
     - y 1371.36 to 1787.90 um, three macros with 60 um channels, 66.96 um at each end
   * - north band
     - 64.42 um
   * - data row
     - y 140.84 to 587.30 um, four macros with 60 um channels, 151.01 um at each end
   * - stream band
     - 129.96 um
   * - middle band
     - 784 um between the rows

The instruction row is 2289.3 um with its 60 um end channels, which leaves 14 um of the core's width
spare, so a larger core would follow from any growth of the netlist. Each macro's top edge lies 0.8 um
above a multiple of 6.9 um, where the router found access to the macros' pins.

::

   north  +-------------------------------------------------------------+
          |  write band: instruction write pipeline, spares             |
          |  [ IMEM slot 0 ]    [ IMEM slot 1 ]    [ IMEM slot 2 ]  MX  |
          |  packet register and decoders along the read ports          |
   west   |  sequencer   ALU/branch                                     |
   pins   |  MAC slot    [ register file ]                              |
          |               load/store, port-0 arbiter                    |
          |  [ DMEM 0 ]   [ DMEM 1 ]   [ DMEM 2 ]   [ DMEM 3 ]       MX  |
          |  stream band: FIFOs, parser, packer, port registers         |
   south  +---- s_axis / m_axis byte groups from the south-west --------+

Both macro rows are mirrored about x. The instruction read data then faces south to the decoders, and the
data-memory read-write ports face north to the load/store slot while their read data faces south to the
stream band. Channels between macros and at both row ends are 60 um, the north band is at least 60 um and
the stream band about 130 um. Soft blockages keep cells out of the channel mouths. Signals use met1 to
met4 and cannot cross a macro, so every path between bands runs through the channels.

Power grid
==========

Rails are on met1, straps on met4 (vertical) and met5 (horizontal), and the macros' met4 supply pins join
met5 through macro grids. The block is fed at the east and west ends of its met5 straps, where the chip
grid joins.

The strap pitch follows from the workload's power. The plan allows 40 mW of logic at the typical corner
and the specification's 6 mW per 512x32 and 3 mW per 1024x8 macro, 70 mW in all, or 38.9 mA on each rail
at 1.80 V. A met5 strap 1.6 um wide and 2303 um long has 41 ohm end to end (0.0285 ohm a square), and
fed from both ends under an even load it drops an eighth of that times its current. At a 40.8 um pitch
each net has 45 straps. Taking three times the average logic density under the worst strap, and the
macros' current where a strap crosses them, the worst strap carries 3.2 mA and drops 17 mV. The met4
straps (36.8 um pitch) and met1 rails add under 0.01 mV. Against the block's 27 mV, IR drop alone would
allow a met5 pitch of about 64 um. The pitch is set tighter because both nets must reach every 60 um
channel and the north band, which fixes met4 at 38.4 um or less and met5 at 48.9 um or less. The block
takes half of the 3% limit (27 mV at the typical corner's 1.80 V), and the chip grid's drop to the
strap ends has the other half. The measured drop is in the run records.

Scan and spares
===============

There are four scan chains of equal length within one flop (1,453, 1,453, 1,453 and 1,452 flops at
THREADS = 6, spares included). Every flop is scanned, spares included. Each
chain keeps one clock's flops together, and a lockup latch stands where a chain passes from core_clk to
fab_clk flops. No chain ends on a synchronizer's first stage. Flops are swapped after the floorplan and
stitched by location after global placement. scan_en is buffered as a tree.

Spare groups stand wherever standard cells are placed: the middle band, the stream band, the north band
and every channel beside a macro. Each group has two scan flops on the nearest ungated core_clk leaf, a
tie cell and a few gates with their inputs tied low. In the stream band one of the two flops is on
fab_clk. Groups are placed after global placement, and their gates and tie cells are kept from
optimization. The flops stay free until the clock tree is built, because the tree builder stops at a kept
sink.

Each band gets a grid whose pitch is at most 195 um, 5 um under the limit to leave room for legalization.
Twelve columns at 191.9 um span the core. The middle band (764 um between the macro rows, less a 10 um
halo) has four rows of groups, and the stream and north bands one each. Each channel, and the strip
between each row's end macro and the core edge, gets a column of groups spaced evenly between the nearest
grid rows below and above it, three in the data row and two in the instruction row. Spacing is measured
centre to centre, from each group to its nearest neighbour, and must not exceed 200 um. Every placed
standard cell must also lie within 150 um of a group, about half the diagonal of a 200 um grid cell.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Cells
     - Area (um2)
   * - band
     - 60
     - 2 sdfxtp_1, conb_1, nand2_1, nor2_1, inv_1, a21oi_1
     - 72.6
   * - north band and channel
     - 35
     - 2 sdfxtp_1, conb_1, nand2_1, inv_1
     - 63.8
   * - A1 port-0 arbiter
     - 1
     - 2 sdfxtp_1, conb_1, 2 inv_1, 2 nand3_1, 5 nor2_1, xnor2_1, nand2_1
     - 105.1
   * - A1 replay flags and status
     - 1
     - 6 sdfxtp_1, conb_1, 5 inv_1, 8 nand2_1, 6 nand4_1, 6 a21oi_1, nor3_1, 7 a21o_1, nor2_1
     - 339.1

The two A1 groups hold the cells of the change that eco/a1/README.rst maps, plus an inverter, a NAND2 and a
NOR2 in reserve. Each stands beside the nets that its part of the change reads or cuts, which synthesis
keeps whole with a driver of their own (eco/a1/parts.tcl). The squash term takes a NOR2 and an inverter
from the nearest band group.

Flops make up 74% of the spare area, so the number of groups rather than their gates sets the share. The
flow gives 97 groups and 198 spare flops, 7,032 um2 or 2.06% of the final cell area (route-t6-5,
runs/spares_second.rst). The widest spacing between neighbouring groups is 194.6 um, and no cell lies
more than 135.1 um from a group. Every cell of the A1 change has a spare of its type within 99 um of
its hooks.

Revision A1
===========

A1 adds the ingest fairness rule and the per-thread replay flag of the interface document, using spare
cells only and changing mcon, met1 to met5 and vias alone. At THREADS = 6 it needs 8 flops and 41 gates
near the port-0 arbiter, the squash logic and the status reply, which the two A1 spare groups and one band
group provide. The RTL change is a patch in ``eco/``. The layout change is a scripted stage on A0's final
routed database that cuts nine kept nets at their drivers, connects 55 spares and routes the touched nets
again. The A1 netlist is proved equal to the patched RTL, and an XOR of the A0 and A1 layouts through li1
is empty. eco/a1/README.rst gives the mapping, the stage and its results, and ``signoff/maizuru_dsp_a1.toml``
signs A1 off with A0's limits and a ``[frozen]`` table that holds placement, base layers, clock trees, pins,
pin order and outline at A0's.

Speed grade at 100 MHz
======================

The grade ``maizuru_dsp_100mhz`` implements A1's function again from synthesis to GDS with core_clk at
10.0 ns in func mode. fab_clk, shift mode, uncertainties, port budgets, corners and layers are A0's, and
so are the outline, the seven macros and their positions, the pin order and the grid. No report gave a
reason to move a macro. The constraints are A0's with the core period and the crossing bound at 10.0 ns
(``constraints/maizuru_dsp_100mhz_func.sdc``), and the flow is A0's with its own configuration
(``flow/config_100mhz.mk``) and build folder.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - core_clk inside a cycle
     - 10.0 - 0.36
     - 9.64 ns
   * - thread_event, core_rst_n inside
     - 10.0 - 5.4 - 0.36
     - 4.24 ns
   * - macro read to capture
     - 5.0 - 0.58 - 0.36 after the falling edge
     - 4.06 ns (estimate, typical view derated by 10%)
   * - inbound words per core cycle at the port
     - two words a 20.0 ns fabric cycle over 10.0 ns
     - exactly 1.0, so no stall is allowed in the crossing or parser
   * - macro power
     - scaled with the clock
     - 7.2 mW per 512x32, 3.6 mW per 1024x8

The core_clk tree is planned from the data flow. The pin is on the west edge level with the middle band,
where almost every core_clk register lies. A clkbuf_16 beside the pin drives a trunk along the band on
met3 and met4 at twice the width and spacing, to one clkbuf_16 at the middle of the band's free
registers and one beside the six register-file clock gates, which are moved to the middle of their own
registers. The tree builder builds trees of clock buffers alone below the first and behind each gate, and
each branch is then brought within 0.1 ns of the latest one's mean arrival by clock buffers at its head.
The aims were an insertion delay below A0's 3.4 ns and a spread of at most 0.25 ns at the registers at
the slow corner. The tree reaches 3.460 ns on average with a spread of 0.181 ns (g100-signoff-11), so the
first aim is missed by 0.06 ns (runs/speed_grade.rst). The grade's spares are the ordinary mix without A1's own groups, since its A1 logic is
synthesized.

Compact derivative
==================

The derivative ``maizuru_dsp_compact`` fits the block into the smaller slot of a cost-reduced chip. It
implements revision A1's function from its own synthesis to GDS, with A0's clocks, constraints, corners,
layers, scan and spare rules, macros, macro orientations, pin sides and pin order. Only the outline and the
bands inside it change. The level has its own flow configuration (``flow/config_compact.mk``), build folder
and supply sources, and ``signoff/maizuru_dsp_compact.toml`` signs it off with the locked limits of the
same name, whose goal is a die of at most 3,270,000 um2.

Outline
-------

Utilization at start is defined as for A0 and is 60%. The level's first synthesis gives 243,075.6 um2 of
cells, and the macros take 1,666,708 um2, so the core needs 3,182,973 um2. At 1.5:1 with the long side
south that is 2185.05 by 1456.70 um. The site grid gives 4750 sites by 536 rows, which is nearer 60% and
1.5:1 than 535 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core
     - 2185.00 x 1457.92 um (3,185,555 um2), origin (10.12, 10.88)
   * - utilization at start
     - 59.95%
   * - aspect ratio
     - 1.499:1
   * - die
     - 2205.24 x 1479.68 um (3,263,050 um2), 6,950 um2 under the goal and 24.6% under A0's
   * - stream band
     - 129.96 um
   * - data row
     - y 140.84 to 587.30 um, gaps 91.90, 60, 60, 60 and 91.90 um
   * - middle band
     - 404.56 um between the rows
   * - instruction row
     - y 991.86 to 1408.40 um, four gaps of 33.925 um
   * - north band
     - 60.40 um

The rows keep A0's order, orientation and top-edge rule, so only the middle band shrinks, from 784 to
404.56 um. The three instruction macros leave 135.7 um of the core's width. Two channels and two row ends
of 33.925 um each give every macro the same space on its west side, where the write port's address and
control lie, and on its east side, where the fetch address lies. The four data macros leave 363.8 um, so
the data row keeps 60 um channels and ends of 91.90 um.

Crossings
---------

Signals use met1 to met4 and cannot cross a macro, so every net between bands runs through a row's gaps.
``make compact-row-crossings`` counts, on the placed design, the nets with pins both below and above each
row, and the row's macro pins on their west and east faces, which leave the row through a gap. It sets
them against the met2 and met4 tracks over the gaps, less the global router's adjustments (0.35 and
0.1) and two tracks for each met4 strap. A0's placed design is counted the same way.

.. list-table::
   :header-rows: 1

   * - Row
     - Nets across
     - Side pins
     - Tracks after adjustment
     - Demand
     - A0
   * - data row
     - 153
     - 76
     - 832
     - 28%
     - 21%
   * - instruction row
     - 82
     - 48
     - 305
     - 43%
     - 14%

The nets across the data row are the inbound write data, messages, thread control, status and the A1
flags between the stream band and the core. Those across the instruction row are mostly the instruction
write bus to the write pipeline in the north band. Both rows stay well under their tracks. The first global
route exceeded the adjusted capacity by 386 tracks on 374 gcell edges (A0 625 tracks on 478), every one with free tracks
left. The congestion report marks 345 overflowing gcells, 285 in the middle band around the register
file, 60 at the data row and none at the instruction row, and detailed routing finished without a
violation (runs/compact_derivative.rst).

Gaps narrower than 60 um carry routes only. A row piece in such a gap would be 13.9 um wide between two
macros and 23.9 um at a row end, too short for taps and spares, and it would need both supplies from a met4
strap in a 34 um gap. The tap step therefore drops row pieces under 30 um, which removes every row from
the instruction row's gaps and keeps the data row's 40 um pieces. The placed-design check holds each gap
to that rule.

Power grid
----------

The grid keeps A0's straps, met4 at 36.8 um and met5 at 40.8 um, because rows stand only in gaps of 60 um
or more, in the bands and in the data row's channels, and each of them meets a strap of both nets. The
supply sources are the east and west ends of the level's own 71 met5 straps
(``signoff/maizuru_dsp_compact.power.toml``, generated by ``make compact-power-sources``). The same 70 mW
now falls on 35 VDD and 36 VSS straps instead of 45 of each, each 2185 um long (38.9 ohm end to end).
Scaling A0's worst strap by the strap count gives 4.1 mA, and fed from both ends it drops
4.1 x 38.9 / 8 = 20.0 mV against the block's 27 mV, half of the 3% limit. The sign-off analysis, with the SRAM power an estimate,
gives 5.97 mV on VDD and 5.17 mV on VSS (compact-signoff-3), against 6.17 mV in A0.

Scan, spares, clocks and pins
-----------------------------

The four chains hold 1,437, 1,437, 1,437 and 1,436 flops, spares included, within one flop of each other.

The spare grid follows A0's rules over the new bands. Twelve columns at 182.1 um span the core. The
stream and north bands get one row of groups each and the middle band two, and each data-row channel and
end gets two groups between the nearest grid rows. The instruction row's gaps hold no rows and get none.
That gives 63 groups, at most 184.3 um apart, with no cell more than 132 um from a group. With A0's mixes
they would take only 1.39% of the cell area, so every group also holds a multiplexer, an XOR, an OAI and
an AOI22, the bands' groups an AND and the north band's and channels' groups a NOR and a buffer.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Cells
     - Area (um2)
   * - band
     - 36
     - 2 sdfxtp_1, conb_1, nand2_1, nor2_1, inv_1, a21oi_1, o21ai_1, a22oi_1, and2_1, mux2_1, xor2_1
     - 111.3
   * - north band and channel
     - 27
     - 2 sdfxtp_1, conb_1, nand2_1, nor2_1, inv_1, buf_2, o21ai_1, a22oi_1, mux2_1, xor2_1
     - 105.1

The spares come to 6,847 um2, 2.18% of the cell area at placement and 2.01% of the routed design's,
which also holds the clock trees, repair buffers and antenna diodes (compact-layout-3). Without the AOI22
they came to 1.87% of the routed design (compact-layout-1).

The clock trees are built as in A0, by the tree builder, with the macro clock pins joined to the leaf
that brings each nearest the mean arrival of its port's registers. The write-port clock pin of
instruction slot 0 stands in the routing-only west end gap, and the north band holds only 24 flops, so
its nearest leaf driver is 528 um away. A pin more than 300 um from every leaf gets a copy of its leaf's
driver beside that driver, so that the long wire does not load the leaf. The routed core_clk tree reaches
its flops at 3.003 ns on average at the slow corner with a spread of 0.131 ns, against 3.123 ns in A0,
and fab_clk's reaches the stream band's flops 0.108 ns later (compact-layout-3).

The 150 south pins keep the hub's order from the south-west and stand every 31st met2 track, at
14.26 um, so that they span 2124.7 um of the 2205.24 um edge, centred on the core. The west pins keep
A0's pitch, centred on the middle band.

Timing
------

At placement with ideal clocks the worst core_clk path between registers (the MAC operand in EX1 to
the EX2 accumulator row) leaves +1.94 ns at the slow corner, and the SRAM read to the fetched packet
+2.55 ns. The budgets are A0's. The routed design leaves +2.100 ns of setup in func mode at the slow
corner and +0.122 ns of hold at the fast one (compact-signoff-3, runs/compact_derivative.rst).

Power recovery
==============

The compact derivative is the part for cost-reduced and battery-fed modems, and its goals hold its
workload power at 68.0 mW or less at tt and its setup slack at +0.6 ns or more in func mode at ss, so
that a later metal-only change keeps room. Release 1.4 gives 84.7 mW (compact-signoff-4). Of that,
30 mW is the fixed macro power that the limits add for IR drop, which no design change alters.
``checks/power_breakdown.py`` splits the rest of the sign-off command's per-instance report
(runs/compact_power.rst):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 (mW)
     - Of which
   * - macros
     - 26.49
     - 26.3 of clock edges, charged whether the port is selected or not
   * - clock network
     - 8.67
     - 600 core_clk and 70 fab_clk tree cells, 6 register-file gates
   * - sequential
     - 10.47
     - 2.83 in the 1,056 FIFO storage flops, whose Q changes in 0.4% and 1.0% of cycles
   * - combinational
     - 9.08
     - 5.42 in repair, buffer and scan cells
   * - fixed macro power
     - 30.00
     -

Macro ports
-----------

The macros' Liberty charges 13.81 pJ on every edge of a 512x32 port clock and 9.39 pJ on every edge of a
1024x8 port clock, whatever the select. At 12.0 ns that is 2.301 and 1.565 mW a port. The workload run
selects the instruction write ports in 1.3% of cycles, the fetch ports in 61.4%, data port 0 in 76.3%
and the data read ports in 12.9%.

Each port's clock pin is therefore driven by a ``clock_gate`` (sdlclkp_4) in its SRAM wrapper. The
macro registers its select at the rising edge and reads or writes in the low phase after it, until its
next edge, so a port whose clock stopped right after an access would stay in it. A write would go on
driving its word, and a read of that word through the other port one or more cycles later would meet it
without forwarding, because the forwarding paths only cover a write and a read at the same edge (design
review PR-01). The gate's enable is therefore the port's select in this cycle or in the previous one, the
latter from one flop a port. Every access is then followed by one edge with the port deselected, as in
A0, before the clock stops. A port that is selected in a fraction d of cycles, in runs, then sees about
d plus one edge a run:

.. list-table::
   :header-rows: 1

   * - Ports
     - Enable
     - Select duty
     - Expected saving (mW)
   * - instruction write, 3
     - ``write_enable || write_enable_q`` (``slot_write`` of its slot)
     - 1.3%
     - 6.8
   * - data read, 4
     - ``read_enable || read_enable_q`` (``rd_valid``)
     - 12.9%
     - 5.0
   * - fetch, 3
     - ``read_enable || read_enable_q`` (``fetch_enable``)
     - 61.4%
     - 2.7
   * - data port 0, 4
     - ``rw_enable || rw_enable_q`` (``lane_enable`` of its lane)
     - 76.3%
     - 1.4

The 14 previous-select flops and their gates cost about 0.5 mW. Read data is used only in the cycle after
an access, so a port clock that stops one edge after the access changes no value that is used:

.. list-table::
   :header-rows: 1

   * - Reader of read data
     - Enable that limits it to the cycle after an access
   * - packet register (``id_words``)
     - ``fm_valid``, the fetch enable of the previous cycle
   * - load capture (``ls_rdata``), into write-back
     - ``wb_valid && wb_ls_write``, the load two stages after its EX1 request
   * - read engine capture (``rd_data``), into the outbound FIFO
     - ``tag_valid_q[1]``, the read request two cycles earlier
   * - fetch forwarding (``forward_q``, ``forward_word_q``)
     - ``forward_hit``, a fetch and a slot write of the same packet at the same edge
   * - read forwarding (``forward_q``, ``forward_data_q``)
     - ``rd_valid`` with a lane write of the same word at the same edge

The gate latches its enable while the clock is low, so the enable must be stable at the gate by the
rising edge at which the macro samples its select. The gate's own setup check times it. At ss the gate
costs 0.5 to 0.7 ns against the macro's select pin (sdlclkp_4 delay 0.23 to 0.30 ns and GATE setup 0.34
to 0.53 ns, less the macro's 0.11 ns setup), and every select had more than 3.8 ns of slack in release
1.4 (data selects 4.58 and 3.81 ns, instruction selects 5.28 and 6.63 ns).

Each gate is fixed at the free row site nearest its macro clock pin before global placement
(``flow/clock_gates.tcl``), so that the gated net is a short wire that needs no tree. The write ports'
pins face the routing-only gaps of the instruction row, so their gates stand in the north band, 52 um
from the pin. Moved there only after placement, these gates left four metal-spacing faults at the
instruction macros' top-edge data pins, next to the ends of the met4 straps, in each of five trials.
Fixed before global placement, they let the placer work round them, and four of five layouts routed
clean, the signed-off one among them. The gate's clock input is taken off the tree
before the tree is built and is joined afterwards, like an ungated macro clock pin in A0, to the net that
brings the macro pin nearest the mean arrival of the registers of its port. Behind a leaf, the gate's
delay put the pins about 0.35 ns late at ss, beyond the plan's 0.25 ns, so the nets that feed the
nearest leaves' drivers are candidates too. A candidate more than 300 um away gets a copy of its driver,
as in release 1.4. The clock report (``make compact-clock-report``) judges every macro pin against the
flops' mean within 0.25 ns and accepts a macro pin that its own gate alone drives.

In shift mode ``scan_en`` holds every gate open. A gate closes once its select has been low for a cycle,
so a port that a reset leaves idle stops its clock one cycle later.

FIFO entries
------------

The eight entries of each FIFO (65 bits inbound, 67 outbound) were clocked in every cycle of their write
clock and held by a multiplexer, while an entry is written in 1 to 2% of cycles. Each entry now has a
``clock_gate`` on its write clock, enabled by ``wr_push`` with the write pointer on that entry, and its
flops take ``wr_data`` at every gated edge, so they lose their multiplexers (8,600 um2 of the level's
cells). The storage then costs little more than its leakage and the gated edges, which is about the
2.8 mW that it took.

A gate cannot drive 65 or 67 flops within the 150 ps slew limit (one sdlclkp_4 would give about 0.5 ns),
so the tree builder builds a tree under each gate's output, and ``CLOCK_GATES_AT_CENTRE`` places each gate
at the centre of its flops, where that tree starts. The gates of the register file are treated the same
way.

With 22 gates on its trees the tree builder keeps to the buffer family, so that every way from the clock
to a register has cells of one kind, which costs about a fifth more insertion delay than release 1.4's
tree of inverters. Left to choose, it also balanced short branches with buf_1 and buf_2 cells, which the
routed wires slowed until the core_clk registers spread over 0.377 ns at ss against the plan's 0.25 ns.
The level's trees are therefore built from buf_4 to buf_16 (``CTS_ARGS``).

The gates put the storage flops later on their tree. The inbound entries take ``s_axis_tdata`` directly,
without the multiplexer, and their hold from the port was 0.133 ns at ff in release 1.4. Hold is repaired
by the flow at both corners and in both modes, and the worst of these paths leaves +0.163 ns at ff in
compact-signoff-5, after two repair cells on the port's input.
The storage paths into the read side are timed as crossings (``set_max_delay`` without clock latency),
which the gates do not change.

Other register banks
--------------------

The breakdown shows other banks that hold in most cycles, such as the decoder's pipeline registers
(0.63 mW, Q changes in 3.8% of cycles), the parser's (0.52 mW) and the fetch unit's (0.35 mW). The
decoder's registers are loaded in every cycle without an enable, so a gate would need new enable logic
and a tree of its own, to save at most the clock-pin power of its bank, about 0.1 to 0.3 mW. These banks
are left ungated while the two measures above reach the goal.

Placement density
-----------------

The derivative keeps A0's placement density of 0.5. The middle band's cells then fill about 1,600 um of
its 2,185 um at about 48%, and its east end stays nearly empty, because the placer stops spreading once
no bin is above the target. Lower densities let the cells use the east end, but they also spread the
stream band's logic, whose nets then cross the data row in greater number. At 0.40 the data row's
channels overflowed, and at 0.45 the first global route and the clock spread varied widely between
layouts that differed only in the place of a few gates (runs/compact_power.rst, "East end of the middle
band").

Result
------

The macro ports were expected to save about 15.9 mW and the FIFO entries about 2.8 mW, less about 0.5 mW
for the new flops and gates, which gave about 66.5 mW against the goal of 68.0 mW. The recording run
compact-signoff-5 gives 64.358 mW, with 16.3 mW from the macro ports, 2.7 mW from the FIFO entries and
1.3 mW from the clock network, whose storage leaves now pulse only when an entry is written. Setup is
+2.169 ns in func mode at ss against the goal of +0.6 ns, and hold +0.124 ns at ff
(runs/compact_power.rst).

Five-macro derivative
=====================

The derivative ``maizuru_dsp_five_macro`` carries the compact derivative's function, revision A1 with the
power patch, with the four 1024x8 data lanes replaced by two 512x32 banks (``sky130_sram_2kbyte_1rw1r_32x512_8``),
the kit's denser macro. It is laid out from its own synthesis to GDS in its own build folder, with the
flow configuration ``flow/config_five_macro.mk`` and the sign-off configuration
``signoff/maizuru_dsp_five_macro.toml``, whose locked goals add a die of at most 2,850,000 um2, workload
power of at most 63.0 mW at tt and setup of at least +0.6 ns in func mode at ss. The memory change is the
patch ``eco/five_macro/rtl.patch``, applied after A1's and the power patch (eco/five_macro/README.rst).

Banks
-----

Each bank holds 512 words of 32 bits and is chosen by word address bit 9. Port 0 of each bank serves the
load/store slot and inbound writes under A1's arbitration, and port 1 serves outbound reads. Only the
addressed bank's port is selected, a store's lane enables drive ``wmask0``, and a load reads the whole
word. Each bank port keeps the compact derivative's clock gate, enabled by its select in this cycle or
the previous one with ``scan_en`` as test enable. Each port registers the bank of its access, and a 2:1
multiplexer in front of the capture flops picks that bank's read data.

The bank bit sets the port power, because a run of accesses that stays in one bank keeps the other
bank's gates closed. The workload run's address trace on the compact derivative's RTL, taken before the
memory RTL was written, counts the clocked bank port cycles for every bit (runs/five_macro_bank_trace.rst).
The trace covers the whole run, including the testbench's fill and read-back of the data memory.

.. list-table::
   :header-rows: 1

   * - Bank bit
     - Port 0, bank 0 / 1
     - Port 1, bank 0 / 1
     - Clocked port cycles in 11,951
   * - 9
     - 7,254 / 2,480
     - 514 / 1,026
     - 11,274
   * - 0
     - 7,647 / 4,226
     - 1,536 / 1,536
     - 14,945

Bit 9 gives the fewest of the ten bits and is used. The 3,671
cycles saved are worth about 0.7 mW at 12.0 ns (27.6 pJ for the two edges of a clocked cycle).

A bank selects the whole word for a byte or halfword store, and a port 1 read of that word at the same
edge is undefined for every byte. An outbound read that meets a partial store to its word at the same
edge is therefore not issued, and the packer offers it again at the next edge. After two such waits
the read takes precedence, and the partial store is squashed and replayed in its thread's next slot, so
stores to one word in every slot cannot hold the reply and the commands behind it. Full-word stores and
inbound writes keep the forwarding. The interface specification states the wait and its bound in its
section "Five-macro derivative".

Outline
-------

Utilization at start is defined as for A0 and is 60%. The level's synthesis gives 235,128.0 um2 of cells
(24,879 cells without the macros, 5,633 flops and 32 clock gates), and the five macros take
1,422,692 um2, so the core needs 2,763,034 um2. The instruction row still fixes the width at 2185.00 um,
three macros and four 33.925 um gaps as in the compact derivative, so the height is 1264.55 um, and the
site grid gives 4750 sites by 465 rows.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - core
     - 2185.00 x 1264.80 um (2,763,588 um2), origin (10.12, 10.88)
   * - utilization at start
     - 59.99%
   * - aspect ratio
     - 1.7275:1
   * - die
     - 2205.24 x 1286.56 um (2,837,173.6 um2), 12,826 um2 under the goal, 13.1% under the compact
       derivative's and 34.5% under A0's
   * - port band
     - 42.58 um
   * - data row
     - y 53.46 to 470.00 um; west free width 743.80 um, bank 0, a 60 um channel, bank 1 and a 15 um east
       end
   * - middle band
     - 328.66 um between the rows
   * - instruction row
     - y 798.66 to 1215.20 um, four gaps of 33.925 um
   * - north band
     - 60.48 um

The rows keep the compact derivative's order and orientation, both mirrored about x with the long side
south. A squarer outline would put an instruction macro over the middle band (design review CD-01). The
banks stand at the east end of the data row, below the load/store slot, with their read-write data pins
on their top edges facing it. The stream logic (FIFOs, parser, packer) takes the row's free width at its
west end in one region. The east end is 15 um wide and carries routes only, for bank 1's read address and
select on its east face. The middle band is 328.66 um high against the compact derivative's 404.56 um,
because the data row's free width now holds the stream logic.

Port band, pins and channel
---------------------------

The 150 south pins keep the hub's order from the south-west corner and stand every 11th met2 track, at
5.06 um, from x = 12 um to about 766 um, under the stream logic, so that no stream net runs under the
banks. The west pins keep A0's pitch, centred on the core.

The port band under the banks then carries the banks' port 1 read data to the channel and bank 1's read
address to the east end. ``make five-macro-port-band`` counts, on the globally routed design, the nets
whose route guides on met1 or met3 cross each 10 um cut of the band under the banks, against the band's
met1 and met3 tracks less the router's adjustments (125 of 187). The worst cut carries 84 nets, 67%
(five-macro-layout-3). The count fails on a database without route guides
(``make five-macro-port-band-cases``). The nets across each macro row, counted as for the compact
derivative (``make five-macro-row-crossings``), take 3% of the data row's gap tracks and 49% of the
instruction row's (compact derivative 28% and 43%).

Each bank's read data pins lie 144 to 531 um from its west edge, so the same bit of the two banks is 150
to 540 um from the channel, about four times the wire that the macro's 27.6 fF output limit allows.
Each of the 128 read pins therefore gets a buffer (buf_4) fixed at the free row site nearest it before
global placement (``flow/data_banks.tcl``). The 64 capture flops and the two bank registers are fixed in
the channel before global placement as well, port 0's from the row's top down and port 1's from its
bottom up, two to a row, and the placer brings the multiplexers to them. The half-cycle read has
6.0 - 0.58 - 0.36 = 5.06 ns after the falling edge, of which the buffered wire was expected to take about
1.2 ns.

Power grid
----------

The grid keeps A0's straps, met4 at 36.8 um and met5 at 40.8 um. Both macro rows keep the straps 2 um
clear of their top edges (``MACRO_TOP_STRAP_HALO``, runs/router_faults.rst). The supply sources are the
east and west ends of the level's own 62 met5 straps (``signoff/maizuru_dsp_five_macro.power.toml``,
generated by ``make five-macro-power-sources``). Scaled as for the compact derivative, 70 mW on 31 straps
of each net gives 4.6 mA on the worst strap, and fed from both ends a 2185 um strap (38.9 ohm) drops
4.6 x 38.9 / 8 = 22.5 mV against the block's 27 mV.

Scan, spares and clocks
-----------------------

The four chains hold 1,438, 1,437, 1,437 and 1,437 flops, spares included.

The spare grid follows the compact derivative's rules and mixes. The data row's west end is 734 um wide
between the core edge and bank 0's halo and holds logic, so a gap wider than the grid's 195 um limit gets
a column of the bands' groups at each pitch, four columns of two groups there. That gives 58 groups,
1.94% of the routed cell area, at most 183.5 um apart, with no cell more than 127.1 um from a group. With
the west end's two channel groups alone the first layout left a cell 273.5 um from a group.

The clock trees are built as in the compact derivative, from buf_4 to buf_16, with each macro port's
gate fixed beside its clock pin before global placement and its clock input joined to the tree after it
is built. After routing, the level's route stage extracts the design at tt and sizes up the driver of
every register clock pin over 140 ps, against sign-off's 150 ps (``flow/clock_slew.tcl``). The routed
core_clk tree reaches its flops at 2.871 ns on average at the slow corner with a spread of 0.178 ns, and
the macro pins at 2.744 to 2.987 ns, within 0.25 ns of that mean (five-macro-layout-4).

Expected figures
----------------

An access clocks one 512x32 port (27.6 pJ for its two edges) instead of four 1024x8 ports (75.1 pJ). The
compact derivative's data ports took 5.6 mW of its 64.4 mW (compact-signoff-5). With bit 9 they were
expected near 2.3 mW, and the level near 61 mW against the goal of 63.0 mW.

The recording run five-macro-signoff-4 gives 60.853 mW, with the data ports at 2.2 mW, setup
+2.049 ns in func mode at ss, hold +0.115 ns at ff in both modes and IR drop 4.62 mV
(runs/five_macro.rst). The banks' half-cycle reads leave +3.149 ns (port 1) and +3.399 ns (port 0), with
0.70 ns in the pin buffer and the wire to the channel.

Verification at every clock ratio
=================================

fab_clk is asynchronous to core_clk, so every check of the testbench must hold at any ratio of the two
clocks, and none takes a core cycle count from a word count alone. While the inbound FIFO stays backed
up, the parser sets the pace at one word a core cycle. Where the port is slower than the parser, as with
a core period of 10.0 ns or less against 20.0 ns, the words arrive two to a beat. The interface
specification states both rules and the cycle in which a thread-control command takes effect (section
"Inbound timing"). The testbench computes its expected cycles from them and from the transfer edges that
its source records, with the thread phase taken from the timing of issue and one latency of 0 or 1 cycle
as the only free value. At 2:1 the six-cycle rotation spans three fabric cycles, so a command behind a
write keeps one parity against a thread's fetch cycles, and the control run sends commands to every
thread, of both parities, to reach all six positions. ``make offset-sweep`` runs the control run at core
periods from 8.0 to 14.0 ns, with finer steps between 10.05 and 10.30 ns where the pace changes from
offset to offset.
