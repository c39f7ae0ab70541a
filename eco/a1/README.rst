======================
Revision A1 RTL change
======================

Revision A1 is built from the frozen A0 RTL and ``rtl.patch``. The patch adds the ingest fairness rule
on data-memory port 0, a replay flag for each thread in the status word, and revision 1 in the status
word's revision field, as the interface specification states them in its section Revision A1. It
touches five files, adds 47 lines and removes 12, and adds no module.

Change
======

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``data_memory``
     - A two-bit count ``lost_q`` of the cycles in a row in which the inbound write waited and a load or
       store took port 0. When the count is 3 and both request the port again, ``ls_squash`` is asserted,
       the write takes the port (``ls_grant`` low) and the count returns to 0. The count also returns to 0
       in every cycle in which no write waits or the write is granted, and in a core reset. The port-0
       multiplexers and lane enables select on ``ls_grant`` instead of ``ls_request``.
   * - ``thread_sequencer``
     - ``ls_squash`` is a third cause of ``squash``, beside the thread-control cancel and a message store
       that meets a full FIFO, so the packet is replayed in its thread's next slot in the same way.
   * - ``stream_packer``
     - ``replay_q`` holds one flag per thread. ``replay_set`` sets the flag of ``msg_thread``, which is
       already the EX1 thread, and the cycle in which a status reply enters the outbound FIFO clears all
       flags, with a set in that cycle winning. A core reset clears them. The flags are status bits 16
       upward, and ``REVISION`` is 1.
   * - ``stream_engine``, ``maizuru_dsp``
     - ``ls_squash`` is wired to the sequencer and, as ``replay_set``, to the packer.

A packet squashed for another reason never requests the port, because ``ls_request`` already excludes
the thread-control cancel and a message store never uses port 0. Such a cycle therefore counts as one in
which no load or store takes the port.

Only one new net crosses into the stream band, since the packer already receives the EX1 thread for
messages.

Registers and gates
===================

The estimate is for ``THREADS = 6`` in the kit's standard cells.

.. list-table::
   :header-rows: 1

   * - Logic
     - Registers
     - Gates
   * - lost-cycle count, ``ls_squash`` and ``ls_grant``
     - 2
     - 7
   * - squash term in the sequencer
     - 0
     - 1
   * - flag set decode, one for each thread
     - 0
     - 6
   * - flag hold, clear and reset, two for each thread
     - 6
     - 12
   * - status reply select, flag bits and revision bit into the FIFO entry
     - 0
     - 8
   * - total
     - 8
     - about 34

The port-0 select moves from ``ls_request`` to ``ls_grant`` by reconnecting the input of its existing
buffer tree, so it needs no new cell unless timing asks for one.

Synthesis of both revisions with the project's script (``make -f tools/a1.mk a1-synth``) gives:

.. list-table::
   :header-rows: 1

   * - Count
     - A0
     - A1
     - Added
   * - registers
     - 5,613
     - 5,621
     - 8
   * - logic cells, whole design
     - 26,146
     - 26,005
     - -141
   * - standard-cell area (um2)
     - 242,714.0
     - 243,075.6
     - 361.6

The register count and the area follow the change, since 8 flops of about 20 um2 and some 35 small
gates come to about 360 um2. The cell count does not, because synthesis maps the unchanged logic
differently between runs. A second pair of builds keeps the three touched modules apart and counts them
alone:

.. list-table::
   :header-rows: 1

   * - Module
     - A0
     - A1
     - Added
   * - ``data_memory``
     - 252
     - 267
     - 15
   * - ``thread_sequencer``
     - 528
     - 556
     - 28
   * - ``stream_packer``
     - 400
     - 418
     - 18
   * - rest of the design
     - 24,455
     - 24,572
     - 117

``data_memory`` and ``stream_packer`` add about what the estimate gives. The sequencer adds one OR
input, and its other 27 cells, like the 117 elsewhere, come from a different mapping. The synthesis
estimate of the worst setup slack is 1.81 ns in A1 against 1.85 ns in A0, at 12.0 ns.

Spare mapping
=============

The A1 logic is built from A0's spare cells as below. The parts, their cells and the nets that they join
are listed in ``parts.tcl``, which the layout flow reads to place a group beside the port-0 arbiter and
one beside the packer. Synthesis keeps the nets that the change cuts or reads whole, each with a driver of
its own: ``ls_request``, ``dmem_in_valid``, ``u_seq.squash``, the packer's ``first_push``, ``data_push``
and ``null_push``, and the outbound FIFO entry bits 16 to 21 and 56. Where the change replaces a signal
(``ls_request`` by ``ls_grant``, the squash, the seven entry bits), the A0 driver is cut from its net,
feeds the new gate, and the new gate drives the net and its loads. Every flop is a spare scan flop on an
ungated ``core_clk`` leaf and keeps its place in its scan chain.

