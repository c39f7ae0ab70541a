Power of the compact derivative
===============================

The sign-off command estimates power at tt_025C_1v80 on the workload run (test=workload, seed=9, mode
func, core_clk at 12 ns and fab_clk at 20 ns) from the routed netlist, the extracted parasitics and the
activity of that run. Its report gives 84.7 mW for the compact derivative and 85.2 mW for A0. The figures
below break that total down by macro port, clock network, register bank and unit. They come from the
release 1.4 runs compact-signoff-4 (the derivative) and signoff-11 (A0), both of commit 368e6bd. As
everywhere in this project, the SRAM figures rest on the macros' typical-only Liberty and are estimates.

After release 1.5 the level was laid out again with the grid's straps kept clear of the macros' top
edges, and its recording run is now compact-signoff-7 at 64.230 mW and +1.837 ns (runs/router_faults.rst,
"Compact derivative with the fix"). The layouts and runs below are those of release 1.5.

Breakdown
---------

``checks/power_breakdown.py build/signoff/NAME`` reads the per-instance power of the run
(power/instances.tsv), its pin activity (activity/activity.tcl), the Liberty files that the power step
read, the routed netlist (layout/final.v) and the clock periods of the func mode. Every instance is put in
exactly one class:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
   * - macros
     - cells of power/macro0.lib and macro1.lib
   * - clock network
     - instances that drive a net reaching a clock pin (flop, latch, clock gate, macro) through buffers,
       inverters, delay cells and clock gates only
   * - sequential
     - other cells with a flop or latch in their Liberty
   * - combinational
     - every other cell with an output
   * - fills, taps and diodes
     - cells without an output

The clock network is found from the netlist and not from cell types, because the tree is built of
inv_16, buf_12 and buf_16 as well as clkbuf and clkinv cells, while hold and timing repair place clkbuf,
clkinv and clkdlybuf cells on data nets. On the derivative, the cell-type rule would count 935 cells off
the clock nets (0.138 mW) and miss 405 cells on them (7.080 mW).

The macro clock power of a port is the Liberty energy per edge times the edges of its clock pin. The
Liberty charges 13.81 pJ per edge on clk0 and clk1 of the 512x32 macro and 9.39 pJ on those of the 1024x8
macro, whatever csb0, csb1 and web0 are. The select duty is the time csb is low.

Flops and latches are grouped by their hierarchy (one bank a register-file thread, each FIFO's storage
array, the pipeline registers of each unit). "Clocked" is the share of cycles of the flop's own clock
(83.3 MHz or 50 MHz) in which its clock pin pulses, "Q changes" the share in which Q toggles, which is
the share in which D differed from Q at the edge. "Clocked, held" is their difference, the cycles that
clock a flop only for it to keep its value.

Synthesized gates keep no unit in their names (``_NNNNN_``), so each is charged to the unit whose
registers, macros or clock gates its output reaches, or to "several units". Cells that the layout added
(rebuffers, hold and slew buffers, port buffers, scan buffers and remapped gates) form one row, and a
second table splits that row the same way. The script fails on a missing file or column, a line it
cannot parse, an instance without a class, and a total that differs from power_mw by more than 0.1 mW.
``make power-breakdown-cases`` shows it failing on a generated run with instances.tsv cut short, with a
row dropped and with power_mw 0.5 mW off.

Compact derivative, compact-signoff-4
-------------------------------------

Produced by ``checks/power_breakdown.py`` on compact-signoff-4:

Power of sign-off run maizuru_dsp_compact (build/signoff/maizuru_dsp_compact), from power/instances.tsv and activity/activity.tcl.

.. table:: Macro power by port. Clock power is the Liberty energy per edge times the clock pin's edges, select duty the time its csb is low.

   ======================  =============  ============  ========  ============  ========  =========  ==========
   Macro                     Ports 0 / 1  Clock 0 (mW)  Select 0  Clock 1 (mW)  Select 1  Rest (mW)  Total (mW)
   ======================  =============  ============  ========  ============  ========  =========  ==========
   u_dmem.u_lane0.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.013       3.143
   u_dmem.u_lane1.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.013       3.143
   u_dmem.u_lane2.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.014       3.144
   u_dmem.u_lane3.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.013       3.142
   u_imem.u_slot0.u_macro  write / fetch         2.301      1.3%         2.301     61.4%      0.039       4.642
   u_imem.u_slot1.u_macro  write / fetch         2.301      1.3%         2.301     61.4%      0.032       4.634
   u_imem.u_slot2.u_macro  write / fetch         2.301      1.3%         2.301     61.4%      0.038       4.641
   all macros                                                                                            26.489
   ======================  =============  ============  ========  ============  ========  =========  ==========

.. table:: Clock network: every instance that drives a net reaching a clock pin through buffers, inverters, delay cells and clock gates only.

   ========  ===========  =====  ==========
   Clock            Kind  Cells  Power (mW)
   ========  ===========  =====  ==========
   core_clk      buffers    219       6.001
   core_clk    inverters    381       1.606
   fab_clk     inverters     62       1.011
   fab_clk       buffers      8       0.025
   core_clk  clock gates      6       0.022
   all                      676       8.665
   ========  ===========  =====  ==========

