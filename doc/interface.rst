=======================
Maizuru-DSP interface
=======================

Maizuru-DSP is a barrel-threaded VLIW DSP core. ``THREADS`` hardware threads (6 in this build, 4 to 6
accepted) share one pipeline in strict rotation, and each cycle one three-slot packet issues for the next
thread. A host on the fabric side loads programs and data, starts and stops threads and reads results
through two 64-bit AXI4-Stream ports. Threads send messages to the host through the same outbound port.
This document specifies what is seen at the ports, in the packet formats and in the status word, fully
enough to verify the block from it.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 83.3 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - core reset, active low, synchronous
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - fabric reset, active low, synchronous
   * - ``thread_event``
     - out
     - THREADS
     - core_clk
     - one bit a thread, high while the thread is stopped by an event
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     -
     - four scan chains
   * - ``s_axis_tdata``, ``s_axis_tkeep``
     - in
     - 64, 8
     - fab_clk
     - inbound stream
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1, 1
     - fab_clk
     -
   * - ``s_axis_tready``
     - out
     - 1
     - fab_clk
     -
   * - ``m_axis_tdata``, ``m_axis_tkeep``
     - out
     - 64, 8
     - fab_clk
     - outbound stream
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1, 1
     - fab_clk
     -
   * - ``m_axis_tready``
     - in
     - 1
     - fab_clk
     -

Both stream ports follow AXI4-Stream. A beat transfers at a rising edge of ``fab_clk`` where ``tvalid`` and
``tready`` are both high. Once ``m_axis_tvalid`` is high, it and ``m_axis_tdata``, ``m_axis_tkeep`` and
``m_axis_tlast`` hold until the beat transfers, whatever happens on either reset, except that
``fab_rst_n`` low clears ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tkeep``. ``m_axis_tdata`` is
undefined until the first beat after a fabric reset. ``s_axis_tkeep`` is ignored. ``scan_out`` is low when
``scan_en`` is low.

Pin placement
-------------

The stream ports are on the south edge, in the hub's order from the south-west corner eastward:
``s_axis`` byte group 0, ``m_axis`` byte group 0, ``s_axis`` byte group 1, and so on to ``m_axis`` byte
group 7, then ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
and ``m_axis_tready``. Byte group ``k`` is ``tdata[8k]`` to ``tdata[8k+7]`` from west to east, then
``tkeep[k]``. The other ports are on the west edge, from north to south: ``core_clk``, ``fab_clk``,
``core_rst_n``, ``fab_rst_n``, ``scan_en``, ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]`` and
``thread_event[0]`` upward. The north and east edges have no pins. The pin file ``flow/pins.tcl`` fixes
layers and positions.

Programming model
=================

Packets and program counters
----------------------------

The instruction memory holds 512 packets. Packet ``p`` holds three RV32 encodings, one for each slot:
slot 0 (MAC), slot 1 (ALU/branch) and slot 2 (load/store). Each thread has a program counter (PC) that
counts packets (9 bits, wrapping at 512), an enable, sixteen 32-bit registers ``x0`` to ``x15`` (``x0``
reads zero) and an event state.

Software sees packet ``p`` at byte address ``4p``. Every address computed by an instruction (branch and jump
targets, ``JALR`` targets, link values, ``AUIPC`` results) is a byte address in this sense, so the RV32I
offsets keep their standard meaning. A packet-counter value is taken from bits 10:2 of a target; bits 1:0
and bits above 10 are ignored. The link value of ``JAL`` and ``JALR`` in packet ``p`` is ``4(p+1)``
(taken modulo 2048), and ``AUIPC`` in packet ``p`` gives ``4p + imm``.

Slots and operations
--------------------

An encoding that its slot does not execute is illegal. So is any encoding that names a register above
``x15`` in a field the operation uses (the RV32E rule). Slots 0 and 2 accept exactly the canonical NOP
``0x00000013`` (``ADDI x0, x0, 0``); in slot 1 it is an ordinary ``ADDI``.

