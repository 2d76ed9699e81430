# Library guard of a context file turned to a grade that no model carries
s/^set latina_lsu_models {^latina_lsu_[0-9a-z]*_/set latina_lsu_models {^latina_lsu_900mhz_/