The spare report (``make signoff-spares``) makes this mapping on the routed A0 design and fails where a
cell has no spare of its type within 300 um of the cells on its nets. The distances are Manhattan, in um,
from the mean place of those cells, in the A0 layout of run route-t6-7.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
     - Type
     - Spare
     - Distance
   * - port
     - lost_q[0]
     - sdfxtp_1
     - ``spare_port_lost_q0``
     - 22.2
   * - port
     - lost_q[1]
     - sdfxtp_1
     - ``spare_port_lost_q1``
     - 15.0
   * - port
     - ``!ls_request`` (the A0 request, cut from its loads)
     - inv_1
     - ``spare_port_request_n``
     - 16.9
   * - port
     - ``!(lost_q == 3 && in_valid)``
     - nand3_1
     - ``spare_port_full_n``
     - 20.8
   * - port
     - ``ls_squash = ls_request && lost_q == 3 && in_valid``
     - nor2_1
     - ``spare_port_squash``
     - 18.3
   * - port
     - ``ls_grant = ls_request && !ls_squash``, drives the loads of ``ls_request``
     - nor2_4
     - ``spare_port_grant``
     - 16.3
   * - port
     - ``!(in_valid && ls_grant && !rst)``
     - nand3_1
     - ``spare_port_count_n``
     - 13.3
   * - port
     - next ``lost_q[0]``
     - nor2_1
     - ``spare_port_next0``
     - 11.7
   * - port
     - ``!(lost_q[1] ^ lost_q[0])``
     - xnor2_1
     - ``spare_port_same``
     - 12.6
   * - port
     - next ``lost_q[1]``
     - nor2_1
     - ``spare_port_next1``
     - 8.7
   * - squash
     - ``!(squash || ls_squash)``
     - nor2_1
     - ``spare_30_nor2_3``
     - 96.9
   * - squash
     - A1 ``squash``, drives the loads of the A0 net
     - inv_1
     - ``spare_30_inv_4``
     - 100.1
   * - flags
     - ``replay_q[0]``
     - sdfxtp_1
     - ``spare_flags_replay_q0``
     - 16.9
   * - flags
     - ``replay_q[1]``
     - sdfxtp_1
     - ``spare_flags_replay_q1``
     - 29.8
   * - flags
     - ``replay_q[2]``
     - sdfxtp_1
     - ``spare_flags_replay_q2``
     - 15.5
   * - flags
     - ``replay_q[3]``
     - sdfxtp_1
     - ``spare_flags_replay_q3``
     - 22.5
   * - flags
     - ``replay_q[4]``
     - sdfxtp_1
     - ``spare_flags_replay_q4``
     - 12.9
   * - flags
     - ``replay_q[5]``
     - sdfxtp_1
     - ``spare_flags_replay_q5``
     - 26.9
   * - flags
     - ``!(first_push && status_q)``
     - nand2_1
     - ``spare_flags_clear_n``
     - 28.5
   * - flags
     - ``core_rst`` from ``core_rst_q``
     - inv_1
     - ``spare_flags_reset``
     - 30.8
   * - flags
     - ``!msg_thread[0]``
     - inv_1
     - ``spare_flags_thread0_n``
     - 29.4
   * - flags
     - ``!msg_thread[1]``
     - inv_1
     - ``spare_flags_thread1_n``
     - 10.3
   * - flags
     - ``!msg_thread[2]``
     - inv_1
     - ``spare_flags_thread2_n``
     - 13.7
   * - flags
     - ``!(replay_set && msg_thread == 0)``
     - nand4_1
     - ``spare_flags_set0_n``
     - 15.4
   * - flags
     - ``!(replay_set && msg_thread == 1)``
     - nand4_1
     - ``spare_flags_set1_n``
     - 16.3
   * - flags
     - ``!(replay_set && msg_thread == 2)``
     - nand4_1
     - ``spare_flags_set2_n``
     - 18.6
   * - flags
     - ``!(replay_set && msg_thread == 3)``
     - nand4_1
     - ``spare_flags_set3_n``
     - 23.2
   * - flags
     - ``!(replay_set && msg_thread == 4)``
     - nand4_1
     - ``spare_flags_set4_n``
     - 20.9
   * - flags
     - ``!(replay_set && msg_thread == 5)``
     - nand4_1
     - ``spare_flags_set5_n``
     - 34.0
   * - flags
     - ``!(replay_q[0] && !clear)``
     - nand2_1
     - ``spare_flags_hold0_n``
     - 32.2
   * - flags
     - ``!(replay_q[1] && !clear)``
     - nand2_1
     - ``spare_flags_hold1_n``
     - 30.8
   * - flags
     - ``!(replay_q[2] && !clear)``
     - nand2_1
     - ``spare_flags_hold2_n``
     - 33.3
   * - flags
     - ``!(replay_q[3] && !clear)``
     - nand2_1
     - ``spare_flags_hold3_n``
     - 35.2
   * - flags
     - ``!(replay_q[4] && !clear)``
     - nand2_1
     - ``spare_flags_hold4_n``
     - 35.9
   * - flags
     - ``!(replay_q[5] && !clear)``
     - nand2_1
     - ``spare_flags_hold5_n``
     - 11.7
   * - flags
     - next ``replay_q[0]``, low in a core reset
     - a21oi_1
     - ``spare_flags_next0``
     - 13.3
   * - flags
     - next ``replay_q[1]``, low in a core reset
     - a21oi_1
     - ``spare_flags_next1``
     - 17.4
   * - flags
     - next ``replay_q[2]``, low in a core reset
     - a21oi_1
     - ``spare_flags_next2``
     - 19.3
   * - flags
     - next ``replay_q[3]``, low in a core reset
     - a21oi_1
     - ``spare_flags_next3``
     - 28.4
   * - flags
     - next ``replay_q[4]``, low in a core reset
     - a21oi_1
     - ``spare_flags_next4``
     - 21.1
   * - flags
     - next ``replay_q[5]``, low in a core reset
     - a21oi_1
     - ``spare_flags_next5``
     - 25.2
   * - flags
     - status entry: ``first_push && status_q && !data_push && !null_push``
     - nor3_1
     - ``spare_flags_status``
     - 27.1
   * - flags
     - entry bit 16 or ``replay_q[0]`` in the status entry
     - a21o_2
     - ``spare_flags_flag0``
     - 33.3
   * - flags
     - entry bit 17 or ``replay_q[1]`` in the status entry
     - a21o_2
     - ``spare_flags_flag1``
     - 36.5
   * - flags
     - entry bit 18 or ``replay_q[2]`` in the status entry
     - a21o_2
     - ``spare_flags_flag2``
     - 42.9
   * - flags
     - entry bit 19 or ``replay_q[3]`` in the status entry
     - a21o_2
     - ``spare_flags_flag3``
     - 17.1
   * - flags
     - entry bit 20 or ``replay_q[4]`` in the status entry
     - a21o_2
     - ``spare_flags_flag4``
     - 24.5
   * - flags
     - entry bit 21 or ``replay_q[5]`` in the status entry
     - a21o_2
     - ``spare_flags_flag5``
     - 26.8
   * - flags
     - entry bit 56 or the status entry (revision 1)
     - a21o_2
     - ``spare_flags_revision``
     - 30.9
   * - flags
     - high input of the revision gate
     - conb_1/HI
     - ``spare_flags_tie``
     - 39.7

