Four-lane floorplan and placement
=================================

The derivative's first placements ran the flow of release 1.1 on the four-lane synthesis of run 027
(``make place CONFIG=dnr_tile4 THREADS=8``), on the outline that the synthesis gives: die 396.36 x
198.18 um, core 387.72 x 193.86 um, 53.94% of it taken by cells and macros. The macro row, the
channels, the pins (release 1.0's positions scaled to the new edges, 901 pins) and the 16 scan
chains of 1,698 to 1,699 flops came out as planned. Every figure below is setup at SS with ideal
clocks and placement parasitics, after resizing and before any timing repair, as run 002 measured
1.0 (-15.4 ps).

Left to itself, the placer met 5% of the period (-43.3 ps, 31 ends at ``u_buffer_ctrl`` channel
write data and lane 2) but scattered the lanes: lanes 1 and 2 filled the east end of the row where
the ring node belongs, lanes 0 and 3 lay in stripes around the window, and the ring node sat in the
middle of the strip. The plan's floorplan was then built up with placement guides
(``flow/unit_guides.tcl``): inclusive regions for the global placer only, which come off before
resizing and detailed placement so that repair buffers and the tree go where they are needed.

==  ===============================================================  =========  ==================================================
#   guides                                                           WNS (ps)   worst path and cause
==  ===============================================================  =========  ==================================================
1   none                                                             -43.3      channel write data; lanes scattered
2   lanes in 45 um full-height columns from the normal-depth bank    -407.0     ring node's settings (``sigma_n``) in the corner
    east, normalizer and egress east of them, ring node in the                  reach lane 2 after 690 ps
    corner
3   as 2, the ring node's core side left free                        -203.3     window select from the buffer controller; the
                                                                                window squeezed west of lane 0
4   lanes 37 um wide centred on the normal-depth channel, window     -265.7     window to lane 3 through the top level's tap
    box in the middle                                                           select, placed far west
5   as 4, the top level's cells in the window box, lanes at the      -193.9     temporal unit pushed into the west 135 um
    placement density (30 um)
6   lanes 45 um full height under normal-depth and B, window in      -142.7     window to lane 0's depth stage
    the middle of the row
7   lanes in the upper 67 um of the strip, 48 um each under          -91.4      settings to lane 3
    normal-depth and B, window in the middle
8   as 7, the ring node's core side in the window box                -127.3     lane 0's ``sum_valid`` to the normalizer, east
                                                                                of the row
9   as 8, the normalizer under the row, two lanes wide               -193.6     temporal unit pushed apart by the wide box
10  as 8, the normalizer under the row, as wide as its cells fill    -165.3     settings to lane 3 through weak inverters
11  as 10, the ring node's core side left free                       -194.6     settings to lane 0
==  ===============================================================  =========  ==================================================

The floorplan of trial 10 is the plan's, and it went on to the tree: the lanes stand in a row under
the normal-depth and B banks, lane 0 to lane 3 from west to east, with the window and the settings
registers in the middle of the row under the banks, the normalizer under the row, egress at the
east end above the keep-out and the ring node at the east end of the row under the ring pins
(``doc/placement_dnr_tile4.png``). Its worst paths are broadcasts that the row stretches to about
200 um: the window's 768 bits and the settings registers feed every lane, and every lane's sums
feed the normalizer. Before repair they are driven by the small inverters of the global placer's
own buffering (an INVx1 driving 8 to 14 fF at 140 to 220 ps of slew), which is why the figure moves
by 70 ps between trials 7, 10 and 11. After the tree and the flow's repair the same layout stood at
-185.1 ps (temporal unit, repair after the tree touches failing paths only) and, after global
routing and its repair, at -14.1 ps on ``scan_out[0]`` and -5.5 ps inside the temporal unit, with
21 gcell edges one track over the derated capacity, all with free tracks.

Open: the placed figure misses the bar of about 5% of the period (-47 ps) by 118 ps. The bar was
met only with the lanes scattered around the window (trial 1), which is not the plan's floorplan.
The cause is the broadcast from the window and the settings registers across the lane row, and the
next step is to give those nets their buffer trees at placement (a repair of the design's long
nets before the tree) rather than to move the units again.
