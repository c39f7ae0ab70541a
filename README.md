# Maizuru-DSP

Maizuru-DSP is the interleaved VLIW DSP core of a narrowband industrial modem, implemented in sky130hd for
83.3 MHz. Six hardware threads share one pipeline in strict rotation, and each cycle one three-slot
packet issues for the next thread: a MAC slot (Zmmul and the P-extension draft's packed 16-bit
multiply-accumulates, two saturating 16x16 MACs an operation), an ALU/branch slot (RV32I) and a
load/store slot. Three 512x32 SRAMs hold 512 packets and four 1024x8 SRAMs hold 4 KB of data. A stream
engine on a 50 MHz fabric clock loads programs and data, controls threads, answers reads and carries
thread messages out, through two 64-bit AXI4-Stream ports and asynchronous FIFOs. The block is
implemented flat as the level `maizuru_dsp` (revision A0). Revision A1 (`maizuru_dsp_a1`) adds a fairness
rule on data-memory port 0 and per-thread replay flags as a metal-only change built from A0's spare
cells (runs/maizuru_dsp_a1_routed.png). The 100 MHz grade (`maizuru_dsp_100mhz`) is A1's function
synthesized and laid out again for a 10.0 ns core clock at A0's outline, macros and pins
(runs/maizuru_dsp_100mhz_routed.png).

![Routed layout](runs/maizuru_dsp_routed.png)

## Release 1.3

Release 1.3 is commit 482ebfe. It corrects the testbench at every ratio of the two clocks and signs off
the 100 MHz grade. `make release` on a clean checkout of that commit rebuilt all three levels from the
committed files and gave `SIGNOFF PASS maizuru_dsp: 30 passed` (run signoff-10),
`SIGNOFF PASS maizuru_dsp_a1: 31 passed` (run signoff-a1-6) and `SIGNOFF PASS maizuru_dsp_100mhz: 30
passed` (run g100-signoff-5) under the release bars, with 19 of 19 of the project's own steps passing.
`make handoff` in the same clone built and checked the views of all three levels (run handoff-4). All
three designs are signed off (runs/release_1_3.rst). A0's and A1's figures are release 1.2's to the last
digit, and the netlists and final DEF files of all three levels are equal byte for byte to release 1.2's.
Later commits change documents and run records only.

The control run's offset section now predicts each thread-control command's cycle from the beats'
transfer edges and the parser rules that the interface specification states in its section "Inbound
timing", and moves every thread at ten offsets, so that every position against the thread's fetch cycles
is reached at any clock ratio. It passes on the patched RTL at nineteen core periods from 8.0 to 14.0 ns
(`make offset-sweep`, runs/offset_sweep.rst), and `make offset-cases` shows it failing on each bad input
(runs/speed_grade.rst, section "Testbench at every clock ratio"). At 12.0 ns A0 and A1 keep release
1.2's verdicts, coverage and mutant figures with the corrected bench.

## Release 1.2

Release 1.2 is commit a1fad6e. It adds the 100 MHz grade. `make release` on a clean checkout of that
commit rebuilt all three levels from the committed files and gave `SIGNOFF PASS maizuru_dsp: 30 passed`
(run signoff-9) and `SIGNOFF PASS maizuru_dsp_a1: 31 passed` (run signoff-a1-5) with release 1.1's
figures, and `SIGNOFF FAIL maizuru_dsp_100mhz: 26 passed; failed: bench, coverage, mutants, gatesim`
(run g100-signoff-3) under the release bars. Of the project's own steps 18 of 19 passed, the one failure
being that sign-off. `make handoff` in the same clone built and checked the views of all three levels
(run handoff-3, runs/release_1_2.rst).

A0 and A1 stay signed off. The grade is not signed off: every check of its layout, timing, power and
equivalence passes at 10.0 ns (setup +0.494 ns, hold +0.102 ns), and its four failures all come from the
locked testbench's control run, which misjudged the squash count at the 2:1 clock ratio. They stood in
tb/pending with that reason (runs/speed_grade.rst) until release 1.3 corrected the testbench.

## Release 1.1

Release 1.1 is commit ca394d8. `make release` on a clean checkout of that commit rebuilt both revisions
from the committed files and gave `SIGNOFF PASS maizuru_dsp: 30 passed` (run signoff-8) and
`SIGNOFF PASS maizuru_dsp_a1: 31 passed` (run signoff-a1-4) with the sign-off command's release bars, the
record check passing at both levels, and every one of the project's own checks passing: 12 of 12 steps.
`make handoff` in the same clone then built and checked the views of both revisions (run handoff-2,
runs/release_1_1.rst). Both designs are signed off.