By cell type alone, 935 clock-type cells off the clock nets (0.138 mW) would count, and 405 other cells on them (7.080 mW) would not.

.. table:: Flops and latches by bank. Clocked is the share of cycles of its own clock in which a cell's clock pin pulses, Q changes the share in which Q toggles (D differed from Q), both averaged over the bank.

   =================================  =================  =====  ==========  =======  =========  =============
   Bank                                           Clock  Cells  Power (mW)  Clocked  Q changes  Clocked, held
   =================================  =================  =====  ==========  =======  =========  =============
   u_stream.u_out_fifo.storage_q               core_clk    536       1.786   100.0%      0.44%          99.6%
   u_mac                                       core_clk    391       1.681   100.0%     22.10%          77.9%
   top level                                   core_clk    293       1.129   100.0%     11.92%          88.1%
   u_stream.u_in_fifo.storage_q                 fab_clk    520       1.044   100.0%      1.01%          99.0%
   u_decode                                    core_clk    183       0.633   100.0%      3.78%          96.2%
   u_stream.u_parser                           core_clk    151       0.518   100.0%      2.94%          97.1%
   u_seq                                       core_clk    130       0.503   100.0%     12.79%          87.2%
   spares                             core_clk, fab_clk    126       0.402   100.0%      0.00%         100.0%
   u_dmem                                      core_clk    102       0.381   100.0%      9.15%          90.9%
   u_fetch                                     core_clk     96       0.352   100.0%      2.70%          97.3%
   u_imem                                      core_clk     79       0.263   100.0%      0.43%          99.6%
   u_stream.u_packer                           core_clk     74       0.254   100.0%      2.97%          97.0%
   u_regs.g_thread[5]                          core_clk    480       0.172    10.0%      0.49%           9.5%
   u_regs.g_thread[4]                          core_clk    480       0.172     9.9%      0.49%           9.4%
   u_regs.g_thread[3]                          core_clk    480       0.171     9.8%      0.48%           9.4%
   u_regs.g_thread[2]                          core_clk    480       0.170     9.8%      0.48%           9.3%
   u_regs.g_thread[1]                          core_clk    480       0.169     9.7%      0.48%           9.2%
   u_regs.g_thread[0]                          core_clk    480       0.167     9.6%      0.47%           9.2%
   u_stream                                     fab_clk     78       0.167   100.0%      5.03%          95.0%
   u_lsu                                       core_clk     31       0.111   100.0%      4.73%          95.3%
   u_stream.u_in_fifo                 core_clk, fab_clk     16       0.046   100.0%      5.25%          94.8%
   u_stream.u_out_fifo                core_clk, fab_clk     16       0.045   100.0%      3.82%          96.2%
   u_alu                                       core_clk      9       0.038   100.0%     21.44%          78.6%
   u_stream.u_out_fifo.u_rd_ptr_sync           core_clk      8       0.027   100.0%      2.00%          98.0%
   u_stream.u_in_fifo.u_wr_ptr_sync            core_clk      8       0.027   100.0%      2.74%          97.3%
   u_stream.u_in_fifo.u_rd_ptr_sync             fab_clk      8       0.017   100.0%      4.56%          95.4%
   u_stream.u_out_fifo.u_wr_ptr_sync            fab_clk      8       0.016   100.0%      3.33%          96.7%
   u_stream.u_fab_reset_sync                   core_clk      2       0.007   100.0%      0.01%         100.0%
   u_stream.u_core_ready_sync                   fab_clk      2       0.004   100.0%      0.01%         100.0%
   scan lockup latches                         core_clk      1       0.002   100.0%      0.50%          99.5%
   all banks                                              5748      10.471
   =================================  =================  =====  ==========  =======  =========  =============

.. table:: Combinational power by unit. Synthesized gates go to the unit whose registers their output reaches.

   ===============================================  =====  ==========
   Unit                                             Cells  Power (mW)
   ===============================================  =====  ==========
   repair, buffer and scan cells (no unit in name)   7243       5.420
   u_mac                                             3009       1.560
   top level                                         3801       0.601
   u_regs                                            6895       0.512
   several units                                     1987       0.473
   u_fetch                                            205       0.201
   u_stream                                          2583       0.129
   u_dmem                                             197       0.054
   u_seq                                              408       0.054
   u_lsu                                              214       0.026
   u_imem                                             148       0.025
   u_alu                                               51       0.015
   u_decode                                           237       0.010
   output ports                                         1       0.000
   spares                                             603       0.000
   all                                              27582       9.080
   ===============================================  =====  ==========

