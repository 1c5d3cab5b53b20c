run,rtl_commit,stage,mode,corner,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,cell_area_um2,instances,record
synth-1,17c57a3,synthesis,flow,slow,-1.24,-447.6,,,,718170,45408,first_synthesis.rst
place-1,17c57a3,placement,func,slow,-0.62,-12.00,-0.56,,,886271,52365,placed_timing.rst
place-1,17c57a3,placement,mbist,slow,-0.62,-12.00,-0.56,,,886271,52365,placed_timing.rst
cts-1,17c57a3,clock tree,func,slow,0.96,0.00,0.19,,,910072,,placed_timing.rst
cts-1,17c57a3,clock tree,func,fast,3.18,0.00,-0.07,,,910072,,placed_timing.rst
route-1,17c57a3,detailed route,flow,slow+fast,,,,2040,0,,,placed_timing.rst
final-2,working tree after 2aff310,final,scan_shift,slow,2.29,0.00,-1.25,,,,,test_mode_hold.rst
final-2,working tree after 2aff310,final,scan_shift,fast,3.75,0.00,-0.60,,,,,test_mode_hold.rst
final-4,2aff310,final,func,slow,0.90,0.00,0.11,654,0,910047,53064,routed.rst
final-4,2aff310,final,func,fast,3.21,0.00,0.02,654,0,910047,53064,routed.rst
final-4,2aff310,final,mbist,slow,0.90,0.00,0.11,654,0,910047,53064,routed.rst
final-4,2aff310,final,mbist,fast,3.21,0.00,0.02,654,0,910047,53064,routed.rst
final-4,2aff310,final,scan_shift,slow,3.10,0.00,0.10,654,0,910047,53064,routed.rst
final-4,2aff310,final,scan_shift,fast,4.03,0.00,0.00,654,0,910047,53064,routed.rst
final-4,2aff310,final,scan_capture,slow,3.10,0.00,0.10,654,0,910047,53064,routed.rst
final-4,2aff310,final,scan_capture,fast,4.03,0.00,0.00,654,0,910047,53064,routed.rst
final-6,e61e908,final,func,slow,0.98,0.00,0.10,4,0,931517,54682,routed.rst
final-6,e61e908,final,func,fast,3.06,0.00,0.03,4,0,931517,54682,routed.rst
final-6,e61e908,final,mbist,slow,0.98,0.00,0.10,4,0,931517,54682,routed.rst
final-6,e61e908,final,mbist,fast,3.06,0.00,0.03,4,0,931517,54682,routed.rst
final-6,e61e908,final,scan_shift,slow,2.32,0.00,-0.11,4,0,931517,54682,routed.rst
final-6,e61e908,final,scan_shift,fast,3.57,0.00,0.05,4,0,931517,54682,routed.rst
final-6,e61e908,final,scan_capture,slow,2.32,0.00,-0.11,4,0,931517,54682,routed.rst
final-6,e61e908,final,scan_capture,fast,3.57,0.00,0.05,4,0,931517,54682,routed.rst
place-7,e61e908,placement,func,slow,-0.44,-1.71,-0.56,,,897749,51295,closure.rst
place-7,e61e908,placement,mbist,slow,-0.44,-1.71,-0.56,,,897749,51295,closure.rst
final-7,e61e908,final,func,slow,0.95,0.00,0.12,1,0,932825,55084,closure.rst
final-7,e61e908,final,func,fast,3.20,0.00,0.07,1,0,932825,55084,closure.rst
final-7,e61e908,final,mbist,slow,0.95,0.00,0.12,1,0,932825,55084,closure.rst
final-7,e61e908,final,mbist,fast,3.20,0.00,0.07,1,0,932825,55084,closure.rst
final-7,e61e908,final,scan_shift,slow,1.52,0.00,0.09,1,0,932825,55084,closure.rst
final-7,e61e908,final,scan_shift,fast,3.38,0.00,-0.02,1,0,932825,55084,closure.rst
final-7,e61e908,final,scan_capture,slow,1.52,0.00,0.09,1,0,932825,55084,closure.rst
final-7,e61e908,final,scan_capture,fast,3.38,0.00,-0.02,1,0,932825,55084,closure.rst
place-8,e61e908,placement,func,slow,-0.09,-0.27,-0.56,,,892759,51055,closure.rst
place-8,e61e908,placement,mbist,slow,-0.09,-0.27,-0.56,,,892759,51055,closure.rst
final-8,e61e908,ECO,func,slow,0.94,0.00,0.19,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,func,fast,3.00,0.00,0.12,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,mbist,slow,0.94,0.00,0.19,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,mbist,fast,3.00,0.00,0.12,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,scan_shift,slow,1.93,0.00,0.19,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,scan_shift,fast,3.57,0.00,0.12,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,scan_capture,slow,1.93,0.00,0.19,1,0,933476,54964,closure.rst
final-8,e61e908,ECO,scan_capture,fast,3.57,0.00,0.12,1,0,933476,54964,closure.rst
place-9,e61e908,placement,func,slow,-0.09,-0.27,-0.56,,,892759,51055,closure.rst
place-9,e61e908,placement,mbist,slow,-0.09,-0.27,-0.56,,,892759,51055,closure.rst
final-9,e61e908,ECO,func,slow,0.94,0.00,0.23,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,func,fast,3.03,0.00,0.12,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,mbist,slow,0.94,0.00,0.23,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,mbist,fast,3.03,0.00,0.12,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,scan_shift,slow,1.91,0.00,0.23,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,scan_shift,fast,3.56,0.00,0.12,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,scan_capture,slow,1.91,0.00,0.23,1,0,933220,54955,closure.rst
final-9,e61e908,ECO,scan_capture,fast,3.56,0.00,0.12,1,0,933220,54955,closure.rst
final-10,e61e908,ECO,func+test,slow+fast,0.94,0.00,0.12,6,0,933286,54947,closure.rst
signoff-3,e61e908,sign-off,all,slow+typ+fast,0.90,0.00,0.10,0,0,933313,54972,signoff_3.rst
final-11a,e61e908,clock tree,func+test,slow,0.82,0.00,0.15,1,,,,gap.rst
final-11b,e61e908,ECO,func+test,slow+fast,0.86,0.00,0.12,1,0,,,gap.rst
final-11,e61e908,ECO,func+test,slow+fast,0.81,0.00,0.12,0,0,932567,55080,gap.rst
trial-gpl-timing,e61e908,ECO,func+test,slow+fast,1.05,0.00,0.11,0,0,,,gap.rst
trial-setup-margin,e61e908,ECO,func+test,slow+fast,0.85,0.00,0.11,0,0,,,gap.rst
signoff-4,e61e908,sign-off,all,slow+typ+fast,0.83,0.00,0.10,0,0,932567,55080,gap.rst
final-12,e61e908,ECO,func+test,slow+fast,0.88,0.00,0.11,0,0,937234,55634,grid.rst
signoff-5,e61e908,sign-off,all,slow+typ+fast,0.76,0.00,0.10,0,0,937234,55634,signoff_5.rst
e2,e61e908,ECO,func+test,slow+fast,0.94,0.00,0.12,0,0,915310,54036,recovery.rst
e3,e61e908,ECO,func+test,slow+fast,0.89,0.00,0.12,0,0,916227,53745,recovery.rst
fD,e61e908,ECO,func+test,slow+fast,0.87,0.00,0.08,0,0,912157,53439,recovery.rst
fB,e61e908,ECO,func+test,slow+fast,0.92,0.00,0.12,0,0,905050,52513,recovery.rst
g1,e61e908,ECO,func+test,slow+fast,0.86,0.00,0.08,0,0,907677,52917,recovery.rst
final-13,e61e908,ECO,func+test,slow+fast,0.92,0.00,0.08,0,0,901265,52148,recovery.rst
signoff-6,e61e908,sign-off,all,slow+typ+fast,0.90,0.00,0.07,0,0,901265,52148,recovery.rst
final-14,e61e908,ECO,func+test,slow+fast,0.92,0.00,0.08,0,0,901421,52173,recovery.rst
signoff-7,e61e908,sign-off,all,slow+typ+fast,0.90,0.00,0.07,0,0,901421,52173,recovery.rst
eco1-a,69c62e2,ECO,func+test,slow+fast,0.92,0.00,0.08,0,0,902007,52233,eco_1.rst
signoff-eco1-1,69c62e2,sign-off,all,slow+typ+fast,0.90,0.00,0.07,0,0,902007,52233,eco_1.rst
eco1-b,69c62e2,ECO,func+test,slow+fast,0.92,0.00,0.08,0,0,902007,52233,eco_1.rst
signoff-eco1-2,69c62e2,sign-off,all,slow+typ+fast,0.90,0.00,0.07,0,0,902007,52233,eco_1.rst
eco1-c,69c62e2,ECO,func+test,slow+fast,0.92,0.00,0.08,0,0,902007,52233,eco_1.rst
signoff-eco1-3,69c62e2,sign-off,all,slow+typ+fast,0.90,0.00,0.07,0,0,902007,52233,eco_1.rst
final-15a,95b6954,ECO,func+test,slow+fast,0.93,0.00,0.09,0,0,,52630,release_1_3.rst
final-15b,95b6954,ECO,func+test,slow+fast,0.88,0.00,0.08,0,0,,53620,release_1_3.rst
final-15c,95b6954,ECO,func+test,slow+fast,1.31,0.00,0.08,0,0,,53183,release_1_3.rst
final-15d,95b6954,ECO,func+test,slow+fast,0.97,0.00,0.08,0,0,,53712,release_1_3.rst
final-15e,95b6954,ECO,func+test,slow+fast,0.74,0.00,0.08,0,0,,53151,release_1_3.rst
final-15f,95b6954,ECO,func+test,slow+fast,0.83,0.00,0.07,0,0,,53171,release_1_3.rst
final-15g,95b6954,ECO,func+test,slow+fast,0.93,0.00,0.07,0,0,,53020,release_1_3.rst
signoff-15g,95b6954,sign-off,all,slow+typ+fast,0.95,0.00,0.05,0,0,910918,53020,release_1_3.rst
final-15,95b6954,ECO,func+test,slow+fast,0.90,0.00,0.08,0,0,910647,53046,release_1_3.rst
signoff-15,95b6954,sign-off,all,slow+typ+fast,0.91,0.00,0.08,0,0,910647,53046,release_1_3.rst
eco2,95b6954,ECO,func+test,slow+fast,0.90,0.00,0.08,0,0,910647,53046,eco_2.rst
signoff-eco2,95b6954,sign-off,all,slow+typ+fast,0.91,0.00,0.08,0,0,910647,53046,eco_2.rst
trial-16a,95b6954,ECO,func+test,slow+fast,0.89,0.00,0.08,1,,,53390,release_1_5.rst
trial-16b,95b6954,ECO,func+test,slow+fast,0.89,0.00,0.08,1,,,53701,release_1_5.rst
trial-16c,95b6954,ECO,func+test,slow+fast,0.89,0.00,0.08,1,,,53108,release_1_5.rst
final-16,ae73600,ECO,func+test,slow+fast,0.92,0.00,0.09,1,0,911707,52964,release_1_5.rst
signoff-16,ae73600,sign-off,all,slow+typ+fast,0.93,0.00,0.07,0,0,911707,52964,release_1_5.rst
final-17,ae73600,ECO,func+test,slow+fast,0.92,0.00,0.08,0,0,910243,52888,release_1_5.rst
signoff-17,ae73600,sign-off,all,slow+typ+fast,0.93,0.00,0.06,0,0,910243,52888,release_1_5.rst
trial-sqA,ae73600,global route,func+test,slow,0.94,,0.00,7,,,,release_1_6.rst
trial-sqB,ae73600,global route,func+test,slow,1.06,,0.05,18,,,,release_1_6.rst
trial-sqC,ae73600,global route,func+test,slow,1.08,,0.00,17,,,,release_1_6.rst
trial-sqD,ae73600,global route,func+test,slow,1.00,,0.01,91,,,,release_1_6.rst
trial-sqF,ae73600,global route,func+test,slow,1.08,,0.01,14,,,,release_1_6.rst
trial-sqG,ae73600,global route,func+test,slow,0.97,,0.00,0,,,,release_1_6.rst
trial-sqG3,ae73600,global route,func+test,slow,0.97,,0.00,20,,,,release_1_6.rst
trial-sqH1,ae73600,global route,func+test,slow,0.79,,0.03,256,,,,release_1_6.rst
trial-sqH2,ae73600,global route,func+test,slow,0.99,,0.00,0,,,,release_1_6.rst
trial-sqK,ae73600,global route,func+test,slow,1.08,,0.00,4,,,,release_1_6.rst
trial-sqL,ae73600,global route,func+test,slow,0.97,,0.05,0,,,,release_1_6.rst
signoff-sqL,ae73600,sign-off,all,slow+typ+fast,0.39,0.00,0.07,0,0,905110,,release_1_6.rst
square-1,ae73600,ECO,func+test,slow+fast,0.77,0.00,0.09,0,0,,53039,release_1_6.rst
signoff-sq1,ae73600,sign-off,all,slow+typ+fast,0.80,0.00,0.05,0,0,914993,53039,release_1_6.rst
square-2,ae73600,ECO,func+test,slow+fast,0.93,0.00,0.08,0,0,914087,52896,release_1_6.rst
signoff-sq2,ae73600,sign-off,all,slow+typ+fast,0.93,0.00,0.06,0,0,914087,52896,release_1_6.rst
trial-sqO,ae73600,global route,func+test,slow,0.85,,0.00,0,,,,release_1_6_1.rst
trial-sqP,ae73600,global route,func+test,slow,0.85,,0.00,13,,,,release_1_6_1.rst
trial-sqQ,ae73600,global route,func+test,slow,0.81,,0.00,2,,,,release_1_6_1.rst
signoff-sqR,ae73600,sign-off,all,slow+typ+fast,1.02,0.00,0.06,13,0,908840,52759,release_1_6_1.rst
trial-sqS,ae73600,global route,func+test,slow,0.83,,0.01,15,,,,release_1_6_1.rst
square-3,ae73600,ECO,func+test,slow+fast,0.89,0.00,0.08,15,0,,52725,release_1_6_1.rst
signoff-sq3,ae73600,sign-off,all,slow+typ+fast,0.89,0.00,0.03,15,0,907670,52725,release_1_6_1.rst
final-18,b4b627b,ECO,func+test,slow+fast,0.85,0.00,0.08,1,0,913022,53031,release_1_7.rst
signoff-18,b4b627b,sign-off,all,slow+typ+fast,0.88,0.00,0.06,1,0,913022,53031,release_1_7.rst
trial-sqV,b4b627b,ECO,func+test,slow+fast,0.87,0.00,0.09,4,0,,,release_1_7.rst
square-4,b4b627b,ECO,func+test,slow+fast,0.87,0.00,0.06,117,0,918130,52878,release_1_7.rst
trial-sqX,b4b627b,ECO,func+test,slow+fast,0.87,0.00,0.09,1284,0,,,release_1_7.rst
signoff-sq4,b4b627b,sign-off,all,slow+typ+fast,0.87,0.00,0.04,117,0,918130,52878,release_1_7.rst
final-19,b4b627b,ECO,func+test,slow+fast,0.85,0.00,0.08,1,0,913215,53025,release_1_7_1.rst
signoff-19,b4b627b,sign-off,all,slow+typ+fast,0.88,0.00,0.07,1,0,913215,53025,release_1_7_1.rst
square-5,b4b627b,ECO,func+test,slow+fast,0.87,0.00,0.06,117,0,918130,52878,release_1_7_1.rst
signoff-sq5,b4b627b,sign-off,all,slow+typ+fast,0.87,0.00,0.04,117,0,918130,52878,release_1_7_1.rst