.. list-table:: Fields held to the RV32E rule
   :header-rows: 1

   * - Operations
     - Fields
   * - ``LUI``, ``AUIPC``, ``JAL``
     - rd
   * - ``JALR``, ``OP-IMM``, loads
     - rd, rs1
   * - branches, stores
     - rs1, rs2
   * - ``OP`` and every MAC operation
     - rd, rs1, rs2 (rd counts for the non-accumulating MAC operations too)

``FENCE`` is opcode ``0x0F`` with funct3 ``000``. Its other fields are ignored and are not held to the
RV32E rule. ``FENCE.I`` and every ``SYSTEM`` encoding other than the exact ``ECALL`` (``0x00000073``) and
``EBREAK`` (``0x00100073``) are illegal. Shift immediates need funct7 ``0000000``, or ``0100000`` for
``SRAI``.

.. list-table::
   :header-rows: 1

   * - Slot
     - Operations
   * - 0, MAC
     - ``MUL``, ``MULH``, ``MULHSU``, ``MULHU`` (Zmmul); the packed 16-bit operations below; NOP
   * - 1, ALU/branch
     - every RV32I operation except loads and stores: ``LUI``, ``AUIPC``, ``JAL``, ``JALR``, the six
       branches, ``ADDI`` to ``SRAI``, ``ADD`` to ``AND``, ``FENCE`` (executes as a NOP), ``ECALL``,
       ``EBREAK``
   * - 2, load/store
     - ``LB``, ``LH``, ``LW``, ``LBU``, ``LHU``, ``SB``, ``SH``, ``SW``; NOP

The packed operations are those of the P-extension draft's group of signed 16-bit multiplies with 32-bit
add or subtract. All use opcode ``0x77`` with funct3 ``001`` and read ``rs1``, ``rs2`` and, where they
accumulate, ``rd``. ``a.H1`` is bits 31:16 and ``a.H0`` bits 15:0 of ``a``, taken as signed. ``sat`` clamps
to the signed 32-bit range. The draft's overflow flag is not kept, because the core has no CSRs.

.. list-table::
   :header-rows: 1

   * - Operation
     - funct7
     - Result written to rd
   * - ``KMDA``
     - 0011100
     - sat(rs1.H1 * rs2.H1 + rs1.H0 * rs2.H0)
   * - ``KMXDA``
     - 0011101
     - sat(rs1.H1 * rs2.H0 + rs1.H0 * rs2.H1)
   * - ``KMADA``
     - 0100100
     - sat(rd + rs1.H1 * rs2.H1 + rs1.H0 * rs2.H0)
   * - ``KMAXDA``
     - 0100101
     - sat(rd + rs1.H1 * rs2.H0 + rs1.H0 * rs2.H1)
   * - ``KMSDA``
     - 0100110
     - sat(rd - rs1.H1 * rs2.H1 - rs1.H0 * rs2.H0)
   * - ``KMSXDA``
     - 0100111
     - sat(rd - rs1.H1 * rs2.H0 - rs1.H0 * rs2.H1)
   * - ``KMADS``
     - 0101110
     - sat(rd + rs1.H1 * rs2.H1 - rs1.H0 * rs2.H0)
   * - ``KMADRS``
     - 0110110
     - sat(rd + rs1.H0 * rs2.H0 - rs1.H1 * rs2.H1)
   * - ``KMAXDS``
     - 0111110
     - sat(rd + rs1.H1 * rs2.H0 - rs1.H0 * rs2.H1)
   * - ``SMDS``
     - 0101100
     - rs1.H1 * rs2.H1 - rs1.H0 * rs2.H0
   * - ``SMDRS``
     - 0110100
     - rs1.H0 * rs2.H0 - rs1.H1 * rs2.H1
   * - ``SMXDS``
     - 0111100
     - rs1.H1 * rs2.H0 - rs1.H0 * rs2.H1

