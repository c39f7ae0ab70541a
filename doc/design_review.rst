=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a
second review of the plan followed. Each finding below gives the failing case, its severity, the fix now in
the specification or the reason for none, and the testbench run or flow run that covers it. Runs are named
by their plusargs (``test=NAME``) in the top-level testbench, or by their make target.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-01
     - A read reply pushed every second cycle leaves gaps in which a message store pushes, so the hub
       receives reply, message, reply and cannot separate the packets.
     - serious
     - The outbound FIFO is granted by packet. A reply owns it from its command's decode to its last beat,
       and a message store that meets an owned FIFO is squashed and replays.
     - ``test=outbound``
   * - DR-02
     - With THREADS = 4 and FA taking the next PC only from EX1, a thread enabled by thread control has an
       empty packet in EX1 and never fetches from its new PC.
     - serious
     - Every thread has a PC register. At THREADS = 4, FA takes the EX1 next PC only for the thread's own
       live packet.
     - Murphi pipeline model at THREADS = 4 (``make model``); the bench cannot set THREADS
   * - DR-03
     - With a packet-counting PC, ``JAL ra`` links 7 and ``JALR x0, 0(ra)`` clears bit 0 and returns to 6.
     - moderate
     - Software sees packet p at byte address 4p, and FA uses address bits 10:2.
     - ``test=control``
   * - DR-04
     - Holding an outbound read that collides with a store can starve it while stores continue.
     - serious
     - No hold. Each written lane's port-0 data is taken into the port-1 capture.
     - ``test=port0``
   * - DR-05
     - Holding an instruction write that targets the packet being fetched stalls forever when every thread
       loops on that packet.
     - serious
     - No hold. The written word is taken into the packet register's slot. A disabled thread's slot does
       not read.
     - ``test=port0``
   * - DR-06
     - A workload that keeps two MACs per cycle loads a word every packet, so A0 ingest is zero in the same
       run.
     - moderate
     - The MAC figure comes from the workload run and the ingest figure from its own run with idle
       load/store slots.
     - ``test=workload``, ``test=ingest``
   * - DR-07
     - In A1 with four contending threads, the fourth contested cycle always falls on one thread.
     - serious
     - None to the rule, which is the customer's. The interface document states the case and its bound.
     - ``test=replay`` on the patched A1 RTL (``make a1-bench``)
   * - DR-08
     - A thread-control write to a running thread is overwritten by an in-flight packet's next PC.
     - serious
     - A thread-control command sets a redirect flag that squashes the thread's packets in EX1 until its
       next FA.
     - ``test=control``
   * - DR-09
     - A core reset mid-packet lets the reset parser decode payload as a header; a fabric reset leaves the
       core-side parser mid-packet.
     - serious
     - The parser discards the rest of a packet that a core reset interrupted; a fabric reset empties both
       FIFOs and resets the core-side stream logic through a synchronizer.
     - ``test=core_reset``, ``test=fab_reset``
   * - DR-10
     - With scan_en held by case analysis in both modes, the enable never toggles in timing, and the scan_en
       tree and capture after shift are untimed.
     - serious
     - scan_en is free and timed in shift mode with 20 ns scan port delays; only func holds it at 0.
     - ``signoff run --early`` (constrained, sdc)
   * - DR-11
     - In A0 threads polling with a load in every packet hold an inbound write, and the command behind it,
       indefinitely.
     - moderate
     - None in A0, whose port-0 priority is the customer's rule. The interface document states it.
     - ``test=port0``
   * - DR-12
     - A packet with EBREAK and a message store meets a full FIFO; a stop taken in ID repeats or loses
       effects on resume.
     - moderate
     - Stops and events are taken in EX1 and cancelled by a squash.
     - ``test=outbound``
   * - DR-13
     - A spare flop on a gated register-file leaf clocks only when that thread writes.
     - moderate
     - Spare flops use the nearest ungated leaf; stream-band groups have one flop on each clock.
     - spare report (``make signoff``)
   * - DR-14
     - An A1 flag cleared by a status read is lost when a fabric reset empties the reply.
     - minor
     - The flag clears when the reply enters the FIFO, and a set in the same cycle wins.
     - ``test=replay`` on the patched A1 RTL (``make a1-bench``)
   * - DR-15
     - The locked cell limit is 74,000, which the size check multiplies by 1.5, against the customer's
       about 37,000.
     - serious
     - None. The limit is a ceiling against runaway synthesis. THREADS is set to the count nearest 37,000,
       and that count is reported against 37,000.
     - synthesis cell-count runs (``runs/synth_threads.rst``)
   * - DR-16
     - With both rows mirrored, the fetch and read addresses enter on other faces than the plan named, and
       the rows had no end channels.
     - moderate
     - Every macro has channels on both sides and at the row ends, and the fetch address runs through the
       east channels.
     - placed-design check (``make ci``)
   * - DR-17
     - fab_rst_n had the core budget and was registered at the west edge, outside the fab_clk tree.
     - minor
     - fab_rst_n has 14.0 ns inside and is registered in the stream band.
     - ``signoff run --early`` (sdc)
   * - DR-18
     - A plain 33x33 array reduced entirely in EX2 takes about 11 ns of 11.64 ns at ss.
     - moderate
     - Radix-4 Booth partial products with the first reduction levels in EX1.
     - placement and sign-off timing at ss (run records)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R2-1
     - A core reset reset the fabric-side port, so m_axis_tvalid fell before the hub took the beat, and the
       open-packet record was lost.
     - serious
     - A core reset no longer touches the fabric side or the FIFOs. A pending beat holds until accepted,
       and the packer closes an interrupted reply with a null beat after the reset.
     - ``test=core_reset``
   * - R2-2
     - While the core side was in reset, the fabric side still accepted beats, which the reset then lost.
     - serious
     - A core reset keeps both FIFOs. Beats accepted during it are executed after it, and back-pressure
       lowers s_axis_tready once the FIFO is full.
     - ``test=core_reset``
   * - R2-3
     - A message store and a reply's first beat could claim one free FIFO entry in the same cycle.
     - serious
     - A reply owns the FIFO from the cycle its command is decoded, before its first beat, so the two never
       meet.
     - ``test=outbound``
   * - R2-4
     - At THREADS = 4 a packet fetched in the EX1 cycle of a stopping packet ran after the stop, and a
       squashed message store was skipped.
     - serious
     - At THREADS = 4, FA uses the PC register when the EX1 packet is squashed and issues an empty packet
       when it stops the thread.
     - Murphi pipeline model at THREADS = 4 (``make model``); the bench cannot set THREADS
   * - R2-5
     - KMSDA and KMSXDA were missing from the MAC slot, so a program using them stopped with an event.
     - moderate
     - Both are in the specification, the decoder and the model.
     - ``test=mac``

