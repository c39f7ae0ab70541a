Five-macro derivative
=====================

``maizuru_dsp_five_macro`` is signed off in run five-macro-signoff-4, the layout of five-macro-layout-4
and the scripts of commit d194775. SIGNOFF PASS with 29 passed and every goal met: workload power
60.853 mW against at most 63.0 mW, setup +2.049 ns in func mode at ss against at least +0.6 ns, and a
die of 2,837,173.6 um2 against at most 2,850,000 um2, with 2.0 MACs and 1.0 inbound word a cycle. The
figures that rest on the SRAMs' typical-only Liberty (macro timing, power, IR drop) are estimates.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First global route (edges, tracks)
     - Result
   * - five-macro-synth-1
     - the patched RTL for A0's constraints
     -
     - 24,885 cells (24,879 without the macros), 235,128.0 um2, 5,633 flops, 32 clock gates
   * - five-macro-layout-1
     - banks at the east end, pins from the south-west, buffers beside the bank read pins
     - 441, 473
     - setup +1.22 ns at global route; the capture flops stood in the port band under bank 0 and in the
       middle band, pulled toward the packer, not in the channel; not routed
   * - five-macro-layout-2
     - capture flops and bank registers fixed in the channel
     - 890, 940
     - 0 router violations; bank 1's din0[17] over the antenna limit, see below
   * - five-macro-signoff-1
     - on five-macro-layout-2
     -
     - the disk filled during the run, so half its items ended in errors; not counted
   * - five-macro-signoff-2
     - five-macro-layout-2 with the antenna buffer
     -
     - 29 passed, record failed for want of a row; 61.227 mW, setup +1.854 ns, hold +0.111 ns; the
       project's spare report failed (1.72%, a cell 273.5 um from a group)
   * - five-macro-layout-3
     - grid straps 2 um clear of the macros' top edges, spare columns across the west end
     - 264, 270
     - 0 router violations, no antenna fault, spares 1.94% at most 183.5 um apart
   * - five-macro-signoff-3
     - on five-macro-layout-3
     -
     - 28 passed, clocks failed: 152.27 ps of clock slew at tt at spare_7_flop0 (3 of 5,750 pins)
   * - five-macro-layout-4
     - clock slew step after routing: one leaf driver from buf_6 to buf_8
     - 264, 270
     - 0 router violations, worst register clock slew 137.4 ps at tt by the step's own extraction
   * - five-macro-signoff-4
     - on five-macro-layout-4, with ``--record``
     -
     - SIGNOFF PASS, 29 passed

Each layout ran from synthesis to GDS with ``make five-macro-layout`` on 8 threads. The routed layout of
five-macro-layout-4 is pictured in runs/maizuru_dsp_five_macro_routed.png: the stream logic fills the
data row's west end above the south pins, and the read data runs along the port band into the channel.

.. image:: maizuru_dsp_five_macro_routed.png

Power
-----

``checks/power_breakdown.py`` on five-macro-signoff-4 against compact-signoff-5 (release 1.5):

.. list-table::
   :header-rows: 1

   * - Class
     - compact-signoff-5 (mW)
     - five-macro-signoff-4 (mW)
     - Change (mW)
   * - data memory ports
     - 5.659
     - 2.219
     - -3.440
   * - instruction memory ports
     - 4.558
     - 4.552
     - -0.006
   * - clock network
     - 7.341
     - 6.813
     - -0.528
   * - flops and latches
     - 7.764
     - 7.778
     - +0.014
   * - combinational cells
     - 9.036
     - 9.491
     - +0.455
   * - fixed macro power
     - 30.000
     - 30.000
     -
   * - total
     - 64.358
     - 60.853
     - -3.505

Bank 0's port 0 is clocked in 58.0% of cycles and bank 1's in 18.2%, the read ports in 4.3% and 8.6%,
as the address trace of the compact derivative's RTL predicted for bit 9 (runs/five_macro_bank_trace.rst).
The data ports came to 2.2 mW against the 2.3 mW expected. The clock network fell with the four fewer
port gates and the shorter tree (508 core_clk buffers against 565), and the combinational cells rose
with the 128 pin buffers, the multiplexers and the longer stream wires of the west end.

Timing
------

