run,commit,radial_terms,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-first,8992264-dirty,2,synth,0.07,0.0,,,,230332
synth-terms3,00a0782-dirty,3,synth,0.21,0.0,,,,244540
