# Maizuru-DSP

Maizuru-DSP is the interleaved VLIW DSP core of a narrowband industrial modem, implemented in sky130hd for
83.3 MHz. Six hardware threads share one pipeline in strict rotation, and each cycle one three-slot
packet issues for the next thread: a MAC slot (Zmmul and the P-extension draft's packed 16-bit
multiply-accumulates, two saturating 16x16 MACs an operation), an ALU/branch slot (RV32I) and a
load/store slot. Three 512x32 SRAMs hold 512 packets and four 1024x8 SRAMs hold 4 KB of data. A stream
engine on a 50 MHz fabric clock loads programs and data, controls threads, answers reads and carries
thread messages out, through two 64-bit AXI4-Stream ports and asynchronous FIFOs.

The block is implemented flat at five levels:

| Level | What it is | Picture |
|---|---|---|
| `maizuru_dsp` | revision A0 | runs/maizuru_dsp_routed.png |
| `maizuru_dsp_a1` | revision A1, a fairness rule on data-memory port 0 and per-thread replay flags, as a metal-only change built from A0's spare cells | runs/maizuru_dsp_a1_routed.png |
| `maizuru_dsp_100mhz` | A1's function synthesized and laid out again for a 10.0 ns core clock at A0's outline, macros and pins | runs/maizuru_dsp_100mhz_routed.png |
| `maizuru_dsp_compact` | A1's function with clock gates on its macro ports and FIFO entries, synthesized and laid out again at 12.0 ns in a 1.5:1 outline at 60% utilization, with a die about 25% smaller than A0's and 23% less workload power | runs/maizuru_dsp_compact_routed.png |
| `maizuru_dsp_five_macro` | the compact derivative's function with the data memory in two 512x32 banks, laid out again at 60% utilization, with a die 13% smaller than the compact derivative's and 62.0 mW of workload power | runs/maizuru_dsp_five_macro_routed.png |

![Routed layout](runs/maizuru_dsp_routed.png)

## Targets and results

A0's figures come from run signoff-17 (the layout of route-t6-7), A1's from signoff-a1-14 (the change of
eco-a1-3 on that layout), the grade's from g100-signoff-11 (layout g100-layout-5), the compact
derivative's from compact-signoff-12 (layout compact-halo-layout-5) and the five-macro derivative's from
five-macro-signoff-8 (layout five-macro-layout-6), all on the scripts of commit b0ab4da, unless another run
is named (runs/port_buffers.rst). These are the first layouts with a buffer fixed beside each input pin.
The run table is runs/runs.csv. Figures that rest on the SRAMs' typical-only Liberty (macro timing, power, IR
drop) are estimates.

