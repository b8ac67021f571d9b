run20: first full pass of the frozen RTL, from synthesis to GDS and the whole sign-off run
=========================================================================================

run20 is the RTL of the update engine's last changes (committed sequence numbers, chained
pending requests) together with the lane wake signal and the registered hit count, taken through
every stage of the flow in ``build/flow-dev/run20`` and then through ``signoff run`` with the
configuration as committed (``build/flow`` pointed at the run's folder). It reused the synthesis,
floorplan and power grid of run19, which had the same netlist, and the stages from placement
onwards ran with the scripts as committed, except that the func hold repair after the clock tree
still had the 5 ps margin (the settings now give 10 ps). The records of run15 to run19 give the
trials that led to each stage.

How it got here
---------------

==========  ==============================================================  ====================================
Run         What the run showed                                             What changed for the next
==========  ==============================================================  ====================================
run15       shift hold -424 ps fixed by delaying the APB tree (run15.rst);  tie fan-out, reset removal delay,
            sign-off trial: tie net, removal in shift, bump rows, V1.S.3   edge bump sites, repair on the
                                                                            global routes
run16       lane gate enable and hit count from flops: func setup +0.8 ps  (RTL kept)
            after the tree; clock slew 106 ps at TT on 80 um lane leaves,
            and the core mux 40 um from core_clk, pulled there by the
            tree builder
run17       chains stitched; scan_in[3] into an APB flop missed the         APB segment behind a core flop,
            one-period bound between the clocks by 30.6 ps                  lockup latch on each side
run19       engine changes; repair_design had put wire buffers into the     clock nets dont_touch after the
            finished tree (APB port registers 142 ps after the mean, 125   tree, sibling split of long leaves,
            core port registers over 50 ps); the incremental global route   repair on the global routes in a
            stopped with GRT-0229                                           session of its own
==========  ==============================================================  ====================================

Scan chains
-----------

Stitching after global placement gave 16 chains of 840 or 841 flops, 13,455 in all, with the 73
APB-tree flops in chain 6 between two lockup latches::

    chain  6:  841 flops, 2 lockups, 2 clock changes, inversion 1, SI wire 3509 um, longest hop 184 um
    scan chains: 16, 13455 flops, 2 lockup latches, written to build/flow-dev/run20/scan_chains.txt
    [INFO RSZ-0042] Inserted 900 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 43 tie TIEHIx1_ASAP7_75t_L instances.

Clock trees and repair
----------------------

The core tree has 806 leaf buffers and eight levels, 28 long leaves were split, and the APB tree
took seven delay buffers to reach the core tree's latency (521.7 against 529.9 ps at SS). Port
registers of core_clk lie within 26.0 ps of the mean at SS (run19: 84.2 ps), measured on the
tree's database with placement parasitics.

=================================  ============  ============  ============
Figure (placement estimate,        after the     after shift   on the
global-route estimate last)        tree          repair        global routes
=================================  ============  ============  ============
func setup at SS                   -45.1 ps      -76.0 ps      -59.4 ps
func hold at FF                    +0.9 ps       +4.4 ps       -7.2 ps
shift hold at FF                   -82.2 ps      +11.6 ps      --
=================================  ============  ============  ============

The shift repair took 2,446 hold buffers and 21 reset delay buffers, and cost func setup on the
N4 input (next section). The repair on the global routes brought setup to -42.3 ps on 36
endpoints (RSZ-0062: not all repaired) and hold to +10 ps, with 185 hold buffers; routing again
from scratch then read -59.4 ps and -7.2 ps.

The worst func paths all start at n4_tvalid::

    n4_tvalid (in)                        1078.3
    hold8530/Y (BUFx12f_ASAP7_75t_SL)     1097.1
    ... eight gates and four fan-out buffers ...
    u_n4_parser.beat_data[86]/D           1501.5   required 1425.5   slack -76.0

n4_tvalid comes with the 500 ps port budget and selects what the 73 bits of the two-beat
buffer load, so it fans out through the select logic to every bit. The capture flops sit 30 ps
before the mean arrival while the port's reference register is 40 ps after it, and the hold
repair in both modes put two buffers at the port for other branches of the net.

Routing
-------

Global routing from the repaired database left no overflow (37.6% of the resources, 1.73 m of
estimated wire, against 1.34 m for run15's older netlist), and detailed routing on 8 threads
ended clean after 54 min 39 s, at a peak of 31.5 GB::

    [INFO DRT-0199]   Number of violations = 32288.     (first pass)
    [INFO DRT-0199]   Number of violations = 4617.
    [INFO DRT-0199]   Number of violations = 2882.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.         (seventh pass)
    detailed route violations: 0
    Total wire length = 1494623 um.

The ECO stage found no marker to work on. On OpenRCX parasitics it read setup at SS +100.9 ps and
hold at FF -27.8 ps, the same disagreement with the sign-off's extraction as in run15. Finish
placed 645,440 fillers and the GDS was streamed with the kit's layer map (204 MB).

.. image:: run20_congestion.png
   :width: 600

The routing demand of the global route (``scripts/congestion_map.py``): the engine's half, west of
the rule banks, is now the busiest part, and the channel mouths above the south macros stay hot.

Sign-off
--------

``signoff run signoff/algenib_cls.toml -j 8 --record`` took 35 minutes and ended::

    SIGNOFF FAIL algenib_cls (not signed off): 22 passed; failed: rtl, ir, drc, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

It passed lock, design, bench, coverage, mutants, gatesim (20 of 20: every run on the
synthesized and the final netlist, from three random starts and from all ones), size, structure,
equiv, crossings, placement, macros, grid, routing, power, lvs, parasitics, corners, sdc,
constrained, exceptions and goals. The ir check stopped on a configuration error (below) and was
run again alone.

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   -64.3 ps         +65.5 ps         +135.0 ps
             (112, -1.65 ns)
func hold    +17.8 ps         +5.3 ps          -2.8 ps
                                               (2, -5.6 ps)
shift setup  +2,137 ps        +3,234 ps        +3,827 ps
shift hold   -17.2 ps         -13.5 ps         -13.6 ps
             (13, -86.3 ps)   (12, -65.8 ps)   (17, -99.8 ps)
===========  ===============  ===============  ===============

Failing endpoints and TNS in brackets. Removal in shift now passes (+69.4 ps at SS, run15:
-32.5 ps). The worst func path runs from the update engine's build logic to the rule banks'
write data::

    Startpoint: u_update_engine.build_position[0]$_SDFFCE_PP0P_
    Endpoint: u_rule_xbar.engine_wdata[36]$_DFFE_PP_
    1.5234   data arrival time
    1.4591   data required time
    -0.0643  slack (VIOLATED)

and the n4_tvalid paths above follow it (setup/func/TT names n4_tvalid into beat_data[7]). The
worst shift hold path runs from N4 input ports (n4_tdata[4], n4_tkeep[5]) into the beat buffer,
which the shift repair after the tree had met with 12 ps of margin; the global-route repair times
func only.

Other checks:

* clocks: 156.7 ps of slew at TT on u_apb_bridge.req_addr[11], 45 of 13,477 pins over 60 ps.
  Port registers lie within 50 ps of the mean at every corner, which run19 would have missed.
* electrical: 327 pins over the slew limit at SS (15 at TT), the worst on test_mode's net to the
  core clock mux, which now sits at the north edge and which repair_design leaves alone because
  the net is under case analysis; one output at 23.5 fF against 23.04 fF.
* drc: 80 V1.S.3 markers (V1 corner to corner under 30 nm) in the sampled windows, between
  pin-access vias of cells on facing rows. The router's LEF has no such rule.
* rtl: 1,087 of 13,800 registers unmatched, undecided or differing (state machines recoded by
  synthesis among the unmatched). equiv and gatesim pass; the cause is not found.
* ir: the first try stopped on the configuration: ``power.sources.VDD is a list of ["layer", x,
  y]``. The generator's single line of feed points had passed 4,096 characters, which the tool's
  log garbles, so it now writes one point a line. Run again alone (``--only ir``): VDD 3.96% and
  VSS 3.26% against 2%, both at the FAR macros' clock buffers by the north edge (228.5, 187.1 um);
  VDDA passes. In run15, with no bumps counted along that edge, the same spot read 3.45% and
  5.28%.
* power: 117.5 mW on the workload, 90.4 mW of it the macros' figures, 9.5 mW clock.

The project's own checks on the final database and netlist:

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 13,455 flops, 2 lockup latches, 198 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 25.8% of 108,100 cells (18.1% LVT, 56.1% RVT)
floorplan and layout         passed: every item, sensor free of signal shapes on M1 to M5,
                             no signal shape above M7
clock slew, per mode/corner  FAIL at every corner of both modes against the SDC's 60 ps: worst
                             159.9 ps SS, 156.7 ps TT, 155.1 ps FF (u_apb_bridge.req_addr[11]);
                             108, 51 and 40 pins over in func
===========================  ===========================================================

What was not done: the func hold repair after the tree used 5 ps of margin where the settings now
give 10 ps; the flow was not rebuilt from a clean checkout with ``make signoff`` after the last
script changes; no fix for the misses above has been tried yet.
