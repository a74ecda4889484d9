run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
tile-synth-1,brookite_tile,synthesis,,,,,,370174,23764,MULTS_PER_TILE=4 logic cells without buffers
tile-synth-2,brookite_tile,synthesis,,,,,,343487,20845,MULTS_PER_TILE=3 chosen (nearer 16000)
tile-place-1a,brookite_tile,placement,-4.61,-756.98,,,,,26234,repair_design only
tile-place-1b,brookite_tile,placement,-0.81,-16.02,,,,,26395,with repair_timing
tile-place-2,brookite_tile,placement,-0.038,-0.236,0.123,,,439333,26181,apply stage rounding change and chained rebuffers removed
top-place-1,brookite_dpd,placement,-3.71,-4238.91,-0.521,,,1356101,95754,first top placement
top-place-2,brookite_dpd,placement,-3.246,-242.265,-0.518,,,1368371,96158,prepare rounding split; narrower boundary unit and back-substitution
tile-route-1a,brookite_tile,clock tree,-2.546,-8.167,0.048,,,493125,28347,first tree repair; a chain of 46 rebuffers spread by legalization
tile-route-1b,brookite_tile,clock tree,-0.182,-3.527,0.048,,,490893,28022,chained rebuffers removed; tree nets split to 8 loads
tile-route-1c,brookite_tile,global route,-0.689,-41.678,0.049,0,,496418,28405,estimated from the guides
tile-route-1d,brookite_tile,final,-0.052,-0.227,0.042,0,0,496445,28410,nominal extraction; sign-off setup -0.352 with 12% more capacitance
tile-route-2a,brookite_tile,global route,-0.689,-41.678,0.049,0,,496452,28408,last electrical repair with 20% slew and capacitance margins
tile-route-2b,brookite_tile,final,-0.469,-11.569,0.037,0,0,496469,28411,slow corner extracted with 12% more capacitance; sign-off setup -0.469
top-place-3a,brookite_dpd,placement,-1.660,-34.952,-0.518,,,1379699,96996,back-substitution pipeline and core reset copies; 45 rebuffers in series into the prepare
top-place-3b,brookite_dpd,placement,-0.733,-17.855,-0.521,,,1384369,97188,chained rebuffers removed at every level; prepare read data registered
top-place-3c,brookite_dpd,placement,-0.716,-1.473,-0.640,,,1400840,98553,carry-save sum in the boundary unit; bias decoded ahead; tile paths short by the tile's own latency
top-place-3d,brookite_dpd,placement,-0.249,-0.936,-2.530,,,1400628,98552,planned early arrival at the tile clock pins; model checks on the tile scan inputs disabled in the flow
tile-route-3a,brookite_tile,clock tree,-0.486,-15.659,0.046,,,492914,28095,slow corner estimated with 12% more capacitance; root buffer beside the clk pin; over-fanout tree buffer copied
tile-route-3b,brookite_tile,global route,-1.099,-84.812,0.051,0,,498891,28532,estimated from the guides at the slow corner's capacitance
tile-route-3c,brookite_tile,detailed route,-0.192,-5.284,0.029,0,,498891,28532,extracted before the repair on the routed wires
tile-route-3d,brookite_tile,final,-0.272,-9.470,0.049,0,0,499274,28564,electrical and sizing repair on the extraction; 218 nets routed again
top-cts-1,brookite_dpd,clock tree,-6.208,-2051.288,-8.541,,,1551218,103757,stock tree 5.54 to 8.36 ns at the slow corner against 5.1; stopped in its first repair
top-cts-2a,brookite_dpd,clock tree,-2.924,-649.904,-5.135,,,1527066,103224,tree before repair: buf_8 and buf_16 600 um apart on Metal5 estimates; 3.25 to 4.74 ns
top-cts-2b,brookite_dpd,clock tree,-3.348,-255.350,-3.331,,,1611352,108099,"after setup and hold repair; clock imbalance between tile pins, SRAM leaves and cfg_clk"
tile-route-4,brookite_tile,sign-off,-0.364,-10.1,0.046,0,0,499635,28540,rebuilt from the tree; whole run fails on setup and the mutant bar only
top-cts-3a,brookite_dpd,clock tree,-3.287,-221.906,-3.277,,,1611106,108117,measured balance of SRAM and tile clock pins and cfg_clk; old tile views and a stale planned latency on the tile pins
top-cts-3c,brookite_dpd,clock tree,-1.249,-6.509,0.040,,,1561213,105126,stale tile pin latency removed after the tree; views rebuilt from tile-route-4; 3.13 to 4.73 ns
tile-route-5,brookite_tile,sign-off,0.291,0,0.046,0,0,506294,29117,control registers copied and rotation and fold selects registered; global route split into two sessions; rebuilt by make to the same database; whole run SIGNOFF PASS
top-place-4,brookite_dpd,placement,-0.489,-1.978,-2.688,,,1407367,98533,bank interface per bank fenced in 90 um channels after global placement; tile views of tile-route-5
top-cts-4,brookite_dpd,clock tree,-0.355,-0.635,0.040,,,1563830,104969,tree on top-place-4; register mean 3.537 ns; cfg_clk 3.442 ns
top-place-5,brookite_dpd,placement,-0.410,-0.863,-2.686,2134,,1402330,97481,"read data, AXI reads and pivot returns merged along each channel; global route trial on the placement, 30 iterations"
top-place-6,brookite_dpd,placement,-0.196,-0.272,-2.680,,,1401352,97410,"110 um bank channels; new cells adopted by the channel level of their pins; reset and stall copies in the I channels"
top-cts-5,brookite_dpd,clock tree,-0.064,-0.188,0.044,,,1568318,104404,"tree on top-place-6; latency 3.36 to 5.18 ns slow; SRAM clock pins 4.1 to 4.9 ns in the tree stage"
top-groute-1,brookite_dpd,global route,-0.459,-6.7,,23,,,,"global route of top-cts-5: overflow 0 at first and after the rebuffer removal, 23 after the incremental route of the last electrical repair; a full route there did not converge in 70 min and was stopped"
top-place-7,brookite_dpd,placement,-0.160,-2.417,-2.687,0,,1400853,97355,"north bank channels 150 um, south 90 um; global route trial on the placement, 30 iterations"
top-cts-6,brookite_dpd,clock tree,-0.055,-0.447,0.042,,,1555514,103613,"tree on top-place-7; SRAM clock buffers fed from tree nets within 1000 um; latency 3.23 to 4.98 ns slow in the tree stage, SRAM pins 3.41 to 4.28 ns"
top-groute-2,brookite_dpd,global route,-0.527,-12.359,0.035,0,,1600188,108059,"global route of top-cts-6 with 150/90 um channels: no overflow after every repair; own antenna repair (623 diodes, 2 nets left on the guides) after three stops of the tool repair"
top-route-1,brookite_dpd,detailed route,-1.112,-21.554,-0.125,,0,,108059,"first detailed route of top-groute-2 clean; extracted figures before repair; stopped in the antenna round by a diode name clash"
top-route-2,brookite_dpd,detailed route,-0.047,,0.050,,0,,,"detailed route of top-groute-2: 0 router markers, 1 antenna net (a clock leaf), unrouted 0; slack after the stage repair on its extraction (before the last route)"
top-final-1,brookite_dpd,final,-3.838,-2235.058,-0.039,,0,1607270,108558,"final extraction of top-route-2: unextracted buffers of the last repairs (single strength, footprint-locked) drive long channel wires; latest clock 5.56 ns"
top-whole-1,brookite_dpd,sign-off,-3.838,-2235,-3.258,,0,1607300,,"whole signoff run of top-final-1: FAIL; DRC and LVS clean; netlist checks not run (SRAM clock buffer and net share names); shift-mode register file clock 7.45 ns (tree delay buffers on the test clock mux)"
tile-whole-2,brookite_tile,sign-off,0.291,,0.046,,0,506294,,"whole signoff run of the tile database of tile-route-5 again, after top RTL changes that its configuration also reads: PASS"
top-eco-1,brookite_dpd,final,-0.651,-139.908,0.001,,0,1609021,108733,"ECO stage on top-route-2 (two rounds on the extraction, clk port buffer at the pin, test clock delay buffers removed) and its final extraction; latency 3.21 to 5.04 ns; 1 antenna net"
top-whole-2,brookite_dpd,sign-off,-0.651,-139.9,0.001,,0,1609000,,"whole signoff run of top-eco-1: FAIL (only on pending rows that it closed); open: setup, electrical, antenna, size, netlist checks (configuration entries added after it); DRC and LVS clean; IR 0.142%"
top-closure-1,brookite_dpd,final,-0.219,-0.568,0.016,,0,1612357,109000,"closing ECO stage on top-eco-1 (neighbour clocks for the repair, reset synchronizer chain order, clock pin antenna buffer, capacitance drivers, reset net repeaters, placement estimates for changed nets) and its final extraction; latency 3.21 to 5.03 ns; 0 antenna nets; two earlier attempts stopped on EST-0104"
top-whole-3,brookite_dpd,sign-off,-0.219,-0.568,0.016,,0,1612400,,"whole signoff run of top-closure-1: FAIL; open: setup (7 endpoints) and size; crossings, antenna and electrical pass (pending rows removed); DRC and LVS clean; IR 0.142%; power 291.3 mW"
top-finish-1,brookite_dpd,final,0.029,0.000,0.016,,0,1612051,108948,"finishing ECO stage on top-closure-1, timed on the extraction only (70 rebuffers that only delayed removed, 17 slow drivers upsized or buffered, 6 delay cells on 3 coef_data outputs) and its final extraction; latency 3.20 to 5.03 ns; 0 antenna nets; port-neighbours passes; first attempt stopped on STA-0341 after its figures"
top-whole-4,brookite_dpd,sign-off,0.029,0.000,0.016,,0,1612051,,"whole signoff run of top-finish-1: FAIL only on the pending slack row (removed); open: size; every timing, electrical, antenna and crossing item passes; DRC and LVS clean; IR 0.142%; power 291.3 mW"
tile-cts-1a,brookite_tile,placement,0.009,0.000,,,,443976,26552,"setup repair sizes before it buffers; 2 of 9 rebuffers removed as chained (committed scripts: -0.029 ns and 36 of 69)"
tile-cts-1b,brookite_tile,clock tree,-0.017,-0.017,0.038,,,497209,28430,"41 of 122 rebuffers removed as chained (committed scripts: +0.026 ns and 319 of 429)"
tile-cts-1c,brookite_tile,global route,-0.741,-17.708,0.043,0,,505886,29008,"estimated from the guides; 64 of 484 rebuffers removed as chained (committed scripts: -0.669 ns and 123 of 564)"
tile-cts-1d,brookite_tile,detailed route,0.330,0.000,0.027,0,0,505886,29008,"extracted before the stage's repair (committed scripts: +0.246 ns, hold +0.033 ns)"
tile-cts-1e,brookite_tile,final,0.330,0.000,0.048,0,0,506192,29038,"slow corner extracted with 12% more capacitance (committed scripts rerun at four threads: +0.250 ns, 29,109 cells); sign-off not run"
clean-1-tile-cts,brookite_tile,clock tree,-0.017,-0.017,0.038,,,497209,28430,"clean rebuild at c06f456, eight threads: 41 chained rebuffers removed"
clean-1-tile-groute,brookite_tile,global route,-0.741,-17.708,0.043,0,,505864,29004,"clean rebuild: estimated from the guides; 64 chained rebuffers removed"
clean-1-tile-final,brookite_tile,final,0.313,0.000,0.047,0,0,506092,29026,"clean rebuild: final extraction, 0 router markers, 0 antenna nets"
clean-1-tile-whole,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run of the clean rebuild's tile: SIGNOFF PASS, die 838,904 um2 within its goal"
clean-1-top-place,brookite_dpd,placement,-0.093,-0.770,,,,1402791,97319,"clean rebuild at c06f456 on the clean tile's views, eight threads"
clean-1-top-cts,brookite_dpd,clock tree,-0.179,-2.033,0.037,,,1559025,103493,"clean rebuild: latency 3.11 to 5.16 ns slow on placement estimates; fast-corner setup -0.356 ns on input paths against the neighbours' 5.2 ns clock"
clean-1-top-groute,brookite_dpd,global route,-0.346,,,0,,,,"clean rebuild: first global route session, estimated from the guides after repair; overflow 0"
clean-2-top-place,brookite_dpd,placement,-0.093,-0.770,,,,1402791,97319,"clean rebuild at 455beb3 on the views of the tile of clean-1 (byte-identical tile databases), 13 threads; figures equal clean-1's"
clean-2-top-cts-a,brookite_dpd,clock tree,-0.179,-2.033,0.037,,,1558991,103504,"clean rebuild at 455beb3: late tree buffers fed again (top-cts-7), latency 3.14 to 4.62 ns slow on placement estimates; the SRAM buffers were fed once only (a fault of that commit), so this tree and its global route were discarded"
clean-2-top-cts,brookite_dpd,clock tree,-0.179,-2.033,0.037,,,1558749,103492,"clean rebuild at 362e0df, 13 threads: late tree buffers fed again (top-cts-7); latency 3.14 to 4.66 ns slow on placement estimates, against 3.11 to 5.16 in clean-1"
clean-2-top-groute,brookite_dpd,global route,-0.363,-136.2,,0,,,,"clean rebuild at 362e0df: first global route session, estimated from the guides after repair; overflow 0"
clean-2-top-groute-2,brookite_dpd,global route,-0.588,-14.181,-0.030,0,,1600471,107600,"clean rebuild at 362e0df: second global route session (antenna diodes 564/30/6/6/2), estimated from the guides after repair; clk latency 3.24 to 5.06 ns slow on the guides"
clean-2-top-route,brookite_dpd,detailed route,-1.403,-19.364,-0.167,,0,1600471,107600,"clean rebuild at a78d327: extraction after the first detailed route, before the stage's repair; latency 3.15 to 5.00 ns slow; the stage ended with 0 router markers and 0 antenna nets"
clean-2-top-eco-a,brookite_dpd,ECO,-4.234,,0.002,,,,,"ECO stage at a78d327, round 0 on the route's extraction: buf_1 repair buffers of the route stage on 0.5 pF wires; 74 electrical violations; stopped in round 1"
final-a,brookite_dpd,final,-0.400,-0.400,-0.001,,0,1610035,108236,"clean rebuild: ECO stage at e6f7513 (two rounds, 0 electrical violations) and final extraction; one endpoint fails behind nand2_2 on 0.43 pF; latency 3.16 to 4.99 ns slow"
clean-2-tile-whole,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run (make signoff-tile, two cores) of the clean tile at a78d327 with --record: SIGNOFF PASS, figures unchanged; a run with --release also gives SIGNOFF PASS (29 checks)"
top-check-a,brookite_dpd,sign-off,-0.400,-0.400,-0.017,,,1610035,,"signoff run --only (every layout and timing check but DRC) on final-a: FAIL on setup (1 endpoint), hold (cap_pd[16] -0.005 func, -0.017 shift; s_axi_rdata shift output hold -0.002) and one scan-enable buffer over its capacitance limit in shift mode; LVS, antenna, IR, routing, grid pass"
clean-2-top-eco-b,brookite_dpd,ECO,-0.595,,0.001,,,,,"ECO stage at 3a636b5 (scripts of 47c5a2d), round 1 extraction: 5 electrical violations, no shift-mode hold miss (worst +0.013 ns, round 0 -0.013 ns at s_axi_rdata[16]); stopped in round 2, where the incremental global route legalized the design among the fillers for over 50 min"
final-b,brookite_dpd,final,0.101,0.000,0.036,,0,1612704,108393,"clean rebuild: ECO stage at 8b3cfaa (7,924 s, two rounds: -4.234, -1.151, +0.101 ns; 0 electrical violations, no shift-mode hold miss) and final extraction; hold 0.067 slow, 0.036 fast; latency 3.15 to 5.00 ns slow"
top-check-b,brookite_dpd,sign-off,0.101,0.000,0.036,,,1612704,,"signoff run --only (every layout and timing check but DRC) on final-b at 8b3cfaa: 21 of 21 checks pass (LVS, antenna, electrical, slack, IR, routing); own checks and hand-off checks pass on the same databases; DRC, bench, gatesim and the recorded whole run not run"
tile-whole-3,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run with --record at 441b6b9 (make signoff-tile, -j 4, 29 min) on the tile of clean-1: SIGNOFF PASS, 28 checks, figures unchanged"
top-whole-5,brookite_dpd,sign-off,0.101,0.000,0.036,,0,1612704,108393,"whole signoff run with --record at 441b6b9 (make signoff-top, -j 11, 2 h 11 min, DRC 7,854 s) on final-b: SIGNOFF PASS, 30 checks, DRC and LVS clean; own checks pass on the same databases; power 291.5 mW, IR 0.142%"
release-1.0-top,brookite_dpd,release,0.101,0.000,0.036,,0,1612704,108393,"signoff run --release at f245838 on final-b (-j 11, 32 min, DRC without the kit's extra rules 1,933 s): SIGNOFF PASS, 31 checks, record within bounds"
release-1.0-tile-a,brookite_tile,release,0.313,,0.047,,0,506092,,"signoff run --release at f245838 (-j 4, beside the top's): SIGNOFF FAIL on mutants only, 25 of 30; the proof of equivalent mutant 27 was cut at the command's 20 s CPU limit"
release-1.0-tile-b,brookite_tile,release,0.313,,0.047,,0,506092,,"signoff run --release at f245838 (-j 8, machine otherwise idle): SIGNOFF FAIL on mutants only, 25 of 30, the same proof cut"
release-1.0-tile-c,brookite_tile,release,0.313,,0.047,,0,506092,,"signoff run --release at f245838 (-j 2, 52 min): mutant 27 proved equivalent in 14.36 s, 26 of 30 and 19 of 20; SIGNOFF PASS, 29 checks"
clean-3-tile-final,brookite_tile,final,0.313,,0.047,0,0,506092,29026,"rebuild from an empty build folder on a new machine (make tile-gds at c6830aa, tile RTL unchanged; route and final stages at 4956686), 8 threads: route 2,130 s beside other jobs, 0 router markers, 0 antenna nets; sign-off figures equal tile-whole-3's"
tile-whole-4,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run with --record at 4956686 (make signoff-tile, -j 4, beside the top's placement and testbench builds): SIGNOFF FAIL on mutants alone, 25 of 30; the proof that mutant 27 is equivalent was cut at the command's 20 s CPU limit; 27 checks pass, figures equal tile-whole-3's"
tile-whole-5,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run with --record at e427d98 (make signoff-tile, -j 4, beside the top's global route, load 7 to 10): SIGNOFF FAIL on mutants alone, 25 of 30, the same proof cut; 27 checks pass"
clean-3-top-place,brookite_dpd,placement,-0.103,-0.287,,,,1407626,97721,"rebuild at 4956686 with the STATUS and reset mends (d41ca62), the tile abstract without diffusion on 55 outputs (497857a) and the ECO change of c6830aa; synthesis 547 s at 4 threads, placement 2,732 s at 13 threads"
clean-3-top-cts,brookite_dpd,clock tree,-0.469,-3.108,0.058,,,1565903,104061,"rebuild at 0aac2d1 (stage inputs as at 4956686), 4,582 s at 13 threads; latency 3.12 to 4.77 ns slow and 1.48 to 2.87 ns fast on placement estimates; fast corner setup -0.345 ns, hold +0.041 ns"
clean-3-top-groute,brookite_dpd,global route,-0.970,-148.8,,0,,,,"rebuild, first global route session (5,019 s at 13 threads, stage inputs as at 4956686): 2,232 diodes at block pins, overflow 0; setup repair on the guides from -1.092 to -0.970 ns, worst at u_backsub/u_multiplier_1 (clean-2 read -0.363 ns here)"
tile-whole-6,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run with --record at ca42c8f (make signoff-tile, -j 2, beside the top's second global route session at a load of about 3, 81 min): SIGNOFF OPEN, mutants alone open at 25 of 30 (signoff/pending); ABC ended the proof that mutant 27 is equivalent after 8 timeframes in 0.23 s without a verdict; 27 checks pass, figures equal tile-whole-3's"
clean-3-top-groute-2,brookite_dpd,global route,-1.044,-23.169,-0.149,0,,1605795,108073,"rebuild, second global route session (6,736 s at 13 threads, stage inputs as at 4956686): antenna diodes 533/27/11/8/7 over five rounds, 7 antenna nets left to the route stage; estimated from the guides after repair; worst setup u_backsub/scale_q_tag[3] to u_backsub/u_multiplier_1 (clean-2 -0.588 ns here), fast hold -0.149 ns at u_prepare/write_data_i[11] to u_bank_i_1 A_DIN; latency 3.23 to 5.09 ns slow"
clean-3-top-route,brookite_dpd,detailed route,-1.071,-10.961,-0.274,,0,1605795,108073,"rebuild, route stage (10,941 s at 13 threads, stage inputs as at 4956686): extraction after the first detailed route, before the stage's repair (hold -0.183 ns slow); its sizing took the worst from -1.071 to -0.118 ns (u_solve/pivot_data[46], then u_boundary/u_multiplier_1), 48 buffers for 68 electrical nets, 239 hold buffers, 3,486 nets routed again; three antenna rounds (94, 11, 3 diodes); 0 router markers; 1 antenna net (wire24666/A, buf_8) left to the ECO stage; latency 3.23 to 5.26 ns slow"
tile-whole-7,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run with --record at 483cb77 (make signoff-tile, -j 2, beside the top's ECO stage on 13 threads, 88 min): SIGNOFF OPEN, mutants alone open at 25 of 30 (signoff/pending); ABC again ended the proof that mutant 27 is equivalent after 8 timeframes in 0.28 s without a verdict; 27 checks pass, figures equal tile-whole-3's"
clean-3-top-eco,brookite_dpd,eco,-0.005,,-0.296,,0,1626552,109231,"rebuild, ECO stage (19,239 s at 13 threads, stage inputs as at 4956686 and c6830aa): round 0 setup -1.070 ns, hold -0.077 ns, 69 electrical, 29 shift hold misses; round 1 (485 slow drivers, 1,283 nets routed again) -0.122 ns, hold -0.311 ns, 1 electrical; rounds 2 and 3 (278 and 57 nets) ended at setup -0.005 ns, hold -0.296 ns (u_prepare/read_address[2] to u_bank_i_1 B_ADDR), 0 electrical, 0 shift misses, 0 antenna nets, 0 router markers"
clean-3-top-final,brookite_dpd,final,-0.005,-0.005,-0.296,,0,1626552,109231,"rebuild, final stage 545 s at 13 threads; hold -0.218 ns slow, -0.296 ns fast; latency 3.22 to 5.33 ns slow, 1.53 to 3.02 ns fast; own checks: clock-skew-window trail 0.310 / lead 0.051 ns (demo fails), check-floorplan, scan-flush, port-neighbours, flat-timing pass, insertion-delay fails at 5.33 ns; picture runs/brookite_dpd_final.png"
top-whole-6,brookite_dpd,sign-off,-0.005,,-0.296,,,1626552,,"whole signoff run with --record at adf861e on clean-3's final database (make signoff-top THREADS=11), stopped by the session's end while drc ran: 21 checks passed by then; FAIL slack (setup -0.005 ns, hold -0.296 ns fast at u_bank_i_1 B_ADDR), electrical (u_bank_i_5 A_DOUT[20] 64.85 fF), clocks (slew 150.46 ps typical); mutants, lvs, antenna, ir, routing pass"
clean-3-top-mend,brookite_dpd,eco,0.019,,0.020,,0,1629286,109396,"mend stage 5_mend on 5_eco.odb (5,406 s at 13 threads, run at 99cd6f0 with the script of 0c41b9a): round 0 setup -0.005 ns, hold -0.296 ns; round 1: 154 delay cells on 153 SRAM and register inputs, 7 buffers beside SRAM outputs over 90% of 64 fF, 3 clock pin buffers over 160 ps slow, fanout18760 buf_16 to buf_8 (-0.005 to +0.019 ns), 328 nets routed again, 1 diode; ended at setup +0.019 ns slow, hold +0.020 ns, 0 electrical, 0 shift misses, 0 router markers, 0 antenna nets"
clean-3-mend-move,brookite_dpd,eco,0.050,,-0.213,,,,,"the same stage in a separate checkout with clkbuf_4_11_0_clk_regs moved to the median of its pins (2,250 um less pin distance), hold cells left to round 2: round 1 setup +0.050 ns, hold -0.213 ns; make insertion-delay on a copy of its round 1 extraction read 5.204 ns (u_bank_i_2), 0.12 ns gained; stopped in round 2, not adopted"
clean-3-mend-final,brookite_dpd,final,0.019,0.000,0.020,,0,1629286,109396,"final stage on 5_mend.odb, 307 s at 13 threads at 0c41b9a; hold +0.140 ns slow, +0.020 ns fast; own checks: check-floorplan, scan-flush (8 chains, 9,184 bits), port-neighbours (input setup +0.347 ns, output hold +0.164 ns fast), flat-timing (worst +0.019 ns setup, +0.020 ns hold) pass; insertion-delay fails at 5.32 ns slow (3.22 to 5.32 ns; 1.53 to 2.67 ns fast by hand); clock-skew-window trail 0.307 / lead 0.054 ns (demo fails -8.087 ns); picture runs/brookite_dpd_final.png"
top-whole-7,brookite_dpd,sign-off,0.019,,0.020,,,1629286,,"whole signoff run with --record at b176f2f on the final database of clean-3-mend (make signoff-top THREADS=11), still in its DRC check at the session's end: 24 checks passed (slack, electrical, clocks, antenna, lvs, routing, ir, mutants, gatesim among them); setup +0.019 ns slow, hold +0.020 ns fast, shift hold +0.013 ns; a first run at 0c41b9a was stopped after failing slack and electrical on their stale pending rows alone"
clean-4-tile-final,brookite_tile,final,0.313,0.000,0.047,0,0,506092,29026,"rebuild from an empty build folder on a new machine (make tile-gds tile-abstract at 1cde914, 8 threads): synthesis 885 s, route 1,124 s, final 49 s; final report equal to clean-3-tile-final's (setup +0.313 ns slow, hold +0.047 ns fast, latency 1.53 to 1.92 ns slow)"
tile-whole-8,brookite_tile,sign-off,0.313,,0.047,,0,506092,,"whole signoff run with --record at 1cde914 (make signoff-tile, -j 2, beside the top's placement and tree stages): SIGNOFF PASS, 28 checks; mutants 26 of 30 and 19 of 20, mutant 27 proved equivalent in 9.71 s; the command noted that nothing failed under the pending row brookite_tile:mutants"
clean-4-top-place,brookite_dpd,placement,-0.103,-0.287,,,,1407626,97721,"rebuild at 1cde914 on the new machine: synthesis 290 s at 4 threads, placement 1,427 s at 13 threads; figures equal clean-3-top-place's"
clean-4-top-cts,brookite_dpd,clock tree,-0.469,-3.108,0.058,,,1565903,104061,"rebuild, tree stage 2,319 s at 13 threads; metrics equal clean-3-top-cts's (latency 3.12 to 4.77 ns slow, 1.48 to 2.87 ns fast)"
clean-4-top-groute,brookite_dpd,global route,-0.970,-148.8,,0,,,,"rebuild, first global route session 2,613 s at 13 threads (ended with the mend script of 9641384 checked out, stage inputs as at 1cde914): 2,232 diodes, overflow 0, repair -1.160 to -0.970 ns, as in clean-3-top-groute"
clean-4-top-groute-2,brookite_dpd,global route,-1.044,-23.169,-0.149,0,,1605795,108073,"rebuild, second global route session 3,218 s at 13 threads (stage inputs as at 1cde914): metrics equal clean-3-top-groute-2's (latency 3.23 to 5.09 ns slow, fast hold -0.149 ns)"
clean-4-top-route,brookite_dpd,detailed route,-1.071,-10.961,-0.274,,0,1605795,108073,"rebuild, route stage 4,980 s at 13 threads (stage inputs as at 1cde914): figures equal clean-3-top-route's (extraction after the first route, latency 3.23 to 5.26 ns slow, 0 router markers, 1 antenna net left to the ECO stage); the ECO stage was started by make and stopped after its first extraction, at the end of the session"
clean-4-clock-edits,brookite_dpd,global route,-1.008,,,,,,,"scratch session on a copy of clean-4's 5_1_groute.odb, slow corner estimated from a new global route: the clock edits of 9641384 (clkbuf_4_11_0_clk_regs to the median of its pins, buf_16 repeaters on 8 late tree wires over 1,200 um) took the latest clock pin from 5.277 to 5.365 ns and setup from -0.972 to -1.008 ns; legalization left the buffer at 2200.8 1451.5 um; reverted in c3f4ce6"
clean-4-leaf-feed,brookite_dpd,global route,-1.332,,,,,,,"scratch session on a copy of clean-4's 5_1_groute.odb, not a flow stage: 25 tree and SRAM clock buffers with a clock pin after 5.0 ns fed from earlier ungated tree nets; latest clock pin 5.277 to 5.062 ns, but the SRAMs of u_bank_i_1 and u_bank_i_2 came out at 2.74 and 2.52 ns and setup fell from -0.972 to -1.332 ns; not adopted"
clean-5-top-tree,brookite_dpd,tree,-2.120,,-0.617,0,,1565903,104061,"stage 4_tree at 1fb8f1a, 281 s at 13 threads: tree balanced again on a global route; latest clock pin 5.24 to 5.12 ns late (SRAM 5.163 to 5.117 ns), earliest 3.22 to 2.33 ns, setup -1.168 to -2.120 ns; missed, taken back in b2b7be7"
clean-5-top-groute,brookite_dpd,global route,-0.971,-148.8,,0,,,,"first global route session at 1fb8f1a on clean-5-top-tree, 4,749 s at 13 threads: repair -1.646 to -0.971 ns; the second session was stopped at the end of the session"
tile-whole-9,brookite_tile,signoff,0.313,,0.047,,,506092,29026,"make signoff-tile THREADS=2 at 1fb8f1a: SIGNOFF FAIL on mutants alone, 25 of 30 (mutant 27's proof undecided after 8 timeframes, mutant 26 survived); 27 checks passed"