Release 1.1 keeps the design, constraints and layout scripts of release 1.0 (commit 94d5322, runs
signoff-6 and signoff-a1-2, runs/release_1_0.rst), and both releases gave the same figures to the last
digit. It corrects the hand-off views. The constraints are now plain SDC with one file for each mode and
corner, the netlist keeps the antenna diodes that the SPEF names, and each timing model is checked
against the flat block (runs/handoff_views.rst).

## Targets and results

Figures come from run signoff-5 for A0 (the sign-off command on the layout of route-t6-5, scripts of
commit c0521bd), signoff-a1-1 for A1 (the A1 change of run eco-a1-1 on that layout, scripts of commit
9e979e1) and g100-signoff-2 for the grade (the recording run on the layout g100-layout-3 of commit
ee7ae8d), unless another run is named. The grade's coverage and mutant figures come from its recording run
g100-signoff-4 with the corrected testbench (commit 482ebfe, same layout). The release runs signoff-6 and signoff-a1-2 on commit 94d5322, the
rebuild on a replaced machine (signoff-7 and signoff-a1-3, runs/rebuild_1_0.rst), the release runs
signoff-8 and signoff-a1-4 on commit ca394d8 and signoff-9 and signoff-a1-5 on commit a1fad6e gave the
same A0 and A1 figures to the last digit, and g100-signoff-3 gave the grade's. The run table is runs/runs.csv. Figures that rest on the SRAMs' typical-only Liberty
(macro timing, power, IR drop) are estimates.

| Target | Specification | A0 | A1 | 100 MHz grade | Run |
|---|---|---|---|---|---|
| core_clk setup at ss, 1.60 V, 100 C | 12.0 ns, 0.36 ns uncertainty, 5% OCV | +2.131 ns (func), +3.470 ns (shift) | +0.547 ns (func), +3.470 ns (shift) | +0.494 ns at 10.0 ns (func), +2.896 ns (shift) | signoff-5, signoff-a1-1, g100-signoff-2 |
| hold at ff, 1.95 V, -40 C | 0.05 ns uncertainty, repaired in both modes | +0.073 ns (func), +0.073 ns (shift) | +0.073 ns (func), +0.073 ns (shift) | +0.102 ns (func), +0.102 ns (shift) | signoff-5, signoff-a1-1, g100-signoff-2 |
| fab_clk and crossings | 20.0 ns, asynchronous, 0.6 ns uncertainty | met; 7 of 7 crossing items | met; 7 of 7 | met; 7 of 7 | signoff-5, signoff-a1-1, g100-signoff-2 |
| port budgets | stream 8.0 ns in and out, events and resets 5.4 ns | met (sdc, constrained, slack) | met | met; events and core_rst_n have 4.24 ns inside and use at most 2.5 | signoff-5, signoff-a1-1, g100-signoff-2 |
| utilization at start | 45% | 45.01% | same cells | 45.06% | place-t6-5, g100-layout-3 |
| outline (goal die area at most 4,330,000 um2) | rectangle 1.25:1, long side south | die 2323.46 x 1863.20 um, 4,329,070.7 um2; core 2303.22 x 1841.44 um | unchanged (frozen) | A0's outline, macros, macro positions and pins | signoff-5, signoff-a1-1, g100-signoff-2 |
| layers | signals met1-met4, grid met4-met5 | no net above met4 | no net above met4 | no net above met4 | signoff-5, signoff-a1-1, g100-signoff-2 |
| static IR drop | at most 3% per rail | 0.343% (6.17 mV), estimate | 0.343% (6.17 mV), estimate | 0.407% (7.33 mV), estimate | signoff-5, signoff-a1-1, g100-signoff-2 |
| scan | four balanced chains | 1,453, 1,453, 1,453, 1,452 flops; shift simulation passes | same chains; shift simulation passes | 1,453, 1,453, 1,453, 1,452 flops; shift simulation passes | signoff-5, eco-a1-1, g100-layout-3 |
| spares | at most 200 um apart, about 2% of cell area, enough for A1 | 97 groups, 194.6 um widest spacing, 2.06% of cell area, every A1 cell mapped within 99 um | 55 spares and one tie-high output used, 594 spare cells left | ordinary mix: 95 groups, 1.93% of cell area, 195.2 um widest spacing | route-t6-5, eco-a1-1, g100-layout-3 |
| revision A1 | metal only from spares, equal to the patched RTL | | equivalent; XOR through li1 empty on 33 layers; frozen placement, base layers, clock trees, pins and outline | A1's function synthesized; routed netlist equivalent to the patched RTL | eco-a1-1, signoff-a1-1, g100-layout-3, g100-signoff-2 |
| throughput | one packet and two MACs a cycle; one inbound word a cycle | 2.0 MACs a cycle; 1.0 word a cycle | 2.0; 1.0 | 2.0; 1.0 at 10.0 ns, the port's own rate | signoff-5, signoff-a1-1, g100-signoff-2 |
| size: cells of the synthesized netlist without the seven SRAM macros, as the sign-off command counts them (the synthesis script's own count adds the macros) | planned 26,150 cells (customer's estimate about 37,000), ceiling 52,300 | 25,939 cells at 6 threads (25,946 with the macros) | 26,065 cells from A1's own synthesis (26,072); layout as A0 with spares | 26,437 cells from its synthesis for 10.0 ns (26,444) | signoff-5, signoff-a1-1, g100-signoff-2 |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | 0 markers, clean, 0 | 0 markers, clean, 0 | signoff-5, signoff-a1-1, g100-signoff-2 |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; 93.3%, 100% of control | 100%, 100%; 93.3%, 100% of control | 100%, 100%; 93.3%, 100% of control at 10.0 ns | signoff-5, signoff-a1-1, g100-signoff-4 |
| clock insertion at ss | the grade's aim: below A0's 3.4 ns | 3.123 ns mean at the registers, 0.220 ns spread | as A0 | 3.486 ns mean, 0.238 ns spread, clock buffers alone; aim missed | clock-report of signoff-8, g100-layout-3 |
| clock skew | registers at ports within 2% of the period or 300 ps | 0.229 ns port skew, 0.288 ns clock skew | 0.229 ns port skew, 0.288 ns clock skew | 0.235 ns port skew, 0.352 ns clock skew | signoff-5, signoff-a1-1, g100-signoff-2 |
| power at tt, workload | | 85.2 mW, of which 56.5 mW in the SRAMs, estimate | 85.2 mW, estimate | 100.7 mW, estimate (macros at 7.2 and 3.6 mW) | signoff-5, signoff-a1-1, g100-signoff-2 |