The squash term has no group of its own and takes a NOR2 and an inverter from the nearest band group.
After the mapping, the two A1 groups keep an inverter, a NAND2 and a NOR2 each, and the 95 other groups
all their cells.

Building and testing
====================

``tools/a1.mk`` holds the targets. They are run from the top of the repository with
``make -f tools/a1.mk TARGET``, or as ``make TARGET`` from a Makefile that includes it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``a1-rtl``
     - copies ``rtl/`` to ``build/a1/rtl`` and applies the patch, failing on a rejected hunk, on fuzz and
       on an offset
   * - ``a1-bench``
     - builds the testbench on the patched RTL in Verilator (``--binary --timing``, C++ at ``-O1``) and
       runs every run of ``design.json`` and the replay run, with ``+period_ns=12``; it passes only when
       every run ends in ``BENCH PASS``
   * - ``a1-bench-a0``
     - the same on the frozen RTL
   * - ``a1-synth``
     - synthesizes both revisions into ``build/a1`` and writes ``build/a1/added.txt``

The testbench reads the revision from the status word and checks the A1 rules only when it reads 1.
The replay run (``+test=replay +seed=11``) covers an idle slot between losses, the flag of the fourth of
four contending threads and that thread's wait for the length of the write, the flag cleared by the
reply that returns it, and the flag cleared by a core reset. It takes 0.16 s.

