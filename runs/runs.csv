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
