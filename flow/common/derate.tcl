# Timing derates

# Derate every delay by the specification's 5% on-chip variation
# The derates travel with the SDC that each step writes, so later steps keep them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
