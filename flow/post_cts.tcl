# timing repair after the clock tree
# The port budgets count from the mean arrival of the built tree, so the constraints are read
# again before repair.
set ::clock_tree_built 1
source $::env(DNR_SDC)
repair_timing_helper
detailed_placement
