run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
pdn-m8-over-m6,a747c61-dirty,power_grid,,,,,,,stand-in RTL; PDN-0179 with M8 off the M6 straps; connected with M8 laid over them
equivalence-x,a747c61-dirty,place,,,,,,,stand-in RTL; no answer with x held to the RTL; equivalent in 11 s with x free
outline-allowance,a747c61-dirty,place,44.1,0,-5.8,,,8493,first placement 51.9% before and 50.5% after the 4% allowance
vt-choice,e31e7d2-dirty,place,30.0,0,-6.2,,,8579,RVT alone
vt-choice,e31e7d2-dirty,place,44.1,0,-5.8,,,8493,RVT and LVT; 8.1% LVT; chosen
clock-gating,e31e7d2-dirty,synth,-6,,,,,6969,root gates only; 45610 cells; chosen
clock-gating,e31e7d2-dirty,synth,3,,,,,6631,283 inferred gates; 42661 cells
place-first-rtl,e31e7d2-dirty,place,36.5,0,-5.7,,,8484,root gates at the clk pin; equivalent to the RTL; early checks passed
header-depth-128,7ef26fe,synth,-264,-142880,,,,12597,HDR_BYTES 128; 45494 cells
header-depth-160,7ef26fe,synth,-235,-104274,,,,13187,HDR_BYTES 160; 49088 cells
header-depth-176,7ef26fe,synth,-155,-57881,,,,13488,HDR_BYTES 176; 50833 cells; chosen
header-depth-192,7ef26fe,synth,-173,-107885,,,,13800,HDR_BYTES 192; 53433 cells
route-port-delays,e79efbd-dirty,global_route,13.7,0,15.0,1,,9767,SDC read as before the tree; 8993 hold buffers at global route
route-port-delays,e79efbd-dirty,global_route,33.7,0,15.1,1,,9052,SDC read with the tree built; 1199 hold buffers; chosen
sram-pair-gap,e79efbd-dirty,route,,,,1,2,9052,SRAM pairs abutted; two M4 spacing markers between the macros
sram-pair-gap,e79efbd-dirty,route,38.3,0,15.0,1,0,9087,1.08 um between the pairs; chosen
sram-clock-buffers,e79efbd-dirty,route,38.3,0,15.0,1,0,9087,SRAMs on register leaves; insertion 362 ps at SS; 51 clock pins over 350 ps
sram-clock-buffers,e79efbd-dirty,route,30.6,0,15.0,1,0,,SRAMs on own BUFx6f; insertion 294 ps; chosen
port-hold,e79efbd-dirty,signoff,57.4,0,-1.2,1,0,8858,trial sign-off; hold at FF misses at mac_tkeep[6]; sign-off's cell area
port-hold,e79efbd-dirty,route,46.5,0,13.3,5,0,9234,25 ps more hold margin at input-port registers; extracted one corner a session; chosen
grid-m7,e79efbd-dirty,signoff,57.4,0,-1.2,1,0,8858,trial sign-off; deck M7.W.2 34 and V6.S.1-2-3 9783 markers from the M6 to M8 connection
grid-m7,e79efbd-dirty,power_grid,,,,,0,,M7 straps between M6 and M8; no M7.W.2 or V6.S marker in a 20 um window; chosen
signoff-first,0c462c5-dirty,signoff,58.9,0,13.4,2,0,10238,whole sign-off; slack passes; slew on scan_en tree 54 pins; insertion 289 ps; SLVT 0%
scan-enable-slew,0c462c5-dirty,route,51.9,0,13.4,2,0,10238,signed-off layout; 51 pins over 320 ps on scan_en with case analysis lifted
scan-enable-slew,0c462c5-dirty,signoff,49.7,0,13.6,1,0,,scan_en repaired with case analysis lifted and 15% slew margin; sign-off slack and electrical pass; chosen
eco-what-if,0c462c5-dirty,global_route,-95.6,-12635,,2,0,10238,routed base at the ECO revision's budgets; desc_ready and mac_tvalid to gate enables miss
eco-what-if,4c9bb77,global_route,-20.4,-128.2,,1,0,,rebuilt base at the ECO revision's budgets; mac +137.3 (E2 closed); desc_ready -20.4 (-57.2 from the north edge) behind 173 ps of hold buffering
signoff-freeze,4c9bb77,signoff,46.1,0,13.1,1,0,10190,whole sign-off of the frozen RTL; 26 passed; rtl and electrical failed only on three stale pending rows
signoff-freeze,a0e0627,signoff,46.1,0,13.1,1,0,10190,"same RTL and flow with the stale rows removed; SIGNOFF PASS, 28 passed; project checks pass"
eco-revision,745d948-dirty,route,26.0,0,14.7,,0,,"try 1: sizing and threshold swaps allowed; 3.66% of instances touched, over the 3% limit"
eco-revision,745d948-dirty,route,-38.0,,15.1,,0,,try 2: a few cells at a time; 0.04% touched; hold buffers stay and setup misses
eco-revision,745d948-dirty,route,21.4,0,14.5,,0,,try 3: size buffer unbuffer without threshold swaps; 1.28% touched
eco-revision,745d948,route,13.7,0,14.9,,0,,try 4: buffer and unbuffer only; 0.54% touched (146 added 53 changed 168 removed); chosen
eco-revision,0afb5c6,signoff,32.5,0,13.2,,0,10181,whole sign-off of the ECO revision; 29 passed; record failed only for want of a recorded row (run without --record)
eco-record,4bc8a78,signoff,32.5,0,13.2,,0,10181,whole sign-off of the ECO revision with --record; SIGNOFF PASS 29 passed; its row of runs/signoff.csv written
release,40487d2,signoff,46.1,0,13.1,,0,10190,release run of the base from an empty build (--release); SIGNOFF PASS 29 passed with the record compared; project checks pass
release-eco,40487d2,signoff,32.5,0,13.2,,0,10181,release run of the ECO revision in the same make signoff; SIGNOFF PASS 30 passed; 407 cells touched; project checks pass
compact-floorplan-first,763d18f-dirty,global_route,35.7,0,15.0,13,,,outline formula at 70% (120.42 x 180.63 um) with the base's SRAM rows; 71.0% at first placement; 13 edges over after repair
compact-floorplan,763d18f,route,38.4,0,15.0,6,0,,widest step within 22000 um2 (120.96 x 181.44 um) and SRAM rows 1.2 um apart; 70.3% at first placement; routed clean; chosen
compact-slack,763d18f,signoff,59.8,0,13.3,,,,sign-off's timing reports of the chosen compact layout from a partial run stopped before its verdict; no slew or capacitance pin over
rebuild-1.0,763d18f,route,,,,,,,base and ECO revision rebuilt after the outline change; every DEF and netlist byte-identical to a rebuild of release 1.0 (40487d2)
signoff-compact,763d18f,signoff,59.8,0,13.3,,0,10040,whole sign-off of the compact derivative with --record; SIGNOFF PASS 28 passed; project checks pass
release-1.1-first,55507a8,signoff,,,,,,,first release run of 1.1; base stopped at DRC and LVS for want of its GDS (make eco streams only the ECO GDS); stopped and started again at 232d6bf
release-1.1,232d6bf,signoff,46.1,0,13.1,,0,10190,release run of 1.1 from an empty build (--release); base SIGNOFF PASS 29 passed; project checks pass
release-1.1-eco,232d6bf,signoff,32.5,0,13.2,,0,10181,same run; ECO revision SIGNOFF PASS 30 passed; 407 cells touched; project checks pass
release-1.1-compact,232d6bf,signoff,59.8,0,13.3,,0,10040,"same run, side by side; compact derivative SIGNOFF PASS 29 passed with its record compared; project checks pass"
release-1.1-repeat,38997fa,signoff,46.1,0,13.1,,0,10190,repeat of the release run of 1.1 from an empty build (--release) at a documents-only commit after 232d6bf; base SIGNOFF PASS 29 passed; project checks pass; 42 min 33 s in all
release-1.1-repeat-eco,38997fa,signoff,32.5,0,13.2,,0,10181,same run; ECO revision SIGNOFF PASS 30 passed; project checks pass
release-1.1-repeat-compact,38997fa,signoff,59.8,0,13.3,,0,10040,"same run, side by side; compact derivative SIGNOFF PASS 29 passed; project checks pass; hand-off views and their timing made on this build"
drc-draws-base,38997fa,signoff,,,,,0,,sign-off DRC alone on draws 2 to 5 of the base's windows (--seed); all pass; at least 175 of 330 windows drawn with the release run's
drc-draws-eco,38997fa,signoff,,,,,0,,the same on the ECO revision; all pass; at least 175 of 330 windows
drc-draws-compact,38997fa,signoff,,,,,0,,the same on the compact derivative; all pass; at least 140 of 247 windows
rebuild-1.1,4cb8e4e,route,,,,,,,base ECO and compact rebuilt after the speed grade change; every DEF and netlist byte-identical to a rebuild of release 1.1 (232d6bf)
fast-first,4cb8e4e,global_route,+26.1,0,+15.0,10,,,1.2 GHz grade first build; met at placement and global route; detailed route stopped with no super-low-Vt filler in the settings
fast-first-signoff,4cb8e4e,signoff,+45.0,0,+13.3,,0,10147.7,sign-off FAIL; power and ir (workload ring clock 4.166 ns faster than the SDC's 5.0 ns) and sdc (shift bound 1.0 ns) fixed; exceptions failed by an edit during the run
fast-second,5f2d92e,global_route,+21.5,0,+15.1,5,,,ring clock timed at five core periods; five congested edges in the parser muxes
fast-record,22dbf9b,signoff,+38.1,0,+11.4,,0,10165.3,layout of 5f2d92e; SIGNOFF PASS with --record (28 passed); SLVT 8.95%; idle 10.2%; IR 0.60%
drc-draws-fast,9732c67,signoff,,,,,0,,sign-off DRC alone on draws 2 to 5 of the 1.2 GHz grade's windows (--seed); all pass; at least 179 of 330 windows with the release run's
spares-first,5e58fa6,place,+41.8,0,,,,,101 islands of 15 spares in 18.9 um bins; placed setup as release 1.2 (+41.3); 10 islands in the SRAM field's channels
spares-field,8ecce1b,place,+42.2,0,,,,,no island in the SRAM field (those bins moved to its edge); every logic cell within 51.2 um of a spare outside the field and 80.5 um in it
base-1.3-record,da158ed,signoff,+50.2,0,+11.9,1,0,10340.5,base with spares; SIGNOFF PASS with --record (27 passed); clock insertion check failed on the tied spare clocks and passed at 72e7d01 (296.9 ps)
eco-1.3-record,da158ed,signoff,+41.0,0,+11.9,,0,10331.5,ECO revision on the spared base; SIGNOFF PASS with --record (28 passed); 285 cells touched
compact-1.3-record,da158ed,signoff,+74.4,0,+8.2,4,0,10130.9,compact with 84 islands; SIGNOFF PASS with --record (27 passed)
fast-1.3-record,72e7d01,signoff,+33.0,0,+11.6,4,0,10337.0,grade with 104 islands; SIGNOFF PASS with --record (27 passed); SLVT 4.32%; 4 congested edges at global route cleared by the router
rco-first,6638f0c,metal_fix,,,+27.4,,0,,"first fix through on the base after two script faults; 11 spares, 25 nets; two flip-flops 45 um from their clock leaves (review M1)"
rco-record,72e7d01,signoff,+50.2,0,+11.9,,0,10340.5,"base with the metal fix; SIGNOFF PASS with --record (28 passed); frozen base layers unchanged, 25 nets rerouted"
eco-rco-record,72e7d01,signoff,+41.0,0,+11.9,,0,10331.5,ECO revision with the metal fix; SIGNOFF PASS with --record (28 passed); 0 cells touched
compact-rco-record,72e7d01,signoff,+74.4,0,+8.2,,0,10130.9,compact derivative with the metal fix; SIGNOFF PASS with --record (28 passed); frozen base layers unchanged
fast-rco-record,72e7d01,signoff,+33.0,0,+11.6,,0,10337.0,1.2 GHz grade with the metal fix; SIGNOFF PASS with --record (28 passed); frozen base layers unchanged
handoff-1.3,fdea008,handoff,,,,,,,"make handoff (70 s) and handoff-timing (88 min beside the release run) on the four fixed layouts: PASS at SS, TT and FF, closest port 0.92 ps worse in the view; bad case fails"
release-1.3,fdea008,signoff,,,,,0,,"make signoff --release from an empty build folder: SIGNOFF PASS for all eight configurations (29, 30, 29, 29, 30, 30, 30, 30 passed), every project check passing; 2 h 13 min; DEFs byte for byte the record runs'"
drc-draws-rco,fdea008,signoff,,,,,0,,sign-off DRC alone on draws 2 to 5 of the fixed base's windows (--seed); all pass; at least 173 of 330 windows with the release run's; all 11 spares the fix took in a drawn window
drc-draws-eco-rco,fdea008,signoff,,,,,0,,the same on the fixed ECO revision; all pass; at least 173 of 330 windows; 11 of 11 spares drawn
drc-draws-compact-rco,fdea008,signoff,,,,,0,,the same on the fixed compact derivative; all pass; at least 141 of 247 windows; 11 of 11 spares drawn
drc-draws-fast-rco,fdea008,signoff,,,,,0,,the same on the fixed 1.2 GHz grade; all pass; at least 177 of 330 windows; 11 of 11 spares drawn
breakdown-base-1.3,d4cc6bd,signoff,50.2,0,11.9,,0,10340.5,"release 1.3's base rebuilt for the power breakdown; 50.30 mW (standard cells 20.39); 6,816 hold buffers (598 um2); fails only the new power and area goals"
breakdown-fast-1.3,d4cc6bd,signoff,33.0,0,11.6,,0,10337.0,"release 1.3's grade rebuilt for the power breakdown; 57.09 mW (standard cells 24.62); 7,153 hold buffers (616 um2); SLVT 4.32%"
recovery-e1,d4cc6bd-dirty,global_route,,,,,,10047.6,"hold cells HB1xp67 to HB4xp67 in the hold repair, margins of 1.3; 4,651 hold cells (331 um2)"
recovery-e2,d4cc6bd-dirty,signoff,35.9,0,11.9,,,9971.6,"E1 with margin 11 ps, guard 6 ps, power recovery; 49.62 mW; trial sign-off of slack and power"
recovery-xp,d4cc6bd-dirty,signoff,39.7,0,2.4,,0,9329.9,"sizes xp33 to xp67 in synthesis, margin 8 ps, 30 sinks a leaf, hold cells open to the whole hold repair; 48.78 mW; hold +2.4 ps at an input port whose buffer became HB1xp67; die shrank to 139.32 x 208.98 um"
recovery-t2,59be216-dirty,signoff,36.5,0,11.1,,,9334.6,"port buffers kept out of the hold repair, margin 10 ps, 24 sinks a leaf; 49.01 mW on the shrunk die"
recovery-t3,59be216-dirty,signoff,39.5,0,10.6,,,9430.5,"t2 on the frozen base die; 49.26 mW, goal 49.2 missed"
recovery-d70,59be216-dirty,signoff,43.3,0,10.2,,0,9430.5,"t3 with placement density 0.70; 49.05 mW; wire 477 mm"
recovery-d74,59be216-dirty,signoff,50.2,0,11.1,,0,9325.3,"t3 with placement density 0.74; 48.88 mW; wire 472 mm"
recovery-m2,59be216-dirty,signoff,29.9,0,5.9,,0,9322.5,"d74 with port buffers before the spares; 48.87 mW; hold +5.9 ps at an input port launched from a reference register 15.7 ps late; compact's router left 3 markers"
recovery-q6,59be216-dirty,signoff,35.2,0,11.2,,,9335.9,"m2 with the SDC read again on the estimated wires; 48.87 mW; input ports +15.2 ps"
recovery-fast-f2,59be216-dirty,signoff,30.5,0,11.4,,,9402.7,"grade on t2's flow with super-low-Vt recovery at 60 ps; 55.69 mW against 55.8"
recovery-compact-q7,59be216-dirty,signoff,56.6,0,9.5,,0,9342.5,"compact on q6's flow with route repair at density 0.72; 49.05 mW against 48.9"
recovery-compact-q7-078,59be216-dirty,signoff,70.4,0,8.4,,0,9423.1,"compact at density 0.78; 49.52 mW"
record-1.4-base,2e676cd,signoff,35.2,0,11.2,3,0,9335.9,"whole sign-off with --record: SIGNOFF PASS; 48.87 mW; 4,539 hold buffers; insertion 305.2 ps"
record-1.4-eco,2e676cd,signoff,26.7,0,11.2,3,0,9337.5,"whole sign-off with --record: SIGNOFF PASS; 48.88 mW; 134 instances touched (0.20%)"
record-1.4-compact,2e676cd,signoff,56.6,0,9.5,119,0,9342.5,"whole sign-off with --record: SIGNOFF FAIL on the power goal alone, 49.05 mW against 48.9"
record-1.4-fast,2e676cd,signoff,37.8,0,8.3,26,0,9396.2,"whole sign-off with --record: SIGNOFF PASS; 55.35 mW; SLVT 6.51%"
record-1.4-rco,2e676cd,signoff,35.2,0,11.2,3,0,9335.9,"whole sign-off with --record: SIGNOFF PASS; the fix on the recovered base, 24 nets"
record-1.4-eco-rco,2e676cd,signoff,26.7,0,11.2,3,0,9337.5,"whole sign-off with --record: SIGNOFF PASS"
record-1.4-compact-rco,2e676cd,signoff,56.6,0,9.5,119,0,9342.5,"whole sign-off with --record: SIGNOFF OPEN, the power goal pending at 49.05 mW"
record-1.4-fast-rco,2e676cd,signoff,37.8,0,8.3,26,0,9396.2,"whole sign-off with --record: SIGNOFF PASS; 55.35 mW"
