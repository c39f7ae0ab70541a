run,commit,threads,stage,setup_wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,record
synth-t4,1211f6e,4,synthesis (ideal clocks),3.58,0,,,,208539,runs/synth_threads.rst
synth-t5,1211f6e,5,synthesis (ideal clocks),3.77,0,,,,226292,runs/synth_threads.rst
synth-t6,1211f6e,6,synthesis (ideal clocks),3.43,0,,,,242714,runs/synth_threads.rst
place-t6,2abcdaf,6,detailed placement (ideal clocks),1.952,0,,0.099 (placer),,313562,runs/place_first.rst
cts-t6,2abcdaf,6,clock tree and repair,2.75,0,0.15,,,,runs/route_first.rst
grt-t6,2abcdaf,6,global route,2.71,0,0.15,562 tracks over reduced capacity; 0 edges short,,,runs/route_first.rst
route-t6,2abcdaf,6,detailed route,2.85,0,0.12,,0,374530,runs/route_first.rst
signoff-1,2abcdaf,6,sign-off (extracted; hold at ff),2.984,0,-0.009,,0,334180,runs/signoff_first.rst
signoff-2,593393f,6,sign-off (extracted; hold at ff),2.293,0,0.034,,0,331897,runs/signoff_second.rst
signoff-3,593393f,6,sign-off with --record (same build as signoff-2),2.293,0,0.034,,0,331897,runs/signoff_second.rst
signoff-4,9a0b1e2,6,make signoff from a clean checkout,2.293,0,0.034,,0,331897,runs/signoff_second.rst
synth-t6-hooks,8c066c2,6,synthesis (ideal clocks) with the A1 nets kept,1.82,0,,,,242317,runs/synth_units.rst
place-t6-5,c0521bd,6,detailed placement with the new spare groups,,,,,,,runs/spares_second.rst
cts-t6-5,c0521bd,6,clock tree and repair in both modes,1.47,0,0.15,,,,runs/hold_both_modes.rst
grt-t6-5,c0521bd,6,global route,1.47,0,0.15,625 tracks over reduced capacity; 0 edges short,,,runs/hold_both_modes.rst
route-t6-5,c0521bd,6,detailed route and final report,1.54,0,0.11,,0,341827,runs/spares_second.rst
signoff-5,c0521bd,6,sign-off with --record (A0),2.131,0,0.073,,0,341827,runs/signoff_third.rst
eco-a1-1,9e979e1,6,A1 metal change on route-t6-5 and final report,0.26,0,0.11,,0,,runs/eco_a1.rst
signoff-a1-1,9e979e1,6,sign-off with --record (A1),0.547,0,0.073,,0,341827,runs/signoff_third.rst
signoff-6,94d5322,6,make release on a clean checkout (A0),2.131,0,0.073,,0,341827,runs/release_1_0.rst
signoff-a1-2,94d5322,6,make release on a clean checkout (A1),0.547,0,0.073,,0,341827,runs/release_1_0.rst
signoff-7,a2086f6,6,make signoff with an empty build folder on a replaced machine (A0),2.131,0,0.073,,0,341827,runs/rebuild_1_0.rst
signoff-a1-3,a2086f6,6,make signoff with an empty build folder on a replaced machine (A1),0.547,0,0.073,,0,341827,runs/rebuild_1_0.rst
handoff-1,1fd8fbb,6,hand-off views of A0 and A1 with the constraints and model checks,,,,,,,runs/handoff_views.rst
signoff-8,ca394d8,6,make release on a clean checkout (A0),2.131,0,0.073,,0,341827,runs/release_1_1.rst
signoff-a1-4,ca394d8,6,make release on a clean checkout (A1),0.547,0,0.073,,0,341827,runs/release_1_1.rst
handoff-2,ca394d8,6,make handoff on the release clone (A0 and A1),,,,,,,runs/release_1_1.rst
g100-bench-1,8d3d676,6,testbench at 10.0 ns on the patched RTL (10 of 11 runs pass; ingest 1.000 and 2.0 MACs a cycle),,,,,,,runs/speed_grade.rst
g100-synth-1,8d3d676,6,synthesis of the grade for 10.0 ns (layout estimate),1.38,0,,,,244605,runs/speed_grade.rst
g100-layout-1,1a81535,6,grade layout with A0's tree settings (clock plan off) to GDS,0.07,0,0.15,0,0,,runs/speed_grade.rst
g100-timing-1,1a81535,6,sign-off timing groups on g100-layout-1 (mean core_clk arrival 2.606 ns),0.611,0,0.101,,,,runs/speed_grade.rst
g100-layout-t2,1a81535,6,global route trial: clock buffers and the builder's own tree (3.36 ns),0.06,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t3,1a81535,6,global route trial: clock buffers and inverters (3.38 ns),0.05,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t4,1a81535,6,global route trial: as t3 with gate copies (3.15 ns),0.04,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t5,1a81535,6,global route trial: gates moved to their registers' middle (4.19 ns),-0.06,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t6,1a81535,6,global route trial: as t5 with 0.3 ns slew and clusters of 32 (3.33 ns),0.01,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t7,1a81535,6,global route trial: trunk with gates and free registers on one tree (5.07 ns),-0.21,-0.41,0.15,0,,,runs/speed_grade.rst
g100-layout-t8,1a81535,6,global route trial: trunk and a gates' branch matched as two (3.35 ns),0.04,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t9,1a81535,6,global route trial: every gate's tree matched (the plan; 3.31 ns),0.01,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t10,1a81535,6,global route trial: north and stream bands on one branch off the trunk (3.84 ns),0.03,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t11,1a81535,6,global route trial: clkbuf_1 for the last matching step (3.45 ns),0.09,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t12,1a81535,6,global route trial: gates' trees built first (3.55 ns),0.03,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t13,1a81535,6,global route trials: looser slew and clusters or a 0.2 ns skew limit (3.33 and 3.31 ns),0.04,0,0.15,0,,,runs/speed_grade.rst
g100-layout-t14,1a81535,6,global route trials: north and stream bands behind a buffer at the trunk's end (3.34 and 3.36 ns),0.10,0,0.15,0,,,runs/speed_grade.rst
g100-layout-2,1a81535,6,grade layout with the clock plan (t9) to GDS,0.02,0,0.15,0,0,,runs/speed_grade.rst
g100-timing-2,1a81535,6,sign-off timing groups on g100-layout-2 (parasitics failed on an instance and net of one name),0.583,0,0.109,,,,runs/speed_grade.rst
g100-signoff-1,b72f73c,6,whole sign-off on g100-layout-2 (25 passed; bench open; coverage mutants gatesim record failed),0.583,0,0.109,,0,342610,runs/speed_grade.rst
g100-layout-3,ee7ae8d,6,grade layout with the trunk routed as a clock net to GDS,0.02,0,0.11,0,0,,runs/speed_grade.rst
g100-signoff-2,ee7ae8d,6,recording sign-off on g100-layout-3 (OPEN: 25 passed; bench coverage mutants gatesim open),0.494,0,0.102,,0,341844,runs/speed_grade.rst
signoff-9,a1fad6e,6,make release on a clean checkout (A0),2.131,0,0.073,,0,341827,runs/release_1_2.rst
signoff-a1-5,a1fad6e,6,make release on a clean checkout (A1),0.547,0,0.073,,0,341827,runs/release_1_2.rst
g100-signoff-3,a1fad6e,6,make release on a clean checkout (grade; FAIL on the bench's four open items),0.494,0,0.102,,0,341844,runs/release_1_2.rst
handoff-3,a1fad6e,6,make handoff on the release clone (A0 A1 and the grade),,,,,,,runs/release_1_2.rst
fn-a0,7b668c5,6,sign-off function groups on the RTL at 12.0 ns with the corrected testbench (A0; bench coverage mutants pass),,,,,,,runs/speed_grade.rst
fn-a1,7b668c5,6,sign-off function groups on the patched RTL at 12.0 ns with the corrected testbench (A1; pass),,,,,,,runs/speed_grade.rst
fn-g100,7b668c5,6,sign-off function groups on the patched RTL at 10.0 ns with the corrected testbench (grade; pass),,,,,,,runs/speed_grade.rst
offset-sweep-1,482ebfe,6,make offset-sweep: control run on the patched RTL at 19 core periods from 8.0 to 14.0 ns (19 pass),,,,,,,runs/offset_sweep.rst
offset-cases-1,482ebfe,6,make offset-cases: 7 bad cases of the offset check fail as they must,,,,,,,runs/speed_grade.rst
g100-signoff-4,482ebfe,6,recording sign-off on g100-layout-3 with the corrected testbench (PASS: 29 passed),0.494,0,0.102,,0,341844,runs/speed_grade.rst
signoff-10,482ebfe,6,make release on a clean checkout (A0),2.131,0,0.073,,0,341827,runs/release_1_3.rst
signoff-a1-6,482ebfe,6,make release on a clean checkout (A1),0.547,0,0.073,,0,341827,runs/release_1_3.rst
g100-signoff-5,482ebfe,6,make release on a clean checkout (grade; PASS: 30 passed),0.494,0,0.102,,0,341844,runs/release_1_3.rst
handoff-4,482ebfe,6,make handoff on the release clone (A0 A1 and the grade),,,,,,,runs/release_1_3.rst
compact-synth-1,9a2e5dd,6,synthesis of the derivative (its own layout estimate),1.81,0,,,,243076,runs/compact_derivative.rst
compact-place-1,b795d3c,6,placement with A0's spare mixes before b795d3c (spares 1.39%),1.94,0,,,,311760,runs/compact_derivative.rst
compact-place-2,b795d3c,6,placement with the grown spare groups (ideal clocks; func constraints),1.936,0,,,,313798,runs/compact_derivative.rst
compact-grt-1,b795d3c,6,clock trees and global route of compact-place-2 (386 tracks over the adjusted capacity; none short of tracks),1.58,0,0.15,386,,,runs/compact_derivative.rst
compact-signoff-1,b795d3c,6,sign-off on compact-layout-1 (FAIL: record only; spares 1.87%),1.897,0,0.089,,0,340670,runs/compact_derivative.rst
compact-signoff-2,2acb4bf,6,recording sign-off on compact-layout-2 with the AOI22 in the spare groups and before the clock-pin copy (FAIL: clock slew 181 ps),2.175,0,0.129,,0,339890,runs/compact_derivative.rst
compact-signoff-3,2acb4bf,6,recording sign-off on compact-layout-3 (PASS: 29 passed),2.100,0,0.122,,0,339881,runs/compact_derivative.rst
signoff-11,368e6bd,6,make release on a clean checkout (A0),2.131,0,0.073,,0,341827,runs/release_1_4.rst
signoff-a1-7,368e6bd,6,make release on a clean checkout (A1),0.547,0,0.073,,0,341827,runs/release_1_4.rst
g100-signoff-6,368e6bd,6,make release on a clean checkout (grade; PASS: 30 passed),0.494,0,0.102,,0,341844,runs/release_1_4.rst
compact-signoff-4,368e6bd,6,make release on a clean checkout (compact derivative; PASS: 30 passed),2.100,0,0.122,,0,339881,runs/release_1_4.rst
handoff-5,368e6bd,6,make handoff on the release clone (all four levels),,,,,,,runs/release_1_4.rst
compact-power-synth-1,f8b8be7,6,synthesis of the derivative with the power patch (its own layout estimate),1.81,0,,,,234465,runs/compact_power.rst
compact-power-layout-1,f8b8be7,6,gates moved beside their pins at the tree step; density 0.5; default tree cells; working tree (global route; FAIL: 4 router faults and clock spread 0.377 ns),1.48,0,0.15,860,4,,runs/compact_power.rst
compact-power-signoff-1,f8b8be7,6,power slack clocks electrical and goals on compact-power-layout-1 (64.989 mW),2.028,0,0.110,,,,runs/compact_power.rst
compact-power-layout-2,f8b8be7,6,density 0.40 and tree from buf_4; working tree (FAIL: data-row overflow; 4 router faults; clock spread 0.271 ns),1.21,0,0.15,1900,4,,runs/compact_power.rst
compact-power-layout-3,4ee5e77,6,gates fixed beside their pins before global placement; density 0.45 (clock report PASS),1.40,0,0.12,559,0,,runs/compact_power.rst
compact-power-signoff-2,4ee5e77,6,sign-off on compact-power-layout-3 (FAIL: rtl on the FIFO storage read as a memory; record; 65.314 mW),1.773,0,0.081,,0,332220,runs/compact_power.rst
compact-power-layout-4,6fa2aa7,6,packed FIFO storage; density 0.45 (FAIL: clock spread 0.418 ns),1.65,0,0.12,1492,0,,runs/compact_power.rst
compact-power-layout-5,8b7080e,6,density 0.5 with the gates fixed before placement and the tree from buf_4 (clock report PASS),1.83,0,0.12,575,0,,runs/compact_power.rst
compact-signoff-5,8b7080e,6,recording sign-off on compact-power-layout-5 (PASS: 29 passed; 64.358 mW),2.169,0,0.124,,0,330700,runs/compact_power.rst
signoff-12,6f566a4,6,make release on a clean checkout (A0),2.131,0,0.073,,0,341827,runs/release_1_5.rst
signoff-a1-8,6f566a4,6,make release on a clean checkout (A1),0.547,0,0.073,,0,341827,runs/release_1_5.rst
g100-signoff-7,6f566a4,6,make release on a clean checkout (grade; PASS: 30 passed),0.494,0,0.102,,0,341844,runs/release_1_5.rst
compact-signoff-6,6f566a4,6,make release on a clean checkout (compact derivative with the power patch; PASS: 30 passed; 64.358 mW),2.169,0,0.124,,0,330700,runs/release_1_5.rst
handoff-6,6f566a4,6,make handoff on the release clone (all four levels),,,,,,,runs/release_1_5.rst
five-macro-synth-1,114d60e,6,synthesis of the five-macro derivative's patched RTL,,,,,,235128,runs/five_macro.rst
five-macro-layout-1,560af75,6,capture flops left to the placer; working tree (global route only),1.22,0,0.15,473,,,runs/five_macro.rst
five-macro-layout-2,560af75,6,capture flops and bank registers fixed in the channel; working tree (antenna fault at bank 1 din0[17] until e71668b),1.57,0,0.15,940,0,,runs/five_macro.rst
five-macro-signoff-2,e71668b,6,sign-off of five-macro-layout-2 (29 passed; record missing; 61.227 mW; spare report FAIL),1.854,0,0.111,,0,330470,runs/five_macro.rst
five-macro-layout-3,72ad1b9,6,strap halo and spare columns across the west end,,,,270,0,,runs/five_macro.rst
five-macro-signoff-3,e88072c,6,sign-off of five-macro-layout-3 (28 passed; FAIL: clock slew 152.27 ps),2.049,0,0.115,,0,327856,runs/five_macro.rst
five-macro-layout-4,180fa8a,6,clock slew step after routing (one leaf driver buf_6 to buf_8),,,,270,0,,runs/five_macro.rst
five-macro-signoff-4,d194775,6,recording run on five-macro-layout-4 (SIGNOFF PASS: 29 passed; 60.853 mW),2.049,0,0.115,,0,327859,runs/five_macro.rst
compact-halo-layout-1,08c2b2c,6,compact derivative with the strap halo (0 router violations; one SRAM pin buffered by the antenna check),1.51,0,0.15,981,0,,runs/router_faults.rst
compact-signoff-7,d194775,6,recording run on compact-halo-layout-1 (SIGNOFF PASS: 29 passed; 64.230 mW),1.837,0,0.093,,0,332599,runs/router_faults.rst
signoff-13,3b3cf4d,6,make release on a clean checkout (A0; PASS: 30 passed),2.131,0,0.073,,0,341827,runs/release_1_6.rst
signoff-a1-9,3b3cf4d,6,make release on a clean checkout (A1; PASS: 31 passed),0.547,0,0.073,,0,341827,runs/release_1_6.rst
g100-signoff-8,3b3cf4d,6,make release on a clean checkout (grade; PASS: 30 passed),0.494,0,0.102,,0,341844,runs/release_1_6.rst
compact-signoff-8,3b3cf4d,6,make release on a clean checkout (compact derivative with the strap halo; PASS: 30 passed; 64.230 mW),1.837,0,0.093,,0,332599,runs/release_1_6.rst
five-macro-signoff-5,3b3cf4d,6,make release on a clean checkout (five-macro derivative; PASS: 30 passed; 60.853 mW),2.049,0,0.115,,0,327859,runs/release_1_6.rst
handoff-7,3b3cf4d,6,make handoff on the release clone (all five levels),,,,,,,runs/release_1_6.rst
ports-bench-1,4ffb9d2,6,port scenarios: 40 of 96 runs fail on release 1.6's RTL and 96 of 96 pass on the mended RTL,,,,,,,runs/port_faults.rst
g100-layout-4,78ab1a4,6,grade with the new pins and parser to GDS,,,,,0,,runs/port_faults.rst
g100-signoff-9,78ab1a4,6,recording run on g100-layout-4 (SIGNOFF PASS: 29 passed; 100.796 mW),0.659,0,0.112,,0,345436,runs/port_faults.rst
compact-halo-layout-2,78ab1a4,6,compact derivative with the new parser to GDS,,,,,0,,runs/port_faults.rst
compact-signoff-9,78ab1a4,6,recording run on compact-halo-layout-2 (SIGNOFF PASS: 29 passed; 65.033 mW),1.770,0,0.094,,0,329806,runs/port_faults.rst
five-macro-layout-5,78ab1a4,6,five-macro derivative with the read's bound and the new parser to GDS,,,,,0,,runs/port_faults.rst
five-macro-signoff-6,78ab1a4,6,recording run on five-macro-layout-5 (SIGNOFF PASS: 29 passed; 61.400 mW),2.052,0,0.115,,0,328733,runs/port_faults.rst
a1-trial-1,78ab1a4,6,A1 on A0 with the new pins and parser (sign-off FAIL: setup and slew on dmem_in_valid and the grant),-0.272,-3.995,,,0,,runs/port_faults.rst
a1-trial-2,e47b3e7,6,A1 with A0's hook drivers at strength 4 and a nor2_4 grant (sign-off FAIL: entry-bit slew 1.118 ns),,,,,0,,runs/port_faults.rst
a1-trial-3,e47b3e7,6,A1 with a21o_2 entry-bit gates (flow's report -1.12 ns; A0 +1.77 ns on the path; not signed off),-1.12,,0.12,,0,,runs/port_faults.rst
a1-trial-4,e47b3e7,6,A1 on A0 with the 3.3 ns port-0 margin (stage stopped on a reserve cell taken by the squash part),,,,,,,runs/port_faults.rst
route-t6-6,815cec3,6,A0 with the new pins and parser and the A1 preparation to GDS (flow's report with the margin),2.03,0,0.10,,0,339830,runs/port_faults.rst
eco-a1-2,815cec3,6,A1 metal change on route-t6-6 and final report without A0's margin,1.46,0,0.10,,0,,runs/port_faults.rst
signoff-14,815cec3,6,recording run on route-t6-6 (A0; SIGNOFF PASS: 29 passed; 85.207 mW),2.334,0,0.100,,0,339830,runs/port_faults.rst
signoff-a1-10,815cec3,6,recording run on eco-a1-2 (A1; SIGNOFF PASS: 30 passed; 85.237 mW),1.581,0,0.100,,0,339830,runs/port_faults.rst
handoff-8,709fbbc,6,make handoff on the recording runs' layouts: every view built and checked except the compact derivative's model check (hold of s_axis_tdata[4] 12.9 ps optimistic at ss); the five-macro derivative's views built after that stop,,,,,,,runs/port_faults.rst
signoff-15,13d946f,6,make release on a clean checkout (A0; PASS: 30 passed),2.334,0,0.100,,0,339830,runs/release_1_7.rst
signoff-a1-11,13d946f,6,make release on a clean checkout (A1; PASS: 31 passed),1.581,0,0.100,,0,339830,runs/release_1_7.rst
g100-signoff-10,13d946f,6,make release on a clean checkout (grade; PASS: 30 passed),0.659,0,0.112,,0,345436,runs/release_1_7.rst
compact-signoff-10,13d946f,6,make release on a clean checkout (compact derivative; PASS: 30 passed; 65.033 mW),1.770,0,0.094,,0,329806,runs/release_1_7.rst
five-macro-signoff-7,13d946f,6,make release on a clean checkout (five-macro derivative; PASS: 30 passed; 61.400 mW),2.052,0,0.115,,0,328733,runs/release_1_7.rst
handoff-9,13d946f,6,make handoff on the release clone: A0's A1's and the grade's views built and checked; stopped at the compact derivative's model check (s_axis_tdata[4] hold 12.9 ps optimistic at ss),,,,,,,runs/release_1_7.rst
compact-halo-layout-3,2b1c02a work tree,6,compact derivative with a buffer beside each input pin; the scan_en tree's root taken as that port's buffer and moved to the pin (flow's report: scan_en to scan_out at +0.76),0.76,0,0.11,,0,,runs/port_buffers.rst
compact-halo-layout-4,2b1c02a work tree,6,as compact-halo-layout-3 with new buffers except where the flow's own input buffer is the only load; hold repair put a delay cell between core_rst_n's pin and its buffer,1.91,0,0.11,,0,,runs/port_buffers.rst
handoff-c1,2b1c02a work tree,6,the compact derivative's views on compact-halo-layout-4: model check passes at every corner (at most 2.7 ps optimistic; s_axis_tdata[4] was 12.9),,,,,,,runs/port_buffers.rst
compact-halo-layout-5,b0ab4da,6,compact derivative with the port buffers and their nets kept from repair to GDS,1.80,0,0.10,,0,,runs/port_buffers.rst
route-t6-7,b0ab4da,6,A0 with the port buffers to GDS (flow's report with the port-0 margin),1.82,0,0.12,,0,337790,runs/port_buffers.rst
eco-a1-3,b0ab4da,6,A1 metal change on route-t6-7 (55 spares; 9 nets cut; 87 routed again) and final report without A0's margin,0.85,0,0.12,,0,,runs/port_buffers.rst
g100-layout-5,b0ab4da,6,grade with the port buffers to GDS (core_clk mean 3.460 ns at ss),,,,,0,,runs/port_buffers.rst
five-macro-layout-6,b0ab4da,6,five-macro derivative with the port buffers to GDS,1.55,0,0.12,,0,,runs/port_buffers.rst
signoff-16,b0ab4da,6,A0 on route-t6-7 without --record (SIGNOFF FAIL: record only; setup 2.014 against the recorded 2.334),2.014,0,0.091,,0,337790,runs/port_buffers.rst
signoff-a1-12,b0ab4da,6,A1 on eco-a1-3 without --record: stopped unjudged once signoff-16 showed that the figures must be recorded,,,,,,,runs/port_buffers.rst
signoff-a1-13,b0ab4da,6,A1 with --record: SIGNOFF FAIL with errors; A1's design description had not been built (its layout step not run),,,,,,,runs/port_buffers.rst
compact-signoff-11,b0ab4da,6,compact derivative on compact-halo-layout-5 without --record (SIGNOFF PASS: 30 passed; figures within the record's bands),1.986,0,0.098,,0,330945,runs/port_buffers.rst
signoff-17,b0ab4da,6,recording run on route-t6-7 (A0; SIGNOFF PASS: 29 passed; 84.775 mW),2.014,0,0.091,,0,337790,runs/port_buffers.rst
signoff-a1-14,b0ab4da,6,recording run on eco-a1-3 (A1; SIGNOFF PASS: 30 passed; 84.805 mW),0.835,0,0.091,,0,337790,runs/port_buffers.rst
g100-signoff-11,b0ab4da,6,recording run on g100-layout-5 (SIGNOFF PASS: 29 passed; 101.171 mW),0.519,0,0.113,,0,344873,runs/port_buffers.rst
compact-signoff-12,b0ab4da,6,recording run on compact-halo-layout-5 (SIGNOFF PASS: 29 passed; 65.133 mW),1.986,0,0.098,,0,330945,runs/port_buffers.rst
five-macro-signoff-8,b0ab4da,6,recording run on five-macro-layout-6 (SIGNOFF PASS: 29 passed; 61.965 mW),1.844,0,0.128,,0,331718,runs/port_buffers.rst
handoff-10,b0ab4da,6,make handoff on the recording runs' layouts: all five levels' views built and checked; every model within 6.6 ps optimistic and 57.3 ps pessimistic of the flat block,,,,,,,runs/port_buffers.rst
signoff-18,186c547,6,make release on a clean checkout (A0; PASS: 30 passed),2.014,0,0.091,,0,337790,runs/release_1_8.rst
signoff-a1-15,186c547,6,make release on a clean checkout (A1; PASS: 31 passed),0.835,0,0.091,,0,337790,runs/release_1_8.rst
g100-signoff-12,186c547,6,make release on a clean checkout (grade; PASS: 30 passed),0.519,0,0.113,,0,344873,runs/release_1_8.rst
compact-signoff-13,186c547,6,make release on a clean checkout (compact derivative; PASS: 30 passed; 65.133 mW),1.986,0,0.098,,0,330945,runs/release_1_8.rst
five-macro-signoff-9,186c547,6,make release on a clean checkout (five-macro derivative; PASS: 30 passed; 61.965 mW),1.844,0,0.128,,0,331718,runs/release_1_8.rst
handoff-11,186c547,6,make handoff on the release clone: all five levels' views built and checked in one run; every figure as handoff-10,,,,,,,runs/release_1_8.rst