Each packed operation counts as two multiply-accumulates. ``MUL`` and its variants count as one.

Register timing
---------------

A packet reads its registers after every earlier packet of its thread has written its results, and
before any later one has, so a thread behaves as a sequential machine that executes its packets one after
another. Within one packet every slot reads the register values from before the packet. When slots of one
packet write the same register, the load/store slot wins over the ALU/branch slot, which wins over the MAC
slot. Writes to ``x0`` are dropped. There is no interlock and no stall, and no thread can affect another
thread's registers.

Control flow and stops
----------------------

A taken branch or jump in slot 1 sets the thread's next packet. Otherwise the next packet is ``PC + 1``.
``ECALL``, ``EBREAK`` and an illegal encoding in any slot stop the thread. The stopping packet is
completed: its other slots' register and memory writes happen, a message store in it is sent, and a link
written by ``JAL`` or ``JALR`` in it is written, but the jump or branch is not taken. The thread's enable
clears, its event cause is recorded and its ``thread_event`` bit rises. The PC stays at the stopping
packet. The event stays until a thread-control command to that thread. A stopping packet whose message
store meets a full FIFO is squashed like any other, so the stop happens only when the packet is replayed
and completes.

Enable, event and cause change together in the status word at the end of the stopping packet's EX1
cycle. The ``thread_event`` pin is registered and follows the status word's event bit one core cycle
later.

Event causes (status word): 0 none, 1 ``ECALL``, 2 ``EBREAK``, 3 illegal encoding. When one packet has more
than one, the illegal encoding wins, then ``EBREAK``, then ``ECALL``.

Data memory and message window
------------------------------

Loads and stores use the byte address ``rs1 + imm``. Bits 11:0 select a byte of the 4 KB data memory.
Bit 12 set selects the message window. Bits 31:13 are ignored. Accesses are naturally aligned by ignoring
the low address bits: a word access ignores bits 1:0 and a halfword access ignores bit 0. The data memory
is little-endian.

A store to the message window (any of ``SB``, ``SH``, ``SW``) is a message store. It writes no memory and
sends one message beat to the host, carrying the full ``rs2`` value and address bits 11:0 (see
`Outbound packets`_). A load from the message window returns zero.

Message replay
--------------

A packet whose slot 2 holds a message store is squashed when the outbound FIFO cannot take the message in
that cycle, that is when the FIFO is full or a reply owns it (see `Outbound FIFO ownership`_). The core
side sees the FIFO's free entries one cycle after its synchronized read pointer moves, so a message store
can also be squashed in the cycle after an entry frees. A reply's first beat and the null beat can take a
freed entry in the cycle in which the synchronized read pointer moves, one cycle before a message store
can. A squashed packet has no effect: it writes no register, memory or message, takes no branch, does not
stop the thread and leaves the PC unchanged, so the packet is fetched again in its thread's next slot. A
thread that keeps meeting a full FIFO therefore retries in every one of its slots until the message goes
out. Other threads are not affected.

Timing of issue
---------------

Thread ``t`` issues (has its FA) in cycles ``c`` with ``c mod THREADS = t``. Cycle 0 is the cycle that
starts at the first rising edge of ``core_clk`` that samples ``core_rst_n`` high after a reset. A
disabled thread's slot stays empty and is never given to another thread. A packet therefore
completes every ``THREADS`` cycles for each enabled thread, and with every thread enabled the core
completes one packet (three operations, up to two multiply-accumulates in slot 0) every cycle.

A packet passes through the stages FA, FM, ID, RR, EX1, EX2 and WB in consecutive cycles, so a packet
fetched in cycle ``c`` reaches EX1 in cycle ``c + 4`` and WB in cycle ``c + 6``.

Inbound packets
===============

