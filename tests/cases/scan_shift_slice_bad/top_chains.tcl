set scan_chain(16) [list t16_f0 t16_f1]
set scan_chain(17) [list t17_f0]
set scan_chain(18) [list t18_f0 t18_f1 t18_f2 t18_f3 t18_f4 t18_f5 t18_f6 t18_f7]
set scan_chain(19) [list t19_f0 t19_f1]
