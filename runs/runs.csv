run,design,stage,setup_wns_slow_ns,setup_tns_slow_ns,setup_wns_fast_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,record
flowdev-1,development top,3_place,-3.867,-1633.9,0.788,-0.507,0,,545059,56,flow_development_top.rst
flowdev-1,development top,4_cts,-0.23,-1.12,,0.05,,,580627,57,flow_development_top.rst