The host sends configuration packets on ``s_axis``. A packet is one header beat followed by zero or more
data beats, and ends with the beat that has ``tlast`` high. Commands are executed one at a time, in
order. The header fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - command: 1 memory write, 2 data-memory read, 3 thread control, 4 status read
   * - 56
     - memory write target: 0 instruction memory, 1 data memory
   * - 50:48
     - thread (thread control)
   * - 44
     - enable (thread control)
   * - 42:32
     - count of 32-bit words, 0 to 1024 (memory write and read)
   * - 9:0
     - start (word address; packet index for the instruction memory, bits 8:0)

Fields that a command does not use are ignored. A packet with another command code, or a thread-control
command naming a thread at or above ``THREADS``, is discarded up to its ``tlast``.

Memory write
   The data beats carry the words, two a beat, bits 31:0 first. The data memory takes word ``i`` at word
   address ``(start + i) mod 1024`` on all four byte lanes. The instruction memory takes the words in slot
   order: word ``i`` goes to slot ``i mod 3`` of packet ``(start + i / 3) mod 512``. Words past the count
   are ignored, and a ``tlast`` before the count ends the write there; the high word of the ``tlast``
   beat is written when the count covers it. A count of 0 writes nothing. Counts from 1025 to 2047
   are taken as they are, with the word address wrapping, so later words overwrite earlier ones. Inbound
   words enter memory at
   up to one word per core cycle.

Data-memory read
   The reply (see below) returns ``count`` words from word address ``(start + i) mod 1024``, for any
   count from 0 to 2047. Beats after the header up to ``tlast`` are ignored, and they are discarded while
   the reply is written.

Thread control
   Sets the thread's PC to bits 8:0 of the start field and its enable to bit 44, and clears its event and
   cause. Beats after the header up to ``tlast`` are ignored. See `Thread-control write against the
   thread's own packets`_.

Status read
   Returns the status word. Beats after the header up to ``tlast`` are ignored, and they are discarded
   while the reply is written.

Inbound timing
--------------

An inbound beat crosses to the core side through the inbound FIFO, whose write pointer passes through
two flops clocked by ``core_clk``. A beat that transfers at a rising edge of ``fab_clk`` can therefore
be taken by the parser from the core cycle that starts at the second rising edge of ``core_clk`` after
that ``fab_clk`` edge. This is the cycle in which the beat crosses. In silicon the first flop can resolve
one edge late when the two edges fall close together, which delays that beat by one cycle. Simulation
without delays always gives the second edge.

The parser takes at most one header or one data word a cycle, in the order of the stream. While port 0
is free, it takes the next one in every cycle in which that one can be taken:

.. list-table::
   :header-rows: 1

   * - Next item
     - Earliest cycle
   * - header of a packet
     - the cycle in which its beat crosses
   * - first word of a memory write
     - the cycle after its header
   * - low word of a data beat
     - the cycle in which its beat crosses
   * - high word of a data beat
     - the cycle after the low word
   * - header after a single-beat command
     - the cycle after that command's header
   * - header after a memory write
     - the cycle of the write's last word when that word is a high word, or a low word whose beat had
       crossed by the cycle of the high word before it; otherwise the cycle after the last word
   * - beat to discard (words past the count, beats after a single-beat command's header, the rest of an
       interrupted or unknown packet)
     - one a cycle from the cycle in which it crosses; the next header at the earliest in the cycle after
       the ``tlast`` beat

While the inbound FIFO stays backed up, the parser sets the pace at one word a cycle. When the port is
slower than that, as with a core period of 10.0 ns or less against 20.0 ns, the port sets the pace, the
words arrive two to a beat and each beat's words are taken in the cycle in which it crosses and the one
after. A read or status command then holds the parser as `Outbound FIFO ownership`_ describes, and a
load or store in port 0 holds it as `Data-memory port 0`_ describes.

The parser executes a thread-control command in the cycle after the one in which it takes the header,
and the command takes effect at the end of that cycle (see `Thread-control write against the thread's own
packets`_).

Outbound packets
================

Every outbound packet has a header in bits 63:60 of its first beat.

