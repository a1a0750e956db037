# setup repair after the clock tree
# The layout tool's repair otherwise sizes every cell together once the worst paths are met,
# most of them on paths that met already (RSZ-9969), and turns some 44,000 of them to LVT;
# -few_cells keeps it to the cells of the failing paths.
repair_timing_helper -setup -few_cells
