Port buffers and the grade's clock
==================================

Two layout figures of release 1.7 were past what the project had reached before: the compact
derivative's hand-off timing model failed the model check at the slow corner (handoff-8 and handoff-9),
and the grade's core_clk tree reached the registers at 3.632 ns on average at the slow corner, against
3.486 ns in release 1.6. Both are mended by one change, a buffer fixed beside each input pin at every
level (commits 7c7bad6 and b0ab4da), laid out once and signed off in the recording runs listed below.

The compact derivative's model check
------------------------------------

The check times the flat block with its parasitics and, apart, a top with one instance of the timing
model, both under the corner's func constraints and the chip-side driving cell, and allows a port slack
through the model at most 10 ps more than the flat block's. On release 1.7's layout it failed at the
slow corner::

   ss_100C_1v60: FAIL s_axis_tdata[4] min: flat 0.6840 ns, model 0.6969 ns

The hold path of that input, flat and through the model, at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Part of the path (ns)
     - Flat block
     - Model
   * - external delay (the numeric arrival of the hand-off constraints)
     - 3.3794
     - 3.3794
   * - driving cell into the port
     - 0.1852, into the port's RC wire
     - 0.1773, into the lumped 0.0556 pF
   * - hold constraint at the block's pins, from the fab_clk pin
     - 2.7992 (3.5865 of clock latency, 0.2222 of library hold, 0.5651 of data from the first cell on)
     - 2.7787 from the table, at 0.0566 ns of clock and 0.2569 ns of data slew
   * - slack
     - 0.6840
     - 0.6969

The port's first cell, the inverter ``rebuffer179`` placed by repair, stood 299 um from the pin, and the
port's capacitance in the model was 0.0556 pF, most of it wire. The writer times the block behind a port
from an ideal ramp at the pin. The flat block timed that way, with the driving cell taken off and the
port's transition set, gives the model's table values to 0.5 ps:

.. list-table::
   :header-rows: 1

   * - Clock, data slew at the pins (ns)
     - Flat hold constraint (ns)
     - Model table (ns)
   * - 0.0794, 0.2236
     - 2.8047
     - 2.80495
   * - 0.0794, 0.63
     - 2.6163
     - 2.61649
   * - 0.0566, 0.2569
     - 2.7782
     - 2.7787

So the writer and the table are right for a ramp at the pin. The difference lies between a chip driver
into 299 um of RC wire, as the flat block has it, and a ramp at the pin, as a model of any kind must
take it: 20.5 ps of hold constraint and 7.9 ps of driver delay, 12.9 ps in all. ``s_axis_tvalid``, the
other input over 8 ps, had its first cell 261 um from its pin (0.049 pF).

The cause was at every level. Of the 74 inputs that have loads, the number whose first cell stood over
50 um from its pin on release 1.7's layouts was 37 in A0 (the farthest 627.6 um, ``s_axis_tdata[0]``),
18 in the grade (398.3 um), 53 in the compact derivative (581.4 um) and 22 in the five-macro derivative
(574.6 um). The flow's port buffers from global placement were moved, resized or replaced by repair.

Mend
----

After global placement, flow/port_buffers.tcl gives each input other than the two clocks one buf_4,
the flow's own port buffer where that is the only load and a new one otherwise, fixes it at the free row
site nearest the pin, and keeps the buffer and the port's net from repair. Three trial layouts of the
compact derivative led to that form:

.. list-table::
   :header-rows: 1

   * - Layout
     - Set-up
     - Result
   * - compact-halo-layout-3
     - any buffer that is a port's only load becomes its port buffer
     - the root of the scan_en tree moved to the pin; the flow's report showed scan_en to scan_out at
       +0.76 ns (a constant in both sign-off modes, so not timed there)
   * - compact-halo-layout-4
     - only the flow's own input buffer is taken, otherwise a new one
     - model check passes at every corner (handoff-c1), at most 2.7 ps optimistic; but hold repair put a
       delay cell between ``core_rst_n``'s pin and its buffer
   * - compact-halo-layout-5
     - as layout-4, with the port's net kept from repair as well
     - every input drives its buffer alone, within 13.6 um of the pin

The placed check's new item ``port_buffers`` judges every input with loads: one load, of the flow's port
buffer master, its centre within 20 um of the pin's. It failed on release 1.7's A0 layout::

   FAIL port_buffers: 74 inputs, 74 without a lone port buffer within 20 um: {core_rst_n (1 loads, first
   input24 buf_2 at 186.6 um)} {fab_rst_n (1 loads, first rebuffer175 inv_2 at 322.0 um)} ...

and fails, in CI, on a copy of A0's placed design with ``s_axis_tdata[4]``'s buffer moved ten rows
(tests/cases/placed_check/move_port_buffer.py). It passes at every level of the new layouts (farthest
buffer 13.1 to 13.6 um).

The grade's clock
-----------------

The grade's clock plan brings six register-file gate branches within 0.1 ns of the band's branch, so the
band's own tree sets the mean. In release 1.7's layout (g100-layout-4) the tree builder built that tree
in seven levels, against six in release 1.6's layout rebuilt from 3b3cf4d on this machine, and the
branch means at the tree step were:

.. list-table::
   :header-rows: 1

   * - Layout
     - Band tree levels
     - Band branch at the tree step (ns)
     - Mean at the registers, extracted (ns)
   * - release 1.6 (3b3cf4d)
     - 6
     - 3.274
     - 3.486 (g100-signoff-8)
   * - g100-layout-4 (release 1.7)
     - 7
     - 3.473
     - 3.632 (g100-signoff-9)
   * - g100-layout-5 (port buffers)
     - 6
     - 3.319
     - 3.460 (g100-signoff-11)

