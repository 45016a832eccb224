====
Runs
====

Each row is a layout or sign-off run that decided something. Slacks are in ps,
setup at the slow corner (SS) and hold at the fast corner (FF) unless noted,
and the record of each run is named by its title in the last column. A dot
marks a figure that the run does not give. From the top's scan layout on,
overflow counts the gcell edges one track over the capacity held back for
pin access at the end of global routing (1 stale marks a report that held
an earlier route's edge), and fail marks a partial run whose electrical
check failed. A trial ran on its commit with the changes that its
record lists, and its slacks are the router's own, at global route or after
routing. The partial runs of the speed grade of 900 MHz are sign-off runs with
``--only timing``, whose slacks are sign-off's, and the tile's TNS of -0.7 is
in ps like the rest.

=====  =======  ================================  ==========================  ========  ======  =======  ========  ===  ===================  ======================================
level  commit   stage reached                     run                         WNS       TNS     hold     overflow  DRC  area                 record
=====  =======  ================================  ==========================  ========  ======  =======  ========  ===  ===================  ======================================
tile   67443d9  placement (24 cells a row)        tile-place                  +164.2    0       -4.7     .         .    2,711 um2 cells      First synthesis
tile   a9d9aa9  placement (26 cells a row)        tile-place                  +118.1    0       +1.7     .         .    58.0% of core        First tile route
top    67443d9  one lane, global route            lane-trial                  +92.8     0       +11.1    0         .    21.4% of column      One-lane column trial
top    67443d9  placement (ideal clocks)          top-place                   +157.6    0       -1.1     .         .    18.6% of rows        Top floorplan and static drop estimate
tile   12a007b  routed, sign-off                  tile_full                   +53.7     0       +9.2     0         0    3,572.1 um2 cells    First tile route
tile   12a007b  routed, sign-off                  tile_full2                  +52.2     0       +9.7     0         0    3,569.4 um2 cells    First tile route
tile   12a007b  routed, sign-off, PASS            srt_tile                    +52.2     0       +9.7     0         0    3,569.4 um2 cells    First tile route
top    6c649a2  placement (26-cell tiles)         top-place                   +134.0    0       +2.1     .         .    10,293 um2 cells     Top first route
top    6c649a2  routed, whole sign-off            mersin_srt                  +101.9    0       +1.5     0         0    10,500 um2 cells     Top first route
top    6c649a2  routed, rebuilt, partial          top_part_2                  +81.5     0       +6.6     0         0    10,560 um2 cells     Top first route
top    5c27ea5  routed, whole sign-off            pre_eco                     +127.9    0       +6.8     4         0    12,026 um2 cells     Top scan and re-route
top    91c9110  routed with ECO, whole, OPEN      mersin_srt                  +127.9    0       +6.6     4         0    12,026 um2 cells     Top scan and re-route
top    812d6e2  routed, clamps held, partial      top_route_check             fail      .       .        5         0    11,893 um2 cells     Top scan and re-route
top    d39c183  placement (scan, ideal clocks)    top-place                   +111.8    0       +1.0     .         .    .                    Top scan and re-route
top    d39c183  routed, partial (electrical)      top_route_check             fail      .       .        3         0    12,004 um2 cells     Top scan and re-route
top    fad4fec  routed with ECO, whole, OPEN      mersin_srt                  +100.0    0       +4.0     3         0    12,004 um2 cells     Top scan and re-route
top    8578176  global route, trial 1             exp1                        +24.7     0       +13.5    6         .    11,993 um2 cells     Top closure
top    8578176  global route, trial 2             exp2                        +45.9     0       +8.6     5         .    12,133 um2 cells     Top closure
top    8578176  global route, trial 3             exp3                        +9.8      0       +12.6    6         .    12,110 um2 cells     Top closure
top    8578176  global route, trial 4             exp4                        +36.4     0       +13.3    3         .    12,061 um2 cells     Top closure
top    8578176  routed, trial 5                   exp5                        +78.3     0       +10.0    3         0    11,966 um2 cells     Top closure
top    8578176  routed, trial 6                   exp6                        +120.6    0       +3.8     1         0    11,963 um2 cells     Top closure
top    8578176  routed, trial 7                   exp7                        +107.4    0       +11.8    1         0    11,910 um2 cells     Top closure
top    8578176  routed, trial 8                   exp8                        +86.6     0       +16.5    0         0    12,039 um2 cells     Top closure
tile   f03f072  routed, whole sign-off, PASS      srt_tile                    +55.3     0       +12.7    0         0    3,649.6 um2 cells    Top closure
top    f03f072  global route, stopped             mersin_srt                  .         .       .        1         .    .                    Top closure
top    26fdad1  routed with ECO, whole, FAIL      mersin_srt                  +129.6    0       -8.5     0         0    12,019 um2 cells     Top closure
top    c20336e  routed with ECO, partial          check                       fail      .       .        0         0    12,033 um2 cells     Top closure
top    9e45327  routed with ECO, partial          check2                      fail      .       .        0         0    12,045 um2 cells     Top closure
top    6977ae0  routed with ECO, partial          check3                      pass      .       pass     0         0    12,034 um2 cells     Top closure
top    6977ae0  ECO, whole PASS, clamps FAIL      mersin_srt                  +120.2    0       +9.5     0         0    12,034 um2 cells     Top closure
tile   8382aea  routed, whole sign-off, PASS      srt_tile                    +55.3     0       +12.7    0         0    3,649.6 um2 cells    Top closure
top    8382aea  routed with ECO, whole, PASS      mersin_srt                  +120.1    0       +9.3     0         0    12,034 um2 cells     Top closure
tile   8382aea  release bars, PASS                tile_release                +55.3     0       +12.7    0         0    3,649.6 um2 cells    Top closure
top    8382aea  release bars, PASS                top_release                 +120.1    0       +9.3     0         0    12,034 um2 cells     Top closure
tile   f401fb4  1.0 layout at 1.111 ns, partial   base_tile_900               -0.7      -0.7    +12.7    0         0    3,649.6 um2 cells    Speed grade of 900 MHz
top    f401fb4  1.0 layout at 1.111 ns, partial   base_top_900                -18.9     -157.8  +9.3     0         0    12,034 um2 cells     Speed grade of 900 MHz
tile   e790fec  routed at 1.111 ns, partial       t_tile_900                  +31.4     0       +14.0    0         0    58% placed           Speed grade of 900 MHz
top    e790fec  routed, old tile view, partial    t_top_900                   +53.9     0       +8.3     0         0    12,023 um2 cells     Speed grade of 900 MHz
top    ea42d7b  ECO on open extraction, partial   t2_top_900                  +53.5     0       +13.1    0         0    12,023 um2 cells     Speed grade of 900 MHz
top    ea42d7b  same at 800 MHz, partial          t2_top_800                  +148.0    0       +13.1    0         0    12,023 um2 cells     Speed grade of 900 MHz
tile   ea42d7b  same at 800 MHz, partial          t2_tile_800                 +170.4    0       +14.0    0         0    58% placed           Speed grade of 900 MHz
top    1698419  global route, stopped             mersin_srt                  -15.0     -46.0   +10.1    1         .    12,137 um2 cells     Speed grade of 900 MHz
top    7778e61  routed with ECO, derate 1.10      exp2                        +40.2     0       +16.4    0         .    12,148 um2 cells     Speed grade of 900 MHz
tile   abf9c5f  routed, whole sign-off, PASS      srt_tile                    +170.4    0       +14.0    0         0    3,670.3 um2 cells    Speed grade of 900 MHz
tile   abf9c5f  routed, whole sign-off, PASS      srt_tile_900                +31.4     0       +14.0    0         0    3,670.3 um2 cells    Speed grade of 900 MHz
top    abf9c5f  whole, stopped (electrical FAIL)  mersin_srt_900              pass      .       pass     0         .    12,148 um2 cells     Speed grade of 900 MHz
top    3e048e7  second ECO round                  exp2                        +40.1     0       +16.4    0         .    12,150 um2 cells     Speed grade of 900 MHz
tile   3e048e7  routed, whole sign-off, PASS      srt_tile                    +170.4    0       +14.0    0         0    3,670.3 um2 cells    Speed grade of 900 MHz
tile   3e048e7  routed, whole sign-off, PASS      srt_tile_900                +31.4     0       +14.0    0         0    3,670.3 um2 cells    Speed grade of 900 MHz
top    3e048e7  routed with ECO, whole, PASS      mersin_srt                  +144.6    0       +16.4    0         0    12,149.6 um2 cells   Speed grade of 900 MHz
top    3e048e7  whole, stopped for memory         mersin_srt_900              .         .       .        0         .    12,149.6 um2 cells   Speed grade of 900 MHz
top    3e048e7  routed with ECO, whole, PASS      mersin_srt_900              +52.1     0       +16.4    0         0    12,149.6 um2 cells   Speed grade of 900 MHz
tile   418e09a  spares, placement                 tile-place                  +79.5     0       +17.6    .         .    58.8% placed         Spare cells
tile   418e09a  spares, routed, whole, PASS       srt_tile                    +161.8    0       +13.7    0         0    3,665.5 um2 cells    Spare cells
tile   418e09a  spares, routed, whole, PASS       srt_tile_900                +22.8     0       +13.7    0         0    3,665.5 um2 cells    Spare cells
top    418e09a  spares, routed with ECO, PASS     mersin_srt                  +173.9    0       +17.5    0         0    12,219.7 um2 cells   Spare cells
top    418e09a  spares, routed with ECO, PASS     mersin_srt_900              +38.3     0       +17.5    0         0    12,219.7 um2 cells   Spare cells
top    418e09a  change, first trial (feedback)    trial                       .         .       .        .         0    12,219.7 um2 cells   Status clear in metal only
top    90d272c  change on spares, whole, PASS     mersin_srt_eco              +173.9    0       +17.5    0         0    12,219.7 um2 cells   Status clear in metal only
top    90d272c  change, whole, stopped (memory)   mersin_srt_eco_900          .         .       .        0         .    12,219.7 um2 cells   Status clear in metal only
top    90d272c  change, whole, run again, PASS    mersin_srt_eco_900          +38.2     0       +17.5    0         0    12,219.7 um2 cells   Status clear in metal only
tile   f1c70c4  make signoff, whole, PASS         srt_tile                    +161.8    0       +13.7    0         0    3,665.5 um2 cells    Spare cells
tile   f1c70c4  make signoff, whole, PASS         srt_tile_900                +22.8     0       +13.7    0         0    3,665.5 um2 cells    Spare cells
top    f1c70c4  make signoff, whole, PASS         mersin_srt                  +173.9    0       +17.5    0         0    12,219.7 um2 cells   Spare cells
top    f1c70c4  make signoff, whole, PASS         mersin_srt_900              +38.3     0       +17.5    0         0    12,219.7 um2 cells   Spare cells
top    f1c70c4  make signoff, change, PASS        mersin_srt_eco              +173.9    0       +17.5    0         0    12,219.7 um2 cells   Status clear in metal only
top    f1c70c4  make signoff, change, PASS        mersin_srt_eco_900          +38.2     0       +17.5    0         0    12,219.7 um2 cells   Status clear in metal only
tile   f1c70c4  release bars, PASS                srt_tile_release            +161.8    0       +13.7    0         0    3,665.5 um2 cells    Spare cells
tile   f1c70c4  release bars, PASS                srt_tile_900_release        +22.8     0       +13.7    0         0    3,665.5 um2 cells    Spare cells
top    f1c70c4  release bars, PASS                mersin_srt_release          +173.9    0       +17.5    0         0    12,219.7 um2 cells   Spare cells
top    f1c70c4  release bars, PASS                mersin_srt_900_release      +38.3     0       +17.5    0         0    12,219.7 um2 cells   Spare cells
top    f1c70c4  release bars, change, PASS        mersin_srt_eco_release      +173.9    0       +17.5    0         0    12,219.7 um2 cells   Status clear in metal only
top    f1c70c4  release bars, change, PASS        mersin_srt_eco_900_release  +38.2     0       +17.5    0         0    12,219.7 um2 cells   Status clear in metal only
top    cf85fae  global route, stopped             top-route                   -13.4     -20     +25.4    1 stale   .    11,891 um2 cells     Power recovery
top    90aec17  routed, partial (slack, power)    q800                        +152.1    0       +17.5    0         .    11,979 um2 cells     Power recovery
top    90aec17  routed, partial (slack, power)    q900                        +29.7     0       +17.5    0         .    11,979 um2 cells     Power recovery
tile   8dd45d8  make signoff, whole, PASS         srt_tile                    +161.8    0       +13.7    0         0    3,665.5 um2 cells    Power recovery
tile   8dd45d8  make signoff, whole, PASS         srt_tile_900                +22.8     0       +13.7    0         0    3,665.5 um2 cells    Power recovery
top    8dd45d8  make signoff, whole, PASS         mersin_srt                  +152.1    0       +17.5    0         0    11,978.8 um2 cells   Power recovery
top    8dd45d8  make signoff, whole, PASS         mersin_srt_900              +29.7     0       +17.5    0         0    11,978.8 um2 cells   Power recovery
top    1defc06  make signoff, global route        top-route                   .         .       .        2         .    .                    Power recovery
tile   25e0dc6  make signoff, whole, PASS         srt_tile                    +161.8    0       +13.7    0         0    3,665.5 um2 cells    Power recovery
tile   25e0dc6  make signoff, whole, PASS         srt_tile_900                +22.8     0       +13.7    0         0    3,665.5 um2 cells    Power recovery
top    25e0dc6  make signoff, whole, PASS         mersin_srt                  +124.8    0       +16.9    0         0    11,836.2 um2 cells   Power recovery
top    25e0dc6  make signoff, whole, PASS         mersin_srt_900              +69.7     0       +16.9    0         0    11,836.2 um2 cells   Power recovery
top    8a2c73b  global route, stopped             top-route (trial 1)         +22.8     0       +4.7     1         .    12,029 um2 cells     Sleep acknowledge at the edge of draining
top    8a2c73b  global route, stopped             top-route (trial 2)         .         .       .        1         .    .                    Sleep acknowledge at the edge of draining
top    8a2c73b  global route, stopped             top-route (trial 3)         .         .       .        3         .    .                    Sleep acknowledge at the edge of draining
top    8a2c73b  global route, stopped             top-route (trial 4)         .         .       .        1         .    .                    Sleep acknowledge at the edge of draining
top    8a2c73b  global route, stopped             top-route (trial 5)         .         .       .        4         .    .                    Sleep acknowledge at the edge of draining
top    8a2c73b  routed (trial 6)                  top-route (trial 6)         +24.5     0       +10.1    0         0    11,620 um2 cells     Sleep acknowledge at the edge of draining
tile   0ea3319  make signoff, whole, PASS         srt_tile                    +161.8    0       +13.7    0         0    3,665.5 um2 cells    Sleep acknowledge at the edge of draining
tile   0ea3319  make signoff, whole, PASS         srt_tile_900                +22.8     0       +13.7    0         0    3,665.5 um2 cells    Sleep acknowledge at the edge of draining
top    0ea3319  make signoff, whole, PASS         mersin_srt                  +111.0    0       +18.0    0         0    11,777.0 um2 cells   Sleep acknowledge at the edge of draining
top    0ea3319  make signoff, whole, PASS         mersin_srt_900              +43.9     0       +18.0    0         0    11,777.0 um2 cells   Sleep acknowledge at the edge of draining
tile   0ea3319  release bars, PASS                srt_tile_release            +161.8    0       +13.7    0         0    3,665.5 um2 cells    Sleep acknowledge at the edge of draining
tile   0ea3319  release bars, PASS                srt_tile_900_release        +22.8     0       +13.7    0         0    3,665.5 um2 cells    Sleep acknowledge at the edge of draining
top    0ea3319  release bars, PASS                mersin_srt_release          +111.0    0       +18.0    0         0    11,777.0 um2 cells   Sleep acknowledge at the edge of draining
top    0ea3319  release bars, PASS                mersin_srt_900_release      +43.9     0       +18.0    0         0    11,777.0 um2 cells   Sleep acknowledge at the edge of draining
=====  =======  ================================  ==========================  ========  ======  =======  ========  ===  ===================  ======================================