| Target | Specification | A0 | A1 | 100 MHz grade | Compact derivative | Five-macro derivative | Run |
|---|---|---|---|---|---|---|---|
| core_clk setup at ss, 1.60 V, 100 C | 12.0 ns, 0.36 ns uncertainty, 5% OCV (derivatives: at least +0.6 ns in func) | +2.014 ns (func), +4.562 ns (shift) | +0.835 ns (func), +4.561 ns (shift) | +0.519 ns at 10.0 ns (func), +4.008 ns (shift) | +1.986 ns (func), +3.029 ns (shift) | +1.844 ns (func), +4.232 ns (shift) | signoff-17, signoff-a1-14, g100-signoff-11, compact-signoff-12, five-macro-signoff-8 |
| hold at ff, 1.95 V, -40 C | 0.05 ns uncertainty, repaired in both modes | +0.091 ns (func), +0.091 ns (shift) | +0.091 ns, +0.091 ns | +0.113 ns, +0.113 ns | +0.098 ns, +0.098 ns | +0.128 ns, +0.128 ns | as above |
| fab_clk and crossings | 20.0 ns, asynchronous, 0.6 ns uncertainty | met; 7 of 7 crossing items | met; 7 of 7 | met; 7 of 7 | met; 7 of 7 | met; 7 of 7 | as above |
| port budgets | stream 8.0 ns in and out, events and resets 5.4 ns | met | met | met | met | met | as above |
| utilization at start | 45% (derivatives 60%) | 45.01% | same cells | 45.08% | 59.67% with the outline of 59.95% kept | 59.99% | route-t6-7, g100-layout-5, compact-halo-layout-5, five-macro-layout-6 |
| outline | 1.25:1, long side south, die at most 4,330,000 um2 (compact 1.5:1, at most 3,270,000 um2; five-macro at most 2,850,000 um2) | die 2323.46 x 1863.20 um, 4,329,070.7 um2 | unchanged (frozen) | A0's outline, macros and pins | die 2205.24 x 1479.68 um, 3,263,049.5 um2; core 1.499:1 | die 2205.24 x 1286.56 um, 2,837,173.6 um2 against at most 2,850,000; core 1.7275:1 | as for setup |
| pins | both stream ports on the south edge in the hub's order from the south-west corner | 150 south pins at 15.18 um over 2,261.82 um of the core's 2,303.22 um; 19 west pins at 13.6 um; every input but the clocks drives one buf_4 within 13.1 um of its pin | A0's pins and port buffers | A0's pins; port buffers within 13.6 um | 14.26 um over 2,124.74 um; port buffers within 13.6 um | 5.06 um from x = 12 um over 753.94 um; port buffers within 13.6 um | placed check of route-t6-7, g100-layout-5, compact-halo-layout-5, five-macro-layout-6 |
| layers | signals met1-met4, grid met4-met5 | no net above met4 | no net above met4 | no net above met4 | no net above met4 | no net above met4 | as for setup |
| static IR drop | at most 3% per rail | 0.344% (6.18 mV), estimate | 0.344%, estimate | 0.408% (7.34 mV), estimate | 0.271% (4.87 mV), estimate | 0.270% (4.85 mV), estimate | as for setup |
| scan | four balanced chains | 1,453, 1,453, 1,453, 1,452 flops; shift simulation passes | same chains; passes | 1,453, 1,453, 1,453, 1,452; passes | 1,441, 1,440, 1,440, 1,440; passes | 1,438, 1,438, 1,438, 1,437; passes | route-t6-7, eco-a1-3, g100-layout-5, compact-halo-layout-5, five-macro-layout-6 |
| spares | at most 200 um apart, about 2% of cell area | 97 groups, 196.0 um, 2.09%, every A1 cell mapped within 101 um | 55 spares and one tie-high output used | 95 groups, 194.8 um, 1.91% | 63 larger groups, 184.5 um, 2.07% | 58 groups, 183.3 um, 1.92% | as for scan |
| revision A1 | metal only from spares, equal to the patched RTL | | equivalent; XOR through li1 empty; frozen placement, base layers, trees, pins and outline | A1's function synthesized; routed netlist equivalent to the patched RTL | A1's function with the power patch; routed netlist equivalent to that RTL | the compact derivative's function with the banked data memory; routed netlist equivalent to that RTL | eco-a1-3, signoff-a1-14, g100-signoff-11, compact-signoff-12, five-macro-signoff-8 |
| throughput | one packet and two MACs a cycle; one inbound word a cycle | 2.0 MACs a cycle; 1.0 word a cycle | 2.0; 1.0 | 2.0; 1.0 at the port's own rate | 2.0; 1.0 | 2.0; 1.0 | as for setup |
| size (cells of the synthesized netlist without the SRAM macros, as the sign-off command counts them; the synthesis script's own count adds the macros) | planned 26,150 cells, ceiling 52,300 | 25,935 (25,942) | 26,064 from A1's own synthesis (26,071); layout as A0 with spares | 26,518 for 10.0 ns (26,525) | 24,803 (24,810), the FIFO entries without their hold multiplexers | 25,123 (25,128) | as for setup |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 | the same | the same | the same | the same | as for setup |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; 93.3%, 100% of control | the same | 100%, 100%; 93.3%, 95% of control | 100%, 100%; 93.3%, 95% of control | 100% lines, 99.66% branches; 93.3%, 95% of control | as for setup; with the port scenario bench every level catches 100% of control (runs/port_faults.rst) |
| clock insertion at ss | the grade's aim: below A0's 3.4 ns | 2.910 ns mean at the registers, 0.224 ns spread | as A0 | 3.460 ns, 0.181 ns spread; aim missed | 3.419 ns, 0.220 ns spread | 3.118 ns, 0.167 ns spread | clock report of signoff-17, g100-signoff-11, compact-signoff-12, five-macro-signoff-8 |
| clock skew | registers at ports within 2% of the period or 300 ps | 0.062 ns port skew, 0.333 ns clock skew | 0.061 ns, 0.327 ns | 0.125 ns, 0.361 ns | 0.151 ns, 0.289 ns | 0.047 ns, 0.213 ns | as for setup |
| power at tt, workload | compact at most 68.0 mW, five-macro at most 63.0 mW | 84.8 mW, estimate | 84.8 mW, estimate | 101.2 mW, estimate | 65.1 mW, estimate | 62.0 mW against at most 63.0 mW, estimate | as for setup |

Size. The customer's text estimated about 37,000 cells. The first synthesis gave 26,152 at six threads,
the largest accepted count, because the plan's unit estimates assumed a larger register file, stream
engine and decoders than the RTL needs (doc/plan.rst, Size). The planned size was corrected to 26,150
cells, and the locked cells limit of 52,300 is twice that. No logic was added or cut for the size.

## Status

Every input other than the two clocks now drives one buffer, fixed beside its pin, at every level, and
all five levels are laid out again and signed off (runs/port_buffers.rst). With the first cell of an
input up to 600 um from its pin, the compact derivative's hand-off timing model had given the hold slack
of `s_axis_tdata[4]` 12.9 ps more than the flat block at the slow corner; now every level's models come
within 6.2 ps of the flat block on the optimistic side at every corner, and `make handoff` (handoff-10)
builds and checks the views of all five levels. The grade's core_clk tree reaches the registers at
3.460 ns on average at the slow corner, under release 1.6's 3.486 ns. The five recording runs
signoff-17, signoff-a1-14, g100-signoff-11, compact-signoff-12 and five-macro-signoff-8 give SIGNOFF PASS
with the derivatives' goals (65.133 mW and 61.965 mW of workload power, setup +1.986 ns and +1.844 ns).
A1 has +0.835 ns of setup slack on the port-0 path with A0's 3.3 ns repair margin (eco/a1/README.rst).
Every ECO script and metal patch is still used by the new layouts, so none was moved out of the build.
Release 1.8 (commit 186c547) signs off all five levels with the port buffers: `make release` on a clean
checkout gave SIGNOFF PASS at each of them under the release bars with 36 of 36 steps passing, from files
equal byte for byte to the recording runs' (runs/release_1_8.rst).

Closed:

- The compact derivative's hand-off model: the model check, which failed at the slow corner on release
  1.7's layout (`s_axis_tdata[4]` hold 12.9 ps optimistic, handoff-8), passes at every corner of every
  level (handoff-10). The placed check's `port_buffers` fails on release 1.7's A0 layout and on a copy
  with one buffer moved ten rows (in CI), and passes at every level.
- The grade's clock insertion back under release 1.6's figure: 3.460 ns; its clock report fails when the
  mean exceeds the figure of tb/pending's row, which it does on g100-signoff-9's layout (3.632 ns), and a
  bad case stating 0.1 ns under the mean must fail in the grade's sign-off steps.
- The five-macro read's bound: the port scenario bench's `read_wait` run fails on release 1.6's RTL and
  passes on the mended RTL, and the banked memory's unit test checks the bound edge by edge in eight
  phases a bank, with the copy without the bound among its eight bad cases (in CI).
- The read or status command lost at a second core reset: the bench's `second_reset` run fails at every
  level on release 1.6's RTL and passes on the mended RTL, and `owed_commands` fails on a parser that
  holds every header behind the null beat (in CI).
- The south pin row: the placed check's `south_pin_row` and `west_pin_row` fail on release 1.6's pins
  (the south row over the die edge, and a west pin one track low) and pass at every level (in CI).
- All five levels: signed off in their recording runs with equivalence, scan shift, the four-state check,
  the spare report, the clock report, the A1 XOR and the power breakdowns passing.
- The router faults at the instruction macros' top-edge pins, the PR-01 hazard of the macro ports' gates,
  the testbench at every clock ratio and at four and five threads, and the bad cases of the project's own
  checks (in CI).

Open:

- The A1 port-0 margin of 3.3 ns rests on one trial's cost of 2.89 ns; only A1's sign-off checks that
  it holds (+0.835 ns in signoff-a1-14).
- The locked testbench never takes the five-macro derivative's forwarding branch, because its same-word
  reads meet byte stores, which wait (99.66% of branches; the unit test covers it).
- The locked testbench lets the inverted `reply_command` mutant of the parser survive, so a release run,
  where only the design's own bench counts, catches 19 of 20 control mutants; the port scenario bench
  catches it as an extra bench outside releases.
- The grade's core_clk tree reaches the registers at 3.460 ns on average at the slow corner, 0.06 ns over
  the aim of staying below 3.4 ns (runs/speed_grade.rst, tb/pending under g100-clock-insertion). Why the
  tree builder built the band's tree one level deeper in release 1.7's layout was not found; the clock
  report's pending-row item guards the figure (runs/port_buffers.rst).
- The SRAM timing, power and IR figures stay estimates, because the macros have typical views only.
- THREADS = 4 runs skip three set-ups that need a fifth thread or an idle slot (tb/README.rst).
- The compact derivative's middle band leaves its east end nearly empty at placement density 0.5
  (runs/compact_power.rst, "East end of the middle band").
- The locked SRAM models cannot show an access left open by a stopped port clock, so the sign-off
  mutant run sets aside mutants of the previous-select flops; the PR-01 test and the banked memory's test
  cover them.
- The control run allows one latency of 0 or 1 cycle for every thread-control command of a run, so a
  design that delays every command by exactly one cycle passes it. At a core period of 10.0 ns the
  outbound run's three core phases repeat one phase, and the fabric resets' ten offsets meet one core
  phase (tb/README.rst, "Clock ratios" and known misses).
- The port scenario bench bounds the five-macro read at 64 core cycles, far looser than the two-cycle
  rule, which only the unit test checks exactly (tests/ports/README.rst).

## Releases

| Release | Commit | Levels | Record |
|---|---|---|---|
| 1.8 | 186c547 | all five levels signed off, with a buffer fixed beside each input pin, the compact derivative's hand-off model within its check and the grade's clock at 3.460 ns | runs/release_1_8.rst |
| 1.7 | 13d946f | all five levels signed off, with the mended parser, the five-macro read's bound, A0's south pin row inside the core and A1 on the new A0 | runs/release_1_7.rst |
| 1.6 | 3b3cf4d | all five levels signed off, with the five-macro derivative and the compact derivative's strap halo | runs/release_1_6.rst |
| 1.5 | 6f566a4 | all four levels signed off, the compact derivative with its power patch | runs/release_1_5.rst |
| 1.4 | 368e6bd | all four levels signed off, with the compact derivative | runs/release_1_4.rst |
| 1.3 | 482ebfe | A0, A1 and the grade signed off, testbench at every clock ratio | runs/release_1_3.rst |
| 1.2 | a1fad6e | A0 and A1 signed off, the grade built but not signed off | runs/release_1_2.rst |
| 1.1 | ca394d8 | A0 and A1 signed off, corrected hand-off views | runs/release_1_1.rst |
| 1.0 | 94d5322 | A0 and A1 signed off | runs/release_1_0.rst |

Design review: doc/design_review.rst. Specification: doc/interface.rst. Plan: doc/plan.rst. Integration:
doc/integration.rst. Revision A1: eco/a1/README.rst. Speed grade: runs/speed_grade.rst. Compact
derivative: runs/compact_derivative.rst. Its power recovery: runs/compact_power.rst and
eco/compact/README.rst. Router faults and the strap halo: runs/router_faults.rst. Five-macro derivative:
runs/five_macro.rst, runs/five_macro_bank_trace.rst and eco/five_macro/README.rst.

## Using the repository

The test command is `bash .ci/run`. It installs what it needs and runs `make ci`: the testbench, coverage
and mutants through the sign-off command, the grade's testbench at 10.0 ns, the control run at nineteen
core periods with the bad cases of its offset check, the testbench at four and five threads with its bad
cases, the port scenarios on every level's RTL with their three faulty copies, synthesis and placement of A0, equivalence of its synthesized and placed netlists with the RTL, its
early sign-off, the placed-design check with its pin rows and port buffers, the spare report and its A1 mapping, the project's own
checks on their bad inputs with the power breakdown's, and the compact derivative with its power patch
through placement with its placed-design check and that check's bad cases, its spare report, its early
sign-off, the equivalence of its placed netlist with the patched RTL, the test of its macro ports'
clock gates against stricter SRAM models with that test's five bad cases and the strap check with trial
vD's grid as its bad case, and the five-macro derivative through placement with its placed-design check
and that check's bad cases, its spare report, the port band and row crossing counts' bad cases, the strap
check, its early sign-off, the equivalence of its placed netlist with its patched RTL, and the banked data
memory's unit test with its eight bad cases. On a clean clone of commit 186c547, with an empty home
folder and a release run on the same machine, `bash .ci/run` passed its 12 steps in 12.9 minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis at THREADS = 6 into build/synth |
| `make pnr` | floorplan through detailed placement, placed DEF and the placed-design check |
| `make pnr-gds` | clock trees, repair, routing, antennas, fill and GDS |
| `make signoff` | the port scenarios, then every level: A0 from synthesis to GDS, the sign-off command and the project's own checks, then the A1 change on A0's routed database, its sign-off, equivalence, XOR, scan shift and four-state check, then the 100 MHz grade and both derivatives, each from its own synthesis to GDS with its sign-off and own checks |
| `make release` | `make signoff` with the release bars of the sign-off command |
| `make handoff` | the hand-off views of every level in build/handoff/a0, a1, 100mhz, compact and five_macro |
| `make g100-bench` | the grade's testbench at 10.0 ns on the patched RTL |
| `make g100-layout` | the grade from synthesis for 10.0 ns to GDS in build/100mhz |
| `make compact-layout` | the compact derivative from its own synthesis to GDS in build/compact |
| `make compact-bench` | the testbench's runs on the derivative's patched RTL |
| `make compact-pr01`, `compact-pr01-cases` | the derivative's memories with their port clock gates against stricter SRAM models, and the bad copies that must fail |
| `make compact-offset-sweep` | the control run on the derivative's RTL at nineteen core periods, with its table in runs/compact_offset_sweep.rst |
| `make power-breakdown` | power by macro port, clock network, register bank and unit of A0's and the derivative's sign-off runs |
| `make five-macro-layout` | the five-macro derivative from its own synthesis to GDS in build/five_macro |
| `make five-macro-bench` | the testbench's runs on the five-macro derivative's patched RTL |
| `make five-macro-banked`, `five-macro-banked-cases` | the banked data memory against the stricter SRAM models, and the bad copies that must fail |
| `make five-macro-bank-trace` | the workload run's address trace on the compact derivative's RTL, with its table in runs/five_macro_bank_trace.rst |
| `make five-macro-port-band`, `five-macro-row-crossings` | nets along the port band at the first global route, and across each macro row on the placed design |
| `make five-macro-offset-sweep` | the control run on the five-macro derivative's RTL at nineteen core periods, with its table in runs/five_macro_offset_sweep.rst |
| `make compact-strap-check`, `five-macro-strap-check` | the grid's strap ends against the macros' top-edge pins |
| `make compact-row-crossings` | the nets across each macro row against its gaps' tracks, on the placed derivative and on A0 |
| `make compact-path-classes-placed` | the worst setup path of each class on the placed derivative |
| `make bench-threads` | the testbench at THREADS = 4 and 5 |
| `make ports-bench`, `ports-bench-cases` | the port scenarios (a read against partial stores in every slot, reads and status reads across a second core reset) on every level's RTL, and the faulty copies that must fail them |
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
| `eco/compact/` | the compact derivative's power patch on A1's RTL |
| `eco/five_macro/` | the five-macro derivative's banked data memory on the compact derivative's RTL |
| `checks/`, `tests/cases/` | the project's own checks and the bad inputs they are seen to fail on |
| `signoff/` | sign-off configuration of each level, the specification's limits |
| `tb/pending` | open items, with their reasons |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
| `tools/` | make includes and scripts of the synthesis, layout, simulation and equivalence tools |
