run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
place-00,2026-12-23,c1de64e,place,-1.13,-76.931,-0.669,0.0964,-,851737,51992,first full-size run without scan; worst judged path is the reset bound; ro_data -3.87 and tdo -0.28 apart
place-01,2026-12-23,c1de64e+,place,-1.60,-345.642,-0.613,0.0945,-,1008507,54156,scan swapped and stitched; calibration read registered and merge root registered (to place-06); 3215 repair buffers on 16-flop scan ties removed at stitch
place-02,2026-12-23,c1de64e+,place,-1.32,-105.116,-0.581,0.0959,-,967293,51444,timing-driven placement off; floorplan repair found sharing inverters between slices
place-03,2026-12-23,c1de64e+,place,-2.81,-237.072,-0.563,0.0958,-,963902,50961,timing-driven off and synthesis buffers removed before placement; dropped
place-04,2026-12-23,c1de64e+,place,-3.49,-2140.849,-0.574,0.0940,-,998894,53993,timing-driven on and synthesis buffers removed; BIST address logic spread along the east column
place-05,2026-12-23,c1de64e+,place,-2.33,-90.292,-0.604,0.0951,-,1007852,54044,one reset synchronizer per slice; reset bound -3.31 to +0.31
place-06,2026-12-23,c1de64e+,place,0.13,-67.595,-0.602,0.0960,-,985252,52965,control region east of slice 0; core clock -2.33 to +0.42
place-07,2026-12-23,1cf150d+,place,-0.40,-71.381,-0.560,0.0958,-,990620,53106,merge tree as before (combinational pop): pop path +1.55; no RTL change kept
place-08,2026-12-23,e5b282e+,place,-0.72,-73.932,-0.573,0.0958,-,986580,52356,reset trees rebuilt by location before repair; no gain; dropped
place-09,2026-12-23,e5b282e+,place,-0.37,-76.681,-0.554,0.0958,-,970638,52356,setup repair after placement; legalization lost it and readout and TDO got worse; dropped
place-10,2026-12-23,e5b282e+,place,-0.38,-70.986,-0.557,0.0965,-,994117,53285,logic kept as synthesized in placement; core clock +0.51 to +0.96; final configuration
place-11,2026-12-23,e5b282e+,place,-4.56,-865.472,-0.551,0.0965,-,994117,53285,as place-10 without buffers joining regions; reset bound -0.38 to -4.56
place-12,2026-12-23,8dfd7d6+,place,-0.49,-72.774,-0.560,0.0965,-,-,-,place-10 with reset trees rebuilt by location: reset bound -0.38 to -0.09 but an SRAM read register -0.49; dropped
place-13,2026-12-23,6572966,place,0.78,-67.263,-0.586,-,-,-,53708,"reset bound two core periods; stitch joins supplies; disc[7:0] timed; corner block derated 10%; wns is the core clock, ro_data -4.25 not judged before the tree and tdo -0.26 (DR-1) apart"
route-01,2026-12-23,70dd7d9,route,-0.663,-0.663,0.037,0,0,1022413,55817,first tree and route; only tdo misses (DR-1); electrical fails on the scan enable tree and 5 SRAM pins; readout registers within 0.076 ns
route-02,2026-12-23,eecbd6d+,route,-0.660,-0.660,0.051,0,0,1044405,57012,scan enable tree held; slew and load repaired with 20% in hand before the tree's repair; 3 SRAM pins left over their limits
route-03,2026-12-24,599751b,route,-1.175,-7.970,0.053,0,0,1045040,57095,slew and load repaired again after global route; SRAM pins clean but the rst_n bound broken; dropped
route-04,2026-12-24,599751b+,route,-0.658,-0.658,-0.076,0,0,1045512,57209,load repair and buffers behind delay cells at SRAM inputs then setup repair; readout hold broken and 11 SRAM pins; dropped
route-05,2026-12-24,599751b+,route,-5.500,-78.125,0.023,0,0,1048063,57405,load repair alone after global route; rst_n bound -5.50; dropped
route-06,2026-12-24,fe62eb8,route,-0.660,-0.660,0.051,0,0,1044405,57012,route-02 repeated with identical figures; the routed chip for the GDS
signoff-01,2026-12-24,9233c41,signoff,-0.660,-0.660,0.051,0,1144316+,1044400,57012,whole sign-off of route-06: 22 pass 8 fail; setup miss is tdo only (DR-1); drc count is fill off grid plus 11 rules; power 95.2 mW; ir 0.90%
route-07,2026-12-24,b456112+,route,-2.192,-,-0.017,-,-,-,-,port budgets from the pad edge; reset muxes; scan hold delay; sdc and constrained pass; 4 readout outputs and 7 SRAM pins and 6 clock pins miss
route-08,2026-12-24,b456112+,route,-2.226,-,-1.103,-,-,1054838,59042,readout branch and repair on extracted wires; SRAM address pins clean; bunch_rst hold in shift; utilization 54.0%
route-09,2026-12-24,b456112+,route,-2.325,-,0.063,-,-,1063728,59199,core sized for 52% (52.12%); buffers beside far SRAM outputs; slice 3 read path -0.612
route-10,2026-12-24,b456112+,route,-2.336,-,0.021,-,-,-,-,SRAM output buffers in their loads' region; read path -1.056; dropped
route-11,2026-12-24,6c20b2e,route,-2.315,-,0.076,-,-,-,-,no SRAM output buffers; only tdo and its pad load miss; readout skew 0.233 by the own script
route-12,2026-12-24,6c20b2e+,route,-2.205,-,-,-,-,-,-,one readout clock buffer (skew 0.036 ns); 3 SRAM inputs of slice 4 over slew behind hold cells placed across the macro
route-13,2026-12-24,744c082+,route,-2.373,-,-,-,-,1051991,59869,rows along SRAM pin edges left free; SRAM pins clean; 16 clock pins at 249 ps
route-14,2026-12-24,744c082+,route,-2.097,-,-,-,-,-,-,region pieces of 80 um; only tdo and its pad load miss
route-15,2026-12-24,01804d0,route,-1.923,-,-,-,-,1026303,56107,slots of 18 um; only tdo (DR-1) and its pad load miss; readout skew 0.018 ns; utilization 51.05%; the routed chip
route-16,2026-12-24,957627f,route,-1.921,-,-,-,-,1038691,57545,scan-in paths false outside shift; discriminator nets do-not-touch; one SRAM output at 79.85 fF
route-17,2026-12-24,86cc98a,route,-1.916,-1.916,-,-,-,1044583,57895,buffers beside SRAM outputs with loads beyond 80 um; only tdo (DR-1) and its pad load miss; readout skew 0.017 ns; utilization 51.57%; the routed chip
signoff-02,2026-12-24,86cc98a,signoff,-1.916,-1.916,0.027,0,3420,1044583,57895,"whole sign-off of route-17 with --record: 25 pass; open slack and electrical (tdo DR-1), routing top_layer, drc 8 rules; power 172.0 mW at the burst; ir 1.01%"
route-18,2026-12-24,4ce52fa+,route,-2.030,-,-,-,-,-,-,slice 0 halo snapped into the keep-out to close the one-site filler gap (pSD.k); one SRAM address pin 3% over slew and a slice 4 path -0.037 ns; dropped
drc-03,2026-12-24,f7b3a3f,signoff,-,-,-,-,23,1044583,57895,DRC alone on route-17 with the fill of 7b25c8d: filler width and space markers gone; AFil.g2 over the empty corner block and 22 pSD.k at a lone filler column remain
dr9-01,2026-12-24,de58bee,route,-1.975,-1.975,0.074,429,-,1025065,55675,scan pads moved to disc[9..17] behind test_mode gates; cell-free corridor strip; discriminator nets at 2.1 um; slack and electrical open on tdo alone (DR-1); router 0 violations; DR-9 delay change 61.8/74.1 ps against 32.5 ps; utilization 51.01%
route-19,2026-12-24,112f311,route,-1.318,-1.318,0.073,1,-,1045637,57997,TDO flops on one inverter at the TCK pad beside TDO; slice 0 halo into the keep-out (no one-site rows); routed repair on sign-off's slow and fast capacitance; clk setup +0.878 ns; slew 47.5% and load 17.2% of their limits in hand; only tdo and its pad load miss
layers-01,2026-12-24,e93f6ad,check,-,-,-,-,-,1044583,57895,own check of signal layers on route-17's routed DEF: nothing above Metal5 but the 66 ports on their bond pads; both planted faults caught
afil-01,2026-12-24,65480cb,gds,-,-,-,-,1,1044583,57895,Activ fill kept out of the whole keep-out; window (400;400) at 13.8% against 25% with a computed best of 13.8% while the corner block is empty; the block must carry 21% Activ
route-20,2026-12-24,b74c554,route,-1.297,-1.297,0.075,408,-,1041322,56053,route-19's closure with the discriminator corridor and scan pads of dr9-01; clk setup +0.538 ns; slew 47.9% and load 19.0% in hand; utilization 51.48%; only tdo and its pad load miss; the routed chip
signoff-03,2026-12-24,b74c554,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of route-20 with --record: 26 pass; open slack and electrical (tdo DR-1) and drc (AFil.g2 at 13.9% over the empty corner block); pSD.k gone; power 172.3 mW; ir 1.00%
route-21,2026-12-24,d4c7f8d,route,-1.297,-1.297,0.075,408,-,1041322,56053,make signoff on a clean clone of release 1.0: DEF netlist and database byte for byte those of route-20; GDS equal apart from date stamps; measure-dr9 fails on the known drift (dr9_drift); every other step passes
signoff-04,2026-12-24,d4c7f8d,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of route-21 in make signoff: 27 pass; open slack and electrical (tdo DR-1) and drc (AFil.g2 13.9%); record within 2%
release-1.0,2026-12-24,d4c7f8d,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,signoff run --release on route-21: SIGNOFF FAIL with the three pending checks failing; 27 pass; mutants 26 of 30 and 20 of 20 in control; gatesim 24 of 24
signoff-05,2026-12-24,c7ee46f,signoff,-1.297,-1.297,0.075,0,3,1041322,56053,whole sign-off of the first ECO build with --record: FAIL routing and drc on 520 comb ends off the 5 nm grid (fixed in 1e07473); antenna and lvs pass; open slack electrical (tdo DR-1) and AFil.g2
eco-01,2026-12-24,bec7650,eco,-1.297,-1.297,0.075,-,-,1041322,56053,metal-only ECO on route-21: 36 discriminator nets rewired without crossings on alternating layers with load combs to 80 fF (65.4 to 85.1); delay change spread 16.0/16.7 ps against 32.5; slew 0.189 ns; extracted coupling 0.00% (not seen beyond the tables)
signoff-06,2026-12-24,bec7650,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of eco-01 with --record: SIGNOFF OPEN 27 pass; open slack and electrical (tdo DR-1) and drc (AFil.g2); frozen 12 of 12 with 0 cells changed and 36 nets rerouted
route-22,2026-12-24,bec7650,route,-1.297,-1.297,0.075,408,-,1041322,56053,"make signoff on a clean clone of bec7650: release 1.0 byte for byte; ECO byte for byte eco-01 (GDS date stamps aside); 18 of 20 steps pass; eco-signoff-run (no frozen start built; again alone at 457f64c as signoff-07) and eco-measure-margins (input emptied by that rerun; again alone, pass)"
signoff-07,2026-12-24,457f64c,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of route-22's ECO layout (make eco-signoff-run again alone on the clone): SIGNOFF OPEN 28 pass incl. frozen and record; open slack electrical (tdo DR-1) and drc (AFil.g2)
release-1.1,2026-12-24,457f64c,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,signoff run --release on route-22's ECO layout: SIGNOFF FAIL with the three pending checks failing (tdo setup and pad load DR-1; AFil.g2); 28 pass incl. frozen and record; mutants 26 of 30 and 20 of 20 in control; gatesim 24 of 24
coupling-01,2026-12-25,01cf408,measure,-,-,-,-,-,-,-,coupling of the 36 discriminator nets by field solution without fill: release 1.0 up to 41.9% (disc[28]) and release 1.1 up to 46.0% (disc[14]) against 5%; 30 and 31 nets over; the extraction had reported 0.50% and 0.00%
drc-extra-01,2026-12-25,af4f680,signoff,-,-,-,-,1,-,-,signoff run --only drc with the kit's extra rules on release 1.1's layout (katydid_eco_extra): 863 rules in 2737 s at four jobs; AFil.g2 alone (the pending row); the extra rules add no marker
shield-01,2026-12-25,a5266fc,eco,-,-,-,-,-,1041322,56053,release 1.2 ECO on route-21: one layer a side between VSS walls on three layers and guarded load combs; coupling 2.05% (disc[16]); slew 0.1935 ns; delay change spread 23.6/24.7 ps; on the field solution's capacitance 0.2001 ns and 31.9/33.7 ps; attempt 1 (open combs) missed the delay change at 50.4/56.9 ps
signoff-08,2026-12-25,af335ad,signoff,-1.297,-1.297,0.075,0,9,1041322,56053,whole sign-off of shield-01 with --record: SIGNOFF FAIL 27 pass; frozen 8 of 8 (0 cells changed; 36 nets and VSS rerouted); lvs antenna routing pass; drc fails M3.d and M4.d (4 each: the landing between stacked vias of the guarded combs' spokes) besides AFil.g2; open slack and electrical (tdo DR-1); its figures were not committed; a first run at a5266fc stopped after frozen failed on the TopVia2 landings (fixed in af335ad)
route-23,2026-12-25,af335ad,route,-,-,-,-,-,1041322,56053,"make signoff on a clean clone of af335ad stopped at its sign-off step once signoff-08 showed the DRC fault: release 1.0 and 1.1 rebuilt byte for byte (checksums pass); shield DEF identical to the worktree's (688801a2); own checks through the power loads ran; DR-9 on the clone: coupling 2.05%, slew 0.1935 ns, spread 23.6/24.7 ps, PASS"
drc-extra-02,2026-12-25,af335ad,signoff,-,-,-,-,9,-,-,signoff run --only drc with the kit's extra rules on shield-01's layout (katydid_shield_extra): 863 rules in 2716 s at three jobs; AFil.g2 and the same M3.d and M4.d markers as signoff-08; the extra rules add none of their own
shield-02,2026-12-25,8ae08ea,eco,-,-,-,-,-,1041322,56053,shield-01 rebuilt with a 0.30 by 0.52 um landing between the stacked vias of each guarded comb's spoke (M3.d and M4.d in signoff-08); no Metal3 or Metal4 polygon under 0.144 um2 in the gap; DR-9 delays unchanged (slew 0.1935 ns; spread 23.6/24.7 ps)
signoff-09,2026-12-25,8ae08ea,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of shield-02 with --record: SIGNOFF OPEN 27 pass; frozen 8 of 8; drc AFil.g2 alone; open slack and electrical (tdo DR-1); every check that passed in signoff-07 passes; figures in runs/signoff.csv; release 1.2 not declared (no clean make signoff or release run of 8ae08ea yet)
route-24,2026-12-25,82ecf3b,route,-1.297,-1.297,0.075,-,1,1041322,56053,make signoff on a clean clone of 82ecf3b (release 1.2): 22 of 22 steps pass in one run in 95 min 38 s at six sign-off jobs; release 1.0 and 1.1 rebuilt byte for byte; shield DEF netlist SPEF and database equal signoff-09's layout (runs/release-1.2.sha256); DR-9 coupling 2.05% slew 0.1935 ns spread 23.6/24.7 ps; margins +0.538 ns 47.9% 19.0%
signoff-10,2026-12-25,82ecf3b,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of route-24's layout (the shield-signoff-run step): SIGNOFF OPEN 28 pass incl. frozen and record; open slack electrical (tdo DR-1) and drc (AFil.g2); every check that passed in signoff-07 passes
release-1.2,2026-12-25,82ecf3b,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,signoff run --release on release 1.2's layout: SIGNOFF FAIL with the three pending checks failing (tdo setup and pad load DR-1; AFil.g2); 28 pass incl. frozen and record; mutants 26 of 30 and 20 of 20 in control; gatesim 24 of 24
drc-extra-03,2026-12-25,82ecf3b,signoff,-,-,-,-,1,-,-,signoff run --only drc with the kit's extra rules on release 1.2's released layout (katydid_shield_extra) in 2726 s at four jobs: AFil.g2 alone; the extra rules add no marker
shield-03,2026-12-25,fa85079,eco,-,-,-,-,-,1041322,56053,trial of release 1.3 as the variant shield_free: release 1.2's plan with --free-pin-sites 1; disc[1] 94.5 fF (was 63.6) and no net short; gap DRC clip clean; coupling 2.05%; slew 0.1935 ns; delay change spread 7.9/7.3 ps (was 23.6/24.7); on the field solution's capacitance spread 17.4/17.0 ps and disc[17]'s slew 0.2001 ns
route-25,2026-12-25,33c7538,route,-1.297,-1.297,0.075,-,1,1041322,56053,make signoff on a clean clone of 33c7538 (release 1.3): 24 of 25 steps pass in one run of 148 min 53 s at six sign-off jobs; the miss is the listed dr9_field_capacitance (disc[17] slew 0.2001 ns on the field solution's capacitance); releases 1.0 to 1.2 rebuilt to their checksums; DR-9 coupling 2.05% slew 0.1935 ns spread 7.9/7.3 ps; margins +0.538 ns 47.9% 19.0%
signoff-11,2026-12-25,33c7538,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,whole sign-off of route-25's layout (the shield-signoff-run step): SIGNOFF OPEN 28 pass incl. frozen and record; open slack electrical (tdo DR-1) and drc (AFil.g2); the same checks and figures as signoff-10
release-1.3,2026-12-25,33c7538,signoff,-1.297,-1.297,0.075,0,1,1041322,56053,signoff run --release on release 1.3's layout: SIGNOFF FAIL with the three pending checks failing (tdo setup and pad load DR-1; AFil.g2); 28 pass incl. frozen and record; mutants 26 of 30 and 20 of 20 in control; gatesim 24 of 24
power-01-burst,2026-12-25,171fa1e+,measure,-,-,-,-,-,1041322,56053,"sign-off power check on release 1.3's layout over the saturating burst (test=workload, 900402 to 912877 ns): 172.5 mW; clock network 18.57, register internal 42.94, SRAMs 31.28, pads 46.07, corner block 20.64 mW; clock gating reaches at most 34.80 mW (20.2%) (runs/power-01.rst)"
power-01-low,2026-12-25,171fa1e+,measure,-,-,-,-,-,1041322,56053,"sign-off power check on release 1.3's layout at low occupancy (+test=low_occupancy, 0.27 MHz per wire, 626302 to 676099 ns): 103.6 mW; clock network 18.55, register internal 41.29, SRAMs 0.07, pads 16.97 mW; clock gating reaches at most 33.06 mW (31.9%)"
power-01-idle,2026-12-25,171fa1e+,measure,-,-,-,-,-,1041322,56053,"sign-off power check on release 1.3's layout at idle with RUN set (+test=idle, 627122 to 647122 ns): 95.5 mW; clock network 18.54, register internal 43.55, SRAMs 0.01, pads 9.54 (ro_clk 9.5), corner block 20.00 mW; clock gating reaches at most 56.52 mW (59.2%), 47.87 mW (50.1%) at the present tree's branches"
route-26,2026-12-25,0db648c,route,-1.323,-1.323,0.070,-,0,1008200,51654,"first clock-gated layout on the re-derived outline (die 2698.96 x 2702.26 um, synthesis at medium effort); only tdo (DR-1) misses; setup on clk +1.555 ns, slew 44.3% and load 15.3% in hand; DR-8 0.031/0.015 ns; area -3.2% against release 1.3 (area attempt 1); power 145.8/58.7/47.7 mW at burst/low/idle"
route-27,2026-12-25,0db648c,route,-1.345,-,-0.403,-,0,998366,-,"area attempt 2: synthesis at high effort; area -4.1%; removal in shift from rst_n to gated flops misses (-0.403 ns slow, -0.235 ns fast) and slew at a queue macro's A_ADDR[6] 0.685 ns against 0.595 ns"
route-28,2026-12-25,fd9d2c4,route,-1.405,-1.405,0.073,-,0,998825,50429,area attempt 3 at medium effort: remaining hold multiplexers taken into gate enables; area -4.1%; only tdo (DR-1) misses
route-29,2026-12-25,fd9d2c4,route,-1.330,-1.330,0.078,-,0,995264,49653,"area attempt 3 at high effort, release 2.0's base layout (die 2688.40 x 2690.92 um, utilization 52.09%); only tdo (DR-1) misses; setup on clk +2.255 ns, slew 23.3% and load 13.0% in hand; DR-8 0.035/0.014 ns; area -4.4% (best of three attempts, target -5%); make place route at c79f6c1 rebuilds it byte for byte"
power-02,2026-12-25,c79f6c1,power,-,-,-,-,-,995264,49653,"route-29 at three windows: burst 145.8 mW, low occupancy 58.1 mW (-43.9%), idle 47.0 mW; clock network 12.27/7.26/7.07 mW (low -60.9% against power-01)"
shield-04,2026-12-25,c79f6c1+,eco,-,-,-,-,0,1008200,51654,"trial of release 2.0's discriminator wiring on route-26 (variant shield20): planner follows the router's pin entry; --core-wall-offset 2000; coupling 2.19%; slew 0.1897 ns (field 0.1947 ns, disc[17] 0.1939 ns); delay change spread 5.9/5.7 ps (field 14.3/14.4 ps); gap DRC clip 0 markers; no fill on a run's own layer in its channel"
shield-05,2026-12-25,4161891,eco,-,-,-,-,-,995264,49653,make release-2.0 on route-29 (12 min 24 s): coupling 2.07% (disc[16]); slew 0.1897 ns and 0.1947 ns on the field solution's capacitance (disc[35]); delay change spread 5.7/5.4 ps and 14.4/14.5 ps; fall less rise 1.2/0.5 ps; every DR-9 limit met on both capacitances
signoff-12,2026-12-25,4161891,signoff,-1.330,-1.330,0.078,0,1,995264,49653,whole sign-off of release 2.0's layout with --record (41 min 36 s): SIGNOFF OPEN 27 pass; open slack and electrical (tdo DR-1) and drc (AFil.g2) only; mutants pass with the extra runs (twelve runs alone 24 of 30 and 14 of 20); power 146.0 mW at the burst
drc-extra-04,2026-12-25,4161891,signoff,-,-,-,-,1,995264,49653,signoff run --only drc with the kit's extra rules on release 2.0's candidate layout (katydid_shield_extra) in 2023 s at four jobs: AFil.g2 alone; the extra rules add no marker
route-30,2026-12-25,46dfc04,route,-1.330,-1.330,0.078,-,1,995264,49653,"make signoff on a clean clone of 46dfc04 (release 2.0 before the fill corridor) beside a read-only copy of the locked files, empty home, eight sign-off jobs: 24 of 24 steps pass in 90 min 34 s; DEF, netlist, SPEF and database equal shield-05's (runs/release-2.0.sha256); GDS equal to the worktree's object by object (strmcmp); DR-9, DR-8, utilization, margins, power 146.0/58.1/47.0 mW as in the worktree"
signoff-13,2026-12-25,46dfc04,signoff,-1.330,-1.330,0.078,0,1,995264,49653,"whole sign-off run of route-30 (make signoff's shield-signoff-run, 32 min 16 s): SIGNOFF OPEN 28 pass, record among them; open only tdo (DR-1) and AFil.g2"
release-2.0a,2026-12-25,46dfc04,signoff,-1.330,-1.330,0.078,0,1,995264,49653,"signoff run --release in the clean clone's root on its own build (34 min 26 s): SIGNOFF FAIL 27 pass; lock compares 17 locked files; fails on the three pending rows and on mutants (24 of 30 by the twelve locked runs, bar 26; control 14 of 20 at its bar)"
fill-01,2026-12-25,46dfc04,measure,-,-,-,-,-,995264,49653,"field solution of disc[35] with the floating metal fill of route-30's GDS (1418 s at eight processes): 108.72 fF against 98.94 fF without fill, coupling 1.41%; DR-9 slew on the field capacitance 0.2064 ns (limit 0.2 ns): the first fill misses DR-9"
drc-extra-05,2026-12-25,4cf0809,signoff,-,-,-,-,1,995264,49653,"signoff run --only drc with the kit's extra rules on the worktree's layout with the fill corridor (no metal fill within 25 um of the discriminator routing; 1759 s at four jobs): AFil.g2 alone"
route-31,2026-12-25,4cf0809,route,-1.330,-1.330,0.078,-,1,995264,49653,"make signoff on a clean clone of release 2.0 (4cf0809) beside a read-only copy of the locked files, empty home, eight sign-off jobs: 24 of 24 steps pass in 87 min 58 s min; DEF, netlist, SPEF and database equal shield-05's; GDS equal to the worktree's object by object; DR-9 with the fill read: 2.07%, 0.1897 ns (0.1947 ns on the field capacitance), every net's C as without fill"
signoff-14,2026-12-25,4cf0809,signoff,-1.330,-1.330,0.078,0,1,995264,49653,"whole sign-off run of route-31 (make signoff's shield-signoff-run): 31 min 44 s; SIGNOFF OPEN 28 pass, record among them; open only tdo (DR-1) and AFil.g2, as signoff-13"
release-2.0,2026-12-25,4cf0809,signoff,-1.330,-1.330,0.078,0,1,995264,49653,"signoff run --release in the clean clone's root on its own build (33 min 50 s): SIGNOFF FAIL 27 pass; lock compares 17 locked files; fails on the three pending rows and on mutants (24 of 30 by the twelve locked runs, bar 26; control 14 of 20 at its bar)"
margins-01,2026-12-25,6c1abc2+,measure,-,-,-,-,-,995264,49653,"measure-margins by check type on release 2.0's database (0be021968814bec4) and signoff-12's extraction, slow corner, func and bist (31 s, one thread): data setup on clk +0.576 ns (slice 4 hit capture g_disc[5].head[3]/D), clock-gating enables +0.750 ns (g_disc[5].u_gate_head/GATE), recovery +2.255 ns (g_disc[2].head[10]/RESET_B), 0 endpoints under 0.05 ns; the +2.255 ns and release 1.3's +0.538 ns printed as setup were recovery; release 1.3: data setup +0.694 ns, gating +2.725 ns; both bad cases fail as they should"
mutants-04,2026-12-25,6a7f6ef+,bench,-,-,-,-,-,-,-,"signoff run --only design,bench,coverage,mutants -j 8 (fold-mut-clean) with pending_pairs, drop_counts and the March read-back folded into pairing, backlog and bist_reload and two reset phases added to resets: twelve runs alone 29 of 30 and 16 of 20 (24 and 14 before), survivor 23 (no pad shows it); coverage 99.6/99.0% by the twelve runs; twelve runs 39.5 s against 36.3 s; 5 min 30 s"
fold-gatesim,2026-12-25,6a7f6ef+,gatesim,-,-,-,-,-,-,-,"signoff run --only design,gatesim -j 8 with the folded runs: 24 of 24 (twelve runs on the synthesis netlist and on release 2.0's final netlist, three random starts and all ones), 13 min 37 s"
mutants-survivors,2026-12-25,6a7f6ef+,bench,-,-,-,-,-,-,-,"control survivors 93, 96, 106, 108 on release 2.0's draw: 93 caught by tap_bist once MBIST_STATUS reads compare the first-fail fields; 96 proved invisible at every output of cal_lookup with test_mode low (make mutant-proofs, abc pdr, 1 s; visible case fails at step 6); 106 and 108 caught by the BIST testbench with a stuck bit in slice 3's queue only; a test_mode pulse during a March also caught 93, 106, 108 but uses the pin outside its specified use and was not kept"
bench21,2026-12-25,226de41,bench,-,-,-,-,-,-,-,"signoff run --only design,bench,coverage,mutants,gatesim -j 4 in the worktree at 226de41 (36 min): twelve runs alone 29 of 30 and 17 of 20 (survivors 23; 96, 106, 108), 93 caught by tap_bist's first-fail check; coverage 99.6/99.0% by the twelve runs; gatesim 24 of 24; bench 41 s under load"
route-32,2026-12-25,226de41,route,-1.330,-1.330,0.078,-,1,995264,49653,"make signoff on a clean clone of release 2.1 (226de41) beside a read-only copy of the locked files, empty home, eight sign-off jobs: 25 of 25 steps pass in 101 min 15 s (release run and CI beside it); DEF, netlist, SPEF and database have release 2.0's checksums, GDS equal to the worktree's by strmcmp; every own figure equals route-31's; margins by check type on signoff-15's extraction: data setup +0.576 ns, gate enables +0.750 ns, recovery +2.255 ns; mutant 96 proof passes"
signoff-15,2026-12-25,226de41,signoff,-1.330,-1.330,0.078,0,1,995264,49653,"whole sign-off run of route-32 (make signoff's shield-signoff-run, -j 8): 41 min 29 s; SIGNOFF OPEN 28 pass, record among them; open only tdo (DR-1) and AFil.g2, as signoff-14; mutants with the extra runs 29 of 30 and 17 of 20"
release-2.1,2026-12-25,226de41,signoff,-1.330,-1.330,0.078,0,1,995264,49653,"signoff run --release -j 4 in the clean clone's root on its own build (51 min 48 s): SIGNOFF FAIL 28 pass; lock compares the limits file; fails only on the three pending rows (tdo setup and pad load, AFil.g2); mutants pass at the release bars, 29 of 30 and 17 of 20 by the twelve runs (survivors 23; 96, 106, 108); coverage 99.574/99.012%"
ci-21,2026-12-25,b40008b,ci,-,-,-,-,-,-,-,"make ci (.ci/run) on a clean clone of b40008b (226de41's code with the bench's records): 12 of 12 steps pass in 479 s, bench with coverage and mutants 359 s, with make signoff beside it"
mutants-05,2026-12-26,de666ed,bench,-,-,-,-,-,-,-,"signoff run --only design,bench,coverage,mutants -j 6 on the mended RTL with the new bench: 28 of 30 (survivors 13, 23) and 16 of 20 in control (survivors 96, 101, 107, 109); coverage 99.6/99.0%; 101 then caught by the ORDER_FORCED upper bound (dea9231), checked on a hand-made copy of the mutant"
route-33,2026-12-26,b84bca8,route,-4.60,-4.60,-,-,0,-,-,"place, route and shield in the worktree on the mended RTL (9c062b0), four threads; core one site wider, die 2688.88 x 2690.92 um; change stage ran four times: planner stopped at disc[14] (pin entered from Metal4), extraction faults on disc[11]/[14] (branch climbing inside the gap), three Min_Area faults, then clean routing, frozen and antenna; flow report wns is tdo only; its checksums are runs/release-2.2.sha256"
release-2.2a,2026-12-26,b84bca8,signoff,-1.349,-1.349,0.067,0,1,997802,49381,"signoff run --release -j 4 in the worktree on route-33 (60 min): SIGNOFF FAIL 27 pass; drc and slack on their pending rows; electrical on the tdo pad and on the slew at slice 5 cal macro A_BIST_ADDR[0] (0.5984 vs 0.5952 ns); record on excepted_endpoints 2468 vs 2464 (release 2.0 figures); mutants 28/30 and 17/20 by the twelve runs (survivors 13, 23; 96, 107, 109); coverage 99.6/99.0%; gatesim 24/24"
route-34,2026-12-26,b84bca8,route,-1.349,-1.349,0.067,-,1,997802,49381,"make signoff on a clean clone of b84bca8, env -i, empty home, read-only lock beside it: steps pass from place to shield-power-loads, release-2.2 repeats route-33 checksums; stopped inside shield-power-windows by a watcher that read an earlier attempt in the same log; power windows, power split case, handoff (28 files) and mutant-proofs then run in the clone and pass; DR-9 coupling 2.16%, slew 0.1897 ns (0.1947 field), spreads 5.8/5.6 ps (14.3/14.4 ps); DR-8 0.030/0.012 ns; utilization 52.16%; burst 146.2 mW, BIST 65.7 mW, low occupancy 58.3 mW, its clock network 7.38 mW; margins on signoff-16 extraction: setup +0.549, gating +1.346, recovery +1.798 ns, slew -0.5% (fail), load 15.5%"
signoff-16,2026-12-26,b84bca8,signoff,-1.349,-1.349,0.067,0,1,997802,49381,"whole sign-off run of route-34 by hand in the clone root with --record, -j 8 (45 min): SIGNOFF FAIL 27 pass; electrical fails on the slew at A_BIST_ADDR[0] of slice 5 cal macro beside the pending tdo pad load; drc and slack open on their rows; record wrote runs/signoff.csv"
route-35,2026-12-26,b84bca8+,route,-,-,-,-,-,-,-,"trial: SLEW_MARGIN 20 in flow/global_route.tcl, make route and make shield in the worktree; change stage in one go; electrical (--only): A_BIST_ADDR[0] met, but slice 4 queue macro A_DOUT[12] 100.5 fF against 64 fF (driving a far repeater); not kept"
ci-22,2026-12-26,b84bca8,ci,-,-,-,-,-,-,-,"make ci (.ci/run) on a clean clone of b84bca8 with env -i and an empty home: 12 of 12 steps pass in 646 s, bench with coverage and mutants 490 s, beside signoff-16"
route-36,2026-12-26,84cc0b3,route,-1.348,-1.348,0.062,-,1,-,-,"make place, route and shield in the worktree with flow/sram_inputs.tcl (137 buffers resized after the hold repair); change stage three runs (pin entered on Metal5, a jog patch left out, then clean); own checks: scan shift 8 chains 1168-1169, March C- and its fault case, four-state, pad list, DR-8 0.033/0.013 ns, utilization 52.17%, signal layers, DR-9 2.19% (disc[13]), slew 0.1897 ns (0.1947 field), spreads 5.7/5.4 ps (14.3/14.3), handoff 28 files; margins on release-2.2 extraction: setup +0.652, gating +1.265, recovery +1.871 ns, slew 24.6%, load 3.0% in hand (missed); power steps stopped before they ran"
route-37,2026-12-26,84cc0b3,route,-,-,-,-,-,-,-,"place, route and release-2.2 on a clean clone of 84cc0b3, env -i, empty home (26 min): netlist matches, DEF, SPEF and database fail against 84cc0b3 checksums file (written from the previous change-stage run); the worktree checksums committed at 243292e match all four; GDS differs in its date stamp, not compared by object"
release-2.2,2026-12-26,84cc0b3,signoff,-1.348,-1.348,0.062,0,1,998038,49378,"signoff run --release -j 8 in the worktree on route-36 (about 37 min, beside route-36 checks and route-37): SIGNOFF FAIL 28 pass; fails only on the three pending rows (tdo setup -1.348 ns, tdo pad 10.35 pF in nine electrical items, AFil.g2); record 22 of 22 against signoff-16; mutants 28/30 and 17/20 by the twelve runs (survivors 13, 23; 96, 107, 109); coverage 99.6/99.0%; gatesim 24/24; IR 0.87/0.79%; burst 146.2 mW"
ci-23,2026-12-26,e7a5048,ci,-,-,-,-,-,-,-,"make ci (.ci/run) on a clean clone of e7a5048 (release 2.2 with its records) with env -i and an empty home: 12 of 12 steps pass in 763 s, bench with coverage and mutants 576 s"
route-38,2026-12-26,226de41,route,-,-,-,-,-,-,-,"make place route on a clean clone of release 2.1 (226de41), four threads, for the tck-to-tdo path only: on the flow's extraction at the slow corner (scripts' read of the routed DEF with the pad's board load) -4.5766 ns against -4.5955 on release 2.2's layout (84cc0b3, rebuilt in the worktree): release 2.2's TDO data flop drives the pad through two inverters from timing-driven placement (+45.8 ps to the pad pin, -31.4 ps in the pad), release 2.1's directly; TCK pad load 38.1 and 38.2 fF"
route-39,2026-12-26,e63d403,route,-1.290,-1.290,0.070,-,1,-,-,"make place route release-2.2 in the worktree with the mended flow (pin strips past the halo, SRAM output buffers in the first row past it, TDO nets kept from repair, one buffer between the TCK pad and the TAP tree): 333 SRAM outputs buffered, 162 SRAM input buffers resized; largest SRAM output net 27.9 fF on the flow's extraction (54.0 on 84cc0b3); change stage in one run, routing, frozen 8 of 8 and antenna pass (--only); checksums committed at b8d66c0 (after a rebuild: an own check re-placed the worktree during the first build's runs); Activ window (400, 400) 15.0%, ceiling 15.6%, block needs 18.5%; slack and electrical (--only, base layout): tdo -1.2895 ns, hold +0.070, only the tdo pad over; margins on that extraction: setup +0.939, gating +1.075, recovery +1.716 ns, slew 47.6%, load 44.8% in hand"
signoff-17,2026-12-26,b8d66c0+,signoff,-1.290,-1.290,0.070,0,1,987384,-,"whole sign-off run of route-39 in the worktree with --record, -j 8 (46 min, beside drc-extra-06 at four jobs and the DR-9 measurement): SIGNOFF OPEN 27 pass; open only tdo setup -1.2895 ns, the nine tdo pad items (10.35 pF) and AFil.g2; record wrote runs/signoff.csv; mutants 28/30 and 17/20 by the twelve runs (survivors 13, 23; 96, 107, 109); coverage 99.6/99.0%; gatesim 24/24; burst 145.4 mW; cell area 987,384 um2"
ci-24,2026-12-26,be9050c,ci,-,-,-,-,-,-,-,"make ci (.ci/run) on a clean clone of be9050c with env -i (PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, TMPDIR) and the run's own home: 12 of 12 steps pass in 606 s, bench with coverage and mutants 451 s, beside route-40; a first attempt without the kit variables in its environment failed from unit on (the environment, not the commit)"
release-2.2b,2026-12-26,be9050c,signoff,-1.290,-1.290,0.070,0,1,987384,48532,"signoff run --release -j 6 in the clean clone's root (route-40) on its own build, beside make signoff (2500 s): SIGNOFF FAIL 28 pass; lock compares the limits file; fails only on the three pending rows (tdo setup -1.2895 ns, tdo pad 10.35 pF in nine electrical items, AFil.g2); record 22 of 22 against signoff-17; mutants 28/30 and 17/20 by the twelve runs (survivors 13, 23; 96, 107, 109); coverage 99.6/99.0%; gatesim 24/24"
route-40,2026-12-26,be9050c,route,-1.290,-1.290,0.070,-,1,987384,48532,"make signoff on a clean clone of be9050c, env -i (PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, HOME, TMPDIR), empty home, read-only lock beside it, eight sign-off jobs: 25 of 25 steps pass in one run of 6948 s, beside release-2.2b and ci-24; release-2.2 repeats route-39's checksums; scan shift 8 chains 1168-1169, March C- and its fault case, four-state, pad list; DR-8 0.032/0.013 ns; DR-9 2.71%, slew 0.1897 ns (0.1947 field), spreads 5.7/5.6 ps (14.5/14.7); utilization 51.85%; burst 145.4, BIST 65.4, low occupancy 57.9 (clock network 7.09), idle 46.9 mW; shield-signoff-run SIGNOFF OPEN 28 pass with record 22/22; margins setup +0.939, gating +1.075, recovery +1.716 ns, slew 47.6%, load 44.8%; handoff 28 files"
route-41,2026-12-27,8ac0268,route,-,-,-,-,-,-,-,"make place route release-2.2 in the main checkout on a new machine (four layout threads): release-2.2 repeats release 2.2's four checksums; scripts/check_topmetal2_spacing.py on its base and filled GDS: FAIL TM2.bR, 4 markers at the middle of each side, (352.58, 1345.68), (1344.48, 352.94), (1344.48, 2338.42), (2336.38, 1345.68) um, 3.00 um over 1,981 um, the core ring's gap"
route-42,2026-12-27,8ac0268+,route,-,-,-,-,-,-,-,"make place route shield in a worktree with the core ring's spacing 5 um (flow/pdn.tcl): placed and routed DEFs differ from route-41 only in special nets and the VDD pad pin, same netlist, SPEF differs in the fourth digit near the pads; change stage in one go; PASS TM2.bR on base and filled GDS; checksums runs/release-2.3.sha256 (committed at a6a24d7); Activ window (400, 400) 15.0%, ceiling 15.6%, block needs 18.5%; README pictures redrawn, byte for byte the committed ones; core ring picture added"
signoff-18,2026-12-27,8ac0268+,signoff,-1.290,-1.290,0.070,0,1,987384,-,"whole sign-off run of route-42 in the worktree with --record, -j 8 (45 min, beside drc-extra-07): SIGNOFF FAIL 25 pass; frozen failed because the worktree had not written build/flow/final/katydid.odb (written and run with --only: frozen 8 of 8 pass); lock N/A (no locked files beside the worktree); open only tdo setup -1.2895 ns, the nine tdo pad items and AFil.g2; record wrote runs/signoff.csv (setup -1.28954 against -1.28949); IR 0.861/0.808%; burst 145.4 mW; mutants 28/30 and 17/20; coverage 99.6/99.0%; gatesim 24/24"
drc-extra-07,2026-12-27,8ac0268+,drc,-,-,-,-,1,-,-,"signoff run signoff/katydid_shield_extra.toml --only drc -j 4 on route-42 (2080 s): AFil.g2 alone, 1014 Pad.fR markers inside black boxes not counted; SIGNOFF FAIL since the configuration has no pending rows"
unit-order-01,2026-12-27,49632a2,unit,-,-,-,-,-,-,-,"make unit in the main checkout: tdc_slice_tb, core smoke test, order_depth at ORDER_DEPTH 2 and 8 pass, and run_order.sh --mutant catches the mutant of the round's forced sample at both depths (slice 0: 6 records ahead of an older one, ORDER_FORCED rose by 4); 110 s; a committed vector file with one op changed fails the run (differs from the model's vectors)"
ci-25,2026-12-27,e3898d7,ci,-,-,-,-,-,-,-,"make ci (.ci/run) on a clean clone of e3898d7 with env -i (PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, TMPDIR) and the run's own home: 12 of 12 steps pass in 517 s, bench with coverage and mutants 312 s, unit with the order_depth run and its mutant case 102 s, beside route-43"
route-43,2026-12-27,e3898d7,route,-1.290,-1.290,0.070,-,1,987384,48532,"make signoff on a clean clone of e3898d7, env -i (PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, HOME, TMPDIR), empty home, read-only lock beside it, eight sign-off jobs: 27 of 27 steps pass in one run of 5528 s, beside release-2.3 and ci-25; release-2.3 repeats route-42's checksums; PASS TM2.bR on the release GDS and topmetal2-case; scan shift 8 chains 1168-1169, March C- and its fault case, four-state, pad list; DR-8 0.032/0.013 ns; DR-9 2.71%, slew 0.1897 ns (0.1947 field), spreads 5.8/5.6 ps (14.5/14.7); utilization 51.85%; burst 145.4, BIST 65.4, low occupancy 57.9 (clock network 7.09), idle 46.9 mW; shield-signoff-run SIGNOFF OPEN 28 pass, frozen 8/8, record 22/22, IR 0.861/0.808%; margins setup +0.939, gating +1.075, recovery +1.716 ns, slew 47.6%, load 44.8%; handoff 28 files, SOURCE.txt e3898d7, database 66667e856d0bc85e"
release-2.3,2026-12-27,e3898d7,signoff,-1.290,-1.290,0.070,0,1,987384,48532,"signoff run --release -j 6 in the clean clone's root (route-43) on its own build, beside make signoff (about 2000 s): SIGNOFF FAIL 28 pass; lock compares the limits file; fails only on the three pending rows (tdo setup -1.2895 ns, tdo pad 10.35 pF in nine electrical items, AFil.g2); frozen 8/8; record 22 of 22 against signoff-18; mutants 28/30 and 17/20 by the twelve runs (survivors 13, 23; 96, 107, 109); coverage 99.6/99.0%; gatesim 24/24"
ci-26,2026-12-27,af6ef58,ci,-,-,-,-,-,-,-,"make ci (.ci/run) on a clean clone of af6ef58 (release 2.3's documents) with env -i (PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE, TMPDIR) and the run's own home: 12 of 12 steps pass in 538 s, unit 107 s"
