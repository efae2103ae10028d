run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
hpf_lane-r1,hpf_lane,synthesis,,,,,,5027,39718
hpf_lane-r2,hpf_lane,placement,-19.9,-29.0,-10.0,,,5702,41684
hpf_lane-r3,hpf_lane,placement,-19.9,-29.0,-10.0,,,5702,41684
hpf_filter-r1,hpf_filter,floorplan,,,,,,3365,25355
hpf_filter-r2,hpf_filter,placement,-5.7,-11.1,-7.9,,,4294,26748
hpf_top-r1,hpf_top,floorplan,,,,,,5532,39110
hpf_lane-r4,hpf_lane,placement,-11.4,-68.0,-10.9,,,5540,39795
hpf_filter-r3,hpf_filter,placement,-2.7,-2.7,-10.5,,,4310,26564
hpf_top-r2,hpf_top,placement (global placement not converged),-330.7,-5231.2,-12.3,0.22,,,
hpf_top-r3,hpf_top,stopped in global placement,,,,0.55,,,
hpf_lane-r5,hpf_lane,global route (stopped; overflow 19927 in a trial route),-8.6,-32.4,-11.2,19927,,,
hpf_lane-r6,hpf_lane,detailed route (DRT-0255 at the extract-action pins),-27.0,-540.0,-11.1,0,,,
hpf_filter-r4,hpf_filter,clock tree (RSZ-0060 hold buffers exhausted),-12.7,-48.1,-9.5,,,,
hpf_filter-r5,hpf_filter,placement (stopped; queue enable -77 ps),-77.3,-1358.7,,,,,
hpf_filter-r6,hpf_filter,global route (GRT-0228 on the unbuffered scan enable),,,,,,,
hpf_filter-r7,hpf_filter,global route (overflow 34316 in a trial route),,,,34316,,,
hpf_filter-r8,hpf_filter,global route (overflow 6096),-3.2,-5.1,-9.1,6096,,,
hpf_filter-r9,hpf_filter,global route (overflow 448 with the strip region),,,,448,,,
hpf_top-r4,hpf_top,placement on placed-partition views (GP overflow 0.19),,,,0.19,,,
hpf_top-r5,hpf_top,placement on CTS-partition views,-85.3,-31762.4,-22.3,0.19,,,
hpf_top-r6,hpf_top,detailed placement (DPL-0036 on one repair buffer),,,,,,,
hpf_top-r7,hpf_top,clock tree (RSZ-0060 after 12939 hold buffers),-147.0,-52826.4,-12.6,,,,
hpf_top-r8,hpf_top,global route (after a setup-only repair at the tree; -285.4 ps),,,,,,,
hpf_lane-r7,hpf_lane,detailed route (DRT-0255 again with a 10 um channel at the extract actions),,,,0,,,
hpf_lane-r8,hpf_lane,GDS after the threshold-voltage ECO (signoff run: setup -14.8 ps at SS; before the ECO -91.5),-14.8,-28.1,1.8,0,0,6350,46076
hpf_filter-r10,hpf_filter,global route (overflow 573 after the split column),,,,573,,,
hpf_filter-r11,hpf_filter,global route (27 overflows; setup -455 ps on global-route parasitics; stopped at -328 ps in the repair),-328,,,27,,,
hpf_filter-r12,hpf_filter,global route (strip 28 um; 6816 overflows over the west column under the config pins),,,,6816,,,
hpf_filter-r13,hpf_filter,global route (strip 24 um; 94 overflows; setup -101 ps and hold -199 ps; EST-0005 after the incremental routes),-101,,-199,94,,,
hpf_filter-r14,hpf_filter,GDS (M3 to M5 at 15%; extracted setup -39.6 ps before and +0.6 ps after the threshold-voltage ECO; hold not repaired),0.6,0.0,-126.6,0,0,,
hpf_top-r9,hpf_top,clock tree (setup-only repair; -252.6 ps at the ingress skid gate enables; 9409 hold misses),-252.6,,-272.8,,,,
hpf_top-r10,hpf_top,clock tree (core_clk at the middle of the north edge; registers clocked 986 to 1157 ps; stopped),-154,,,,,,
hpf_top-r11,hpf_top,clock tree (setup repair stopped at -325 ps on the skid load enables),-325,,,,,,
hpf_top-r12,hpf_top,detailed route (setup +0.04 ps and hold -62.6 ps after the tree; global route with no overflow at 5% on M6 and M7),0.04,,-62.6,0,,,
hpf_filter-r14-hold,hpf_filter,hold ECO on the routed database (5905 BUF cells; detailed route stopped with DRT-1231 in its third iteration at 16827 violations; not used),0.6,0.0,-125.0,,,,
hpf_top-r13,hpf_top,global route (routed views; no overflow; repair after global routing: setup -619.4 to -356.3 ps; hold repair at 7 s an iteration; stopped),-356.3,-21974.3,-182.7,0,,,
hpf_top-r14p,hpf_top,placement (payload station held in its channel by a group),-116.5,-262.2,-12.1,,,,
hpf_lane-r9f,hpf_lane,clock tree (field-vector registers held by the east edge; setup -26.2 ps after the tree against +20.2; stopped),-26.2,,,,,,
hpf_filter-r15,hpf_filter,GDS and sign-off (strip clock tree from the gap in the west way column; one M4 short left by detailed routing),4.8,0.0,0.5,0,5,5244,30494
hpf_lane-r9,hpf_lane,GDS and sign-off (scan enable tree and scan port buffers after the tree; nets renamed apart from instances at the final report),-10.7,-60.7,1.9,0,0,6411,46665
hpf_top-r18,hpf_top,GDS and sign-off (payload station held south of the filter; all packet-buffer macros on ungated leaves; FAIL on levels only beside listed misses),-408.0,-18312.7,-167.6,0,0,10390,67288
hpf_top-r19,hpf_top,global route (header station for each lane column; east station in the column channel; 1165 gcells over after 25 extra iterations; killed for memory),,,,1165,,,
hpf_top-r20,hpf_top,global route (east header station in the row channel; 862 gcells over after 15 extra iterations; stopped),,,,862,,,
hpf_filter-r16,hpf_filter,GDS and sign-off (routing ECO clears the M4 short at the west way column; two sign-off swaps; OPEN on electrical only),1.1,0.0,0.6,0,0,5293,36559
hpf_top-r21,hpf_top,global route (east header station in the row channel west part; 27016 over after 5 extra iterations; stopped),,,,27016,,,
hpf_top-r22,hpf_top,GDS and sign-off (east header station placed freely; global route converged after 23 extra iterations; OPEN with listed misses),-51.0,-737.2,-65.1,0,0,10654,68206
hpf_lane-r10,hpf_lane,GDS and sign-off (sizing ECO after routing: slew closed and field-vector outputs met; internal setup worse after routing; FAIL only on the stale electrical row beside open slack),-15.2,-115.2,4.3,0,0,6425,46727
hpf_filter-r17,hpf_filter,GDS and sign-off (sizing ECO after routing; no sign-off swaps; every check passes but the stale electrical row in pending),14.0,0.0,1.6,0,0,5315,36675
hpf_lane-r10b,hpf_lane,detailed route of a second sizing ECO round on r10 (setup +10.1 ps estimated before routing; DRT-1231 retry destroyed the net of the inaccessible pin; incremental route stalled at 1135 violations),,,,,1135,,
hpf_top-r23,hpf_top,clock tree (March engine held south of the packet buffer; egress keep logic placed west of the filter; global route stopped twice on the balance at global route; replaced by r26),-311.9,-13841.8,-112.6,,,,
hpf_top-r24,hpf_top,placement (r23 without the repair margins at placement; the same egress keep placement; stopped),-244.1,,,,,,
hpf_top-r25,hpf_top,placement (release registers held east as well; -970 ps after repair; DPL-0017 on overlapping regions),-970.3,,,,,,
hpf_top-r26,hpf_top,clock tree with figures after it; global and detailed route under way (clock balanced after the tree; clock entry mid-north; new grid; March engine and release logic placed freely),0.3,,-5.8,,,,
hpf_top-r27,hpf_top,clock tree (a buffer at each partition clock pin; port_clock passes at both corners; hold repair stopped at -16.6 ps on ingress port registers left 62 ps late at FF; global route stopped for r28),-6.4,,-16.6,,,,
hpf_lane-r10c,hpf_lane,second sizing ECO round on r10 with every signal net routed again (routed clean; setup back to -14.5 ps; not signed off),-14.5,-76.0,2.9,,0,,
hpf_top-r28,hpf_top,routed (partition pin buffers and the trimmed balance; 0 routing violations); the sizing and hold ECO's detailed route stopped twice on DRT-1231 and was stopped,-15.4,-47.8,-88.2,1,0,,
hpf_top-r28a,hpf_top,signed off OPEN (r28 after the threshold-voltage ECO alone: fill and GDS),-15.4,,-88.2,,0,,69666
hpf_lane-r10d,hpf_lane,useful skew ECO on r10 (23 registers on 11 clock buffers; 145 SLVT swaps) with every net routed again (routed clean; key path met; fv_data[130] -6.6 ps on the ECO's extraction; not signed off),-6.6,-7.3,2.0,,0,,
hpf_top-r28b,hpf_top,signed off FAIL on a stale clocks row alone (every clocks item passes; open ir slack electrical levels): clock balanced again on routed arrivals (445 delay buffers; 3 repeaters) and the sizing and hold ECO with every net routed again,-6.3,,-34.6,,0,10928,70681
hpf_lane-r10e,hpf_lane,SIGNOFF PASS: second ECO round on r10d (setup margin 25 ps; 12 output wires split; 33 hold buffers) with every net routed again,4.8,0,7.4,,0,6434,
hpf_top-r29,hpf_top,global route with HPF_DENSE_GRID (no overflow; setup -64.9 ps on 1060 endpoints after the repair at global route; not routed in detail),-64.9,,,0,,,
hpf_top-r28c,hpf_top,signed off OPEN (27 pass; open ir slack): second ECO round on r28b with the routed clock (delay cells where hold repair stopped) and every net routed again,-1.4,,0.4,,0,11052,71845
hpf_top-r30,hpf_top,SIGNOFF PASS (29 pass): third ECO round on r28c that builds the dense grid on the routed database and balances setup against hold through delay cells; repaired against derated partition views; flat hold -2.0 ps at FF,6.3,0,4.3,,0,11073,72046
hpf_top-r31,hpf_top,stopped after routing: fourth ECO round on r30 against the tabled and slew-limited partition views (458 repair buffers and 51 partition inputs split); routed again the header buses to the upper lanes detoured (268 pins over 320 ps; not finished),-241.6,-2057.5,-3.7,,0,,
hpf_filter-r18,hpf_filter,"routed ECO round clean with M2 and M3 keep-out strips beside the macros; final SLVT swaps (69 cells) to setup +17.6 ps; hold -4.2 ps at FF (flow timing); not signed off",17.6,0,-4.2,0,0,,
hpf_lane-r11,hpf_lane,"SIGNOFF PASS (27 checks): RTL of 0ac44b5 from an empty build folder; two routed ECO rounds (each -28.8 and -27.0 ps once routed) and final SLVT swaps (101 cells)",10.1,0,4.8,0,0,,46788
hpf_top-xa,hpf_top,"global route on early partition views, east station free: no overflow after 25 iterations; stopped in the setup repair (-116.1 ps at iteration 940)",-116.1,-14834.2,,0,,,
hpf_top-xb,hpf_top,"global route on early partition views, east station at the column channel's centre: 4,638 overflow after 5 iterations (xa 775); stopped",,,,4638,,,
hpf_top-xc,hpf_top,"global route of hpf_top-xa's clock tree without repair: no overflow after 25 iterations; east header nets 1.72 times their half-perimeter, 95 header inputs of lanes 1 and 3 over 320 ps (worst 1,373 ps)",,,,0,,,
hpf_top-xe,hpf_top,"global route without repair on a header station for each lane (19edbb8): header nets 30.8 mm against xc's 109.9 mm, 19 header inputs over 320 ps (worst 508 ps), no overflow after 19 iterations",,,,0,,,48633
hpf_filter-r19,hpf_filter,"SIGNOFF PASS (27 checks): hpf_filter-r18 with hold swaps on its routed database (6 cells one flavour slower, no net routed again)",18.9,0,3.4,0,0,5307,36631
hpf_top-r32,hpf_top,"finished on the RTL of 19edbb8: three routed ECO rounds, the hold window stage and final SLVT swaps; signoff --only slack,electrical: hold -4.3 ps at FF on one ingress input; clocks failed after the rounds (port skew 53.3 ps at FF, pclk slew 74.4 ps at TT); not signed off",11.6,0,-4.3,0,0,,48633
hpf_top-r33,hpf_top,"second routed ECO round clean on the RTL of 2cd59b8 (flow timing); database lost with the build machine before the third round; not signed off",-37.1,-100.1,-6.6,0,0,,48681
hpf_filter-r20,hpf_filter,"SIGNOFF PASS (28 checks): from an empty build folder by make signoff at 7 threads; one routed ECO round with M2 and M3 keep-out strips, final SLVT swaps (56 cells) and hold swaps (8 cells)",19.2,0,5.4,0,0,5308,36638
