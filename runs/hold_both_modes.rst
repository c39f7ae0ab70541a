Hold repair in both modes
=========================

Until signoff-4 the flow repaired hold against the functional constraints alone. scan_en and scan_in
were held at 0 there, so no scan path was timed, and shift hold at the fast corner rested on a delay cell
that flow/cts_repair.tcl put on each scan_in port. In signoff-4 that left the shift mode +0.034 ns of hold
at ff against +0.118 ns in func.

The layout now reads repair constraints: the functional constraints with constraints/maizuru_dsp_repair.sdc
appended. They leave scan_en and scan_in free, give the scan ports the shift mode's minimum delays, and
take back the hold exceptions on the crossings, which shift mode times as one tester clock. Shift-mode
setup from the core_clk scan ports into fab_clk flops is a false path there, because the functional
clocks would give it 4 ns that never occur in shift; sign-off's shift mode times it. The fixed delay cells
are gone, and every repair step of the flow, after the tree and after global routing, now repairs the
scan chains, the scan ports and the crossings as well.

In route-t6-5 the repair after the tree found 1,097 ends under the 0.15 ns hold margin at either corner
and inserted 885 hold buffers; after global routing it found 213 and inserted 86. The final layout holds
35 delay cells, none of them placed by hand.

.. list-table::
   :header-rows: 1

   * - Hold slack at ff_n40C_1v95 (ns)
     - signoff-4 (func repair, delay cells on scan_in)
     - signoff-5 (repair in both modes)
   * - func
     - +0.118
     - +0.073
   * - shift
     - +0.034
     - +0.073
   * - shift, worst scan path (a chain flop into a spare's scan input)
     - not reported
     - +0.085
   * - shift, worst scan input (scan_in[0])
     - +0.034
     - +0.095

The worst hold path of both modes is now the same functional path, ``u_decode.rr_mac_rd[3]`` to
``u_decode.ex1_mac_rd[3]``, which the flow repaired to its 0.15 ns margin on estimated wires and which
reads +0.073 ns once extracted. Functional hold fell from +0.118 ns because the layout differs (new spare
groups, the 50% slew margin), and both modes now keep the same floor.

Setup at ss_100C_1v60 in signoff-5 is +2.131 ns in func and +3.470 ns in shift (signoff-4: +2.293 and
+1.451 ns).
