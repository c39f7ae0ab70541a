Cells by unit
=============

The units of the plan were synthesized with their hierarchy kept and counted one by one, by
``make -f tools/unit_counts.mk unit-counts`` with the script committed with this record. The script reads
the libraries, cells, register policy and functional-mode constraints of tools/synth.tcl as last committed
(d564e85), keeps the twelve instances of the eleven listed modules (async_fifo twice) and counts the cells,
flops, macros and cell area under each. The RTL is that of commit 1211f6e, from which the first synthesis
(synth-t5, synth-t6) was made, taken with ``git archive``. The present RTL gives the same netlists byte for
byte at five and six threads, because the only change to rtl/ since then is the default of THREADS, which
synthesis sets. Each build ran on 4 threads in about 7 s, and the four builds took 28 s and at most 205 MB.

The modules below the listed units are flattened into them and counted there: clock_gate (one a thread) in
register_file, carry_save_adder (17) in mac_slot, the sram_512x32 and sram_1024x8 wrappers with their macros
in instruction_memory and data_memory, stream_parser, stream_packer and two sync_2ff in stream_engine, and
two sync_2ff in each async_fifo.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned, 5 threads
     - First synthesis, 5 threads
     - First synthesis, 6 threads
   * - maizuru_dsp (top)
     - 300
     - 322
     - 324
   * - thread_sequencer
     - 900
     - 526
     - 610
   * - fetch_unit
     - 400
     - 194
     - 194
   * - packet_decoder
     - 1,200
     - 478
     - 471
   * - register_file
     - 13,000
     - 13,552
     - 15,112
   * - mac_slot
     - 4,500
     - 3,977
     - 3,927
   * - alu_branch_slot
     - 2,000
     - 1,164
     - 1,163
   * - load_store_slot
     - 1,200
     - 291
     - 290
   * - instruction_memory (3 macros)
     - 400
     - 288
     - 289
   * - data_memory (4 macros)
     - 500
     - 257
     - 270
   * - stream_engine
     - 3,500
     - 1,194
     - 1,194
   * - async_fifo, both
     - 2,800
     - 3,139
     - 3,191
   * - Sum of the units
     - 30,700
     - 25,382
     - 27,035
   * - Pipeline registers and buffers
     - about 6,300
     - in the units and the top
     - in the units and the top
   * - Whole design, flat
     - about 37,000
     - 24,581
     - 26,152

The six-thread build's own report (units.txt) also gives the flops and cell area of each unit:

::

   unit                 instances   cells   flops  macros  cell_area_um2
   maizuru_dsp                  1     324     293       0         6074.6
   thread_sequencer             1     610     130       0         5290.1
   fetch_unit                   1     194      96       0         2791.4
   packet_decoder               1     471     183       0         5206.2
   register_file                1   15112    2880       0       125225.1
   mac_slot                     1    3927     391       0        37383.4
   alu_branch_slot              1    1163       9       0         7073.0
   load_store_slot              1     290      31       0         2190.9
   instruction_memory           1     289      79       3         3325.7
   data_memory                  1     270     100       4         3274.4
   stream_engine                1    1194     301       0        11851.4
   async_fifo                   2    3191    1120       0        38942.3
   sum                         13   27035    5613       7       248628.4

Kept hierarchy against the flat netlist
---------------------------------------

The kept build has 27,035 cells at six threads against 26,152 in the flat netlist (3.4% more), and 25,382 at
five threads against 24,581 (3.3% more). Its cell area is 2.4% and 1.9% larger, and the flops (5,613 and
5,118) are the same. The 26,139 cells of the sign-off count are the flat 26,152 without the 7 macros and 6
tie cells.

The difference is not mainly a cost of the borders. With any one unit kept apart and the rest flat, the
six-thread total lay between 25,931 and 27,005 cells, and the largest rise (853 cells) came from keeping the
194-cell fetch_unit. Those cells spread over the whole design. Against the flat netlist the kept build has
1,398 more inverters and 1,239 fewer nand2 and o22ai cells, because synthesis builds the wide multiplexers
in other forms whenever the structure changes. By the same single-unit builds, a unit's count holds to about
10% for the small units and 3% for the register file.

