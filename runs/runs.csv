run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
grid_rails,1675582,pdn (failed),,,,,,
place_no_repair,1675582,detailed placement,-2.48,-2549.59,-0.35,0.0955,,2388210
place_repair,f00efbd,detailed placement,0.20,0.00,-0.34,0.0955,,2407976
place_head,54d51eb,detailed placement,0.30,0.00,-0.49,0.0953,,2414527
