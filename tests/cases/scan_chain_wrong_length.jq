# Chain 3 one flop longer than its element list
.chains[3].length += 1