Size. The customer's text estimated about 37,000 cells. The first synthesis gave 26,152 at six threads,
the largest accepted count, because the plan's unit estimates assumed a larger register file, stream
engine and decoders than the RTL needs (doc/plan.rst, Size). The planned size was corrected to 26,150
cells, and the locked cells limit of 52,300 is twice that. No logic was added or cut for the size. The
netlist now signed off has 25,939 cells by the sign-off count, about 200 fewer than the first
synthesis, because synthesis keeps the nets that A1 cuts whole.

## Status

Closed:

- A0 at the frozen outline: SIGNOFF PASS with the die-area goal (4,329,070.7 against 4,330,000 um2). The
  project's own scan shift, four-state reset check, placed-design check, spare report and clock report
  pass (runs/signoff_third.rst).
- Spare groups sized for A1: 97 groups at 2.06% of cell area, at most 194.6 um apart, with the A1 logic
  mapped onto spares within 99 um of the nets that it joins (runs/spares_second.rst, doc/plan.rst).
- Hold repaired by the flow in both modes, through repair constraints that leave the scan ports free
  (runs/hold_both_modes.rst).
- Layout stages keyed on the content of their own inputs, so a run restarts from the stage that changed.
- Size: cells by unit against the plan (doc/plan.rst, runs/synth_units.rst).
- Revision A1 as a metal-only change from A0's spares: proved equal to the patched RTL, XOR through li1
  empty, frozen placement, base layers, clock trees, pins and outline, and SIGNOFF PASS with the A1 limits
  (runs/eco_a1.rst).
- Hand-off views of both revisions (`make handoff`). The constraints are plain SDC, one file for each
  mode and corner, that needs none of the sign-off command's procedures, and every endpoint slack is
  checked against the project's constraints with the measured arrivals. Each corner's timing model is
  checked against the flat block with its parasitics: at most 3.2 ps optimistic and 45 ps pessimistic
  at any port (runs handoff-1 and handoff-2, runs/handoff_views.rst).
- The testbench at four and five threads (`make bench-threads`, in CI).
- Release 1.0: `make release` on a clean checkout of 94d5322, both levels SIGNOFF PASS under the release
  bars, every own check passing.
- Release 1.1: the same on ca394d8, with the corrected hand-off views built and checked.
- The 100 MHz grade: SIGNOFF PASS at 10.0 ns with the corrected testbench, setup +0.494 ns and hold
  +0.102 ns, 100% line and branch coverage, 93.3% of all mutants and 100% of the control mutants (runs
  g100-signoff-4 and g100-signoff-5). Its ingest run gives 1.0 word a cycle at the port's own rate. The
  project's own scan shift, four-state reset check, placed-design check, spare report, clock report and
  equivalence pass. A0 and A1 stay byte for byte as in release 1.1 (runs/speed_grade.rst).