The change of the core reset's effect on the stream side (R2-1 and R2-2) is an architecture change. Its
cases were checked in the message-level model and in the testbench runs above, and the changed plan was
reviewed again (below).

Review of the changed plan
==========================

The changed plan and interface were reviewed again by a reviewer who had only the requirements and those
two documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R3-1
     - A core reset while loads hold port 0 interrupts a packet that the host cannot name, and a host that
       ends its current packet with filler corrupts a later packet.
     - serious
     - The specification states that the packet in the parser may be partly executed and discarded, that
       the host finishes its packet with real data and sends again every unconfirmed command.
     - ``test=core_reset`` (discard to ``tlast``, queued packets after the reset)
   * - R3-2
     - A fabric reset during a core reset left the discard mark and an owed null beat undefined.
     - moderate
     - The synchronized fabric reset clears both (the RTL already did); the specification says so.
     - ``test=fab_reset`` (both resets together)
   * - R3-3
     - The A1 count of "consecutive contested cycles" skipped idle cycles and squashed loads that the
       requirement does not.
     - moderate
     - The count is of lost cycles running and returns to zero in any cycle without a lost write.
     - ``test=replay`` on the patched A1 RTL (``make a1-bench``)
   * - R3-4
     - The plan's spare count was inconsistent, and the north band and channels hold no group.
     - moderate
     - Count corrected to the placed 104 groups; every placed cell is within 133 um of a group and
       neighbours are at most 192.9 um apart. The groups were then redesigned: 97 groups now cover the
       north band and every channel as well, at 2.06% of cell area, and hold the A1 logic beside the nets
       that it joins (runs/spares_second.rst).
     - spare report (``make signoff``)
   * - R3-5
     - A deep instruction write pipeline could let a later thread-control command start a thread before
       its new words are in the macro.
     - moderate
     - The write pipeline has one register, so the word is in the macro before any later command takes
       effect; the specification states it.
     - every bench run (programs are loaded and then started)
   * - R3-6
     - After power-up a core reset alone leaves the FIFOs unknown.
     - minor
     - Both resets must be applied after power-up.
     - four-state reset check (``make signoff``)
   * - R3-7
     - The port flops would see the fabric reset one edge late.
     - minor
     - Not a fault of the design: both port outputs are gated by the pin register; the specification
       states it.
     - ``test=fab_reset`` (assertions on both ports)
   * - R3-8
     - An owed null beat and a message store could claim one entry.
     - minor
     - The null beat owns the FIFO until written (the RTL already did).
     - ``test=core_reset``
   * - R3-9
     - A thread-control command in the thread's FA cycle could have its redirect flag cleared by that FA.
     - minor
     - The flag is set-wins (as the pipeline model found); the specification states it.
     - ``test=control``
   * - R3-10
     - A fabric reset can drop the status reply that cleared the A1 flags.
     - minor
     - Stated as a loss that a fabric reset may cause.
     - ``test=replay`` on the patched A1 RTL (``make a1-bench``)
   * - R3-11
     - The IR budget gave the block the whole 3%.
     - minor
     - The block takes half, 27 mV at 1.80 V.
     - sign-off ir check and run records
   * - R3-12
     - Counts from 1025 to 2047 were unspecified.
     - minor
     - Taken as they are, with addresses wrapping.
     - ``test=control`` (wrapping reads)

