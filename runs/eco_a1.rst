Revision A1 on A0's spares
==========================

Run eco-a1-1 applied the A1 change to the final routed database of route-t6-5 with ``make a1-gds``
(flow/a1_eco.tcl, eco/a1/netlist.tcl), and then ran the flow's final report and GDS on it as the variant
``a1``. The change cut nine nets at their A0 drivers, connected 55 spares (49 mapped cells and six
reserve gates of the two A1 groups) and the tie-high output of one tie cell, and routed 89 nets again. The router reported no violation and the antenna check none.

Changed nets
------------

The cut nets are ``ls_request``, ``u_seq.squash`` and the outbound FIFO entry bits
``u_stream.out_entry[16]`` to ``[21]`` and ``[56]``. Each A0 driver now feeds a net of its own
(``ls_request_a0``, ``u_seq.squash_a0``, ``u_stream.out_entry_a0[k]``), and the spare that computes the A1
value drives the old net and its loads. The new loads on ``core_rst_q``, ``dmem_in_valid``,
``u_seq.ex1_thread``, ``status_q`` and the packer's push terms join the nearest copy of each in the
flow's buffer trees. The other touched nets are the spare flops' outputs, which keep their scan loads,
and the tie nets whose loads left.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Type
     - Used
     - Left
   * - sdfxtp_1
     - 8
     - 190
   * - nand2_1
     - 9
     - 95
   * - inv_1
     - 8
     - 94
   * - a21o_1
     - 7
     - 0
   * - nor2_1
     - 7
     - 59
   * - a21oi_1
     - 6
     - 60
   * - nand4_1
     - 6
     - 0
   * - nand3_1
     - 2
     - 0
   * - conb_1 (tie-high output)
     - 1
     - 96
   * - nor3_1
     - 1
     - 0
   * - xnor2_1
     - 1
     - 0
   * - all
     - 56
     - 594

The hand-off file maizuru_dsp_spares.txt of A1 lists each used spare with its function, and
eco/a1/README.rst gives the mapping.

Timing before and after
-----------------------

The first version of the stage hung the new loads on the root of each read net and let one NOR2 drive
both the grant and all of ``ls_squash``'s far loads. The port-0 path from ``core_rst_q`` through
``dmem_in_valid``, the lost-cycle compare, the squash and the grant into the inbound FIFO's read pointer
then missed setup by 5.97 ns, with slews over 3 ns on ``core_rst_q`` and ``ls_squash``. Joining each read
net at its nearest buffered copy brought the miss to 2.23 ns, and the port group's reserve NOR2, which
repeats ``ls_squash`` for the squash term and the flag decoders, brought it to +0.38 ns. The electrical
check of sign-off then failed 16 pins: the repeating NOR2 drove 105 fF against its 50 fF limit, and its
net and the status select (a NOR3 into seven gates) reached slews of 1.37 and 1.41 ns. The reserve
inverters and the reserve NAND2 and NOR2 wired as inverters now repeat both signals near their loads,
which passed electrical (19 of 19) and slack (36 of 36) at +0.26 ns in the flow.

.. list-table::
   :header-rows: 1

   * - Worst slack, flow's final report, slow corner (ns)
     - A0 (route-t6-5)
     - A1, loads on roots
     - A1, nearest copies
     - A1, repeated squash
     - A1 (eco-a1-1)
   * - setup
     - +1.54
     - -5.97
     - -2.23
     - +0.38
     - +0.26
   * - hold
     - +0.11
     - +0.11
     - +0.11
     - +0.11
     - +0.11

Proofs
------

::

   equivalence: routed A1 netlist equal to the patched RTL, scan_en held low
   xor: 33 layers through li1 compared, 0 differ
   xor (one NAND2 moved by 0.46 um): 33 layers through li1 compared, 14 differ
   scan shift: PASS: 5811 flops in build/pnr/results/sky130hd/maizuru_dsp/a1/6_final.v
   xcheck: PASS: no control output unknown after reset

The equivalence covers functional mode only (scan_en held low), and the scan chains are covered by the
shift simulation. The checker's own verdict lines are kept with the tool notes (tools/logs). The XOR
compares every layer of the two GDS files below mcon, fill and cell layouts included.