- The grade's hand-off views, with the checks that A0's and A1's get (run handoff-3).
- Release 1.2: `make release` and `make handoff` on a clean checkout of a1fad6e, A0 and A1 SIGNOFF PASS
  under the release bars with their own checks passing, the grade as above (runs/release_1_2.rst).
- The 45 ps model pessimism at m_axis_tready, traced to one cell arc of the model writer
  (runs/handoff_views.rst).
- The testbench at every ratio of the two clocks: the control run's command cycles predicted from the
  transfer edges and the rules of "Inbound timing", every thread moved at ten offsets, the sweep of
  nineteen core periods and the bad cases of the check (`make offset-sweep`, `make offset-cases`, in CI).
- Release 1.3: `make release` and `make handoff` on a clean checkout of 482ebfe, all three levels SIGNOFF
  PASS under the release bars with every own step passing (runs/release_1_3.rst).

Open:

- The grade's core_clk tree, of clock buffers alone as planned, reaches the registers at 3.486 ns on
  average at the slow corner, 0.09 ns over the aim of staying below A0's 3.4 ns (runs/speed_grade.rst,
  tb/pending under g100-clock-insertion).
- The SRAM timing, power and IR figures stay estimates, because the macros have typical views only.
- THREADS = 4 runs skip three set-ups that need a fifth thread or an idle slot (tb/README.rst).
- The control run allows one latency of 0 or 1 cycle for every thread-control command of a run, so a
  design that delays every command by exactly one cycle passes it (tb/README.rst, known misses). At a
  core period of 10.0 ns the outbound run's three core phases repeat one phase, and the fabric resets'
  ten offsets meet one core phase (tb/README.rst, section "Clock ratios").

Design review: doc/design_review.rst. Specification: doc/interface.rst. Plan: doc/plan.rst. Integration:
doc/integration.rst. Revision A1: eco/a1/README.rst. Speed grade: runs/speed_grade.rst. Run table:
runs/runs.csv.

## Using the repository

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the testbench, coverage
and mutants through the sign-off command, the grade's testbench at 10.0 ns, the control run at nineteen
core periods with the bad cases of its offset check, the testbench at four and five threads with its bad
cases,
synthesis and placement, equivalence of the synthesized and placed netlists with the RTL, the early
sign-off on the placed DEF, the placed-design check with the spare report and its A1 mapping, and the
project's own checks on their bad inputs. It takes about twelve minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis at THREADS = 6 into build/synth |
| `make pnr` | floorplan through detailed placement, placed DEF and the placed-design check |
| `make pnr-gds` | clock trees, repair, routing, antennas, fill and GDS |
| `make signoff` | every level: A0 from synthesis to GDS, the sign-off command and the project's own checks, then the A1 change on A0's routed database, its sign-off, equivalence, XOR, scan shift and four-state check, then the 100 MHz grade from its own synthesis to GDS, its sign-off and own checks |
| `make release` | `make signoff` with the release bars of the sign-off command |
| `make handoff` | the hand-off views of A0, A1 and the grade in build/handoff/a0, a1 and 100mhz |
| `make g100-bench` | the grade's testbench at 10.0 ns on the patched RTL |
| `make g100-layout` | the grade from synthesis for 10.0 ns to GDS in build/100mhz |
| `make bench-threads` | the testbench at THREADS = 4 and 5 |
| `make offset-sweep` | the control run on the patched RTL at core periods from 8.0 to 14.0 ns, with its table in build/offsets/sweep.rst |
| `make offset-cases` | the bad cases of the control run's offset check |
| `make a1-gds` | the A1 change on A0's routed database, to GDS |
| `make unit-counts` | cells by unit with the units kept apart in synthesis |
| `make model` | the Murphi models of the stream protocol and the pipeline (outside CI; needs rumur) |

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts, OpenROAD,
KLayout, Verilator and the sky130A kit with its SRAM macros, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which gives their versions and the step
each one runs. `build/` holds every result and may be a link to a cache folder; `make` rebuilds all of it
from the committed files.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, SRAM simulation models, Murphi models |
| `constraints/` | one SDC a mode (func, shift), the grade's func SDC, and what the flow's repair constraints add to func |
| `flow/` | layout settings and scripts: floorplan, macros, pins, grid, scan, spares, tree, routing |
| `eco/a1/` | revision A1: RTL patch, its parts and spare mapping, the netlist edits of the metal change |
| `checks/`, `tests/cases/` | the project's own checks and the bad inputs they are seen to fail on |
| `signoff/` | sign-off configuration of each level, the specification's limits |
| `tb/pending` | open items, with their reasons |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
