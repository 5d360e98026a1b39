run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
walker_signoff_1,2026-12-22,1aebd0e,walker,signoff,144.5,0.0,9.5,0,0,3492.2,12 contexts (RTL not yet committed); SRAM clocks on a gated leaf; clock-pin slew 97.9 ps at TT
walker_signoff_2,2026-12-22,11a6a59,walker,signoff,117.7,0.0,7.6,0,0,3850.5,16 contexts; SRAM clock buffers; input port buffers; layout timing logic and decks pass
walker_signoff_3,2026-12-22,51c3d2f,walker,signoff,126.7,0.0,10.1,0,0,3878.6,M5 straps at 2.7 um; figures recorded
walker_place_4,2026-12-22,09d834c,walker,place,55.5,0.0,9.9,,,3631.2,ideal clocks; 51.79% with taps
walker_cts_4,2026-12-22,09d834c,walker,cts,16.3,0.0,5.1,,,3869.9,slow and fast corners; latency 199.0 to 216.9 ps at SS
walker_route_4,2026-12-22,09d834c,walker,global route,19.6,0.0,4.5,0,,,656 hold buffers added
walker_final_4,2026-12-22,09d834c,walker,final,29.6,0.0,3.8,0,0,3940.6,extracted; 56.21% with taps; no repair round needed
walker_signoff_4,2026-12-22,09d834c,walker,signoff,125.6,0.0,9.5,0,0,3874.5,all layout timing logic and decks pass; testbench does not build on the netlist
walker_signoff_5,2026-12-22,09d834c,walker,signoff,125.6,0.0,9.5,0,0,3874.5,signed off; power 32.4 mW and drop 0.22% at TT under the engine testbench's workload
engine_eco_final_1,2026-12-23,acd221d,engine,eco final,-87.8,-697.7,4.3,,0,6672.6,port groups 1.8 ps setup in the layout timer; 63 of 45358 cells changed; the setup miss is the base scan inputs of the walkers
engine_eco_signoff_1,2026-12-23,acd221d,engine,eco signoff,19.7,0.0,9.3,0,0,6672.6,27 checks pass; structure crossings electrical and record fail as in the base; particle outputs 146.6 ps at SS
engine_signoff_1,2026-12-23,d1dcf12,engine,signoff,19.7,0.0,9.3,0,0,6672.0,timing layout decks power and IR pass (IR 2.15%); structure crossings electrical and record fail; power 274.9 mW at TT
engine_flat_1,2026-12-23,d1dcf12,engine,flat timing,88.5,0.0,-25.5,,,,flat across the hierarchy at SS; clk skew 123.1 ps and insertion 523.5 ps; FF hold -14.2 ps
walker_signoff_6,2026-12-23,c78fd2e,walker,signoff,125.6,0.0,9.5,0,0,3874.5,rebuilt from a clean build folder with byte-identical results; RTL assertions added; signed off and recorded
engine_route_2,2026-12-23,ace07a3,engine,final,-176.2,-4334.9,3.4,,,6402.0,walker pin limit 380 ps and input buffers; scan_in[7] to u_walker_3 through 17 repeaters
engine_route_3,2026-12-23,17b068a,engine,final,-19.2,-44.3,4.0,,,6617.9,chains enter at the top register nearest their scan input
engine_timing_3,2026-12-23,17b068a,engine,signoff slack,111.3,0.0,9.9,,,6617.9,sign-off slack clocks electrical only; 2 slew misses on a net detoured over u_walker_6
engine_flat_2,2026-12-23,17b068a,engine,flat timing,86.5,0.0,6.2,,,,flat check passes; clk skew 69.8 78.0 ps at SS FF
engine_route_4,2026-12-23,17b068a,engine,final,-814.9,,4.1,,,,slew repair in the repair rounds; discarded
engine_route_5,2026-12-23,c78fd2e,engine,final,-229.0,-1260.9,3.8,,,6230.1,noise cures off and trunk 30 ps earlier; repair rounds rerouted thousands of nets
engine_timing_5,2026-12-23,c78fd2e,engine,signoff slack,96.0,0.0,8.1,,,6230.1,30 slew misses; cc_ready lost its input buffer
engine_place_5b,2026-12-23,c78fd2e,engine,global route,,,,13.8% of die over,,,particle buffer registers held in the south-east; discarded
engine_route_6,2026-12-23,c78fd2e,engine,final,112.1,0.0,7.6,11 tracks,,5517.3,crosstalk terms off and input buffers kept; no repair round
engine_timing_6,2026-12-23,c78fd2e,engine,signoff slack,128.7,0.0,5.6,,,5517.3,8 slew misses at SS
engine_flat_3,2026-12-23,c78fd2e,engine,flat timing,107.7,0.0,5.6,,,,flat check passes; clk skew 65.9 49.9 52.4 ps
engine_route_7,2026-12-23,3b421eb,engine,final,105.8,0.0,6.6,,,5522.7,15% slew margin after global route
engine_timing_7,2026-12-23,3b421eb,engine,signoff slack,,0.0,,,,5522.7,slack passes; 7 slew misses at SS unseen by the layout timer
engine_route_8,2026-12-23,3b421eb,engine,final,103.5,0.0,5.9,,,,trunk aimed at the top registers' mean again
engine_route_9,2026-12-23,6172a85,engine,final,81.8,0.0,7.9,11 tracks,,5481.2,repair rounds hold 270 ps of slew; one round of 244 nets
engine_timing_9,2026-12-23,6172a85,engine,signoff slack,131.8,0.0,5.2,,,5481.2,slack clocks and electrical pass
engine_flat_4,2026-12-23,6172a85,engine,flat timing,70.5,0.0,5.2,,,,flat check passes; clk skew 54.9 50.4 58.0 ps; insertion at most 480.4 ps
engine_signoff_2,2026-12-23,74e5c78,engine,signoff,131.8,0.0,5.2,0,0,5481.2,whole run on engine_route_9; equiv and rtl fail on 16 walker scan inputs fed by the chains' head registers
engine_route_10,2026-12-23,c3a89fe,engine,route,,,,,219,,scan inputs direct; detailed router stuck at 219 M7 shorts; stopped
engine_route_11,2026-12-23,512db9c,engine,final,61.4,0.0,7.7,5 tracks,0,,placement seed 2; routed clean; identical DEF from a clean clone
engine_check_11,2026-12-23,512db9c,engine,signoff slack,,0.0,,,,,equiv rtl slack pass; 28 slew misses on the scan-enable tree at SS
engine_route_12,2026-12-23,582fa59,engine,final,61.6,0.0,7.7,5 tracks,0,,scan-enable tree free in the repair rounds; 740 nets rerouted
engine_check_12,2026-12-23,582fa59,engine,signoff slack,58.0,0.0,7.2,,,,slack electrical equiv pass
engine_signoff_3,2026-12-23,582fa59,engine,signoff,58.0,0.0,7.2,0,0,5311.7,SIGNOFF PASS and recorded; power 274.1 mW; IR 2.15%; 31356 placed cells; run from a clean clone
engine_flat_5,2026-12-23,582fa59,engine,flat timing,69.0,0.0,7.2,,,,make checks on engine_signoff_3; flat check passes; clk skew 42.6 39.2 40.0 ps; insertion at most 488.1 ps
engine_eco_route_2,2026-12-23,5cda26f,engine,eco final,63.2,0.0,30.9,,0,,closed base; one round repaired 42 slew misses on the moved particle-list nets; 58 of 31356 cells changed
engine_eco_signoff_2,2026-12-23,5cda26f,engine,eco signoff,61.0,0.0,4.5,0,0,5312.7,SIGNOFF PASS and recorded; 58 changed cells 0.18% of 31356; power 274.2 mW; IR 2.15%
engine_eco_signoff_1b,2026-12-23,582fa59,engine,eco signoff,,,,,,,first whole run on the closed base; electrical failed with 39 slew misses on the moved particle-list nets; stopped
engine_release_1,2026-12-23,d6f1d24,engine,release,58.0,0.0,7.2,0,0,5311.7,SIGNOFF PASS with --release; 22 of 22 figures within the record
engine_eco_release_1,2026-12-23,d6f1d24,engine,eco release,61.0,0.0,4.5,0,0,5312.7,SIGNOFF PASS with --release; 23 of 23 figures within the record
walker_release_1,2026-12-23,d6f1d24,walker,release,125.6,0.0,9.5,0,0,3874.5,SIGNOFF PASS with --release; 19 of 19 figures within the record
grade1000_gap_1,2026-12-23,50fcff6,walker,signoff slack,-50.4,-683.0,9.5,,,,released walker timed at 1.0 ns; layout timer -146.9 ps with 263 endpoints; pair-test datapath and issue pick
grade1000_gap_1,2026-12-23,50fcff6,engine,signoff slack,-47.6,-63.6,7.2,,,,released engine timed at 1.0 ns; scan_in into u_walker_3; walker view's minimum period 1.141 ns
walker_1000_route_1,2026-12-23,acee60c,walker,final,26.0,0.0,3.6,0,0,3922.1,unchanged RTL synthesized for 1.0 ns; SCAN_HEAD_AT_PIN 0; sign-off slack +110.0 hold +8.5
walker_1000_route_2,2026-12-23,acee60c,walker,final,32.5,0.0,6.9,0,0,4000.2,chains start beside their scan_in pins; 56.54%
walker_1000_signoff_1,2026-12-23,acee60c,walker,signoff,117.4,0.0,11.6,0,0,3933.8,SIGNOFF PASS and recorded; 39.69 mW; drop 0.31%; 13292 um2
engine_1000_route_1,2026-12-23,acee60c,engine,final,12.7,0.0,6.4,,,5417.3,walker_1000_route_1 views; no spacing; worst scan_in -13.7 ps
engine_1000_route_2,2026-12-23,acee60c,engine,final,5.5,0.0,2.2,,,5395.7,walker_1000_route_2 views; no spacing; sign-off slack +38.1 hold +9.8; worst scan_in +72.7 ps
engine_1000_route_3,2026-12-23,acee60c,engine,final,4.4,0.0,3.0,,0,5393.7,89 nets spaced for crosstalk; worst scan_in +54.9 ps
engine_1000_signoff_1,2026-12-23,acee60c,engine,signoff,25.1,0.0,9.5,0,0,5393.7,28 checks pass; IR fails: VDD 2.54% at u_walker_4 against 2.25%; 322.4 mW
engine_1000_ir_v1,2026-12-23,f85cb4e,engine,power and IR,,,,,,,M7 straps at 5.4 um pitch; VDD 1.84% VSS 1.70%; taken
engine_1000_ir_v2,2026-12-23,f85cb4e,engine,power and IR,,,,,,,M7 straps 1.088 um wide at 10.8 um; VDD 2.30% fails
engine_1000_route_4,2026-12-23,96b0d3a,engine,final,3.8,0.0,9.9,,0,5350.6,M7 straps at 5.4 um; 81 nets spaced; DEF equal to engine_1000_ir_v1's
engine_1000_signoff_2,2026-12-23,e7e8772,engine,signoff,25.7,0.0,8.9,0,0,5350.6,SIGNOFF PASS; drop 1.84%
engine_1000_flat_1,2026-12-23,e7e8772,engine,flat timing,23.8,0.0,-0.2,,,,flat hold FF misses on cc_data[95] by 0.2 ps; port budget mean 51 ps later flat
engine_1000_eco_route_1,2026-12-23,acee60c,engine,eco final,17.9,0.0,,,0,,on engine_1000_route_3; 42 of 32084 cells changed
engine_1000_eco_route_2,2026-12-23,96b0d3a,engine,eco final,7.6,0.0,,,0,,on engine_1000_route_4; 22 of 31638 cells changed
engine_1000_eco_signoff_1,2026-12-23,e7e8772,engine,eco signoff,27.6,0.0,8.9,0,0,5351.0,SIGNOFF PASS on engine_1000_route_4's ECO; superseded by the new base
eco1000_sdc_base,2026-12-23,e7e8772,engine,eco sdc,,,,,,,sdc under engine_1000_eco limits fails on the base constraints as it must
engine_1000_route_5,2026-12-23,0abe49e,engine,final,3.8,0.0,9.9,,0,5431.4,list outputs held 60 ps longer in the repair rounds; 1327 nets rerouted
engine_1000_signoff_3,2026-12-23,2c66401,engine,signoff,27.1,0.0,9.0,0,0,5431.4,SIGNOFF PASS and recorded; 322.4 mW; drop 1.84%; mutants 27/30 and 20/20
engine_1000_flat_2,2026-12-23,a0667dd,engine,flat timing,25.7,0.0,8.9,,,,make checks GRADE=1000 passes; insertion 463.7 ps; skew 43.6 50.8 55.5 ps
engine_1000_eco_route_3,2026-12-23,0abe49e,engine,eco final,27.4,0.0,,,0,,on engine_1000_route_5; 256 of 32638 cells changed
engine_1000_route_6,2026-12-23,4fdd7f3,engine,eco,-350.6,,8.4,,,,released pin plan with the 60 ps output hold margin; repair rounds diverged; stopped
engine_1000_route_7,2026-12-23,4b0655e,engine,eco,5.2,0.0,8.4,,,,released pin plan without the output hold margin; rounds close
engine_1000_signoff_4,2026-12-23,4b0655e,engine,signoff,5.1,0.0,8.3,0,0,5684.0,clean clone; released pin plan; SIGNOFF PASS and recorded; 322.6 mW; drop 1.84%
engine_1000_eco_route_4,2026-12-23,4b0655e,engine,eco final,24.3,0.0,,,0,,on engine_1000_route_7; 21 of 35205 cells changed
engine_1000_eco_signoff_3,2026-12-23,4b0655e,engine,eco signoff,5.1,0.0,8.3,0,0,,clean clone; SIGNOFF PASS and recorded; 0.06% of cells changed
engine_1000_flat_3,2026-12-23,4b0655e,engine,flat timing,21.8,0.0,8.3,,,,make -k checks GRADE=1000 passes; insertion 530.5 ps; skew 72.9 72.9 78.3 ps
walker_1000_signoff_2,2026-12-23,4fdd7f3,walker,signoff,117.4,0.0,11.6,0,0,3933.8,clean clone; SIGNOFF PASS and recorded, figures unchanged
walker_1000_release_1,2026-12-23,6f544b6,walker,signoff,117.4,0.0,11.6,0,0,3933.8,--release beside the lock; SIGNOFF PASS; 19 of 19 figures within the record; outline goal passes
engine_1000_release_1,2026-12-23,6f544b6,engine,signoff,5.1,0.0,8.3,0,0,5684.0,--release beside the lock; SIGNOFF PASS; 22 of 22 figures within the record
engine_1000_eco_release_1,2026-12-23,6f544b6,engine,eco signoff,5.1,0.0,8.3,0,0,,--release beside the lock; SIGNOFF PASS; 23 of 23 figures within the record
walker_leaf_route_1,2026-12-23,3d6284d,walker,leaf eco,29.9,0.0,3.8,,0,,d_pp cone on walker_signoff_6's database; 6 cells added; views within 0.48 ps of the released
walker_1000_leaf_route_1,2026-12-23,3d6284d,walker,leaf eco,32.5,0.0,6.9,,0,,d_pp cone on walker_1000_route_2's database; 6 added and 1 removed; views miss by 1.63 ps (scan_out[2] at SS)
walker_leaf_signoff_1,2026-12-24,c311fb2,walker,signoff,125.6,0.0,9.5,0,0,3875.1,SIGNOFF PASS and recorded; 6 cells added; 0.025% changed; mutants 29 of 30 and 17 of 20
engine_leaf_signoff_1,2026-12-24,ebdcf53,engine,signoff,58.0,0.0,7.2,0,0,5311.7,SIGNOFF PASS and recorded; released top byte for byte; 274.2 mW; drop 2.15%
walker_1000_leaf_signoff_1,2026-12-24,ebdcf53,walker,signoff,117.4,0.0,11.6,0,0,3934.3,SIGNOFF PASS and recorded; 6 added and 1 removed; 0.028% changed
engine_eco_leaf_signoff_1,2026-12-24,ebdcf53,engine,eco signoff,61.0,0.0,4.5,0,0,5312.7,SIGNOFF FAIL on goals: the netlist start of [frozen] measures no cells_moved
engine_eco_leaf_signoff_2,2026-12-24,5184723,engine,eco signoff,61.0,0.0,4.5,0,0,5312.7,SIGNOFF PASS and recorded; the ECO revision's own [frozen]; 0.18% changed against the base
engine_flat_6,2026-12-24,5184723,engine,flat timing,69.0,0.0,7.2,,,,base revision on sign-off's --only parasitics; insertion 488.1 ps; skew 42.6 ps
engine_eco_flat_1,2026-12-24,5184723,engine,flat timing,68.7,0.0,4.5,,,,ECO revision; insertion 491.2 ps; skew 45.6 ps
engine_leaf_flat_1,2026-12-24,5184723,engine,flat timing,66.6,0.0,7.2,,,,engine-leaf; the output budget's reference register differs (2.5 ps)
engine_eco_leaf_flat_1,2026-12-24,5184723,engine,flat timing,69.0,0.0,4.5,,,,engine-eco-leaf
engine_1000_flat_4,2026-12-24,5184723,engine,flat timing,21.8,0.0,8.3,,,,base on its release run's parasitics; shift hold 2.9 ps; as engine_1000_flat_3
engine_1000_eco_flat_1,2026-12-24,5184723,engine,flat timing,22.1,0.0,8.3,,,,ECO revision; shift hold 2.4 ps; insertion 530.5 ps; skew 72.9 72.9 78.3 ps
engine_1000_leaf_signoff_1,2026-12-24,5184723,engine,signoff,5.1,0.0,8.3,0,0,5684.0,SIGNOFF PASS and recorded; released top byte for byte; 322.6 mW; drop 1.84%
engine_1000_eco_leaf_signoff_1,2026-12-24,5184723,engine,eco signoff,5.1,0.0,8.3,0,0,5684.8,SIGNOFF PASS and recorded; the ECO revision's own [frozen]; 0.06% changed against the base
engine_1000_leaf_flat_1,2026-12-24,5184723,engine,flat timing,22.0,0.0,8.3,,,,engine_1000-leaf; shift hold 1.8 ps; insertion 530.5 ps; skew 72.9 72.9 78.3 ps
engine_1000_eco_leaf_flat_1,2026-12-24,5184723,engine,flat timing,24.6,0.0,8.3,,,,engine_1000-eco-leaf; shift hold 2.4 ps
walker_leaf_release_1,2026-12-24,5184723,walker,signoff,125.6,0.0,9.5,0,0,3875.1,--release beside the lock; SIGNOFF PASS; 20 of 20 figures within the record
engine_leaf_release_1,2026-12-24,5184723,engine,signoff,58.0,0.0,7.2,0,0,5311.7,--release beside the lock; SIGNOFF PASS; 22 of 22 figures within the record
engine_eco_leaf_release_1,2026-12-24,5184723,engine,eco signoff,61.0,0.0,4.5,0,0,5312.7,--release beside the lock; SIGNOFF PASS; 23 of 23 figures within the record
walker_1000_leaf_release_1,2026-12-24,5184723,walker,signoff,117.4,0.0,11.6,0,0,3934.3,--release beside the lock; SIGNOFF PASS; 20 of 20 figures within the record
engine_1000_leaf_release_1,2026-12-24,5184723,engine,signoff,5.1,0.0,8.3,0,0,5684.0,--release beside the lock; SIGNOFF PASS; 22 of 22 figures within the record
engine_1000_eco_leaf_release_1,2026-12-24,5184723,engine,eco signoff,5.1,0.0,8.3,0,0,5684.8,--release beside the lock; SIGNOFF PASS; 23 of 23 figures within the record
engine_readings_1,2026-12-24,5be6fca,engine,readings,-437.6,,-19.4,3 tracks,,,released 850 MHz top read with the crosstalk terms (plain +99.5); 3169 setup paths fail; walker reads +34.2 / +3.8 in its own reading
engine_1000_readings_1,2026-12-24,5be6fca,engine,readings,-604.3,,-63.8,7 tracks,,,released 1000 MHz top read with the crosstalk terms (plain +42.0); 5455 setup paths fail; walker reads +35.2 / +6.9
engine_si_1,2026-12-24,5be6fca,engine,final,-61.7,,-11.1,1 track,0,,released RTL; terms in the repairs from the tree on; center channel 5715 buffers (0.234)
engine_si_2,2026-12-24,5be6fca,engine,final,-516.7,,1.1,3 tracks,0,,released RTL; terms and noise cures from placement on
engine_si_3,2026-12-24,5be6fca,engine,final,-32.1,,3.2,4 tracks,0,,released RTL; noise cures at placement and terms from the tree on; center channel 3009 buffers (0.178)
engine_si_4,2026-12-24,5be6fca,engine,final,-56.2,,2.8,1 track,0,,released RTL; as si_1 with double spacing on long nets whose delta exceeds the plain slack (none chosen)
engine_si_5,2026-12-24,72b18b9,engine,final,-82.3,,-0.6,3 tracks,0,,released RTL; as si_3 with 131 M4 tracks kept for the I/O ECO
engine_eco_si_5,2026-12-24,72b18b9,engine,eco final,-89.0,,-2.0,,0,,I/O ECO again on engine_si_5 with double spacing and the terms; port paths -237.5 to -105.3 ps; 203 of 39157 cells changed
engine_1000_si_1,2026-12-24,72b18b9,engine,eco,-799.3,,-62.1,1 track,368,,released RTL at 1000 MHz; noise cures at placement and terms from the tree on; repair rounds diverged and left 368 shorts; stopped
engine_route_13,2026-12-24,642d82e,engine,route,,,,91 tracks,4709,,register stages; pins ordered from the new netlist (368 moved); detailed router left 4709 violations; stopped
engine_route_14,2026-12-24,642d82e,engine,route,-374.2,,-26.2,5119 tracks,,,fenced regions for the stages beside the walkers; particle buffer spread over half the die; stopped at global route
engine_route_15,2026-12-24,642d82e,engine,route,4.6,,0.2,6 tracks,232,,released pin plan; seed 2; detailed router stuck at 215 M7 shorts; stopped
engine_1000_route_8,2026-12-24,642d82e,engine,final,-78.7,,2.7,1 track,0,,register stages at 1000 MHz; seed 2; 857 setup paths fail with the terms; hold met with the terms
engine_route_16,2026-12-24,e7c53c5,engine,final,0.0,,4.3,4 tracks,0,,seed 3; scan_in held at 0 in the repairs' func mode; target met with the terms but scan_in feeds at -725.0 ps plain in func; not taken
engine_route_17,2026-12-24,986a406,engine,final,19.9,,2.4,1 track,0,7816.7,seed 3; crosstalk target met: setup +19.9 with the terms (+161.4 plain), hold +2.4 FF func / +2.9 FF shift; DEF af7ed21747cb built again from the commit
engine_route_18,2026-12-24,e7c53c5,engine,route,-160.2,,1.3,,15,,seed 1; global route -230.3 before repair; stopped for engine_route_17
engine_eco_route_5,2026-12-24,986a406,engine,eco final,10.2,,2.4,,0,,I/O ECO again on engine_route_17 with double spacing and the terms; port paths +0.6 ps with the terms; 140 of 47194 cells changed; crosstalk target met; DEF (not kept)
engine_1000_route_9,2026-12-24,e7c53c5,engine,route,-212.9,,0.5,,706,,seed 2; detailed router at about 700 violations after 8 iterations; stopped
engine_1000_route_10,2026-12-24,e7c53c5,engine,final,-79.4,,-8.5,,0,,seed 3; south channel at 0.359 after the first round, so the rounds stopped; 313 setup paths fail with the terms (plain +42.3)
engine_1000_route_11,2026-12-24,e7c53c5,engine,route,-319.9,,0.6,,,,seed 3 with fenced regions for the stages at each walker's outer edge; global route after repair -319.9 against -175.8 without; stopped
engine_signoff_4,2026-12-24,986a406,engine,signoff,,,,,,,whole run with --record on engine_route_17; electrical failed port_buffers (120 list outputs driven by the output buffers' read muxes); stopped
engine_route_19,2026-12-24,9dce59d~1,engine,final,-53.8,,-4.9,,0,,outputs buffered at placement; 63 setup paths fail with the terms (plain +125.7); shift hold -4.9 at FF; not taken
engine_1000_route_12,2026-12-24,9dce59d~1,engine,route,-153.0,,0.1,,,,outputs buffered at placement; global route after repair -153.0 with the terms; stopped for the change of the repair stage
engine_route_20,2026-12-24,9dce59d,engine,final,4.8,,2.4,1 track,0,7842.6,outputs buffered by the repair stage on the routed database (742 nets rerouted); crosstalk target met: setup +4.8 with the terms (+131.8 plain); DEF 21919dd1db75
engine_eco_route_6,2026-12-24,9dce59d,engine,eco final,4.8,,2.3,,0,,I/O ECO again on engine_route_20; port paths -201.3 to +1.2 ps with the terms; 409 of 47547 cells changed; crosstalk target met; DEF a6c86d34e329
engine_1000_route_13,2026-12-24,9dce59d,engine,final,-130.5,,-21.3,,0,,outputs buffered at placement; 478 setup paths fail with the terms (plain +47.5); hold -20.5 FF func and -21.3 FF shift with the terms; not taken
engine_1000_route_14,2026-12-24,9dce59d,engine,final,-76.0,,2.3,23 tracks,0,8654.1,outputs buffered by the repair stage; south channel at 0.359 after the first round, so the rounds stopped; 333 setup paths fail with the terms (plain +47.2); every hold met with the terms; DEF c3411bd1f034
engine_1000_eco_route_5,2026-12-24,9dce59d,engine,eco,,,,,,,I/O ECO on engine_1000_route_14 with the terms; port paths -99.7 ps; 2022 of 57114 cells changed, over the 3% limit; the script stopped
engine_1000_eco_route_6,2026-12-24,027e101,engine,eco final,-202.6,,0.3,,0,,I/O ECO on engine_1000_route_14 without the terms in its repair; port paths -61.4 to +1.0 ps by the aim; 100 of 57114 cells changed; plain +9.2; DEF dcfde0925078
engine_signoff_5,2026-12-24,027e101,engine,signoff,,,,,,,whole run with --record on engine_route_20; clocks failed: slew 60.2 ps at TT (limit 60) on u_pp_merge.g_stage[6].u_stage.read_pointer[0]; stopped
engine_route_21,2026-12-24,8501074,engine,final,5.1,,2.4,1 track,0,7855.3,flops far from their clock leaf moved to the nearest leaf (32); crosstalk target met: setup +5.1 with the terms (+132.0 plain); DEF 40f978f68ce4
engine_eco_route_7,2026-12-24,8501074,engine,eco final,5.1,,2.3,,0,,I/O ECO on engine_route_21; port paths -197.6 to +8.5 ps with the terms; 419 of 47704 cells changed; crosstalk target met; DEF f1bf1e677e8b
engine_1000_route_15,2026-12-24,8501074,engine,final,-96.1,,-15.6,23 tracks,0,,flops far from their clock leaf moved (40); rounds stopped at the south channel's cap; 333 paths fail setup with the terms (plain +30.7); shift hold -15.6 at FF with the terms; DEF 02612be36327
engine_1000_eco_route_7,2026-12-24,8501074,engine,eco final,-180.9,,2.3,,0,,I/O ECO on engine_1000_route_15 without the terms; port paths +0.3 ps by its two-corner session but -7.8 ps plain on the fill inputs in a slow-corner reading; not taken
engine_1000_eco_route_8,2026-12-24,8501074,engine,eco final,-141.6,,-15.9,,0,,I/O ECO with a 20 ps port setup margin at 1000 MHz; port paths +19.9 ps; 276 of 56910 cells changed; plain +11.1; DEF b894045bad27
engine_signoff_6,2026-12-24,05d56c0,engine,signoff,60.3,0.0,8.8,0,0,7855.3,whole run with --record on engine_route_21; every check passed but levels, which found no run of the walker's own on this machine under build/signoff; the walker was signed off again and the engine run repeated
walker_signoff_7,2026-12-24,05d56c0,walker,signoff,,,,0,0,,whole run on the walker of release 1.2 (DEF 32f1d2a0ca2e), so that the engine's levels check finds the walker's own run on this machine; SIGNOFF PASS
engine_flat_7,2026-12-24,05d56c0,engine,flat,,,8.8,,,,flat check of engine_route_21: setup and hold pass in both modes at SS TT FF; clock skew 124.8 ps at SS and 100.6 at TT over the 100 ps target (flops moved to leaves of other latency); FAIL
engine_route_22,2026-12-24,f80e5c2,engine,final,5.1,,2.4,1 track,0,7842.6,flops far from their clock leaf moved only to leaves within 10 ps of latency (22); crosstalk target met: setup +5.1 with the terms (+132.0 plain); DEF cda66c18b012
engine_eco_route_8,2026-12-24,f80e5c2,engine,eco final,,,-2.6,,,,I/O ECO on engine_route_22 with three rounds and a 2 ps port hold margin; the port paths left at -5.8 ps with the terms; shift hold -2.6 ps at FF with the terms; not taken (row written after the run from its commit message)
engine_eco_route_9,2026-12-24,fcffda5,engine,eco final,5.1,,-0.4,,0,,I/O ECO on engine_route_22 with five rounds and a 5 ps hold margin; port paths -197.1 to +4.9 ps; 389 of 47547 cells changed; shift hold -0.4 ps at FF with the terms on pp_data[5]; DEF abacfa714beb
engine_signoff_7,2026-12-24,fcffda5,engine,signoff,62.8,0.0,8.8,0,0,7842.6,whole run with --record on engine_route_22; SIGNOFF PASS; power 276.9 mW; IR 2.16%
engine_eco_signoff_3,2026-12-24,fcffda5,engine,eco signoff,62.8,0.0,8.8,0,0,7856.2,whole run with --record on engine_eco_route_9; SIGNOFF PASS; 1.08% of cells changed
engine_flat_8,2026-12-24,fcffda5,engine,flat,97.9,0.0,8.8,,,,flat check of engine_route_22: pass; skew 47.2 ps at SS, insertion 525.9 ps
engine_eco_flat_2,2026-12-24,fcffda5,engine,eco flat,101.5,0.0,8.8,,,,flat check of engine_eco_route_9: pass
engine_leaf_signoff_2,2026-12-24,fcffda5,engine,signoff,,,,,,,whole run with --record; rtl failed: the copies of the revision's sources in build/leaf held the top RTL of release 1.2; make leaf-sources written again and the run repeated
engine_eco_leaf_signoff_3,2026-12-24,fcffda5,engine,eco signoff,,,,,,,whole run with --record; rtl failed for the same stale copies; not repeated in this session
engine_1000_route_16,2026-12-24,f80e5c2,engine,final,-127.6,,-14.1,23 tracks,0,,committed flow at 1000 MHz; rounds stopped at the south channel's cap; plain +53.9; shift hold -14.1 at FF with the terms; DEF c03cd259c2d2; not signed off
engine_1000_eco_route_9,2026-12-24,fcffda5,engine,eco final,-180.5,,-14.4,,0,,I/O ECO on engine_1000_route_16 without the terms; port paths +20.0 ps; 292 of 56933 cells changed; plain +27.8; DEF 862d33a7c3ac; not signed off
engine_leaf_signoff_3,2026-12-24,3a74eab,engine,signoff,,,,,,,whole run with --record after make leaf-sources; rtl passed; levels failed: the revised walker's own run names the source copies of release 1.2; the walker-leaf runs must be repeated first
engine_eco_route_10,2026-12-24,b169e3a,engine,eco final,5.1,,-3.0,,0,,trial of the I/O ECO on engine_route_22 with a 15 ps port hold margin (not committed): three rounds; the repair's own two-corner reading ended at hold +4.4 and setup +0.8 ps on the port paths; shift hold at FF with the terms -3.0 ps on pp_data[5] against -0.4 with the committed 5 ps; 330 of 47547 cells changed; not taken
engine_1000_eco_route_10,2026-12-24,96aeb8f,engine,eco final,-180.8,,-14.4,,0,,the I/O ECO stage ran again at the start of the session because its inputs' stamp differed from that of engine_1000_eco_route_9 (the input that differed was not found); 292 of 56933 cells changed; port paths +20.0 ps; plain +27.8; DEF 070c9b598d1d; the same DEF from an empty build folder in a clean clone of b169e3a
walker_leaf_signoff_2,2026-12-24,96aeb8f,walker,signoff,125.6,0.0,9.5,0,0,3875.1,whole run with --record on the unchanged revised walker against the leaf source copies of the new top; SIGNOFF PASS; the bench window moves 3 cycles (32934 cycles)
engine_leaf_signoff_4,2026-12-24,96aeb8f,engine,signoff,62.8,0.0,8.8,0,0,7842.6,whole run with --record on engine_route_22 with the revised walker (8 jobs); SIGNOFF PASS; power 276.9 mW; IR 2.16%; 30 min
engine_leaf_flat_2,2026-12-24,d47b0fb,engine,flat,98.2,0.0,8.8,,,,flat check of engine-leaf (engine_leaf_signoff_4 with walker_leaf_signoff_2): pass; skew 47.2 ps at SS; insertion 525.9 ps
engine_eco_leaf_signoff_4,2026-12-24,96aeb8f,engine,eco signoff,62.8,0.0,8.8,0,0,7856.2,whole run with --record on engine_eco_route_9 with the revised walker (8 jobs); SIGNOFF PASS; 30 min
engine_eco_leaf_flat_2,2026-12-24,11fc02f,engine,eco flat,97.7,0.0,8.8,,,,flat check of engine-eco-leaf (engine_eco_leaf_signoff_4 with walker_leaf_signoff_2): pass; skew 47.2 ps at SS
walker_1000_leaf_signoff_2,2026-12-24,96aeb8f,walker,signoff,117.4,0.0,11.6,0,0,,whole run with --record on the unchanged revised 1000 MHz walker against the leaf source copies of the new top; SIGNOFF PASS
checks_850_1,2026-12-24,11fc02f,engine,checks,,,,,,,scan shift xprop xprop-leaf leaf-views flat timing and targets of the four 850 MHz revisions of engine_route_22: all pass but the crosstalk target of engine-eco and engine-eco-leaf (shift hold -0.4 ps at FF with the terms)
engine_1000_signoff_5,2026-12-24,2fa97f9,engine,signoff,53.5,0.0,7.6,0,0,8641.4,whole run with --record on engine_1000_route_16; every check passed but levels: the 1000 MHz walker's own run (walker_1000_signoff_2) names the top's RTL of release 1.2; FAIL; the walker signed again first
checks_1000_1,2026-12-24,d47b0fb,engine,checks,,,,,,,scan shift xprop xprop-leaf targets and leaf-views of the four 1000 MHz revisions: scan shift xprop and the floorplan targets pass; the crosstalk target fails on all four (setup -127.6 / -180.8 ps and shift hold -14.1 / -14.4 ps with the terms) and the leaf views on scan_out[2] (1.63 ps); flat timing run after the sign-offs
eco_sdc_base_2,2026-12-24,2fa97f9,engine,eco sdc,,,,,,,sdc check under engine-eco limits on the base constraints (--only sdc): FAIL as it must on 124 fill inputs and 62 particle outputs
eco1000_sdc_base_2,2026-12-24,2fa97f9,engine,eco sdc,,,,,,,sdc check under engine_1000-eco limits on the base constraints (--only sdc): FAIL as it must on the same ports
walker_1000_signoff_3,2026-12-24,2fa97f9,walker,signoff,117.4,0.0,11.6,0,0,,whole run with --record on the unchanged 1000 MHz walker (walker_1000_route_2) against the new top's RTL; SIGNOFF PASS
engine_1000_signoff_6,2026-12-24,2fa97f9,engine,signoff,53.5,0.0,7.6,0,0,8641.4,whole run with --record on engine_1000_route_16; SIGNOFF PASS; power 325.3 mW; IR 1.84%; 18 min at 14 jobs
engine_1000_eco_signoff_4,2026-12-24,2fa97f9,engine,eco signoff,27.6,0.0,7.6,0,0,,whole run with --record on engine_1000_eco_route_10; SIGNOFF PASS; 0.53% of cells changed by sign-off's count
engine_1000_leaf_signoff_2,2026-12-24,2fa97f9,engine,signoff,53.5,0.0,7.6,0,0,,whole run with --record on engine_1000_route_16 with the revised walker; SIGNOFF PASS
engine_1000_eco_leaf_signoff_2,2026-12-24,2fa97f9,engine,eco signoff,27.6,0.0,7.6,0,0,,whole run with --record on engine_1000_eco_route_10 with the revised walker; SIGNOFF PASS
engine_1000_flat_5,2026-12-24,2fa97f9,engine,flat,47.3,0.0,7.6,,,,flat check of engine_1000 (engine_1000_signoff_6 with walker_1000_signoff_3): pass; skew 93.9 ps at SS; insertion 495.4 ps
engine_1000_eco_flat_2,2026-12-24,2fa97f9,engine,eco flat,20.9,0.0,7.6,,,,flat check of engine_1000-eco: pass; skew 96.5 ps at SS; insertion 498.1 ps
engine_1000_leaf_flat_2,2026-12-24,2fa97f9,engine,flat,45.9,0.0,7.6,,,,flat check of engine_1000-leaf: pass; skew 93.9 ps at SS
engine_1000_eco_leaf_flat_2,2026-12-24,2fa97f9,engine,eco flat,23.4,0.0,7.6,,,,flat check of engine_1000-eco-leaf: pass; skew 96.5 ps at SS
walker_release_2,2026-12-24,2fa97f9,walker,release,125.6,0.0,9.5,0,0,,make signoff-grade GRADE=850 with --release in a clean clone: SIGNOFF PASS; 19 of 19 figures within the record
engine_release_2,2026-12-24,2fa97f9,engine,release,62.8,0.0,8.8,0,0,7842.6,the same run: SIGNOFF PASS; 22 of 22 within the record
engine_eco_release_2,2026-12-24,2fa97f9,engine,eco release,62.8,0.0,8.8,0,0,,the same run: SIGNOFF PASS; 23 of 23 within the record
walker_leaf_release_2,2026-12-24,2fa97f9,walker,release,125.6,0.0,9.5,0,0,,the same run: SIGNOFF PASS; 20 of 20 within the record
engine_leaf_release_2,2026-12-24,2fa97f9,engine,release,62.8,0.0,8.8,0,0,,the same run: SIGNOFF PASS; 22 of 22 within the record
engine_eco_leaf_release_2,2026-12-24,2fa97f9,engine,eco release,62.8,0.0,8.8,0,0,,the same run: SIGNOFF PASS; 23 of 23 within the record; the run's checks failed only on the crosstalk target of the two ECO revisions (146 minutes)
engine_sessions_1,2026-12-24,d98f3b6,engine,sessions,,,16.4,,,,make engine-sessions on engine_route_22: worst output shift hold at FF with the terms +26.4 ps with both corners loaded and +16.4 ps with the fast corner alone (cc_data[51]); inputs +18.2 and +27.7 ps
engine_eco_sessions_1,2026-12-24,d98f3b6,engine,eco sessions,,,-0.4,,,,make eco-sessions on engine_eco_route_9: pp_data[5] shift hold at FF with the terms +9.0 ps with both corners loaded and -0.4 ps with the fast corner alone; plain +57.0 and +46.4 ps
engine_1000_sessions_1,2026-12-24,d98f3b6,engine,sessions,,,-14.1,,,,make engine-sessions GRADE=1000 on engine_1000_route_16: hrdata[0] shift hold at FF with the terms +35.2 ps with both corners loaded and -14.1 ps with the fast corner alone; inputs +2.3 and +46.0 ps
engine_1000_eco_sessions_1,2026-12-24,d98f3b6,engine,eco sessions,,,-14.4,,,,make eco-sessions GRADE=1000 on engine_1000_eco_route_10: worst output shift hold at FF with the terms +31.1 ps (pp_valid) with both corners loaded and -14.4 ps (hrdata[0]) with the fast corner alone
walker_1000_release_2,2026-12-24,4b136ab,walker,release,117.4,0.0,11.6,0,0,,make signoff-grade GRADE=1000 with --release in a clean clone (build folder filled by make views-grade at cfa19f8): SIGNOFF PASS; 19 of 19 figures within the record
engine_1000_release_2,2026-12-24,4b136ab,engine,release,53.5,0.0,7.6,0,0,8641.4,the same run: SIGNOFF PASS; 22 of 22 within the record
engine_1000_eco_release_2,2026-12-24,4b136ab,engine,eco release,27.6,0.0,7.6,0,0,,the same run: SIGNOFF PASS; 23 of 23 within the record
walker_1000_leaf_release_2,2026-12-24,4b136ab,walker,release,117.4,0.0,11.6,0,0,,the same run: SIGNOFF PASS; 20 of 20 within the record
engine_1000_leaf_release_2,2026-12-24,4b136ab,engine,release,53.5,0.0,7.6,0,0,,the same run: SIGNOFF PASS; 22 of 22 within the record
engine_1000_eco_leaf_release_2,2026-12-24,4b136ab,engine,eco release,27.6,0.0,7.6,0,0,,the same run: SIGNOFF PASS; 23 of 23 within the record; the run's checks failed only on the crosstalk target of the four engine revisions and the revised walker's views (162 minutes)
walker_spare_route_1,2026-12-24,f65e95d,walker,route,46.7,0.0,4.8,0,0,3955.7,14 spare groups (364 cells and 44.3 um2); core depth 110.70 um and die 13291.5 um2; utilization 55.92%; layout timer at the final stage setup SS and hold FF; DEF ba5a0215633a
walker_signoff_8,2026-12-24,f65e95d,walker,signoff,141.9,0.0,8.7,0,0,3889.4,whole run with --record on walker_spare_route_1; SIGNOFF PASS (28 passed); power 33.7 mW; 17 min at 8 jobs
walker_leaf_spare_eco_1,2026-12-24,3485836,walker,metal-only eco,46.7,0.0,4.8,0,0,,empty-leaf cone of 7 cells on 7 free spares (group 8 and group 7 in channel_1) wired on M2 and M3 in a scratch session and spliced; 31 nets; only V1 M2 V2 M3 differ (GDS layer comparison); d_pp setup 447.6 ps at SS and hold 40.3 ps at FF; DEF 84374fce5aa8
walker_leaf_signoff_3,2026-12-24,c48056a,walker,signoff,141.9,0.0,8.7,0,0,3889.4,whole run with --record on walker_leaf_spare_eco_1; SIGNOFF PASS (29 passed); frozen holds placement base layers and V3 to M6 with cells added removed resized and moved all 0 and 31 nets rerouted; 11 min at 8 jobs
engine_eco_hold_1,2026-12-24,45d52b5,engine,eco shift hold,5.1,,-0.4,,0,,the shift-hold stage alone on engine_eco_route_9: two hold buffers on the port net of pp_data[5] took it from -0.4 to +47.6 ps at FF with the terms but setup at SS in func from +5.1 to -31.8 ps; the round was undone and the DEF left as it was (abacfa714beb) (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_route_23,2026-12-24,45d52b5,engine,final,5.1,,2.4,1 track,0,7842.6,make engine-final with the shift-hold stage: every stage from the floorplan gave the DEFs of engine_route_22; the stage found no port under 3 ps in shift at FF with the terms (worst +16.4 ps on cc_data[51]) and changed nothing; DEF cda66c18b012 (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_eco_route_11,2026-12-24,45d52b5,engine,eco final,,,,,,,trial of the I/O ECO on engine_route_22 with a new BUFx2 beside each of the 63 switching moved pins: five rounds left the port paths at -204.0 ps setup (pp_data[1]); shift hold at FF with the terms +19.6 ps; not taken (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_eco_route_12,2026-12-24,45d52b5,engine,eco final,5.1,,4.3,,0,7850.1,I/O ECO on engine_route_23 with the port buffers moved beside the 63 switching moved pins and the shift-hold stage: three rounds; port paths +6.7 / +20.7 ps; the stage found no port under 3 ps (worst +15.8 ps on pp_data[19]); 278 of 47547 cells changed; crosstalk target met; DEF c238180ca024 (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_sessions_2,2026-12-24,45d52b5,engine,sessions,,,16.4,,,,make engine-sessions on engine_route_23: the figures of engine_sessions_1 (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_eco_sessions_2,2026-12-24,45d52b5,engine,eco sessions,,,15.8,,,,make eco-sessions on engine_eco_route_12: worst output shift hold at FF with the terms +25.7 ps with both corners loaded and +15.8 ps with the fast corner alone (pp_data[19]); plain +49.8 and +39.2 ps (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
checks_850_2,2026-12-24,45d52b5,engine,checks,,,,,,,targets of engine and engine-eco on engine_route_23 and engine_eco_route_12: all pass and the crosstalk target is met by both (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_eco_partial_1,2026-12-24,45d52b5,engine,eco signoff,62.8,,8.8,,,7850.1,signoff run with --only placement frozen equiv electrical slack routing sdc on engine_eco_route_12: all seven pass (SIGNOFF PARTIAL); sign-off counts 47 added 213 resized and 87 moved cells (run in a clone of 6bbcce1 with the engine and ECO changes of 45d52b5, on the walker of release 1.3)
engine_nospares_4,2026-12-24,9f5a0ad,engine,final,,,,,0,7842.6,the flow with SPARES=0 on make's command line in a clone on the walker of release 1.3 (4 threads): DEF cda66c18b012 as released
engine_spares_5,2026-12-24,9f5a0ad,engine,final,,,,,0,,spares on the walker of release 1.3 in a clone with the planner's first form (49 groups): with the terms +22.0 ps setup +3.5 and +3.9 ps hold at FF; DEF 962786e2db11
engine_spares_6,2026-12-24,9f5a0ad,engine,final,93.9,0.0,8.2,,0,8256.9,50 spare groups (1200 cells 152.4 um2) on the walker of release 1.3 in a clone: with the terms -18.2 ps setup (particle buffer into the particle output register) +3.8 and +4.1 ps hold at FF; clk registers 446.6 to 494.6 ps
engine_spares_7,2026-12-24,9f5a0ad,engine,final,,,,,0,,as engine_spares_6 with runs of 12 um (SPARE_SPAN=12 SPARE_MARGIN=6): with the terms -12.7 ps setup and -9.8 ps hold at FF; for comparison only
engine_route_24,2026-12-24,9f5a0ad,engine,final,23.0,0.0,9.7,,0,7754.8,spares on walker_spare_route_1: with the terms +14.0 ps setup +4.4 and +4.7 ps hold at FF; clk registers 442.7 to 547.7 ps at SS; flat skew 105.0 ps at SS on the flow's parasitics (limit 100); the particle buffer's entries split round the south-east corner
engine_eco_route_13,2026-12-24,9f5a0ad,engine,eco final,,,,,0,,I/O ECO on engine_route_24: 5 rounds leave the port paths at -238.6 ps setup with the terms; 190 of 46838 cells changed
engine_route_25,2026-12-24,9f5a0ad,engine,final,,,,,,,clone: PLACE_DENSITY=0.37 on make's command line (the walker's placement took it too): the repair rounds left -47.1 ps setup with the terms; dropped
engine_route_26,2026-12-25,9f5a0ad,engine,route,-514.4,,-2.8,,,,clone: the particle buffer's 64 entry clock gates in a region of the south channel (x 420 to 500 um): -514.4 ps after the global route's repair and extraction stopped on 3352 layout faults; dropped
walker_spare_route_2,2026-12-25,55379e5,walker,route,39.5,0.0,4.0,0,0,3994.4,spares with the walker's outline of release 1.3 (core depth 110.16 um): utilization 56.97%; worst spare reach 17.50 um; DEF 17e9c4a144b1
engine_route_27,2026-12-25,55379e5,engine,final,108.1,0.0,8.5,,0,7931.8,spares on walker_spare_route_2: with the terms +12.8 ps setup +3.8 and +4.0 ps hold at FF; clk registers 401.3 to 457.2 ps; flat skew 56.1 to 58.1 ps on the flow's parasitics; south channel density 0.318; worst spare reach 28.5 um; DEF 5f7c9e269483
engine_eco_route_14,2026-12-25,55379e5,engine,eco final,,,,,0,,I/O ECO on engine_route_27: 5 rounds leave the port paths at -266.1 ps setup with the terms (pp_data[52]: plain -14.0 ps; the long net into the moved output buffer takes 103.6 ps of the terms); 132 of 47646 cells changed
walker_leaf_spare_eco_2,2026-12-25,55379e5,walker,metal-only eco,39.4,0.0,4.0,0,0,,empty-leaf cone on 6 free spares of walker_spare_route_2 wired on M2 and M3; 30 nets; only V1 M2 V2 M3 differ; d_pp +418.0 ps setup at SS and +39.1 ps hold at FF; views miss 0.5 ps on the early scan_out[3] arc at SS (2.47 ps); DEF b2ee57861932
walker_signoff_9,2026-12-25,55379e5,walker,signoff,116.6,0.0,10.3,0,0,3928.4,whole run with --record on walker_spare_route_2; SIGNOFF PASS (28 passed); power 33.9 mW; die 13227 um2; 11 min at 8 jobs
views_1000_rep_1,2026-12-24,9f5a0ad,all,views,,,,,,,make views-grade GRADE=1000 in a clean clone with an empty build folder (8 threads): all 60 DEF GDS view and abstract files have the SHA-256 of the release 1.3 run of the grade; 16 minutes
engine_eco_try_1,2026-12-25,6522712,engine,eco final,0.3,,3.8,,0,7949.4,I/O ECO on the base with spares with ECO_PIN_CHAINS (not committed): 100 feeding buffers moved with the 63 port buffers; two rounds; port paths with the terms at SS +38.1 (outputs) +6.6 (pp_ready) +7.2 (fill inputs); func group clk with the terms +0.3 on record[41] of u_output; plain +110.9; pp_data shift hold at FF with the terms +53.5 / +36.7; 322 of 47646 cells changed; sdc check pass
engine_eco_try_2,2026-12-25,6522712,engine,eco final,0.3,,3.8,,0,7949.4,the same script with a changed comment: the same 5_2_eco.odb bytes as engine_eco_try_1; later stages not run again; sign-off's frozen electrical and slack checks alone pass (setup 87.5 ps and hold 8.4 ps by plain tables)
engine_eco_try_3,2026-12-25,6522712,engine,eco final,0.3,,3.8,,0,7949.4,the same script with another changed comment: the same 5_2_eco.odb bytes again
engine_signoff_8,2026-12-25,6522712,engine,signoff,87.3,0.0,8.4,0,0,7931.8,whole run with --record on engine_route_27 (DEF 5f7c9e269483) with walker_spare_route_2; SIGNOFF PASS (29 passed); power 277.9 mW; IR 2.16%; 30 min at 8 jobs
walker_leaf_signoff_4,2026-12-25,55379e5,walker,signoff,118.7,0.0,10.3,0,0,,whole run with --record on walker_leaf_spare_eco_2; SIGNOFF PASS (29 passed); frozen holds placement base layers and V3 to M6 with cells added removed resized and moved all 0 and 30 nets rerouted (the change's list); 11 min at 8 jobs
engine_eco_signoff_4,2026-12-25,6522712,engine,eco signoff,87.5,0.0,8.4,0,0,,whole run with --record on engine_eco_try_1 (DEF 07410f5a32a5) on engine_route_27; SIGNOFF PASS (30 passed); 113 added 139 resized 169 moved cells, 0.88% by sign-off's count; power 277.9 mW; IR 2.16%; 33 min at 8 jobs
engine_leaf_signoff_5,2026-12-25,1da33ac,engine,signoff,87.3,0.0,8.4,0,0,,whole run with --record on engine_route_27 (top byte for byte) with walker_leaf_spare_eco_2; SIGNOFF PASS (30 passed); 277.9 mW; IR 2.16%; 29 min at 8 jobs
views_1000_rep_2,2026-12-25,5d579a6,all,views,,,,,,,make views-grade GRADE=1000 in a clean clone with an empty build folder (6 threads) after the later shared-script changes: all 60 files again have the SHA-256 of the release 1.3 run of the grade; 16 minutes
engine_eco_leaf_signoff_5,2026-12-25,1da33ac,engine,eco signoff,87.5,0.0,8.4,0,0,,whole run with --record on engine_eco_try_1 (top byte for byte) with walker_leaf_spare_eco_2; SIGNOFF PASS (30 passed); 0.88% of cells changed; 30 min at 8 jobs
checks_850_3,2026-12-25,d3dfda7,engine,checks,,,,,,,make -k checks on the six 850 MHz levels of release 1.4: scan shift xprop xprop-leaf flat timing (insertion 481.7 ps and skew 63.6 to 64.7 ps on all four revisions; setup +102.1 ps or more and hold +8.4 ps) the floorplan and crosstalk targets the spare checks and the revised walker's masks pass; check-leaf-views fails on the listed scan_out[3] arc (2.47 ps; the late arc, first called early)
walker_leaf_keepout_1,2026-12-25,d8bf4cd,walker,eco,,,,,,,scratch builds of the revision with routing obstructions along clock wires on M2 and M3 (an earlier form of LEAF_CLOCK_KEEP_OUT; open within 0.5 um of the change's pins): 0.144 um overflows global routing in group 8; 0.072 and 0.036 um leave a wiring fault at the junction of _01418_'s branch; with that fault let through (0.036 um) the views' scan_out[3] late rise still differs by 2.46 ps and clknet_leaf_0_clk / clknet_leaf_2_clk gain 0.19 / 0.13 fF
walker_leaf_keepout_2,2026-12-25,d8bf4cd,walker,eco,,,,,,,scratch build with LEAF_CLOCK_KEEP_OUT=0.072 as committed (obstructions along clock wires and beneath those of up to two layers above): the same junction fault; let through, scan_out[3] late rise 2.45 ps; clock nets +0.20 / +0.06 fF
walker_leaf_clearance_1,2026-12-25,d8bf4cd,walker,eco,,,,,,,scratch build with LEAF_CLOCK_CLEARANCE=0.5: all six spares in group 7 (estimated wire 344.6 um against 260.0); routing clean; scan_out[3] late rise still 2.46 ps; clock nets +0.16 / +0.05 fF; 1.0 um put an AND5 in channel_2 and left two wiring faults; 1.5 um leaves no AND5
walker_leaf_signoff_5,2026-12-25,0c16e25,walker,signoff,118.7,0.0,10.3,0,0,,whole run with --record on walker_leaf_spare_eco_2 rebuilt at 0c16e25 (DEF b2ee57861932 and GDS the same bytes; the database now holds the 42 spare tie nets dont_touch) with the nets_rerouted goal; SIGNOFF PASS (29 passed; goals 8 of 8, nets_rerouted 30); every figure of runs/signoff.csv unchanged; 10 min at 8 jobs
views_1000_rep_3,2026-12-25,813408f,all,views,,,,,,,make views-grade GRADE=1000 in a clean clone with an empty build folder (6 threads) after the metal-only options and read-back fixes: all 60 files again have the SHA-256 of the release 1.3 run of the grade; 17 minutes
release14_stopped,2026-12-25,7d34b1f,all,release,,,,,,,make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release in a clean clone of 7d34b1f started 03:32 and stopped 04:03 during the engine layout to take later fixes into the release; no verdict
walker_release_3,2026-12-25,813408f,walker,release,116.6,0.0,10.3,0,0,,release run of release 1.4 (make signoff-grade GRADE=850 SIGNOFF_FLAGS=--release from an empty build folder); SIGNOFF PASS; 19 of 19 figures within the record
engine_release_3,2026-12-25,813408f,engine,release,87.3,0.0,8.4,0,0,,release run of release 1.4; SIGNOFF PASS; 22 of 22 figures within the record; DEF 5f7c9e269483 GDS 080f0d5bf352
engine_eco_release_3,2026-12-25,813408f,engine,eco release,87.5,0.0,8.4,0,0,,release run of release 1.4; SIGNOFF PASS; 23 of 23 within the record; DEF 07410f5a32a5
walker_leaf_release_3,2026-12-25,813408f,walker,release,118.7,0.0,10.3,0,0,,release run of release 1.4; SIGNOFF PASS (goals 8 of 8 with nets_rerouted 30); 19 of 19 within the record; DEF b2ee57861932
engine_leaf_release_3,2026-12-25,813408f,engine,release,87.3,0.0,8.4,0,0,,release run of release 1.4; SIGNOFF PASS; 22 of 22 within the record
engine_eco_leaf_release_3,2026-12-25,813408f,engine,eco release,87.5,0.0,8.4,0,0,,release run of release 1.4; SIGNOFF PASS; 23 of 23 within the record; the run's checks failed only on check-leaf-views (scan_out[3] 2.47 ps, listed); 161 minutes in all
ci_local_15,2026-12-25,639a861,all,ci,,,,,,,.ci/run in a clean clone with an empty HOME: 18 passed 0 failed; 20 minutes
