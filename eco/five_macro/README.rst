===================================
Five-macro derivative memory change
===================================

The five-macro derivative ``maizuru_dsp_five_macro`` is built from the compact derivative's patched RTL
and ``rtl.patch``, which make applies to a copy of it (``make five-macro-rtl``, into
``build/five_macro/rtl``). The patch replaces the data memory's four 1024x8 byte lanes by two 512x32
banks. The function at the ports is the compact derivative's, cycle for cycle, except where an outbound
read meets a partial store to its word: the read waits, at most two cycles, each word of the reply is
the value that it holds when its read is issued, and a partial store that meets a read that has waited
two cycles is squashed and replayed (interface specification, "Five-macro derivative"). A0,
A1, the 100 MHz grade and the compact derivative do not use the patch.

Change
======

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``sram_512x32_bank`` (new file)
     - Wrapper of one bank: port 0 reads and writes with ``wmask0`` from the lane enables, port 1 reads.
       Each port's clock pin is driven by a ``clock_gate`` enabled by the port's select in this cycle or
       in the previous one, with ``scan_en`` as test enable, as in the compact derivative.
   * - ``data_memory``
     - Word bit 9 picks the bank and bits 8 to 0 address it. Only the addressed bank's port is selected.
       Each port registers the bank of its access, and a 2:1 multiplexer in front of the capture flops
       (``ls_rdata``, ``rd_data``) picks that bank's read data. The new output ``rd_wait`` is asserted
       when an outbound read meets a partial store to its word at the same edge, and that read is not
       issued. A two-bit count ``read_waits_q`` of the read's waits gives it precedence after two: at the
       third edge ``read_squash`` squashes the partial store through ``ls_squash``, beside the A1 term,
       and the read is issued. Full-word stores and inbound writes keep the forwarding.
   * - ``stream_packer``, ``stream_engine``, ``maizuru_dsp``
     - ``dmem_rd_wait`` reaches the packer, which offers a waiting read again at the next edge. A waiting
       read moves no issue address, count, tag or in-flight count, and a waiting second half of a beat
       stays pending.
   * - ``sram_1024x8``
     - Removed, since no 1024x8 macro remains.

Why the read waits
==================

A 1024x8 lane held only the byte that a store wrote, so a read of the word at the same edge read the
other lanes cleanly and took the written lane from the forwarding path. A bank selects the whole word
for a byte or halfword store, with a partial ``wmask0``, and a port 1 read of that word at the same edge
is undefined for all 32 bits. Forwarding the written lanes would leave the others undefined, so the read
is issued again at the next edge instead. It waits only while every cycle holds a partial store to its
word, and at most two cycles: stores to one word in every slot would otherwise hold the reply, and the
host's commands behind it, for as long as the threads run. The squashed packet is replayed in its
thread's next slot and sets its replay flag, as a packet that loses port 0 to the inbound write does,
because ``ls_squash`` already carries both to the sequencer and the packer.

Bank bit
========

Bit 9 was chosen from the workload run's address trace on the compact derivative's RTL, recorded before
this patch was written (runs/five_macro_bank_trace.rst). It gives 11,274 clocked bank port cycles in the
run's 11,951 cycles, against 14,945 for bit 0.

Regenerating the patch
======================

The patch is a unified diff of ``rtl/`` between the compact derivative's patched RTL and the edited
copy, taken with ``diff -ruN a b`` from a folder holding both, and applied with ``patch -p1 -F0``.

Verification
============

The locked testbench passes its eleven runs on the patched RTL (``make five-macro-bench``) and on both
netlists in sign-off. ``make five-macro-banked`` runs the data memory alone against stricter SRAM models
for four seeds, each with directed phases in both banks and 3,000 random cycles. A byte-wise reference
checks the port 0 arbitration, ``ls_rdata`` and ``rd_data`` two edges after each request, ``rd_wait`` at
every edge, that only the addressed bank's ports are selected, and that bytes a masked store leaves alone
read back unchanged. A waiting read is offered again at each following edge, as the packer does. The
reference squashes a partial store at a read's third edge as the bound requires, and eight directed phases
in each bank reach the bound: four partial stores against one read, the same with an inbound write
waiting, runs of two broken by a gap, a full-word store, a store to another word, a store to the other
bank or a withdrawn read, and stores to another word only. Random traffic draws more stores to a waiting
read's word and reaches the bound 7 to 13 times a seed. A wrong squash or wait at the bound is flagged as
read-bound.

The strict 512x32 model flags a port 1 read that meets a port 0 write still in progress
(read-after-write), a port 0 write that meets a port 1 read still in progress (write-after-read), and a
read that meets a masked write of its word at the same edge (read-meets-partial-write).
``make five-macro-banked-cases`` applies each of the eight patches of tests/cases/banked to a copy of the
RTL, and every seed must fail as listed.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Expected flags
   * - ``no_read_wait``
     - ``rd_wait`` tied low, forwarding only
     - read-meets-partial-write, read wait and data, in both banks
   * - ``select_only_rw``
     - the read-write port's gate enabled by its select alone
     - read-after-write and data, in both banks
   * - ``select_only_read``
     - the read port's gate enabled by its select alone
     - write-after-read, in both banks
   * - ``full_mask``
     - ``wmask0`` tied to all four lanes
     - masked-write, in both banks
   * - ``bank1_read_any_word``
     - bank 1's read port selected for every read
     - select and read-meets-partial-write, in bank 1
   * - ``arbitration_two_losses``
     - the inbound write wins after losing two cycles running, not three
     - arbitration in the directed phases, as the run's first error
   * - ``read_wait_any_word``
     - ``rd_wait`` raised by a partial store to any word
     - arbitration, and read-wait, read-bound, data and select in both banks
   * - ``no_read_bound``
     - ``read_squash`` tied low, so a read waits for as long as partial stores to its word go on
     - read-bound, data, select and masked-write, in both banks

A wrong grant sends the bench's reference contents apart from the banks', so later flags of any bank and
direction follow it. Where a case lists arbitration or read-bound, the bench notes every flag raised up to
and including the first wrong squash or grant, and those must be exactly the listed ones, while any flag
may follow. Every other case must flag in exactly its listed banks and directions. The arbitration fault is caught first in the directed phase of a squashed
byte store, and random traffic then adds two to four mismatches of its own.

Random traffic gives only about 40 to 50 plain read waits in 3,000 cycles, most of the waits coming from
the directed phases. No phase aims at the A1 rule and the bound on the same edge, and no store without
lanes is generated. The test follows the RTL's own ``rd_wait``, so a wrong wait is flagged by the wait check
at its edge, and the read's data is checked only at the edge where it is issued.