.. list-table::
   :header-rows: 1

   * - Run
     - A0
     - A1
   * - ``random`` (seeds 1, 2), ``control``, ``mac``, ``port0``, ``outbound``, ``core_reset``,
       ``fab_reset``, ``workload``, ``ingest``
     - pass
     - pass
   * - ``replay``
     - pass
     - pass

The replay run fails on each of four broken copies of the patched RTL: a count that holds over an
idle slot, a squash after two losses, flags that the status reply does not clear, and flags that a core
reset does not clear. The ``port0`` run catches only the third.

A set and a clear of one flag in the same cycle cannot be reached from the ports, because a status reply
starts only after the parser has finished the write ahead of it and holds the parser until the reply is
in the FIFO. The flag logic gives the set priority all the same.

Layout change
=============

The change is a scripted stage on A0's final routed database, the flow variant ``a1``
(``make a1-gds``). flow/a1_eco.tcl reads the database, the mapping that the spare report wrote for it
and the edits of ``netlist.tcl``, then

1. cuts each of the nine replaced nets at its A0 driver, which moves to a net of its own (``ls_request_a0``,
   ``u_seq.squash_a0``, ``u_stream.out_entry_a0[16]`` to ``[21]`` and ``[56]``),
2. takes every used spare's inputs off its group's tie net and connects the A1 nets, and its output onto
   the net that the edits name, the mapped cell that takes over a cut net driving that net's loads,
3. connects a spare that reads an A0 net to the copy of that net in the flow's buffer tree whose driver
   stands nearest, so that no new load hangs on a far root,
4. destroys the wires of every touched net, routes them again by incremental global routing and
   detailed routing, and checks antennas, and
5. writes the database, which the flow's final report and GDS stages then take as the variant's
   ``6_1_fill.odb``.

No cell is added, moved, resized or removed, and no buffer is inserted. Single-stage spares of the
smallest size cannot drive far, so the reserve cells of the two A1 groups carry the signals that must
travel. The port group's reserve NOR2 repeats ``ls_squash``, so that the cell that forms the grant on the
port-0 path drives nothing else. Its reserve inverter carries that copy towards the squash term and the
flag decoders, and the port group's reserve NAND2 and the flags group's reserve NOR2, each with both
inputs on one net, turn it back near its loads. The flags group's reserve inverter and NAND2 buffer the
status select for the seven entry-bit gates. In run eco-a1-3 the stage used 55 spares, cut 9 nets and
routed 87 again, with no routing or antenna violation.

A0's layout is prepared for the change in three ways. The driver of every hook net has drive strength 4
and is kept from optimization (flow/spares.tcl), because a hook net gets no buffer and the spares on it
can stand over 100 um from its driver. The spares that take over a cut net's loads are larger than the
rest: the grant is a NOR2 of strength 4, which drives ls_request's buffer tree, and the seven entry-bit
gates are A21O cells of strength 2, which drive eight FIFO entries each. A0's repair holds the paths
through ``dmem_in_valid`` 3.3 ns short of the core period (``A1_PORT0_MARGIN`` in the repair
constraints), because the change puts the arbitration gates and ls_request's buffer tree, about 2.9 ns,
into them. A1's own report times those paths against the period.

.. list-table::
   :header-rows: 1

   * - Check (run eco-a1-3)
     - Result
   * - equivalence of the routed A1 netlist with the patched RTL (``make a1-equiv``)
     - equivalent, with ``scan_en`` held low and ``scan_out`` taken off both
   * - XOR with A0 on every layer through li1 (``make a1-xor``)
     - 33 layers compared, none differs
   * - the XOR on a copy of A1 with one NAND2 moved by a site (``make a1-xor-cases``)
     - 14 layers differ, so the check fails as it must
   * - scan shift through the four chains of the A1 netlist (``make a1-scan-shift``)
     - 5,811 flops, pass
   * - four-state reset check on the A1 netlist (``make a1-xcheck``)
     - no control output unknown after reset
   * - worst slack in the flow's final report, slow corner, repair constraints
     - setup +0.85 ns (A0 +1.82 ns with the port-0 margin), hold +0.12 ns (A0 +0.12 ns)

The first version of the stage hung the new loads on the roots of ``core_rst_q`` and ``ls_squash``, and
the port-0 path missed setup by 5.97 ns on slews of over 3 ns. Taking the nearest copy of each read net
and the repeated ``ls_squash`` brought it to +0.38 ns, but sign-off then found the repeated ``ls_squash``
and the status select over the 1.0 ns slew limit (up to 1.41 ns) and the repeating NOR2 over its load
limit. The reserve gates as repeaters cleared both, at +0.26 ns.