.. table:: The repair, buffer and scan cells of the row above, by the unit whose registers their output reaches.

   ===========================  =====  ==========
   Unit                         Cells  Power (mW)
   ===========================  =====  ==========
   several units                 1023       1.047
   top level                     1302       0.975
   u_fetch                        180       0.902
   u_mac                          402       0.643
   u_regs                        2085       0.624
   u_stream                      1105       0.550
   u_dmem                         371       0.475
   u_imem                         371       0.138
   output ports                   139       0.022
   u_lsu                           80       0.014
   spares                          61       0.012
   u_decode                        51       0.009
   u_seq                           39       0.005
   u_alu                           23       0.004
   no register or port reached     11       0.001
   ===========================  =====  ==========

.. table:: Totals against report.json (its macro figure less the fixed power of maizuru_dsp_compact.limits.toml).

   =========================  ==========  ================
   Group                      Table (mW)  report.json (mW)
   =========================  ==========  ================
   macros                         26.489            26.489
   clock network                   8.665             8.665
   sequential                     10.471            10.471
   combinational                   9.080             9.080
   fills, taps and diodes          0.000
   table sum                      54.704
   fixed macro power              30.000
   table sum and fixed power      84.704            84.704
   =========================  ==========  ================

The table sum and the fixed macro power match power_mw within 0.1 mW (-0.0000 mW).

A0, signoff-11
--------------

Produced by ``checks/power_breakdown.py`` on signoff-11:

Power of sign-off run maizuru_dsp (build/signoff/maizuru_dsp), from power/instances.tsv and activity/activity.tcl.

.. table:: Macro power by port. Clock power is the Liberty energy per edge times the clock pin's edges, select duty the time its csb is low.

   ======================  =============  ============  ========  ============  ========  =========  ==========
   Macro                     Ports 0 / 1  Clock 0 (mW)  Select 0  Clock 1 (mW)  Select 1  Rest (mW)  Total (mW)
   ======================  =============  ============  ========  ============  ========  =========  ==========
   u_dmem.u_lane0.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.014       3.143
   u_dmem.u_lane1.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.014       3.144
   u_dmem.u_lane2.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.014       3.143
   u_dmem.u_lane3.u_macro  port 0 / read         1.565     76.3%         1.565     12.9%      0.014       3.143
   u_imem.u_slot0.u_macro  write / fetch         2.301      1.3%         2.301     61.4%      0.033       4.636
   u_imem.u_slot1.u_macro  write / fetch         2.301      1.3%         2.301     61.4%      0.032       4.635
   u_imem.u_slot2.u_macro  write / fetch         2.301      1.3%         2.301     61.4%      0.036       4.639
   all macros                                                                                            26.484
   ======================  =============  ============  ========  ============  ========  =========  ==========

.. table:: Clock network: every instance that drives a net reaching a clock pin through buffers, inverters, delay cells and clock gates only.

   ========  ===========  =====  ==========
   Clock            Kind  Cells  Power (mW)
   ========  ===========  =====  ==========
   core_clk      buffers    260       6.467
   core_clk    inverters    382       1.537
   fab_clk     inverters     56       0.673
   fab_clk       buffers     19       0.402
   core_clk  clock gates      6       0.023
   all                      723       9.102
   ========  ===========  =====  ==========

By cell type alone, 1072 clock-type cells off the clock nets (0.124 mW) would count, and 321 other cells on them (3.577 mW) would not.

