Global route without overflow
=============================

Runs 16 to 18 of the run table, each a global route of run 15's clock tree (8 threads, about 20 minutes each).
With the layer adjustments of the earlier flow (Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15), the router
ended with::

    Metal2          273324        151181           55.31%             0 /  1 / 16
    Metal3          485827        272196           56.03%             3 /  0 / 55
    Metal4          663554        163782           24.68%             1 /  1 / 11
    Metal5          831382        170787           20.54%             4 /  0 / 38
    Total          2254087        757946           33.63%             8 /  2 / 120
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of the 79 congested cells lay within 36 um of the spine end of the east lower channel (x 2095 to
2131 um, y 633 to 792 um), where the wires of banks 6 and 7 leave for the spine. About half were cells that the
macro edge cuts, with no capacity of their own. The channel's horizontal capacity at its mouth was 20 to 22
wires a cell against a demand of 23 to 27. Metal3 at 0.40 left 66 overflows in the same place. Metal3 at 0.30
and Metal5 at 0.0 route with none, at 48% use of Metal3 and 11% of Metal5 over the block::

    Metal2          273324        161159           58.96%             0 /  0 /  0
    Metal3          665193        321993           48.41%             0 /  0 /  0
    Metal4          663554        149629           22.55%             0 /  0 /  0
    Metal5         1012101        110552           10.92%             0 /  0 /  0
    Total          2614172        743333           28.43%             0 /  0 /  0

On the global routes, setup read far worse than after the tree (-4.498 ns on 444 endpoints), and hold missed
on 92 endpoints. Repair of slew and load, then of setup and hold, took it back, and the incremental route
after repair left no overflow. Antenna repair put in 202 diodes and left no violation.

=====================  =============  =====================  ====================
Figure                 run 15 (tree)  run 18, before repair  run 18, after repair
=====================  =============  =====================  ====================
clk_core WNS (ns)      -0.163         -4.498                 -0.061
clk_core TNS (ns)      -0.4           -153.7                 -0.6
failing endpoints      7              444                    25
hold WNS (ns)          +0.027         -0.148                 -0.001
overflow               --             0                      0
cells                  --             --                     92,097
=====================  =============  =====================  ====================