Speed grade review
==================

The 100 MHz grade runs revision A1's function with core_clk at 10.0 ns. Two cases are new with it, and
both are judged at the grade's sign-off level (``maizuru_dsp_100mhz``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - SG-01
     - The SRAM read data arrives after the falling edge, so a read has 5.0 - 0.58 - 0.36 = 4.06 ns to
       its capturing register at 10.0 ns, against 5.06 ns at 12.0 ns.
     - serious
     - None needed in the RTL. The read paths are timed at every corner with the SRAMs' typical view
       derated by 10%, so their slack is an estimate.
     - sign-off slack check of the grade (``make signoff``, runs/speed_grade.rst)
   * - SG-02
     - At 10.0 ns the inbound port supplies exactly one word per core cycle, so the ingest goal of one
       word a cycle holds only if the port takes a beat in every fabric cycle, with no stall in the FIFO
       crossing or the parser.
     - serious
     - None needed. The crossing and the parser sustain one word a cycle at the port's own rate.
     - ``test=ingest`` at 10.0 ns (``make g100-bench``, sign-off bench of the grade)

Testbench at every clock ratio
==============================

fab_clk is asynchronous to core_clk, so a check of the testbench must hold at every ratio of the two
clocks. Release 1.2's control run did not, and the grade's sign-off failed on a correct design. The cases
below were found by reading that failure. Each is fixed in the testbench, with the rule that it rests on
stated in the interface specification, section "Inbound timing".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - TB-01
     - With core_clk at 10.0 ns and fab_clk at 20.0 ns, a write of 60 + k words ahead of a thread-control
       command arrives two words a beat, so the command's cycle moves by 0, 2, 2, 4, 4 and so on over the
       ten offsets, and a correct design gives the counts 2,1,1,2,2,2,2,1,1,2. The control run expected
       one cycle for each word and failed the design.
     - serious
     - The expected cycle of each command is computed from the transfer edges that the source records and
       the parser's rules, so it follows whichever side sets the pace.
     - ``test=control`` at 10.0 ns in the grade's sign-off; ``make offset-sweep`` from 8.0 to 14.0 ns
   * - TB-02
     - At 2:1 the six-cycle rotation spans three fabric cycles, so a command behind a write keeps one parity
       against thread 1's fetch cycles and reaches only three of the six positions. A design without the
       squash in EX1 or at the fetch cycle itself gave the same counts.
     - serious
     - The ten offsets run for every thread in turn, so threads of both parities are moved, and the run
       fails unless every position is reached. With thread 0 among them, the section also catches a
       redirect flag that one thread's command fails to set, which survived as a sign-off mutant at
       10.0 ns while only threads 1 and 2 were moved.
     - ``make offset-cases`` (each squash term taken out, and thread 0's redirect flag, each failing at
       10.0 ns in this section alone); ``make offset-sweep`` (positions by period)
   * - TB-03
     - A fit of the thread phase, or one that accepts either pacing rule, absorbs a uniform delay of the
       command.
     - serious
     - The thread phase comes from the timing of issue, counted from reset. The one free value is a
       latency of 0 or 1 cycle for the whole run, for a synchronizer that resolves late. A design that
       delays every command by exactly one cycle therefore passes, which tb/README.rst lists.
     - ``make offset-cases`` (one count changed by one at 10.0 and at 12.0 ns, and the 12.0 ns counts
       judged against the 10.0 ns transfer times)
   * - TB-04
     - Between 10.05 and 10.30 ns the pace alternates by offset, and a sweep in steps of 0.5 ns never
       sees it.
     - moderate
     - The sweep adds 10.05 to 10.30 ns in steps of 0.05 ns and records the side that set the pace at each
       offset.
     - ``make offset-sweep`` (runs/offset_sweep.rst)
   * - TB-05
     - The pacing rule rested on facts that only the testbench's notes gave.
     - minor
     - The interface specification states it once, and the testbench and its notes cite that section.
     - none needed (a document change)