.. table:: Flops and latches by bank. Clocked is the share of cycles of its own clock in which a cell's clock pin pulses, Q changes the share in which Q toggles (D differed from Q), both averaged over the bank.

   =================================  =================  =====  ==========  =======  =========  =============
   Bank                                           Clock  Cells  Power (mW)  Clocked  Q changes  Clocked, held
   =================================  =================  =====  ==========  =======  =========  =============
   u_stream.u_out_fifo.storage_q               core_clk    536       1.783   100.0%      0.44%          99.6%
   u_mac                                       core_clk    391       1.640   100.0%     22.10%          77.9%
   top level                                   core_clk    293       1.115   100.0%     11.92%          88.1%
   u_stream.u_in_fifo.storage_q                 fab_clk    520       1.045   100.0%      1.01%          99.0%
   spares                             core_clk, fab_clk    198       0.640   100.0%      0.00%         100.0%
   u_decode                                    core_clk    183       0.634   100.0%      3.78%          96.2%
   u_stream.u_parser                           core_clk    151       0.518   100.0%      2.94%          97.1%
   u_seq                                       core_clk    130       0.492   100.0%     12.79%          87.2%
   u_dmem                                      core_clk    100       0.377   100.0%      9.33%          90.7%
   u_fetch                                     core_clk     96       0.353   100.0%      2.70%          97.3%
   u_imem                                      core_clk     79       0.263   100.0%      0.43%          99.6%
   u_stream.u_packer                           core_clk     68       0.234   100.0%      3.24%          96.8%
   u_regs.g_thread[4]                          core_clk    480       0.172     9.9%      0.49%           9.4%
   u_regs.g_thread[5]                          core_clk    480       0.172    10.0%      0.49%           9.5%
   u_regs.g_thread[3]                          core_clk    480       0.171     9.8%      0.48%           9.4%
   u_regs.g_thread[2]                          core_clk    480       0.170     9.8%      0.48%           9.3%
   u_regs.g_thread[1]                          core_clk    480       0.169     9.7%      0.48%           9.2%
   u_regs.g_thread[0]                          core_clk    480       0.167     9.6%      0.47%           9.2%
   u_stream                                     fab_clk     78       0.164   100.0%      5.03%          95.0%
   u_lsu                                       core_clk     31       0.110   100.0%      4.73%          95.3%
   u_stream.u_in_fifo                 core_clk, fab_clk     16       0.045   100.0%      5.25%          94.8%
   u_stream.u_out_fifo                core_clk, fab_clk     16       0.044   100.0%      3.82%          96.2%
   u_alu                                       core_clk      9       0.037   100.0%     21.44%          78.6%
   u_stream.u_in_fifo.u_wr_ptr_sync            core_clk      8       0.027   100.0%      2.74%          97.3%
   u_stream.u_out_fifo.u_rd_ptr_sync           core_clk      8       0.027   100.0%      2.00%          98.0%
   u_stream.u_in_fifo.u_rd_ptr_sync             fab_clk      8       0.017   100.0%      4.56%          95.4%
   u_stream.u_out_fifo.u_wr_ptr_sync            fab_clk      8       0.016   100.0%      3.33%          96.7%
   u_stream.u_fab_reset_sync                   core_clk      2       0.007   100.0%      0.01%         100.0%
   u_stream.u_core_ready_sync                   fab_clk      2       0.004   100.0%      0.01%         100.0%
   scan lockup latches                         core_clk      1       0.002   100.0%      0.00%         100.0%
   all banks                                              5812      10.616
   =================================  =================  =====  ==========  =======  =========  =============

.. table:: Combinational power by unit. Synthesized gates go to the unit whose registers their output reaches.

   ===============================================  =====  ==========
   Unit                                             Cells  Power (mW)
   ===============================================  =====  ==========
   repair, buffer and scan cells (no unit in name)   7491       5.184
   u_mac                                             2999       1.565
   several units                                     1914       0.660
   top level                                         3771       0.580
   u_regs                                            7035       0.522
   u_fetch                                            206       0.212
   u_stream                                          2630       0.144
   u_seq                                              426       0.050
   u_dmem                                             196       0.046
   u_imem                                             149       0.020
   u_lsu                                              208       0.015
   u_alu                                               41       0.013
   u_decode                                           254       0.012
   output ports                                         1       0.000
   spares                                             452       0.000
   all                                              27773       9.024
   ===============================================  =====  ==========

.. table:: The repair, buffer and scan cells of the row above, by the unit whose registers their output reaches.

   ===========================  =====  ==========
   Unit                         Cells  Power (mW)
   ===========================  =====  ==========
   several units                 1129       1.489
   u_fetch                        197       0.846
   top level                     1148       0.609
   u_regs                        2131       0.577
   u_mac                          404       0.534
   u_dmem                         395       0.500
   u_stream                       871       0.254
   u_imem                         521       0.190
   output ports                   325       0.080
   u_seq                           56       0.059
   spares                         103       0.017
   u_lsu                          100       0.013
   u_alu                           35       0.009
   u_decode                        68       0.006
   no register or port reached      8       0.000
   ===========================  =====  ==========

.. table:: Totals against report.json (its macro figure less the fixed power of maizuru_dsp.limits.toml).

   =========================  ==========  ================
   Group                      Table (mW)  report.json (mW)
   =========================  ==========  ================
   macros                         26.484            26.484
   clock network                   9.102             9.102
   sequential                     10.616            10.616
   combinational                   9.024             9.024
   fills, taps and diodes          0.000
   table sum                      55.225
   fixed macro power              30.000
   table sum and fixed power      85.225            85.225
   =========================  ==========  ================

The table sum and the fixed macro power match power_mw within 0.1 mW (-0.0000 mW).

What the tables show
--------------------

Of the derivative's 84.7 mW, 30.0 mW is the fixed macro power of the limits, 26.5 mW the seven macros'
own Liberty power, 10.5 mW flops and latches, 9.1 mW combinational cells and 8.7 mW the clock network.
Each group matches the report's own split to the last digit shown. A0's 0.5 mW more comes from its clock
network (0.44 mW more) and its 72 more spare flops (0.24 mW), less 0.09 mW in its other flops and 0.06 mW
in its combinational cells.
The limits of the derivative now set a goal of at most 68.0 mW, 16.7 mW below this run.

Nearly all macro power is clock edges: 26.3 of the 26.5 mW. Every port is clocked on every core_clk cycle
and the Liberty charges an edge the same whether the port is selected or not, so each port costs its full
clock power at any duty. The three write ports of the instruction memory take 6.9 mW while selected 1.3%
of the time, and their fetch ports 6.9 mW at 61.4%. The four data lanes take 6.3 mW on port 0 at 76.3%
duty and 6.3 mW on the read port at 12.9%. The same figures hold on A0.