.. list-table::
   :header-rows: 1

   * - Packet
     - Beats
     - First beat
   * - message
     - 1, ``tlast`` high, ``tkeep = 0xFF``
     - 63:60 = 1, 58:56 thread, 43:32 address bits 11:0 of the store (all twelve, including those below
       the access size), 31:0 the ``rs2`` value
   * - read reply
     - 1 + ceil(count / 2)
     - 63:60 = 2, 42:32 count, 9:0 start; then data beats, two words a beat, bits 31:0 first; the last
       beat has ``tkeep = 0x0F`` when the count is odd; every other beat, the header included, has
       ``tkeep = 0xFF``; ``tlast`` on the last beat (on the header when the count is 0)
   * - status reply
     - 1, ``tlast`` high, ``tkeep = 0xFF``
     - 63:60 = 3, and the status word
   * - null beat
     - 1, ``tlast`` high, ``tkeep = 0x00``, data zero
     - closes a reply that a core reset interrupted

Bits of a header beat not named here are zero.

Status word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - enable of thread 0 to 7
   * - 15:8
     - event of thread 0 to 7 (the ``thread_event`` bits one cycle early)
   * - 23:16
     - replay flag of thread 0 to 7; reads zero in revision A0
   * - 35:32
     - ``THREADS``
   * - 55:40
     - event cause of thread ``t`` in bits ``41+2t:40+2t``
   * - 59:56
     - revision: 0 for A0, 1 for A1

Fields of threads at and above ``THREADS`` read zero. The status word is sampled in the core cycle in
which the reply enters the outbound FIFO.

Requests that meet
==================

Data-memory port 0
------------------

The load/store slot and inbound memory writes share the data memory's read-write port. In revision A0
the load/store slot always wins. An inbound write waits, and the parser and every command behind it wait
with it, for as long as every cycle carries a load or store to the data memory. Message stores and
loads from the message window do not use the port. With the load/store slots idle, inbound words enter
memory at one word per cycle.

Port-0 write against port-1 read
--------------------------------

An outbound read and a write (by a store or by an inbound write) of the same word in the same cycle
return the new value for every byte lane that the write changes, and the old value for the other lanes.
A read always returns the value left by every write in an earlier cycle.

Instruction write against fetch
-------------------------------

An instruction word is written in the second cycle after the parser takes it. A core reset first sampled
low in the cycle after the parser takes a word cancels that word. A fetch of a packet in the same cycle
as an inbound write to one of its slots sees the new word in that slot. A fetch in a later cycle sees
every earlier write. An instruction write reaches the macro before any command behind it takes effect, so
a thread started by a later thread-control command fetches the new words. The host must not count on a
running thread executing a packet that is being rewritten as either the whole old or the whole new
packet, because its three slots are written in three different cycles.

Outbound FIFO ownership
-----------------------

The outbound FIFO takes at most one entry per core cycle and is granted by packet. A read or status reply
owns the FIFO from the cycle after the parser takes its header from the inbound FIFO until its last beat
has entered the FIFO. While a reply owns the FIFO, every message store is squashed. A message store in a
cycle when no reply owns the FIFO and the FIFO has a free entry enters the FIFO in that cycle, so a
message in the cycle in which the header is taken goes ahead of the reply. Because the ownership starts
before the reply's first beat is written, a message and a reply beat never claim one entry. A reply
holds the parser until its last beat has entered the FIFO, so commands stay in order. The parser takes the
next header at the earliest in the cycle after the reply's last beat enters the FIFO. Once
the reply owns the FIFO, its beats go out as room appears, so a reply is never starved by messages.
Messages wait while replies own the FIFO, so a host that sends read or status commands back to back holds
messages back for as long as it keeps sending them.

