run,level,stage,rtl,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,note
place_link_first,ers_link_rx,place,d622ae2,69.9,0.0,17.3,0,,3369,768.9,51.5,0.1,core_clk; rx_clk 86.1
place_slice_first,ers_slice,place,d622ae2,-492.9,-4453786.0,17.7,0,,223076,30641.3,60.5,20.2,core_clk; rx_clk0 -11.9 on a scan output
place_slice_scan_pins,ers_slice,place,working tree after d622ae2,-421.4,-2924175.7,19.2,0,,158970,25113.2,61.1,22.0,receivers' scan pins moved to the south-west; rx_clk0 to rx_clk3 51.2 or better
place_slice_a7a7015,ers_slice,place,a7a7015,-544.8,-3560705.1,15.8,0,,164492,25831.6,61.6,20.7,core_clk; 137927 cells synthesized; rx_clk 51.2 or better
place_slice_four_banks_first,ers_slice,place,working tree after daca7f5,-160.7,-474344.4,29.6,0,,110015,17831.5,59.9,18.3,descriptors south of the west group and table midway at density 0.55; 2.2% of the die above 100%
trial_a_before,ers_slice,place,fixed netlist A (working tree after fb50fd6),-176.4,-389705.7,30.0,0,,107553,17668.0,59.7,13.0,first layout on netlist A seed 1; seeds 7 and 11 -107.7 and -130.0
trial_a_after,ers_slice,place,fixed netlist A (working tree after fb50fd6),-89.3,-41212.5,29.7,0,,107365,17713.1,59.8,13.9,descriptors mid-height and table west at 0.65 seed 1; seed 7 -117.2; 6.0% of the die above 100%
trial_b_before,ers_slice,place,fixed netlist B (working tree after d8f0609),-78.9,-37676.6,26.5,0,,110344,18064.9,58.9,12.9,first layout on netlist B seed 1; seeds 7 and 11 -84.8 and -109.6
trial_b_after,ers_slice,place,fixed netlist B (working tree after d8f0609),-138.5,-83866.9,28.1,0,,110027,18050.0,58.9,12.8,committed layout seed 1; seeds 7 and 11 -92.4 and -77.0; within the seed spread
place_slice_four_banks,ers_slice,place,working tree after dec7d6c,-97.5,-27679.1,17.1,0,,112751,18449.5,59.7,8.8,core_clk; 81 of 101 failing registers meet with their best wires; 6.5% of the die above 100%
place_link_four_banks,ers_link_rx,place,working tree after dec7d6c,69.9,0.0,17.3,0,,3369,768.9,51.5,0.1,core_clk; rx_clk 86.1; capture paths buffer-free
place_slice_4163cd2,ers_slice,place,4163cd2 with the first data path,-253.2,,,0,,,,,,"core_clk; 3009 failing ends; logic depth in release step, cache and classifier"
place_slice_afe0344,ers_slice,place,afe0344,16.8,0.0,26.1,0,,110894,18452.9,,,core_clk; 0 of 54749 failing; scheduler and data-path pipelines
place_slice_3783806,ers_slice,place,3783806 with e3586e3,14.8,0.0,,0,,,,,,core_clk; 0 of 58081 failing; every data-path group +24.8 ps or better
place_slice_81a2ed2,ers_slice,place,81a2ed2,30.6,0.0,21.8,0,,118826,19738.2,58.7,9.2,core_clk; landing run of make ci from a clean checkout; 107737 cells synthesized; rx_clk 60.1 or better; ring_clk 1661.8
place_link_81a2ed2,ers_link_rx,place,81a2ed2,69.9,0.0,17.3,0,,3369,768.9,51.5,0.1,core_clk; rx_clk 86.1; landing run of make ci
place_slice_9ce21fa,ers_slice,place,9ce21fa,5.4,0.0,29.9,0,,119203,19741.8,58.7,8.9,core_clk; landing run of make ci from a clean checkout; 108410 cells synthesized; worst path in the release step's prepare stage; rx_clk 60.1 or better
route_slice_bd5d3e0,ers_slice,route,9ce21fa,-8.4,-17.4,11.2,217,12,,,,,first routed slice; 10 M4 spacing faults and 2 shorts at the end pins of abutted memories; hold repaired at SS only
route_slice_8de0352,ers_slice,final,9ce21fa,-8.4,-17.4,11.2,322,0,,,58.9,,memories 0.96 um apart; worst end a beat clock gate enable; sign-off then found 1284 hold misses at FF and 7.95% IR drop
route_slice_outline,ers_slice,eco,working tree after 8de0352,-46.3,-2219.3,14.6,193,0,,,62.2,,frozen outline before the assembly change; beat clock gate enables
route_slice_068ab65,ers_slice,eco,068ab65,0.0,0.0,12.5,,0,,,,,beat gates open on position alone; hold at SS only
route_slice_ec73d1f,ers_slice,final,068ab65,0.0,0.0,9.9,199,0,,,,,SS and FF repaired together; receiver outputs at 480 ps
route_link_f044861,ers_link_rx,final,068ab65,40.1,0.0,9.2,1,0,3746,817.4,55.5,0.7,sign-off figures; setup at SS; hold at FF; IR 0.25%
route_slice_f044861,ers_slice,final,068ab65,12.7,0.0,10.1,164,0,135231,21092.1,64.0,10.5,sign-off figures; setup at SS; hold at FF; IR 1.57% VDD and 1.71% VSS; clock 333.0 ps and 48.5 ps
route_slice_1381e9f,ers_slice,final,1381e9f,-34.8,-3526.2,1.2,0,0,,,,,flow's own timing; repair stopped on the price of area (RSZ-9933)
route_slice_7901399,ers_slice,final,1381e9f,0.0,0.0,9.9,0,0,,,,,flow's own timing; area_per_period 20 and pin swaps
route_link_7901399,ers_link_rx,final,1381e9f,0.0,0.0,10.2,0,0,,,,,flow's own timing; pin swaps
release_link_7ba09f4,ers_link_rx,final,1381e9f,41.0,0.0,9.9,0,0,3745,816.9,55.5,0.7,release 1.0 sign-off figures; setup at SS; hold at FF; IR 0.22%
release_slice_7ba09f4,ers_slice,final,1381e9f,12.8,0.0,9.7,0,0,139942,22120.1,65.1,16.7,release 1.0 sign-off figures; setup at SS; hold at FF; IR 1.80% VDD and 1.68% VSS; clock 343.0 ps and 35.1 ps
main_link_dceb5b6,ers_link_rx,final,dceb5b6,41.0,0.0,9.9,0,0,3745,816.9,55.5,0.7,make signoff on a clean checkout; same layout as release 1.0; setup at SS; hold at FF
main_slice_dceb5b6,ers_slice,final,dceb5b6,14.9,0.0,7.7,0,0,138642,21772.2,64.7,16.1,make signoff on a clean checkout; fixes T3 and T4; setup at SS; hold at FF; IR 1.60% VDD and 1.61% VSS; clock 365.0 ps and 43.9 ps
main_link_1ce092c,ers_link_rx,final,dceb5b6,41.0,0.0,9.9,0,0,3745,816.9,55.5,0.7,make signoff repeated on a clean checkout of 1ce092c (RTL and flow of dceb5b6); same figures
main_slice_1ce092c,ers_slice,final,dceb5b6,14.9,0.0,7.7,0,0,138642,21772.2,64.7,16.1,make signoff repeated on a clean checkout of 1ce092c (RTL and flow of dceb5b6); same figures; runs/signoff.csv and the layout picture from this run
main_slice_1ce092c_release,ers_slice,final,dceb5b6,14.9,0.0,7.7,0,0,138642,21772.2,64.7,16.1,signoff run --release on the layouts of the run on 1ce092c: SIGNOFF PASS 29 checks; record compared against runs/signoff.csv; 2 h 18 min at four jobs
rel11_link_15fccda,ers_link_rx,final,dceb5b6,41.0,0.0,9.9,0,0,3745,816.9,55.5,0.7,release 1.1: SIGNOFF_RECORD=1 make signoff on a clean checkout of 15fccda: SIGNOFF PASS 26 checks; signoff run --release PASS 27 checks; routed DEF identical to the run on 1ce092c; power 1.257 mW from release 1.1's workload run
rel11_slice_15fccda,ers_slice,final,dceb5b6,14.9,0.0,7.7,0,0,138642,21772.2,64.7,16.1,release 1.1: the same make signoff: SIGNOFF PASS 30 checks with 9 of 9 planted faults caught; signoff run --release -j 6 PASS 31 checks (lock and record compared; 9 of 9 faults; 73 min 46 s); own checks pass; routed DEF identical to the run on 1ce092c; power 249.4 mW; IR 1.60% VDD and 1.61% VSS; 160 min in all
d8_link_f378bd5,ers_link_rx,final,f378bd5,41.0,0.0,9.9,0,0,3089,816.9,,,eight-bank derivative: main's flow at three levels; signoff run --record: SIGNOFF PASS 26 checks (power 1.107 mW from the eight-bank workload run)
d8_bank_f378bd5,ers_bank,final,f378bd5,22.7,0.0,9.4,0,0,13739,2620.8,,,eight-bank derivative: first bank to GDS on main; signoff run --record: SIGNOFF OPEN 23 checks passed; mutants gatesim power ir open (copy-equality assertion names the bank's array); die 91.10 x 120.96 um
d8_slice_f378bd5,ers_slice,grt,f378bd5,-3023.5,-16049133.3,-66.1,522478,,97209,,,,eight-bank derivative: top placed with its clock tree and globally routed through overflow (24.5% of the die over capacity); setup -285.6 ps after the tree; not routed
d8_slice_f6ef807,ers_slice,grt,f6ef807,-3310.2,-21510692.9,-55.5,637426,,99372,,,,eight-bank derivative after the five port-fault mends: make grt-ers_slice THREADS=8 in 34 min; setup -327.6 ps after the tree; 29.2% of the die over capacity at the first route and 849053 tracks after repair; not routed
d8_link_99e4a52,ers_link_rx,final,f6ef807,41.0,0.0,9.9,0,0,3089,816.9,,,after the five port-fault mends: layout rebuilt by the crossing constraints' new reasons; signoff run --record at 99e4a52: SIGNOFF PASS 26 checks; figures equal to f378bd5's
d8_bank_99e4a52,ers_bank,final,f6ef807,22.7,0.0,9.4,0,0,13739,2620.8,,,after the five port-fault mends: layout rebuilt by the crossing constraints' new reasons; signoff run --record at 99e4a52: SIGNOFF OPEN 23 checks passed; mutants gatesim power ir open as before; figures equal to f378bd5's
d8_slice_d5ce581,ers_slice,grt,d5ce581,-864.0,-3908009.0,-138.2,632438,,99485,,,,after the retake of an excluded entry: make grt-ers_slice THREADS=8 in 25 min; setup -312.1 ps after the tree; 29.5% of the die over capacity at the first route and 39% after repair; clock trial 391.6 ps and 78.9 ps; not routed
d8_slice_2036ca8_g130,ers_slice,grt,2036ca8,-784.5,-3291678.1,-77.8,478489,,99060,,,,after the table's new order with the outline at area_growth 1.30: placement setup -471.0 ps; floorplan check fails at 63.6% placed counted flat; 25.1% of the die over capacity at the first global route; not routed
d8_slice_2036ca8,ers_slice,grt,2036ca8,-1569.2,-8032446.6,-63.7,518467,,99060,,61.4,,outline at area_growth 1.50 (core 505.44 x 315.36 um): placement setup -266.0 ps; -279.7 ps after the tree; floorplan check passes at 61.4%; 25.8% of the die over capacity at the first global route and 32% after repair; not routed
d8_slice_b3e57f3_cts,ers_slice,cts,2036ca8,-277.9,-931990.1,0.58,,,99060,,61.4,35.3,clock tree stage with gates at their registers; skew aim 45 ps and bank pins sized onto the top's latest arrival: make cts-ers_slice then make clock-trial THREADS=8; clock trial 398.9 ps and 60.3 ps (415.3 ps and 64.1 ps with main's stage on the same placement: -279.7 ps; -889257 ps; +0.76 ps); SLVT share of the top's cells alone; not routed
d8_slice_bddc486,ers_slice,grt,bddc486,-2642.4,-14812992.5,-18.1,516224,,99314,,61.3,33.7,advance bit and the clock tree stage of b3e57f3 with bank pins driven by x4: make grt-ers_slice then make clock-trial THREADS=8; placement setup -282.2 ps; -276.8 ps and +0.61 ps after the tree; 23.9% of the die over capacity at the first global route and 31% after repair; clock trial 390.7 ps and 58.0 ps; SLVT share of the top netlist after the tree by an instance count; not routed
d8_slice_f2fc88f_gds,ers_slice,final,f2fc88f,-3197.1,-18114949.3,-61.7,775500,2027451,99461,37620.1,76.1,27.7,query-answer gate in the bank and the slice extracted with its faults: make gds-ers_slice THREADS=8; placement setup -406.2 ps; -375.0 ps and +0.53 ps after the tree; 33.5% of the die over capacity at the global route stage; detailed route stops after its first pass; sign-off: crossings and lvs fail and the run was stopped with DRC at 67 of 327 windows; flat timing func setup -3190.6 ps and hold -61.5 ps at SS; utilization and SLVT share of the top level alone from the cell-mix check
d8_slice_9f0c11d_gds,ers_slice,final,9f0c11d,-1333.1,-7216685.9,-17.1,478741,915491,106955,32981.9,82.3,45.4,"write-back buffer and reset bypass gates with the memory-aligned tree: make gds-ers_slice THREADS=8; placement setup -327.7 ps; -368.1 ps and +0.69 ps after the tree; 27% of the die over capacity at the global route stage; detailed route rests after two rounds; clock trial 384.0 ps and 32.7 ps; sign-off: crossings passes, lvs fails, timing stopped on the SPEF (STA-1670); flat timing func setup -1332.8 ps and hold -8.7 ps at SS; cell area, routed utilization and SLVT share of the top level alone from the cell-mix check"