.. list-table::
   :header-rows: 1

   * - Macro port (per macro)
     - Clock power (mW)
     - Select duty
   * - 512x32 port 0, write
     - 2.301
     - 1.3%
   * - 512x32 port 1, fetch
     - 2.301
     - 61.4%
   * - 1024x8 port 0
     - 1.565
     - 76.3%
   * - 1024x8 port 1, read
     - 1.565
     - 12.9%

The FIFO storage (1,056 flops) takes 2.83 mW on both levels, 1.79 mW in the outbound FIFO and 1.04 mW in
the inbound one. Its flops are clocked on every cycle of their write clock, and Q changes in 0.44% and
1.01% of those cycles. The register file's 2,880 flops take 1.02 mW in all because their thread's clock
gate pulses in about 10% of the cycles. Besides the FIFO storage, the pipeline registers of u_decode,
u_fetch, u_imem, u_lsu and the stream parser and packer are clocked every cycle and hold in more than 95%
of them, and the 126 spare flops (198 on A0) never change. The banks clocked every cycle that change in
less than 5% of them hold 1,849 cells and 5.5 mW of the derivative's 10.5 mW, spares and synchronizers
included. The MAC rows (u_mac, 1.68 mW, 22% changes) and the operand and write-back registers of the top
level (1.13 mW, 12%) change far more often.

The clock network's 8.7 mW is mostly the core_clk tree, 6.0 mW in 219 buffers and 1.6 mW in 381
inverters, with 1.0 mW in the fab_clk tree and 0.02 mW in the six clock gates. Of the combinational 9.1
mW, 5.4 mW is in cells that the layout added, mostly rebuffers. By the registers they reach, 1.0 mW of
these cells serve several units, 1.0 mW the top level, 0.9 mW u_fetch and 0.6 mW each u_mac and u_regs.
Among the synthesized gates, the MAC slot's 1.56 mW is the largest unit.

Not checked: the activity comes from a run without cell delays, so glitch power is left out, and the
macro figures follow the typical-only Liberty. The unit of a synthesized or added gate is where its
output goes, not the module it was written in, so the register-file read select, which feeds the EX1
operand registers, is charged to the top level.

Recovery
--------

The level now carries the power patch (eco/compact/README.rst, doc/plan.rst, "Power recovery"): a clock
gate on each of the fourteen macro ports, enabled by the port's select in this cycle or the previous
one, and one on each of the sixteen FIFO entries, enabled by its write. The recording run
compact-signoff-5 (layout compact-power-layout-5, commit 8b7080e) gives SIGNOFF PASS with 29 checks
passed, 64.358 mW at tt against the goal of 68.0 mW, and +2.169 ns of setup in func mode at ss against
the goal of +0.6 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4, compact-signoff-4 (mW)
     - Power patch, compact-signoff-5 (mW)
     - Change (mW)
     - Expected (mW)
   * - macro ports, instruction write (3)
     - 6.903
     - 0.177
     - -6.726
     - -6.8
   * - macro ports, fetch (3)
     - 6.903
     - 4.269
     - -2.634
     - -2.7
   * - macro ports, data port 0 (4)
     - 6.260
     - 4.800
     - -1.460
     - -1.4
   * - macro ports, data read (4)
     - 6.260
     - 0.804
     - -5.456
     - -5.0
   * - macros, other than clock edges
     - 0.163
     - 0.167
     - +0.004
     -
   * - FIFO entries and pointers (banks of both FIFOs)
     - 2.921
     - 0.186
     - -2.735
     - -2.8
   * - clock network, gates included
     - 8.665
     - 7.341
     - -1.324
     - not estimated
   * - sequential, other banks
     - 7.550
     - 7.578
     - +0.028
     - about +0.1 for the 14 new flops
   * - combinational
     - 9.080
     - 9.036
     - -0.044
     -
   * - fixed macro power of the limits
     - 30.000
     - 30.000
     - 0
     - 0
   * - total, power_mw
     - 84.704
     - 64.358
     - -20.346
     - about -18.2

The macro ports gave 16.3 mW against the plan's 15.9 mW. Each port's clock now pulses in about its select
duty plus one edge for each run of accesses: 2.6% of cycles for an instruction write port, 61.8% for a
fetch port, 76.7% for data port 0 and 12.8% for a data read port, whose reads come in bursts. The FIFO
entries gave 2.7 mW against 2.8 mW, and their gates and pointers now take 0.19 mW. The clock network fell
by 1.3 mW, which the plan had not counted: the 1,056 storage flops' leaf buffers now sit behind the
entries' gates and pulse only when an entry is written. The tree is built of buffers alone, and its mean
insertion delay at ss fell from 3.003 to 2.921 ns while its spread rose from 0.131 to 0.162 ns (below). The 14 previous-select flops take 0.05 mW, and the 36 gates 0.12 mW,
0.10 mW more than release 1.4's six. No further register bank was gated, because the goal was met with 3.6 mW to spare.