Messages from different threads enter the FIFO in the order of their packets' EX1 cycles, which is the
issue order. Replies follow their commands' order. No fairness between threads is given: when the FIFO
drains more slowly than the threads send, the threads whose slots meet a free entry send, and a thread
can wait for as long as the others keep sending. Each FIFO holds eight beats. An outbound entry frees when
its beat moves into the ``m_axis`` output register, which holds a ninth beat, so nine beats can wait while
``m_axis`` is stalled.

Thread-control write against the thread's own packets
-----------------------------------------------------

A thread-control command takes effect at the end of the core cycle in which the parser executes it. The
thread's packets that were fetched before then, and reach the point of completion (EX1) at or after that
cycle, are squashed, so none of them writes a register, memory or message, stops the thread or changes
the new PC. A packet that passed EX1 before that cycle still makes its register writes in WB, up to two
cycles after the command. The first packet executed under the new setting is the one at the new
PC, fetched in the thread's first slot after the command. A thread-control command to a running thread
that clears its enable stops it with no event. When the command falls in the thread's FA cycle, that
FA fetches under the old setting and its packet is squashed as well, because the command's redirect
flag is cleared only by a later FA.

Resets
======

Each reset is synchronous to its own clock and must last at least eight cycles of that clock. Clocks run
during reset.

Core reset alone
   ``core_rst_n`` low resets the core side. Every thread is disabled, every PC is 0, every event and cause
   is cleared, and ``thread_event`` is low from the second core cycle of the reset. The core-side parser,
   packer and read engine return to idle. Register and memory contents are kept. The reset cancels every
   packet in flight in the pipeline, including a load or store in its first cycle. Packets in EX1 and
   EX2 in the cycle in which ``core_rst_n`` is first sampled low write no register, and the packet in WB
   completes its writes. A message store in EX1 in the cycle in which ``core_rst_n`` is first
   sampled low may or may not be sent.

   The fabric side and both FIFOs are not reset. Beats that the fabric side accepted before or during the
   core reset stay in the inbound FIFO and are executed after the reset, except the rest of a packet that
   the reset interrupted in the parser: the parser discards beats up to and including that packet's
   ``tlast``. The parser does not take beats from the FIFO during the reset, so ``s_axis_tready`` falls
   once the FIFO is full. Which inbound packet the reset interrupts depends on how far the parser had got,
   which the host cannot see. The packet in the parser may have been partly executed, and the packets
   behind it run after the reset. A host that was sending a packet when the reset came must therefore
   finish it with its real data, and then send again every command whose effect or reply it has not seen.

   Outbound beats already in the FIFO go out, and a packet with ``m_axis_tvalid`` high keeps it high until
   the beat transfers. A reply that owned the outbound FIFO when the reset came is closed by a null beat,
   which the packer writes as its first entry after the reset. When none of the reply had entered the
   FIFO, the null beat stands for the whole reply. The null beat owns the FIFO until it is written, so
   message stores are squashed until then. The parser takes no read or status header before the cycle
   after the null beat enters the FIFO, so a second core reset cannot cut a reply that the null beat
   would then stand for as well. Memory writes and thread-control commands are taken meanwhile.

Fabric reset alone
   ``fab_rst_n`` low takes the hub's packets as restarted. ``s_axis_tready`` and ``m_axis_tvalid`` are
   low from the first rising ``fab_clk`` edge at which ``fab_rst_n`` is sampled low, since both are gated
   by the pin register of ``fab_rst_n``. ``m_axis_tlast`` and ``m_axis_tkeep`` clear one ``fab_clk``
   cycle after ``m_axis_tvalid`` falls. Both FIFOs are emptied, and the core side's stream logic (parser,
   packer, read engine) is reset through a two-flop synchronizer, two to three core cycles after the
   fabric side. An interrupted inbound packet is dropped, and an interrupted reply is abandoned without a
   null beat. Threads keep running, and their message stores are squashed and replayed until the outbound
   FIFO accepts again. Message stores are accepted, and lost, up to the core cycle that starts at the
   second ``core_clk`` edge after the ``fab_clk`` edge that samples ``fab_rst_n`` low (the third when the
   synchronizer resolves late), and squashed from the next cycle. They enter the FIFO again from the
   cycle that starts at the third ``core_clk`` edge after the ``fab_clk`` edge that samples ``fab_rst_n``
   high (the fourth when it resolves late). A command already in the inbound FIFO in the cycles before
   the core side's stream logic is held may or may not run, and the reply of one that runs is dropped;
   the order there is free. ``s_axis_tready`` and ``m_axis_tvalid`` stay low until the fabric side and
   the core side's stream logic are both out of the fabric reset; then ``s_axis_tready`` rises within six
   ``fab_clk`` cycles of the first edge that samples ``fab_rst_n`` high. A core reset does not hold the
   ports, so this holds whether or not ``core_rst_n`` is low at that time, as under a core reset alone.

