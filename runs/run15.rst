run15: clock trees for both modes, detailed routing to zero markers, and a sign-off trial
=========================================================================================

run15 took run13's placed database (the RTL before the lane wake signal and the registered hit
count, scan chains not stitched) through the reworked clock-tree stages, routing and finish, in
a build folder of its own, and then through a whole ``signoff run`` with a copy of the
configuration that named its files. The sign-off figures below are therefore from an older
netlist than the RTL of the same day, which is why its gatesim and rtl checks failed there.

Clock trees
-----------

run14 left shift hold at -424 ps, because the small APB tree reached its registers about 280 ps
before the core tree and both trees carry scan_clk in shift. flow/cts.tcl now delays the APB
tree at its root with a chain of buffers until its mean arrival matches the core tree's::

    mean arrival at SS before balancing: core_clk 542.5, pclk 164.4
    mean arrival at SS after 12 delay buffers: core_clk 542.5, pclk 540.0
    mean arrival at FF: core_clk 284.9, pclk 277.6

The SRAM clock pins hang on buffers of their own beside each macro, the sink clusters are
smaller (16 sinks, 30 um), repair_design runs again after the tree, and a separate stage
repairs hold in shift. The shift repair needed 261 buffers::

    shift before repair SS min: worst slack -114.5, tns -3114.0
    shift before repair FF min: worst slack -73.4, tns -2485.8
    shift after repair SS min: worst slack 8.8, tns 0.0
    shift after repair FF min: worst slack 5.0, tns 0.0

=========================  ============  ============
Placement estimate         run14         run15
=========================  ============  ============
func setup at SS           -70.0 ps      -80.7 ps
func hold at FF            +3.1 ps       +5.0 ps
shift hold at FF           -260.3 ps     +5.0 ps
shift hold at SS           -423.9 ps     +9.5 ps
=========================  ============  ============

Two paths set the func figure, and both were answered in the RTL rather than in the flow
(commits of the same day). The worst, res_ready into the hit counter (-80.7 ps), crossed the die
from the result port. The second, the lanes' clock gate enable through the session record
decode (-84 ps before repair), missed the gating check because each gate is clocked ahead of
its registers by its own subtree. The hit is now registered beside the port, and the gates open
on a wake signal from flip-flops (run16: func setup +0.8 ps after the tree).

Routing
-------

Global routing with more reserve on M2 (0.5) and M3 (0.4) left no overflow, and a repair on the
global routes brought setup at SS from -81.2 to -33.3 ps and hold at FF from -6.6 to +2.1 ps
(97 hold buffers). Detailed routing on 8 threads then ended clean in 52 min 44 s, at a peak of
29 GB::

    [INFO DRT-0199]   Number of violations = 31267.     (first pass, 18 min 53 s)
    [INFO DRT-0199]   Number of violations = 4238.      (second pass)
    [INFO DRT-0199]   Number of violations = 5.         (fifth pass)
    [INFO DRT-0199]   Number of violations = 0.
    detailed route violations: 0

The first pass is quicker than run14's (27 min 46 s on 6 threads, 36,431 markers), and most of
its markers were again end-of-line keep-outs on M2.

.. image:: run15_congestion.png
   :width: 600

The picture is the routing demand of the global route, drawn from the router's guides by
``scripts/congestion_map.py`` (blue empty, red full, vias counted as demand). The demand gathers
at the mouths of the channels between the south macros, where the rule banks' pins come out.

Repair on the routed database
-----------------------------

flow/eco.tcl extracted the routed design with OpenRCX and found setup at SS +107.2 ps, but hold
at FF -26.9 ps on 1,156 endpoints, mostly the SRAMs' 50 ps hold at their write data. Its
incremental global route first stopped with GRT-0229, and with congestion allowed the detailed
router then reported over two million markers half way through its first pass, so the run was
stopped. The sign-off's own extraction (below) disagrees with OpenRCX: it found hold at FF short
by 1.2 ps on one endpoint. The repair stays before detailed routing, on the global routes, with
10 ps of hold margin, and the ECO stage is kept for markers that the router leaves.

Sign-off trial
--------------

The whole sign-off run took about 33 minutes on 6 threads. It passed lock, design, bench,
coverage, mutants, size, equiv, crossings, placement, macros, grid, routing, parasitics,
corners, power, lvs, sdc, constrained, exceptions and goals, and failed these::

    FAIL  slack        setup/func/SS: -0.02843 ns, u_update_engine.state[3] to u_update_engine.list[867];
                       162 of 29410 endpoints miss
                       hold/func/FF: -0.001199 ns, 1 endpoint
                       removal/shift/SS: -0.032528 ns, presetn to u_apb_bridge.u_ack_sync.q/RESETN
    FAIL  electrical   slew/func/SS: 3738 pins over; worst _115170_/A 13.92 ns (at most 0.32)
                       capacitance/func/SS: 3 pins over; worst 24.75 fF (at most 23.04)
    FAIL  clocks       slew/func/TT: 72.79 ps (at most 60), g_lane[1].u_lane.tos_match_q[0]/CLK; 18 pins over
    FAIL  ir           drop/VDD: 3.4531 %, drop/VSS: 5.2759 % (at most 2), at the north edge by u_far0
    FAIL  drc          rule/V1.S.3: 73 markers in 145 of 722 windows
    FAIL  structure    16 constant scan_out, 49 unread inputs (chains not stitched here)
    FAIL  gatesim, rtl the netlist is older than the RTL
    FAIL  record       no runs/signoff.csv yet

=============================  ===============================================================
Cause                          Fix for the next run
=============================  ===============================================================
one TIELO for 925 inputs       repair_tie_fanout after global placement
removal in shift               three buffers ahead of each group of synchronizer reset pins
hold 1.2 ps short, outputs     repair_design and a 10 ps hold margin on the global routes, 12 ps
over capacitance               in shift
clock slew 72.8 ps             long leaf nets split by a sibling buffer
drop at the north edge         bump sites along the die's edge count (flow picture: the last
                               bump row was 25 um from the edge)
V1.S.3                         not understood yet; the markers sit on row boundaries, where the
                               M1 rails take their via stacks up to M5
=============================  ===============================================================

Figures of the trial: 102,940 placed cells, 13,818.5 um2 of cells, 56.9% utilization, 1.143 m of
wire and 1,187,664 vias, power 116.8 mW on the workload (90.4 mW of it the macros' figures).