Smaller cells on paths with slack above the guard were not tried, since the goal was met without them.
The flow's power recovery after global routing stays off (``RECOVER_POWER`` = 0), as in A0. It could only
work on the 9.0 mW of combinational cells, 5.3 mW of them added by the layout.

Layout
------

The layout judged each idea at global route or on the routed clock report, and the table lists every
layout of the patched netlist. The first global route's overflow is the adjusted-capacity figure of the
router (tools/logs/compact_power.txt), with the congestion report's split by band where it was read.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - First global route (edges, tracks)
     - Router faults
     - Clock report at ss
     - Result
   * - compact-power-layout-1
     - gates moved beside their pins at the tree step, density 0.5, tree from the default cells
     - 598, 860
     - 4
     - FAIL, spread 0.377 ns
     - 64.989 mW and +2.028 ns (power, slack and goals only); buf_1 and buf_2 tree cells slowed by
       their routed wires
   * - compact-power-layout-2
     - density 0.40, tree from buf_4 upward
     - 832, 1900 (603 edges at the data row)
     - 4
     - FAIL, spread 0.271 ns
     - the stream band's logic spread from x 500 to 1,800 um, and its nets overflowed the data row's
       channels
   * - compact-power-trial-d45 and -d50
     - density 0.45 and 0.50
     - 254, 258 and 606, 625
     - 4 (0.45)
     - PASS, spread 0.231 ns (0.45)
     -
   * - compact-power-trial-mix
     - density 0.5, tree with release 1.4's inverters
     - 458, 505
     - 4
     - PASS, spread 0.234 ns
     -
   * - compact-power-trial-e2, -e3, -e5
     - the write ports' gates left where the placer put them (e2, e3) or without driver copies (e5)
     - 571, 584; 808, 852; 261, 265
     - 0, 0, 4
     - not run
     - left where the placer put it, slot 0's write gate stood 965 um from its pin, 0.46 ns late
   * - compact-power-layout-3
     - gates fixed beside their pins before global placement, density 0.45
     - 520, 559
     - 0
     - PASS, spread 0.181 ns
     - compact-power-signoff-2: 28 passed, 65.314 mW; the RTL comparison failed on the FIFO storage
       read as a memory with eight write clocks, fixed by a packed array
   * - compact-power-layout-4
     - packed FIFO storage, density 0.45
     - 1141, 1492 (580 edges at the data row)
     - 0
     - FAIL, spread 0.418 ns
     - routability-driven placement gave the same layout (trial vB)
   * - compact-power-trial-vC, -vD
     - tree with release 1.4's inverters at density 0.45 and 0.5
     - 1205, 2057 and 236, 238
     - 0 and 4
     - FAIL 0.269 ns, PASS 0.230 ns
     -
   * - compact-power-layout-5
     - density 0.5, tree from buf_4 upward, gates fixed before placement
     - 555, 575 (454 in the middle band, 50 at the data row)
     - 0
     - PASS, spread 0.162 ns
     - compact-signoff-5, SIGNOFF PASS

