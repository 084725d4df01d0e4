# ORFS settings for synthesis of the 900 MHz grade
include $(PROJECT_ROOT)/base/flow/config.mk

# ABC_AREA selects the script that maps for delay (map -B 0.9, then sizing). At 1111 ps the
# stock script's mapping left the adder of the dot product's fp32 sum as a chain of MAJ cells.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111
