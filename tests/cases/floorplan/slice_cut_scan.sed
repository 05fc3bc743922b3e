# First scan input taken off its net
# expect: FAIL scan/chains
0,/( [^ ]* SI )/s/( [^ ]* SI )//
