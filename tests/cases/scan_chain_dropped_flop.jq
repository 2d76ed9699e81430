# Chain 5 without its last flop, its length cut to match
del(.chains[5].elements[-1]) | .chains[5].length -= 1
