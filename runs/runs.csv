run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
keepout_after_global_placement,scan_stitch,,,,,,
first_placement,place,44.4,0,,,,14667
