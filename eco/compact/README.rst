=====================================
Compact derivative power change (RTL)
=====================================

The compact derivative ``maizuru_dsp_compact`` is built from revision A1's RTL and ``rtl.patch``, which
make applies to a copy of A1's patched files (``make compact-rtl``, into ``build/compact/rtl``). The patch
stops the clocks of the macro ports and of the FIFO entries in the cycles that do not use them. The
function at the ports is revision A1's, cycle for cycle. A0, A1 and the 100 MHz grade do not use the
patch.

Change
======

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``sram_512x32``, ``sram_1024x8``
     - Each port's clock pin is driven by a ``clock_gate``. Its enable is the port's select in this cycle
       or in the previous one, the latter from one flop per port (``write_enable_q``, ``rw_enable_q``,
       ``read_enable_q``). Its test enable is ``scan_en``.
   * - ``async_fifo``
     - Each storage entry has a ``clock_gate`` on the write clock, enabled by the write of that entry
       (``wr_push`` with the write pointer on the entry). The entry's flops take ``wr_data`` at every
       edge of their gated clock, so they lose their hold multiplexers. The storage becomes a packed array,
       so that synthesis and the sign-off RTL comparison keep the entries as flops instead of a memory
       with eight write clocks. The test enable is the new input ``wr_test_enable``.
   * - ``instruction_memory``, ``data_memory``, ``stream_engine``, ``maizuru_dsp``
     - ``scan_en`` is wired to the wrappers and to both FIFOs.

Why the previous cycle's select
===============================

The macros register the select, address and data at the rising edge of a port clock and perform the
access in the low phase after it, and the access lasts until that port's next rising edge. A port whose
clock stopped right after an access would therefore stay in it. A write would go on driving its word,
and a read of that word through the other port one or more cycles later would meet the unfinished
write, which the forwarding paths do not cover, because they only see a write and a read at the same
edge. With the previous cycle's select in the enable, every access is followed by one edge with the port
deselected, as in A0, and only then does the clock stop. The same holds for a read left open while the
other port writes its word. ``make compact-pr01`` runs both memories against stricter macro models of its
own, which flag either collision, and ``make compact-pr01-cases`` shows it failing on a copy enabled by
the selects alone and on copies with one port class's previous-select flop tied low (doc/design_review.rst,
PR-01).

The gate latches its enable while the clock is low, so the enable must be stable by the edge at which
the macro samples its select. That path is timed by the gate's own setup check. A gate closes once its
select has been low for a cycle, so a port that a reset leaves idle stops its clock one cycle later. In
shift mode ``scan_en`` holds every gate open.

Registers and gates
===================

Synthesis of the level (``make compact-synth``) gives:

.. list-table::
   :header-rows: 1

   * - Count
     - Release 1.4
     - With the patch
   * - registers
     - 5,621
     - 5,635
   * - clock gates
     - 6
     - 36
   * - cells, whole design
     - 26,004
     - 24,775
   * - standard-cell area (um2)
     - 243,075.6
     - 234,464.9

The 14 new registers are the ports' previous selects. The 30 new gates are the 14 macro ports' and the
16 FIFO entries'. The 1,056 storage flops lose their hold multiplexers, which is most of the 8,611 um2
that the level loses. The outline stays release 1.4's.
