run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
slice-p1,2026-12-25,40bd707,hhd_slice,place,-0.1311,-0.2897,-0.0066,,,11663,,first placement on the slice RTL and its func constraints; scan_out[3] 150 um from the last flop of its chain
slice-p2,2026-12-25,40bd707,hhd_slice,place,-0.1137,-0.3556,-0.0064,,,11662,,chains end at the east side of their bands; the scan_out[3] wire still unbuffered
slice-p3,2026-12-25,40bd707,hhd_slice,place,-0.2122,-1.0675,-0.0065,,,11699,,design repair with a 50 um wire limit strings small buffers on scan_out[3]; dropped
slice-p4,2026-12-25,5ab5489,hhd_slice,place,0.0209,0.0000,-0.0079,,,11856,53249,setup repair after detailed placement
slice-c1,2026-12-25,5ab5489,hhd_slice,clock,-0.1212,-5.1535,0.0022,,,12193,55302,first clock tree; port delays still count from the ideal clock
slice-c2,2026-12-25,f0f2800,hhd_slice,clock,0.0123,0.0000,0.0065,,,12089,54386,constraints read again after the tree; setup and hold at SS only
slice-p5,2026-12-25,ec9033a,hhd_slice,place,0.0211,0.0000,-0.0066,,,11914,53613,placement of the current RTL; ideal clocks; 50497 cells and 13768 flops from synthesis
