# Chain order with the second and third flops of chain 0 swapped and the second flop of chain 5 dropped
/+ START PIN scan_in\[0\]$/{n;n;n;N;s/^\(.*\)\n\(.*\)$/\2\n\1/}
/+ START PIN scan_in\[5\]$/{n;n;n;d}