Worst setup path of each class at ss in func mode, with the sign-off run's parasitics
(``make five-macro-path-classes``), and the banks' reads, which the class list puts behind the
instruction macros' read:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack (ns)
     - Path
   * - register to register (core_clk)
     - 2.049
     - u_seq.rr_thread[0] to ex1_ls_data[23]
   * - SRAM read, instruction macro
     - 2.718
     - u_imem.u_slot2.u_macro/dout1[29] to u_fetch.id_words[93]
   * - SRAM read, bank port 1 (half cycle)
     - 3.149
     - u_dmem.u_bank1.u_macro/dout1[31], bank_pin_buffer_127, a repair buffer, the multiplexer
       (and2_1, a221o_1) to u_dmem.rd_data[31]
   * - SRAM read, bank port 0 (half cycle)
     - 3.399
     - u_dmem.u_bank0.u_macro/dout0[0], bank_pin_buffer_0, a repair buffer, the multiplexer (a22o_1) to
       u_dmem.ls_rdata[0]
   * - SRAM input
     - 3.040
     - u_stream.u_in_fifo.rd_ptr_q[2] to u_dmem.u_bank1.u_macro/din0[25]
   * - output port (core_clk)
     - 4.793
     - thread_event[3]
   * - input port (core_clk)
     - 4.612
     - core_rst_n
   * - between clocks
     - 4.955
     - u_stream.u_in_fifo.storage_q[220] to u_dmem.forward_data_q[25]
   * - input port (fab_clk)
     - 6.844
     - s_axis_tvalid
   * - output port (fab_clk)
     - 9.094
     - m_axis_tvalid

On the bank 1 read, the macro's clock pin sees the falling edge at 9.031 ns and its data leaves at
9.468 ns. The pin buffer and a repair buffer take 0.70 ns of the wire to the channel and the multiplexer
1.07 ns, against the 1.2 ns planned for the buffered wire.

Hold at ff is +0.115 ns in func mode and +0.115 ns in shift mode (+0.409 ns at ss). Setup in shift mode
is +4.836 ns.

Global route and crossings
--------------------------

The first global route of five-macro-layout-3 and -4 exceeded the adjusted capacity by 270 tracks on 264
gcell edges, all with free tracks left, and the last by 240 on 238 (compact derivative in release 1.5:
575 on 555). The tightest area was at the corner of the middle band over the west end (745.2, 690.0 um),
at 108% of what detailed routing can fill, on 0.4% of the die. Detailed routing finished with 0
violations. The port band's worst cut carries 84 nets against 125 adjusted tracks (67%), and the nets
across the rows take 3% of the data row's gap tracks and 49% of the instruction row's.

Clocks
------

The routed core_clk tree of five-macro-layout-4 reaches its flops at 2.871 ns on average at ss with a
spread of 0.178 ns, and the ten macro clock pins at 2.744 to 2.987 ns, within 0.25 ns of that mean. The
fab_clk tree reaches its flops at 2.897 ns, 0.026 ns after core_clk's. The core_clk tree has 508 cells
and the fab_clk tree 134, all buffers. The sign-off run gives the worst clock slew as 137.4 ps at tt
against 150 ps, a port skew of 0.220 ns and a clock skew of 0.267 ns.

Three spare flops of the port band under bank 0 share one leaf, whose buf_6 drove about 370 um of wire
along the band. The tree step estimates the wires before routing, and the routed leaf gave 152.27 ps at
tt in five-macro-signoff-3. The level's route stage now extracts the routed design at tt after the
antenna check and sizes up the driver of every register clock pin over 140 ps
(``flow/clock_slew.tcl``). It found the same pin at 152.3 ps and sized that driver to buf_8.

Antenna
-------

In five-macro-layout-2 bank 1's din0[17] had a met4 side-area ratio of 1650 against 400. The pin is
reached by a 10 nm met4 stub and then met3, but 60 um of met4 elsewhere on the net, in the middle band,
counts against the pin's small gate area. Routing the net again with a blockage at the pin did not move
that wire, and the checker credited no diode against it, so the antenna check now buffers such a pin
beside the macro. five-macro-layout-3 and -4 had no antenna fault.

Other checks
------------

On five-macro-layout-4 the project's own checks pass: the routed netlist is proved equal to the patched
RTL, scan shift passes through chains of 1,438, 1,437, 1,437 and 1,437 flops, the four-state reset check
passes, the spare report gives 58 groups at 1.94% of the cell area at most 183.5 um apart with no cell
more than 127.1 um from a group, the clock report passes and the strap check passes on 360 top-edge pins.
The placed-design check passes and fails on its two bad cases, the compact derivative's outline and a
row in the data row's east end. IR drop is 4.62 mV (0.256%), an estimate. DRC, LVS and antennas are
clean.

The locked testbench passes 11 of 11 runs on the patched RTL and every run on both netlists in sign-off.
Lines are 100% covered and branches 99.66%: the locked bench never takes the forwarding multiplexer's
branch in ``data_memory``, because its outbound reads of a word that a store writes at the same edge meet
byte stores, which now wait, and never a full-word store or inbound write. The banked memory's unit test
takes that branch. Mutants are 93.3% of all and 100% of control, with the two survivors of the other
levels.

``make five-macro-offset-sweep`` runs the control run on the patched RTL at the nineteen core periods
from 8.0 to 14.0 ns, and all nineteen pass, with rows equal to the compact derivative's
(runs/five_macro_offset_sweep.rst).

Release
-------

Release 1.6's run five-macro-signoff-5 built the level again from a clean checkout of commit 3b3cf4d and
gave SIGNOFF PASS with 30 passed under the release bars, its figures equal to five-macro-signoff-4's to
the last digit, and every own check passing (runs/release_1_6.rst).
