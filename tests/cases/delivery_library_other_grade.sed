# Liberty model whose library names the other grade
1,10{
s/^library (latina_lsu_800mhz_/library (latina_lsu_1ghz_/
t
s/^library (latina_lsu_1ghz_/library (latina_lsu_800mhz_/
}