The band tree's 2,302 free registers spread alike in g100-layout-4 and g100-layout-5: the same extent to
a micron and the same 1st, 5th, 50th, 95th and 99th percentiles within 2 um in y. What made the tree
builder take a seventh level in g100-layout-4 was not found inside the builder. With the port buffers it
builds six again, and the mean is 3.460 ns, 0.026 ns under release 1.6's 3.486 ns and 0.06 ns over the
aim of 3.4 ns. No further work on the tree was done.

The grade's clock report now reads the row ``g100-clock-insertion`` of tb/pending and fails when the
mean at the slow corner exceeds the figure it states (3.460 ns). On g100-signoff-9's layout::

   core_clk  slow   mean 3.632 ns against 3.460 ns stated in row g100-clock-insertion
   FAIL core_clk at slow: mean insertion 3.632 ns, over the 3.460 ns that row g100-clock-insertion states

A bad case in the grade's sign-off steps (``make g100-clock-report-cases``) states 0.1 ns under the
layout's mean and must fail.

Recording runs
--------------

All on the scripts of commit b0ab4da (67fb4d3 later changed only a comment of flow/port_buffers.tcl).

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - Sign-off run
     - Setup at ss, func and shift; hold
     - Power at tt, estimate
     - Release 1.7
   * - A0
     - route-t6-7
     - signoff-17
     - +2.014 ns, +4.562 ns; +0.091 ns
     - 84.775 mW
     - +2.334 ns; +0.100 ns; 85.207 mW
   * - A1
     - eco-a1-3
     - signoff-a1-14
     - +0.835 ns, +4.561 ns; +0.091 ns
     - 84.805 mW
     - +1.581 ns; +0.100 ns; 85.237 mW
   * - grade at 10.0 ns
     - g100-layout-5
     - g100-signoff-11
     - +0.519 ns, +4.008 ns; +0.113 ns
     - 101.171 mW
     - +0.659 ns; +0.112 ns; 100.796 mW
   * - compact derivative
     - compact-halo-layout-5
     - compact-signoff-12
     - +1.986 ns, +3.029 ns; +0.098 ns
     - 65.133 mW (goal at most 68.0 mW)
     - +1.770 ns; +0.094 ns; 65.033 mW
   * - five-macro derivative
     - five-macro-layout-6
     - five-macro-signoff-8
     - +1.844 ns, +4.232 ns; +0.128 ns
     - 61.965 mW (goal at most 63.0 mW)
     - +2.052 ns; +0.115 ns; 61.400 mW

Every recording run gave SIGNOFF PASS (29 passed, A1 30), with the record check not applicable because
each wrote runs/signoff.csv. Before them, signoff-16 on A0's new layout without ``--record`` failed on the
record check alone (setup 2.014 ns against the recorded 2.334 ns, over its 0.24 ns band), signoff-a1-12
was stopped unjudged for the same reason, and signoff-a1-13 stopped with errors because A1's design
description had not been built; compact-signoff-11 passed within the record's bands before its recording
run. A1's worst setup path is the port-0 path that A1's change lengthens (``u_seq.ex1_thread[1]`` to the
address of data memory lane 0), at +0.835 ns with the 3.3 ns repair margin in A0.

Equivalence with the RTL, scan shift, the four-state reset check, the spare report, the clock report,
the A1 XOR (33 layers through li1, none differs; the moved-cell copy differs in 14) and the power
breakdowns passed at every level. Power figures rest on the SRAMs' typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - core_clk mean at ss (ns), spread
     - Spares
     - Port skew, clock skew (ns)
   * - A0 (A1 the same tree)
     - 2.910, 0.224
     - 97 groups, 196.0 um, 2.09%
     - 0.062, 0.333
   * - grade
     - 3.460, 0.181
     - 95 groups, 194.8 um, 1.91%
     - 0.125, 0.361
   * - compact derivative
     - 3.419, 0.220
     - 63 groups, 184.5 um, 2.07%
     - 0.151, 0.289
   * - five-macro derivative
     - 3.118, 0.167
     - 58 groups, 183.3 um, 1.92%
     - 0.047, 0.213

Hand-off
--------

``make handoff`` on these layouts (handoff-10) built and checked the views of all five levels, and each
model check passed at all three corners:

.. list-table::
   :header-rows: 1

   * - Level
     - Most optimistic, any corner (ps)
     - Most pessimistic, any corner (ps)
   * - A0
     - +6.2 (``thread_event[1]``, setup, tt)
     - -6.6 (``m_axis_tkeep[4]``, setup, ss)
   * - A1
     - +6.2 (``thread_event[1]``, setup, tt)
     - -6.6 (``m_axis_tkeep[4]``, setup, ss)
   * - grade
     - +3.5 (``thread_event[2]``, hold, ss)
     - -39.5 (``s_axis_tvalid``, hold, ss)
   * - compact derivative
     - +2.0 (``m_axis_tdata[48]``, hold, ss)
     - -57.3 (``m_axis_tready``, setup, ss)
   * - five-macro derivative
     - +2.2 (``thread_event[1]``, hold, ss)
     - -6.8 (``m_axis_tdata[0]``, setup, ss)

The compact derivative's ``s_axis_tdata[4]`` now comes within the check at the slow corner, and the 13 ps
hold margin of the integration notes is withdrawn.

Not done
--------

The seventh level of g100-layout-4's band tree was not explained inside the tree builder, so nothing but
the outcome guards against it; the clock report's new item does. The grade's tree stays over its 3.4 ns
aim. No ECO script or metal patch became unneeded with the new layouts, so none was moved out of the
build. Outputs were left as the flow builds them: the model check judges them within its limits at every
level.