Compact derivative review
=========================

The derivative's first outline was 1.25:1 at 60%, with the third instruction macro in the middle band. It
and the level's limits were reviewed against the budgets, A0's floorplan, grid and path records and the
macros' pin faces. The cases below moved the outline to 1.5:1, and each is judged on the derivative
(``maizuru_dsp_compact``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - CD-01
     - At 1.25:1 the core is 1994.6 um wide, and the four data macros leave 173 um for five gaps. About
       231 nets across the data row and 76 macro side pins would need about 90% of the adjusted met2 and
       met4 tracks there, and the gaps that open into the middle band would overflow.
     - serious
     - The outline is 1.5:1 at the same utilization. Both rows keep A0's order, and the data row keeps
       60 um channels. The nets across each row are counted against its gaps' tracks at placement and
       read on the first global route.
     - ``make compact-row-crossings`` and the first global route (runs/compact_derivative.rst: 28% and
       43% of the tracks, no gcell edge short of tracks)
   * - CD-02
     - Rows stop 10 um from a macro, so a 34 um gap holds a 14 um row piece. The rule that both supplies
       reach every row would then force a met4 strap pitch near 13 um over the whole block, taking about
       38% of met4 and 28% of met2 over the register file.
     - serious
     - Gaps narrower than 60 um carry routes only, with no rows and no spares, so the grid keeps A0's
       strap pitches.
     - placed-design check, items ``routing_only`` and ``power_grid`` (``make compact-place``, and its bad
       case in ``make compact-check-cases``)
   * - CD-03
     - With the third instruction macro over lanes 2 and 3, their port-0 pins and its write port share
       one 63 um gap, and its write route runs about 1.6 mm. The plan had timed the fetch address instead.
     - moderate
     - Gone with CD-01, since all three instruction macros stay in the north row.
     - placed-design check, items ``macro_count`` and ``channels``
   * - CD-04
     - The locked limit is 3% IR drop, while the plan gives the block half of 3% (27 mV).
     - minor
     - No change to the lock, since 3% per rail is the specification's limit for the block at every
       level. The 27 mV half is the plan's own budget, and the record gives the drop against it.
     - sign-off IR check of the derivative (compact-signoff-3: 5.97 mV on VDD, an estimate)
   * - CD-05
     - A0's supply sources lie at x = 2322.66 um, outside the derivative's die.
     - minor
     - The level has its own power configuration, with sources at the ends of its own met5 straps.
     - ``signoff/maizuru_dsp_compact.power.toml`` (``make compact-power-sources``) and the sign-off IR
       check

Also found sound: the die of about 3,260,700 um2 at 60% under the goal after the site grid's rounding, the
band heights, IR drop on the shorter straps, the SRAM half-cycle capture and the one-cycle write paths, the
150 south pins in the hub's order over the shorter edge, and the spare grid at 200 um, where A0's group
contents give about 1.7% and the groups grow to reach about 2%.

Power recovery review
=====================

The power recovery of the compact derivative, in its first form with each macro port's gate enabled by
its select alone and a power goal of 70.0 mW, was reviewed with the requirements, the whole plan, the
RTL, the SRAM models and Liberty views, the workload run and A0's per-instance power report. The cases
below changed the enables and two figures of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - PR-01
     - The macro registers its select at the rising edge and reads or writes until its next edge. With a
       gate enabled by the select alone, the clock stops low after the last access and the port stays in
       it. After the workload's last store the four lanes go on writing word W, and the read-back of W
       through port 1 meets that write, which the forwarding does not cover, since it needs a write at the
       same edge. During a program download, slot 0's port 0 goes on writing packet P while a thread
       fetches P one or two cycles later. The SRAM models, the bench, the gate-level runs and the
       equivalence proof all pass, because the model writes at the falling edge and flags a collision only
       at equal edge times.
     - serious
     - Each gate is enabled by its select in this cycle or in the previous one, from one flop a port, so
       every access is followed by one edge with the select off, as in A0. It costs about 0.5 mW on the
       workload.
     - ``make compact-pr01`` with stricter macro models of its own, which flag a read that meets an
       unfinished write and a write that meets an unfinished read; it passes on the patch. In
       ``make compact-pr01-cases`` a copy with the selects alone as enables and four copies with one port
       class's previous-select flop tied low each fail with collisions in the expected memory and direction
   * - PR-02
     - The plan put the gate's cost at about 0.3 ns against the macro's select pin. At ss it is 0.5 to
       0.7 ns (sdlclkp_4 delay 0.23 to 0.30 ns and GATE setup 0.34 to 0.53 ns, less the macro's 0.11 ns
       setup).
     - minor
     - Figure corrected. Every select had more than 3.8 ns of slack, so nothing fails.
     - gating checks of the sign-off slack check (runs/compact_power.rst)
   * - PR-03
     - "Every port is idle while the threads are stopped" is wrong for data port 0, which takes the
       inbound writes then.
     - minor
     - Replaced by the measured select duties of the workload run: instruction write 1.3%, fetch 61.4%,
       data port 0 76.3% and data read 12.9%.
     - ``make power-breakdown`` on the sign-off runs (runs/compact_power.rst)

Also found sound: A0's breakdown (macros 26.48 mW, 5,812 flops 10.62 mW, 723 clock cells 9.10 mW,
combinational 9.02 mW and 30 mW of fixed macro power), the clock energy of 13.81 and 9.39 pJ an edge in
every select state, the expected savings of about 15.9 mW on the macro ports and 2.8 mW on the FIFO
entries, the enables' slack at ss, the half-cycle read with a macro clock 0.25 ns late, hold at the macro
inputs, the setup guard, every use of read data following an access, and every gate closed in either
reset and held open by scan_en in shift. Two items were left to watch in the layout: the FIFO entries'
gates need trees of their own, and the inbound entries' hold from s_axis_tdata was 0.133 ns at ff.