Both resets
   Both sides reset as above. No beat is accepted or sent while the fabric reset or its handshake with
   the core side is in progress. Once that has finished, the ports behave as under a core reset alone.
   The fabric reset, as the core side sees it through its synchronizer, clears the parser's discard up to
   ``tlast`` and a null beat still owed, since the hub has restarted its packets.

After a fabric reset ends, a beat offered on ``s_axis`` in the first cycle is accepted as soon as
``s_axis_tready`` is high, and is executed as the start of a new packet. After a core reset the same holds
once the host has ended the packet that it was sending when the reset came.

After power-up both resets must be applied before the block is used, because a core reset alone leaves
the FIFOs and the fabric-side port logic as they powered up.

Revision A1
===========

In A1 the inbound write wins port 0 after it has lost three cycles running. A cycle is lost when an
inbound write is waiting and a load or store of a live packet takes port 0. The count of lost cycles
returns to zero in every cycle in which the write is granted or no write is waiting, so cycles without a
port-0 access break the run. A packet squashed for another reason takes no port and does not count. In
the fourth cycle of a run the write wins: the packet that holds the losing load or store is squashed and
replayed in its thread's next slot, and that thread's replay flag (status bits 23:16) is set. A flag
clears when the status reply that returns it enters the outbound FIFO; a set in the same cycle wins. A
core reset clears the flags. A status reply that a fabric reset empties from the FIFO has already cleared
the flags it carried, so a fabric reset can lose them.

Which thread waits depends on where the idle slots fall in the rotation. A thread whose slot always
comes fourth in a run of lost cycles loses every one of its slots for as long as the inbound write stays
pending (at THREADS = 6, four contending threads with their two idle slots next to each other, or five
with one idle slot), so a long inbound write can hold that thread back for the length of the write.
Contending threads whose idle slots break every run of three never lose three cycles running, so none of
them waits. A core reset returns the count of lost cycles to zero.

Five-macro derivative
=====================

The five-macro derivative (``maizuru_dsp_five_macro``) keeps the compact derivative's ports and
function, with the data memory in two banks of 512 32-bit words, word address bit 9 choosing the bank.
A bank reads and writes whole words, and a byte or halfword store writes its word with a partial byte
mask. An outbound read of a word that a partial store writes in the same cycle would return undefined
data in every lane, so that read is not issued in that cycle, and the read engine offers it again in the
next cycle. The reply's beats and order are those of the compact derivative, and each word is the value
that it holds in the cycle in which its read is issued. Only the cycle in which a beat enters the
outbound FIFO can be later.

An outbound read and a full-word store or an inbound write of the same word in the same cycle return the
new word, as in the other levels. A read and a write of different words, or of words in different banks,
do not affect each other.

The read of each word waits at most two cycles. It waits in every cycle that holds a partial store to
its word, and after two such cycles running it takes precedence: in the third cycle the read is issued,
and the packet that holds the partial store is squashed and replayed in its thread's next slot, with
that thread's replay flag set, as under the rule of `Revision A1`_. An inbound write that waits for port 0
takes the port in that cycle.
