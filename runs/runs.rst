====
Runs
====

Each row is a layout or sign-off run that decided something. Slacks are in ps,
setup at the slow corner (SS) and hold at the fast corner (FF) unless noted,
and the record of each run is named in the last column. A dot marks a figure
that the run does not give.

=====  ==========  ===========================  ==========  ======  ===  ======  ========  ===  ==================  ====================
level  commit      stage reached                run         WNS     TNS  hold    overflow  DRC  area                record
=====  ==========  ===========================  ==========  ======  ===  ======  ========  ===  ==================  ====================
tile   67443d9     placement (24 cells a row)   tile-place  +164.2  0    -4.7    .         .    2,711 um2 cells     first_synthesis
tile   a9d9aa9     placement (26 cells a row)   tile-place  +118.1  0    +1.7    .         .    58.0% of core       tile_first_route
top    67443d9     one lane, global route       lane-trial  +92.8   0    +11.1   0         .    21.4% of column     lane_trial
top    67443d9     placement (ideal clocks)     top-place   +157.6  0    -1.1    .         .    18.6% of rows       floorplan_ir_estimate
tile   12a007b     routed, sign-off             tile_full   +53.7   0    +9.2    0         0    3,572.1 um2 cells   tile_first_route
tile   12a007b     routed, sign-off             tile_full2  +52.2   0    +9.7    0         0    3,569.4 um2 cells   tile_first_route
tile   12a007b     routed, sign-off, PASS       srt_tile    +52.2   0    +9.7    0         0    3,569.4 um2 cells   tile_first_route
top    6c649a2     placement (26-cell tiles)    top-place   +134.0  0    +2.1    .         .    10,293 um2 cells    top_first_route
top    6c649a2     routed, whole sign-off       mersin_srt  +101.9  0    +1.5    0         0    10,500 um2 cells    top_first_route
top    6c649a2     routed, rebuilt, partial     top_part_2  +81.5   0    +6.6    0         0    10,560 um2 cells    top_first_route
=====  ==========  ===========================  ==========  ======  ===  ======  ========  ===  ==================  ====================
