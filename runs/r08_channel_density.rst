Channel density and keep-outs
=============================

Run 14 of the run table. A trial global route of run 11's placement (``make congestion``, 1 thread, 9 minutes)
reported::

    Metal2          273324        151559           55.45%             1 /  2 / 324
    Metal3          485827        271442           55.87%             5 /  1 / 434
    Metal4          663554        154566           23.29%             2 /  2 / 458
    Metal5          831382        180513           21.71%             5 /  1 / 150
    Total          2254087        758080           33.63%            13 /  6 / 1366

Of the 1,233 congested cells, 1,095 had no capacity at all. They lay over the lower pair of each macro column,
near the spine and the outer core edge, and along the channel between that pair. The placement picture showed
why: the placer had filled the lower channels with flops of the spine logic, and cells in the 40 um strips beside
the columns. Their wires could leave only through the channel mouths, and the router crossed the macros where
Metal2 to Metal4 are blocked.

Two trials that lowered the layer adjustments inside the channels and their mouths made it worse, with 5,610 and
6,989 overflows. The fix is in placement instead. The strips beside the columns and the gaps between back-to-back
pairs are now closed, and each channel is capped at 40% density during global placement. The cap is removed
before legalization, since the legalizer treats any blockage as closed (747 cells failed to legalize while it
stood).

=====================  ===========  ===========
Figure                 run 11       run 14
=====================  ===========  ===========
clk_core WNS (ns)      -0.120       -0.006
clk_core TNS (ns)      -0.3         -0.02
failing endpoints      12           8
hold WNS (ns)          +0.029       +0.030
cells                  85,761       85,701
=====================  ===========  ===========

The channels now hold only their banks' registers, and the strips are empty.