The four router faults in several trials were metal spacing at the same four instruction-macro data pins
on the top edge (x near 276, 975, 1,564 and 1,676 um), next to the ends of the met4 straps over the north
band. They came in all five layouts whose write-port gates were moved into the north band after
placement, in none of the two that left the gates where the placer put them, and in one of the five
that fixed the gates before global placement (trial vD, with release 1.4's inverters in the tree). The
cause at those pins was not found. The signed-off layout has no fault there, but a later change of the
level can meet them again, and the router's report then names them.

The inbound entries, now behind their gates and without their multiplexers, take s_axis_tdata with
+0.163 ns of hold at ff in func mode (s_axis_tdata[37] into u_stream.u_in_fifo.storage_q[167], through
two repair cells), against 0.133 ns in release 1.4. The figure comes from the sign-off run's database,
parasitics and constraints timed again at ff for the paths from the port alone.

The routed core_clk tree reaches its registers at 2.921 ns on average at ss with a spread of 0.162 ns,
and the macro pins at 2.687 to 3.038 ns, within 0.25 ns of that mean (release 1.4: 3.003 ns and 0.131
ns). The core_clk tree has 565 cells and the fab_clk tree 88, all buffers. The sign-off run gives the
worst clock slew as 146.8 ps at tt against the 150 ps limit, with the FIFO entries' gates driving their
own subtrees, and a port skew of 0.157 ns.

East end of the middle band
---------------------------

At placement density 0.5 the middle band's cells fill about 1,600 um of its 2,185 um at about 48%, and
the east end holds 4.8% of its row area in cells (compact-power-layout-5; 6.1% in release 1.4). The
cause is the density target: the placer stops spreading once no bin is above it, so the cells take only
the width their area needs at that density, and the pulls of the south pins, centred on the core, and of
the symmetric macro rows decide where that block sits. There is no region, blockage or padding in the
band. Cells can use the east end: at 0.45 the share there rose to 10.8 to 21.7%, and at 0.40 to 20.8%.
But a lower density also spreads the stream band's logic, so more nets cross the data row, and at 0.40
the data row's channels overflowed by 1,900 tracks. At 0.45 the first global route swung from 254 to
1,141 overflowing edges and the clock spread from 0.181 to 0.418 ns between layouts that differed only
in the place of 14 gates or in the packing of the FIFO array. The level therefore keeps A0's 0.5, at
which the layout routes clean and passes every check. Counted the same way from the congestion report, the middle
band's overflow at the first global route is 454 against 287 in release 1.4's final layout.

Not checked or still open
-------------------------

- The macro power rests on the typical-only Liberty and is an estimate, like every SRAM figure.
- The activity comes from a run without cell delays, so glitch power, including any glitch on the
  gates' enables, is left out.
- No gate was added to the banks that hold in most cycles (decoder, parser, fetch, spares), so their
  2.3 mW stays.
- The east end of the middle band stays nearly empty at density 0.5; a region for the stream band's
  logic, which might let the middle band spread alone, was not tried.
- The cause of the router's faults at four top-edge data pins of the instruction macros, seen in six
  trial layouts, was not found; the signed-off layout has none.

Compact derivative with the power patch, compact-signoff-5
-----------------------------------------------------------

Produced by ``checks/power_breakdown.py`` on compact-signoff-5:

Power of sign-off run maizuru_dsp_compact (build/signoff/maizuru_dsp_compact), from power/instances.tsv and activity/activity.tcl.

.. table:: Macro power by port. Clock power is the Liberty energy per edge times the clock pin's edges, select duty the time its csb is low.

   ======================  =============  ============  ========  ============  ========  =========  ==========
   Macro                     Ports 0 / 1  Clock 0 (mW)  Select 0  Clock 1 (mW)  Select 1  Rest (mW)  Total (mW)
   ======================  =============  ============  ========  ============  ========  =========  ==========
   u_dmem.u_lane0.u_macro  port 0 / read         1.200     76.3%         0.201     12.9%      0.014       1.415
   u_dmem.u_lane1.u_macro  port 0 / read         1.200     76.3%         0.201     12.9%      0.014       1.415
   u_dmem.u_lane2.u_macro  port 0 / read         1.200     76.3%         0.201     12.9%      0.013       1.415
   u_dmem.u_lane3.u_macro  port 0 / read         1.200     76.3%         0.201     12.9%      0.013       1.414
   u_imem.u_slot0.u_macro  write / fetch         0.059      1.3%         1.423     61.4%      0.040       1.521
   u_imem.u_slot1.u_macro  write / fetch         0.059      1.3%         1.423     61.4%      0.035       1.516
   u_imem.u_slot2.u_macro  write / fetch         0.059      1.3%         1.423     61.4%      0.039       1.521
   all macros                                                                                            10.217
   ======================  =============  ============  ========  ============  ========  =========  ==========

.. table:: Clock network: every instance that drives a net reaching a clock pin through buffers, inverters, delay cells and clock gates only.

   ========  ===========  =====  ==========
   Clock            Kind  Cells  Power (mW)
   ========  ===========  =====  ==========
   core_clk      buffers    565       6.587
   fab_clk       buffers     88       0.635
   core_clk  clock gates     28       0.107
   fab_clk   clock gates      8       0.012
   all                      689       7.341
   ========  ===========  =====  ==========

By cell type alone, 789 clock-type cells off the clock nets (0.094 mW) would count, and 651 other cells on them (7.214 mW) would not.

.. table:: Flops and latches by bank. Clocked is the share of cycles of its own clock in which a cell's clock pin pulses, Q changes the share in which Q toggles (D differed from Q), both averaged over the bank.

   =================================  =================  =====  ==========  =======  =========  =============
   Bank                                           Clock  Cells  Power (mW)  Clocked  Q changes  Clocked, held
   =================================  =================  =====  ==========  =======  =========  =============
   u_mac                                       core_clk    391       1.657   100.0%     22.10%          77.9%
   top level                                   core_clk    293       1.131   100.0%     11.92%          88.1%
   u_decode                                    core_clk    183       0.635   100.0%      3.78%          96.2%
   u_stream.u_parser                           core_clk    151       0.517   100.0%      2.94%          97.1%
   u_seq                                       core_clk    130       0.500   100.0%     12.79%          87.2%
   spares                             core_clk, fab_clk    126       0.402   100.0%      0.00%         100.0%
   u_dmem                                      core_clk    102       0.385   100.0%      9.15%          90.9%
   u_fetch                                     core_clk     96       0.353   100.0%      2.70%          97.3%
   u_imem                                      core_clk     79       0.263   100.0%      0.43%          99.6%
   u_stream.u_packer                           core_clk     74       0.254   100.0%      2.97%          97.0%
   u_regs.g_thread[5]                          core_clk    480       0.172    10.0%      0.49%           9.5%
   u_regs.g_thread[4]                          core_clk    480       0.172     9.9%      0.49%           9.4%
   u_regs.g_thread[3]                          core_clk    480       0.171     9.8%      0.48%           9.4%
   u_regs.g_thread[2]                          core_clk    480       0.170     9.8%      0.48%           9.3%
   u_regs.g_thread[1]                          core_clk    480       0.169     9.7%      0.48%           9.2%
   u_regs.g_thread[0]                          core_clk    480       0.167     9.6%      0.47%           9.2%
   u_stream                                     fab_clk     78       0.167   100.0%      5.03%          95.0%
   u_lsu                                       core_clk     31       0.108   100.0%      4.73%          95.3%
   u_stream.u_out_fifo                core_clk, fab_clk    552       0.099     3.9%      0.53%           3.3%
   u_stream.u_in_fifo                 core_clk, fab_clk    536       0.087     5.2%      1.14%           4.1%
   u_alu                                       core_clk      9       0.037   100.0%     21.44%          78.6%
   u_stream.u_in_fifo.u_wr_ptr_sync            core_clk      8       0.027   100.0%      2.74%          97.3%
   u_stream.u_out_fifo.u_rd_ptr_sync           core_clk      8       0.027   100.0%      2.00%          98.0%
   u_stream.u_in_fifo.u_rd_ptr_sync             fab_clk      8       0.017   100.0%      4.56%          95.4%
   u_stream.u_out_fifo.u_wr_ptr_sync            fab_clk      8       0.016   100.0%      3.33%          96.7%
   u_imem.u_slot0                              core_clk      2       0.007   100.0%      1.72%          98.3%
   u_imem.u_slot1                              core_clk      2       0.007   100.0%      1.72%          98.3%
   u_imem.u_slot2                              core_clk      2       0.007   100.0%      1.72%          98.3%
   u_dmem.u_lane0                              core_clk      2       0.007   100.0%      0.43%          99.6%
   u_dmem.u_lane2                              core_clk      2       0.007   100.0%      0.43%          99.6%
   u_dmem.u_lane3                              core_clk      2       0.007   100.0%      0.43%          99.6%
   u_dmem.u_lane1                              core_clk      2       0.007   100.0%      0.43%          99.6%
   u_stream.u_fab_reset_sync                   core_clk      2       0.007   100.0%      0.01%         100.0%
   u_stream.u_core_ready_sync                   fab_clk      2       0.004   100.0%      0.01%         100.0%
   scan lockup latches                         core_clk      1       0.002   100.0%      0.00%         100.0%
   all banks                                              5762       7.764
   =================================  =================  =====  ==========  =======  =========  =============

.. table:: Combinational power by unit. Synthesized gates go to the unit whose registers their output reaches.

   ===============================================  =====  ==========
   Unit                                             Cells  Power (mW)
   ===============================================  =====  ==========
   repair, buffer and scan cells (no unit in name)   7112       5.262
   u_mac                                             2993       1.576
   top level                                         3805       0.644
   several units                                     1702       0.536
   u_regs                                            7219       0.509
   u_fetch                                            200       0.219
   u_stream                                          1354       0.125
   u_seq                                              415       0.049
   u_dmem                                             212       0.044
   u_lsu                                              209       0.025
   u_imem                                             154       0.021
   u_alu                                               52       0.016
   u_decode                                           246       0.011
   output ports                                         1       0.000
   spares                                             603       0.000
   all                                              26277       9.036
   ===============================================  =====  ==========

.. table:: The repair, buffer and scan cells of the row above, by the unit whose registers their output reaches.

   ===========================  =====  ==========
   Unit                         Cells  Power (mW)
   ===========================  =====  ==========
   several units                 1080       1.147
   top level                     1239       0.857
   u_fetch                        156       0.847
   u_regs                        1849       0.698
   u_mac                          436       0.680
   u_dmem                         417       0.428
   u_stream                      1111       0.362
   u_imem                         381       0.152
   output ports                   152       0.023
   u_lsu                           96       0.022
   u_seq                           40       0.018
   spares                          67       0.013
   u_decode                        60       0.011
   u_alu                           20       0.004
   no register or port reached      8       0.000
   ===========================  =====  ==========

.. table:: Totals against report.json (its macro figure less the fixed power of maizuru_dsp_compact.limits.toml).

   =========================  ==========  ================
   Group                      Table (mW)  report.json (mW)
   =========================  ==========  ================
   macros                         10.217            10.217
   clock network                   7.341             7.341
   sequential                      7.764             7.764
   combinational                   9.036             9.036
   fills, taps and diodes          0.000
   table sum                      34.358
   fixed macro power              30.000
   table sum and fixed power      64.358            64.358
   =========================  ==========  ================

The table sum and the fixed macro power match power_mw within 0.1 mW (-0.0000 mW).
