run,netlist,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,note
r00,stand-in top,3_place,0.708,0.000,-0.196,-,-,179878,flow bring-up; flow SDC of the stand-in
r01,full RTL,3_place,-5.095,-16154.458,-0.132,1385,-,937403,wirelength placement; lookup paths spread across the band
r02,full RTL,3_place,0.398,0.000,-0.245,-,-,919235,timing-driven placement
r03,full RTL,3_place,-0.009,-0.056,-0.252,2,-,914441,timing-driven placement; chains end on the south side of the band
r04,full RTL 2831da9,3_place,0.539,0.000,-0.243,29,-,941512,committed RTL; timing-driven placement; eqcheck passes RTL to placed
