run,rtl,stage,cells,flops,cell_area_um2,die_um,utilization_pct,wns_core_ps,tns_core_ps,wns_dp_ps,tns_dp_ps,hold_ps,pt_overflow,drc,ir_vdd_pct,ir_vss_pct,banned_pct,slvt_pct,record
synth_depth32,94ec6bf,synthesis,51754,12210,7743.0,,,,,,,,,,,,4.36,6.8,first_synthesis.rst
place_grid_m8_21.6,94ec6bf,detail placement,,12210,,237.330 x 158.220,,160.2,0.0,197.0,0.0,-12.2 (ideal clocks),,not run,5.11,12.70,,,grid_ir.rst
place_grid_m8_16.2,94ec6bf,detail placement,65456,12210,9504.5,237.330 x 158.220,57.8,76.5,0.0,129.6,0.0,-10.0 (ideal clocks),0,not run,9.84,4.76,,5.7,placement.rst
place_grid_m8_gaps,94ec6bf,detail placement,,12210,,237.330 x 158.220,56.9,125.3,0.0,193.0,0.0,-11.1 (ideal clocks),not run,0 (grid),2.64,3.27,,,grid_ir.rst
place_grid_frozen,94ec6bf,detail placement,62109,12210,9197.3,237.330 x 158.220,57.0,184.2,0.0,211.4,0.0,-11.5 (ideal clocks),0,0 (grid),1.84,1.96,,0.0,grid_ir.rst
