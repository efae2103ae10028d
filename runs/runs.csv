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