A kept border joins names with a slash, and a hierarchical query matches names inside one module, so the
crossing constraints found none of the FIFO flops at first. Eight crossing exceptions were dropped, the FIFO
reads were timed as ordinary paths, and that build counted 26,182 cells. The script now reads those patterns
as full paths (kept_hierarchy.sdc in each build folder), and the make rule fails on any unmatched
constraint.

Differences from the plan
-------------------------

**register_file** is 4% over the plan at five threads and 15,112 cells at six. Storage is most of it. Every
bit of a bank is a flop with an inverter and an o21ai that hold its value while another register of the bank
is written, because enable flops are barred and the clock gate selects only the thread. That is 8,654 cells
at six threads (2,880 flops and 5,774 hold cells). The read side selects the thread's bank once for all
seven ports and then the register for each port, so it takes about 4,600 cells (2,203 for the bank, 2,402
for the register) and hardly grows with threads. The LS base port reads only its 13 address bits. The write
select, shared by all banks, takes 1,850 cells. A sixth thread adds 1,560 cells, mostly the 480 flops of its
bank and their hold cells.

**Pipeline registers and buffers**, about 6,300 cells beside the units in the plan, have no row of their
own. Each unit holds its own stage registers (183 flops in packet_decoder and 391 in mac_slot), and the top
holds the operand registers, the ALU result registers, the write-back tags and the thread_event outputs, 324
cells in all. Synthesis inserts no buffers and leaves them to the layout.

**stream_engine** has 1,194 cells against 3,500. The parser takes one 32-bit word a cycle from a single
64-bit beat register and sends data-memory words straight to the arbiter. The packer builds each outbound
entry from its five sources in the cycle that it enters the FIFO and holds only a 32-bit low word and the
reply counters. Of the 301 flops, 151 are in the parser and 68 in the packer.

**async_fifo** is 12% over the plan. The FIFOs hold 8 entries of 65 bits inbound (tdata and tlast) and 67
bits outbound (tdata, two tkeep halves and tlast), against the planned 73. Every stored bit is a flop with
its own write multiplexer, since enable flops are barred, and a share of the 8-to-1 read multiplexer. Each
FIFO comes to about 1,600 cells: 560 flops, 555 write multiplexers, 395 read multiplexer cells and 80 cells
of pointer logic.

**packet_decoder** has 478 cells against 1,200. Each slot decodes its own class only (the multiplies and 12
packed forms, RV32I without loads and stores, or loads and stores), register fields are 4 bits wide, and
immediates pass on as fields. Its 183 flops, the RR and EX1 control registers, make up 38% of it.

**alu_branch_slot** has 1,164 cells against 2,000. Branch and jump targets are 9-bit packet indices added in
RR, and the link is the next packet index, so only the add and subtract, the shifts and the compare are 32
bits wide. The slot holds only its 9-bit target register, and its result registers are in the top.

**load_store_slot** has 291 cells against 1,200. The address add is 13 bits wide (4 KB of data and the
message window), the lane enables and store data follow from the size and two address bits, and loads are
aligned in WB. The port arbitration and forwarding are in data_memory.

**thread_sequencer** has 526 cells against 900 (610 at six threads). A PC is a 9-bit packet index, so a
thread holds 14 flops of state, and a replay squashes the packet in EX1 and keeps the PC, so no packet is
stored for it.

**mac_slot** is 12% under the plan. One 17-row radix-4 Booth array serves the 32-bit multiplies and both
16x16 products, as planned. Its carry-save levels map to about 500 full-adder cells, and the EX2 rows leave
their always-zero columns unregistered (391 flops in the slot).

**fetch_unit**, **instruction_memory** and **data_memory** come to 194, 288 and 257 cells against 400, 400
and 500. The fetch unit is the 96-bit packet register and its hold multiplexer, since the fetch address
comes from thread_sequencer. The two memories hold their write pipelines, arbitration and forwarding (79 and
100 flops) around the macros.

Not checked
-----------

The kept netlists were built for counting only and were not checked for equivalence or laid out. The
figures of the plan were taken as given, and the 6,300 cells of pipeline registers and buffers are the
plan's 37,000 less its unit rows. The unit counts carry the spread given above.
