set scan_chain(0) [list c0_f0]
set scan_chain(1) [list c1_f0 c1_f1]
set scan_chain(2) [list c2_f0 c2_f1]
set scan_chain(3) [list c3_f0 c3_f1 c3_f2]
