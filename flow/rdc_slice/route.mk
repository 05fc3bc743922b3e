# Slice routing settings

# Repair antennas after global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