Five-macro derivative review
===========================

The five-macro derivative, in its first form with the banks in the middle of the data row, the stream
logic on both sides of them, the south pins at the compact derivative's pitch and the same-edge
forwarding unchanged, was reviewed with the requirements, the whole plan, the RTL, the SRAM models and
views, the power record and the earlier findings. The cases below changed the read port's behaviour,
the floorplan, the pin file and two figures of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - FM-01
     - A byte store to word 65 (bank 0) meets an outbound read of word 65 at the same edge. With four
       lanes only lane 1 was written, the other lanes read cleanly and forwarding supplied lane 1. A bank
       writes word 65 with wmask0 = 0010 while port 1 reads it, which leaves all 32 bits undefined, and
       forwarding would replace only lane 1.
     - serious
     - An outbound read that meets a partial store to its word at the same edge is issued again at the
       next edge, at most twice. At the third edge the partial store is squashed and replayed in its
       thread's next slot, and the read issues. Full-word stores and inbound writes keep the forwarding.
       The interface specification states the wait and its bound in its section "Five-macro
       derivative".
     - ``make five-macro-banked`` against a stricter 512x32 model that flags a read meeting a masked
       write of its word; in ``make five-macro-banked-cases`` a copy without the wait fails with that
       flag in both banks. The locked testbench passes on the patched RTL and in sign-off
   * - FM-02
     - With the banks in the middle of the data row and the south pins spread over 2,125 um, every pin
       under a bank reaches its logic sideways through a 40 um port band: about 140 to 152 nets at one
       cut against about 150 met1 and met3 tracks.
     - serious
     - The banks stand at the east end of the data row, the stream logic in its west free width, and the
       south pins every 5.06 um from x = 12 um under that region, in the hub's order.
     - ``make five-macro-port-band`` at the first global route (84 nets against 125 tracks at the worst
       cut); it fails on a database without route guides (``make five-macro-port-band-cases``). The row
       crossing count fails a row short of tracks (``make five-macro-row-crossings-cases``)
   * - FM-03
     - The bank read pins lie 144 to 531 um from a bank's west edge, so the wire from a pin to a
       multiplexer in the channel is 150 to 540 um, 95 to 118 fF against the macro's 27.6 fF output
       limit.
     - minor
     - A buffer is fixed beside each of the 128 read pins, and the capture flops and bank registers are
       fixed in the channel, before global placement.
     - the electrical and slack checks of the sign-off run; the worst path of the SRAM read class
       (runs/five_macro.rst)
   * - FM-04
     - The free width of the data row is 2,185 - 2 x 683.1 - 60 = 758.8 um, not 820 um.
     - minor
     - Corrected. With the 15 um routing-only east end it is 743.8 um, which the stream logic takes in
       one region.
     - the placed check's channels item
   * - FM-05
     - The expected 2.1 mW of data-port power assumes that a run of accesses stays in one bank. Spread
       over both banks, the ports take about 4.2 mW and the level about 62.9 mW.
     - minor
     - Bit 9 is chosen from the workload run's address trace, recorded before the memory RTL was
       written: 11,274 clocked bank port cycles against 14,945 for bit 0.
     - runs/five_macro_bank_trace.rst and the power table of runs/five_macro.rst

