run,commit,radial_terms,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-first,8992264-dirty,2,synth,0.07,0.0,,,,230332
synth-terms3,507299c,3,synth,0.14,0.0,,,,244540
place-first,b0cb4f9,3,place,0.99,0.0,,0,,363296
cts-tree,b0cb4f9-dirty,3,cts,0.832,0.0,0.150,,,373093
grt-capacity,b0cb4f9-dirty,3,grt,0.978,0.0,0.150,0,,379723
route-first,b0cb4f9-dirty,3,route,0.889,0.0,0.089,1,2,375213
route-second,b0cb4f9-dirty,3,route,0.912,0.0,0.086,0,2,380065
route-trial-fixes,b0cb4f9-dirty,3,route,0.677,0.0,0.127,2,0,368656
signoff-first,4596205,3,signoff,0.851,0.0,0.114,0,0,307300
signoff-second,208a43c,3,signoff,0.869,0.0,0.119,0,0,314278
make-signoff,5258181,3,signoff,0.869,0.0,0.119,0,0,314278
eco-stage,9e27587,3,eco,0.846,0.0,0.131,,0,314278
eco-stage-signoff,9e27587,3,signoff,0.869,0.0,0.119,,,314278
eco-scratch-before,9e27587,3,route,-4.149,,-0.249,,0,313771
eco-scratch,9e27587,3,eco,0.049,0.0,0.132,,0,313902
eco-scratch-signoff,9e27587,3,signoff,0.271,0.0,0.128,,,313902
cts-builder-remeasured,5137bfc,3,route,0.869,0.0,0.119,0,,
clock-hub-trial,5c0ab3f,3,route,0.413,0.0,0.103,,,
clock-designed,53f3bf1,3,route,0.838,0.0,0.102,2,0,
signoff-third,53f3bf1,3,signoff,0.871,0.0,0.097,2,0,307585
make-signoff-third,3dc651f,3,signoff,0.871,0.0,0.097,2,0,307585
release-1.0,3dc651f,3,signoff,0.871,0.0,0.097,2,0,307585
eco1,147cd9f,3,eco,0.836,0.0,0.102,,0,307594
signoff-eco1,b505260,3,signoff,0.871,0.0,0.097,,0,307594
make-signoff-1.1,4a400ed,3,signoff,0.871,0.0,0.097,,0,307594
release-1.1,4a400ed,3,signoff,0.871,0.0,0.097,,0,307594
spares-first,79124a3,3,eco,0.868,0.0,0.121,,0,
spares-review,3c4bd54,3,eco,1.162,0.0,0.094,,0,
spares-flops,445e3af,3,eco,1.082,0.0,0.128,1,0,
spares-stacked,6e4f20c,3,eco,1.157,0.0,0.117,0,0,
signoff-2.0-first,6e4f20c,3,signoff,1.137,0.0,0.125,0,0,323012
releases-rebuilt-1.0,3dc651f,3,signoff,0.871,0.0,0.097,2,0,307585
releases-rebuilt-1.1,4a400ed,3,signoff,0.871,0.0,0.097,,0,307594
make-signoff-2.0,169e24a,3,signoff,1.137,0.0,0.125,0,0,323012
release-2.0,169e24a,3,signoff,1.137,0.0,0.125,0,0,323012
signoff-2.1-first,4ddf755,3,signoff,1.138,0.0,0.125,0,0,323012
eco-rev1,b2f963c,3,eco,1.072,0.0,0.117,0,0,323012
make-signoff-2.1,a0c1ca5,3,signoff,1.138,0.0,0.125,0,0,323012
release-2.1,212f232,3,signoff,1.138,0.0,0.125,0,0,323012
make-signoff-2.1-bench,6819e22,3,signoff,1.138,0.0,0.125,0,0,323012
release-2.1-bench,6819e22,3,signoff,1.138,0.0,0.125,0,0,323012
grade-2.0-timing,8b47a0d,3,route,-1.150,-220.561,,,,
grade-place-first,2981e79,3,place,-1.217,-8.992,,,,276389
grade-layout-first,2981e79,3,route,0.152,0.0,0.097,5,0,
grade-layout-second,8707e49,3,route,0.324,0.0,0.115,5,0,291960
signoff-90-first,5f6a1d7,3,signoff,0.399,0.0,0.111,,0,331418
make-signoff-90,afbc471,3,signoff,0.399,0.0,0.111,,0,331418
release-90,afbc471,3,signoff,0.399,0.0,0.111,,0,331418
power-layout-run1,d85ee93,3,route,0.211,0.0,0.108,,0,
power-layout-run3,d8a8f2e,3,route,0.531,0.0,0.092,,0,
power-layout-run4,118d0a3,3,route,0.197,0.0,0.134,,0,
signoff-90lp-first,320177d,3,signoff,0.197,0.0,0.134,,0,330443
release-2.1-90-rebuilt,afbc471,3,signoff,0.399,0.0,0.111,,0,331418
make-signoff-90lp,66fcfd2,3,signoff,0.197,0.0,0.134,,0,330443
release-90lp,66fcfd2,3,signoff,0.197,0.0,0.134,,0,330443
layout-90lp-b,dfacfbc,3,route,0.465,0.0,0.125,1,0,
signoff-90lp-b-first,dfacfbc,3,signoff,0.458,0.0,0.107,,0,331917
make-signoff-90lp-b,c1011db,3,signoff,0.458,0.0,0.107,,0,331917
release-90lp-b,c1011db,3,signoff,0.458,0.0,0.107,,0,331917
