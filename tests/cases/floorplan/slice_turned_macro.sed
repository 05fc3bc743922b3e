# Reorder buffer turned to R90
# expect: FAIL macros/orientation
/reorder.memory.macro fakeram7_64x256/s/ N ;/ W ;/
