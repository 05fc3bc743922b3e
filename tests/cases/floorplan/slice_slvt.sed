# Every LVT cell renamed to its SLVT twin
# expect: FAIL cells/slvt
s/\(_ASAP7_75t\)_L /\1_SL /
