run31: the repaired RTL at 54% of its own netlist, stopped at detailed routing
==============================================================================

run31 is ``make signoff NUM_CORES=7`` in a fresh clone of commit 5b87a95 (the bridge's toggle
reset from the registered core reset copy) with an empty build folder. It sized the outline at
54% of its own synthesized netlist, as run30 did, and ran side by side with run32, which sizes
the outline on release 1.0's netlist. It was stopped at the start of detailed routing, once
run32 had passed its global route with no overflow, so that run32 had the machine.

Synthesis gave run32's netlist byte for byte (104,819 cells as the sign-off counts them,
12,940.2 um2 of cells), and the floorplan run30's outline: a 378.756 x 189.540 um core, a die of 380.916 x 191.700 um
(73,022 um2) at 53.95%.

===============================  ===================  ===================
Figure (flow, SS with the        run31 (54% of this   run32 (release 1.0's
stage's parasitics)              netlist)             outline)
===============================  ===================  ===================
die                              73,022 um2           70,830 um2
utilization at the floorplan     53.95%               55.63%
placement, ideal clocks          -4.3 ps (TNS         -1.3 ps (TNS
                                 -12.1 ps)            -1.3 ps)
after the clock tree, func       +0.4 ps / +15.0 ps   +0.8 ps / +15.0 ps
setup SS / hold FF
global route repair, func        +1.2 ps / +15.0 ps   +7.6 ps / +15.0 ps
setup SS / hold FF
global route overflow, usage     0, 28.91%            0, 29.73%
M2 to M7
===============================  ===================  ===================

Stage times at 7 threads, with run32 beside it: 1_synth 172 s, 3_place 295 s, 4_1_cts 957 s,
5_0_grt_repair 1,781 s.
