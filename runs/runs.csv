run,netlist,lanes,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
placement_lanes32,rtl,32,detailed placement,-1.265,-27.22,-0.59,0.100,not run,3051121,128905
