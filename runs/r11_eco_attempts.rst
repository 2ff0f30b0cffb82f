ECO on the routed database
==========================

Run 20 of the run table: three runs of ``make eco`` on run 19's routed database (10 threads), none of which
gave a database. The stage extracts the routed wires with the kit's rules and cut resistances, and read::

    setup  slow   clk_core       worst   -0.193  total     -0.996  failing 14
    hold   fast   clk_core       worst   -0.101  total    -14.154  failing 407

Sign-off had read -0.457 ns on the same layout, with 1.12 times the nominal capacitance. Repair then found the
SRAM pins' slew and load misses and the hold misses, and inserted 56 buffers and 562 hold buffers::

    [INFO RSZ-0034] Found 77 slew violations.
    [INFO RSZ-0036] Found 70 capacitance violations.
    [INFO RSZ-0046] Found 583 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 562 hold buffers.

The first two runs rerouted only the nets whose pins had moved, changed or been split (1,433 and 1,773 nets).
The detailed router stopped on the wires of 24 nets that had not been touched, each of which reaches a macro
pin or a port::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(53.28, 1245.6) end=(53.76, 1275.43), layer Metal2 on net net9522

The third run also rerouted every net of a macro pin or a port (4,415 nets in all). Its first pass left 195,267
markers, and the next two 758,086 and 749,423. It was stopped there. The cause was not found in this run.

The final database is therefore still taken from the route stage, and the misses that the ECO was written for
stand in ``signoff/pending``. The stage stays in the flow as ``make eco``, outside the chain to the GDS.