Also found sound: the macro and cell areas at 60% and a die of about 2,837,200 um2 under the goal,
back-to-back accesses to different banks on either port with a closing edge for each bank port, a write
and a read of different words or banks at one edge, full-word stores and inbound writes meeting a read,
the gates in either reset and under scan_en, the power-up state of the new flops, the 5.06 ns half-cycle
budget, the select slack through the bank decode and IR drop of about 22.6 mV against 27 mV.

Model findings
==============

The Murphi models of the stream protocol and the squash pipeline found six faults in the specification
and two in the pipeline rules before the RTL was checked against them. Each is fixed in the
specification, and each is a case of a testbench run, except the four-thread one, which the pipeline
model keeps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Failing case
     - Fix
     - Covered by
   * - A reply decoded in the cycle of a message store took the same free entry.
     - Ownership starts the cycle after the header is taken; a message in that cycle goes first.
     - ``test=outbound``
   * - A reply cut by a core reset before its first beat left the host waiting.
     - A null beat closes it, standing for the whole reply.
     - ``test=core_reset``
   * - A command in the inbound FIFO ran in the window before the core side saw a fabric reset.
     - The specification allows it and drops its reply.
     - ``test=fab_reset``
   * - A message pushed in the same window was lost without a squash.
     - The specification states the window.
     - ``test=fab_reset``
   * - Back-to-back replies held a message longer than one reply.
     - The one-reply bound was dropped from the specification.
     - ``test=outbound``
   * - A host that started a new packet after a core reset lost it to the parser's discard.
     - The host ends the interrupted packet first.
     - ``test=core_reset``
   * - At THREADS = 4 a squashed stop emptied the next fetch.
     - FA applies a stop only after the squash.
     - Murphi pipeline model
   * - A second thread-control write in the thread's FA cycle had its redirect flag cleared.
     - The redirect flag is set-wins.
     - ``test=control``
