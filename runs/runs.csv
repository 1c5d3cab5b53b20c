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
