run,commit,radial_terms,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-first,8992264-dirty,2,synth,0.07,0.0,,,,230332
synth-terms3,507299c,3,synth,0.14,0.0,,,,244540
place-first,b0cb4f9,3,place,0.99,0.0,,0,,363296
