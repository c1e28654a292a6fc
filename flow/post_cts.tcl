# Timing repair after the clock tree

# Read the constraints again against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists
# only now; the flow's own copy of the constraints has lost it.
set ::clock_tree_built 1
read_sdc $::env(SALOUM_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose

# Connect the supplies of the clock and repair buffers
global_connect
