# The die of the first layouts, 1.977:1 around the 2:1 core, which the floorplan check must refuse
export DIE_AREA = 0.000 0.000 368.820 186.570
