run,level,stage,rtl,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,cells,cell_area_um2,utilization_pct,slvt_pct,note
place_link_first,ers_link_rx,place,d622ae2,69.9,0.0,17.3,0,,3369,768.9,51.5,0.1,core_clk; rx_clk 86.1
place_slice_first,ers_slice,place,d622ae2,-492.9,-4453786.0,17.7,0,,223076,30641.3,60.5,20.2,core_clk; rx_clk0 -11.9 on a scan output
place_slice_scan_pins,ers_slice,place,working tree after d622ae2,-421.4,-2924175.7,19.2,0,,158970,25113.2,61.1,22.0,receivers' scan pins moved to the south-west; rx_clk0 to rx_clk3 51.2 or better
place_slice_a7a7015,ers_slice,place,a7a7015,-544.8,-3560705.1,15.8,0,,164492,25831.6,61.6,20.7,core_clk; 137927 cells synthesized; rx_clk 51.2 or better
