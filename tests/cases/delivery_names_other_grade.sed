# Folder listing with the functional SS model named for the other grade and the netlist named for neither
s/^latina_lsu_800mhz_func_SS\.lib$/latina_lsu_1ghz_func_SS.lib/
t
s/^latina_lsu_1ghz_func_SS\.lib$/latina_lsu_800mhz_func_SS.lib/
t
s/^latina_lsu_[0-9a-z]*hz\.v$/latina_lsu.v/
