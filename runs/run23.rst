run23: the fixes for run20's misses, from synthesis to GDS and the whole sign-off run
=====================================================================================

run23 is ``make signoff`` with the flow as committed after run20's sign-off was read, in
``build/flow-dev/run23`` (``build/flow`` pointed at it). The first attempt broke the netlist at
placement and was stopped (below); the second reused that attempt's synthesis, floorplan, scan
swap and power grid, whose scripts and inputs had not changed, and ran every stage from
placement on. run21 and run22 were trials of the same changes on run20's netlist and on the new
RTL, up to placement and to the global route.

What changed, and why
---------------------

==============================  ===============================================  ==========================
Miss in run20                   Cause found                                      Change
==============================  ===============================================  ==========================
setup, n4_tvalid into the       the valid bit selected a shift of the whole      beat buffer as a ring of
beat buffer (-62 ps at SS)      two-beat buffer, eight gates deep                two slots (RTL, n4_parser)
setup, build_position into      abc's fan-out buffers in a chain of nine BUFx2   synthesis buffers removed
the rule banks' write data      of fan-out ten (430 ps)                          before global placement
(-64.3 ps at SS)
rtl check, 1,087 registers      state machines recoded to one-hot, and 17        synthesis with -nofsm;
                                registers that only ever hold one value merged   the 17 under [[retimed]]
                                away by synthesis
shift hold on N4 inputs         shift was repaired only after the tree           shift hold repair on the
(-17.2 ps)                                                                       global routes
func hold at FF (-2.8 ps)       routing took the 10 ps margin                    hold margin 15 ps
clock slew 156.7 ps at TT       APB registers up to 180 um from the others,      APB registers gathered
                                a leaf with a wire buffer across the die         after global placement
clock slew 61 to 76 ps at TT    leaf buffers of 8 to 16 sinks over 40 um         clock buffers over 45 ps
                                                                                 at SS upsized
electrical slew, 327 pins       test_mode under case analysis was never          test_mode freed for
                                buffered; INVx1 and BUFx2 of six to eleven       repair_design; slew and
                                loads gained slew in routing                     cap margins 20% and 10%
IR drop 3.96% and 3.26%         rails between the last M5 strap and an SRAM      M5 pairs at halo edges,
                                halo fed from one end only; no VDD M6 strap in   a top VDD M6 strap, 1.8
                                the top 10 um; one VSS rail without vias         um south SRAM halo
DRC V1.S.3, 80 markers          the end cut of each M1-M2 rail via has exactly   rail vias drawn with a
                                5 nm of M2 end cap, which the deck counts as     10 nm M2 enclosure
                                none, so a pin-access cut 28.5 nm away on the
                                next track broke the 30 nm corner rule
==============================  ===============================================  ==========================

The IR and V1.S.3 changes were tried on run20's routed database with its grid rebuilt: the
sign-off's own IR scripts read VDD 1.69% and VSS 1.61% there (3.96% and 3.26% with the old grid
rebuilt the same way), and the kit deck's M1, M2 and V1 rules over the whole die went from 176
V1.S.3 markers to none, with no other marker changed. The rtl change was tried on the synthesized
netlist alone: ``signoff run --only rtl`` passed with -nofsm and the [[retimed]] list, found 167
registers with -nofsm alone, and 1,081 with the list but without -nofsm.

The first attempt
-----------------

With every synthesis buffer removed, the 16 scan_out ports lost the buffers that tied them low and
ended on one tie-low net of 1,873 loads. Stitching then gave the first chain's port that net and
disconnected every other pin on it, so the netlist had 12 undriven nets after placement, found by
the landing checks' early sign-off (``u_apb_bridge.u_ack_sync.meta`` had no constraint, because its
D had no driver)::

    FAIL  constrained  17 of 19 items passed, 123 s
            fail endpoints/func: 1 endpoints are unconstrained: u_apb_bridge.u_ack_sync.meta$_DFF_PN0_/D

Placement now keeps every buffer next to a port (16 of 8,992). The same attempt also stopped in
the repair on the global routes, where two wire buffers on nets across the FAR macros had no row
within the legalizer's default reach (``DPL-0036``); those repairs now legalize with a reach of
1,500 sites and 200 rows.

Stages
------

Placement removed 8,976 synthesis buffers, gathered 14 of the 85 APB-tree registers, and ended at
-9.6 ps (TNS -32.6 ps) with ideal clocks. The tree split 40 long leaves, upsized 25 clock buffers
and delayed the APB tree by 12 buffers to the core tree's mean arrival (527.4 against 529.0 ps
at SS). After the tree and its repairs, func setup read +1.3 ps at SS and hold +14.7 ps at FF;
shift took 1,132 hold buffers (run20: 2,446) for +14.7 ps at FF.

=================================  ============  ============  ============
Figure (estimates; sign-off last)  run20         run23         run23 at
                                                               sign-off
=================================  ============  ============  ============
func setup at SS, after the tree   -45.1 ps      +1.3 ps       -63.4 ps
func setup at SS, global route     -59.4 ps      -72.9 ps
func hold at FF, global route      -7.2 ps       +7.4 ps       +6.0 ps
shift hold at FF                   +11.6 ps      +15.0 ps      +6.0 ps
                                   (tree)        (global
                                                 route)
=================================  ============  ============  ============

The repair on the global routes met func setup (-0.7 ps on one endpoint) and hold, with 773
slew buffers; the shift repair that followed took 256 hold buffers and lifted shift hold at FF
from -5.5 to +15.0 ps. Routing the repaired design globally then read -72.9 ps of func setup.
A placement-parasitics reading of the two databases shows where it went::

    5_0_repair.odb   worst slack max 3.9     tns max 0.0
    5_0_shift.odb    worst slack max -63.1   tns max -1729.3
    END u_result_order.res_data_q[52]$_DFFE_PP_/D -63.1 res_ready

The shift hold repair put its buffers on input ports that also carry func paths with a 450 to
500 ps budget, and no func repair followed. The opposite order was tried on run23's tree in
a scratch session: shift hold first, then the func repair, met func setup (+0.2 ps) and
hold (+15.0 ps), but left shift hold at -8.4 ps at FF (TNS -222.7 ps) on the global routes. Both
modes have to be repaired together, which is the next change.

Detailed routing on 8 threads ended clean after 59 minutes, with 1.08 m of wire (run20: 1.49 m)::

    [INFO DRT-0199]   Number of violations = 30313.     (first pass)
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.         (eighth pass)
    detailed route violations: 0

.. image:: run23_congestion.png
   :width: 600

The global route's demand (``make congestion-map``): mean usage 17.2%, 69 gcells over 90%, none
overflowing.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` (about 37 minutes) and ended::

    SIGNOFF FAIL algenib_cls (not signed off): 22 passed; failed: rtl, ir, drc, slack, electrical,
    record; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

rtl, ir, drc and the hold items failed only because their pending rows found nothing left to
fail: the register match, the IR drop, the V1.S.3 markers and hold in both modes now pass.
record failed because the figures moved from run20's (cell area, hold, wire length); the
placement, routing, slack, size and power checks were run again with ``--record`` to renew
runs/signoff.csv.

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   -63.4 ps         +87.0 ps         +156.6 ps
             (132, -2.04 ns)
func hold    +21.7 ps         +18.0 ps         +6.0 ps
shift setup  +1,537.7 ps      +2,815.6 ps      +3,513.5 ps
shift hold   +21.7 ps         +18.0 ps         +6.0 ps
===========  ===============  ===============  ===============

Failing endpoints and TNS in brackets. The func setup misses at SS, by start::

    34  n4_tvalid into u_n4_parser.beat_data         (worst -46.7 ps)
    44  u_update_engine.init_active into the key macros' write data (worst -31.0 ps)
    29  u_rule_xbar.bank_second into the FAR macros' addresses and the lanes (worst -63.4 ps)
    17  u_update_engine.cursor into key_argument and refcount_argument
     6  u_rule_xbar.engine_bank_second into engine_rdata_q
     2  u_update_engine.state into fars

The n4_tvalid path now has only two gates before the slot enables, but it starts with three hold
buffers on the port (82 ps), and the beat buffer's clock arrives 70 ps before the tree's mean::

    n4_tvalid (in)                          1027.0
    hold22109/Y (BUFx2_ASAP7_75t_R)         1055.3
    hold19720/Y (BUFx2_ASAP7_75t_SL)        1074.6
    hold22110/Y (BUFx2_ASAP7_75t_R)         1108.7
    ... NAND2, NOR2, four fan-out buffers, NOR2, AO21 ...
    u_n4_parser.beat_data[95]$_DFFE_PP_/D   1448.7   required 1401.9   slack -46.7

init_active reaches every SRAM's write data during initialization through a buffer tree that
crosses the die (700 ps). Paths into the SRAMs rest on their typical-only timing views, so those
figures are estimates.

Other checks:

* rtl: passes (7 of 8 items, the eighth the stale pending row); 573 of 43,385 compare points rest
  on 20,000 random cycles.
* ir: VDD 1.80% (12.6 mV), VSS 1.83% (12.8 mV), VDDA 0.07%, all within 2%.
* drc: no marker outside the 20 rules that stock blocks break too (run20: 80 V1.S.3).
* clocks: 127.8 ps of slew at TT on g_lane[0].u_lane.far_slot_q[2], 33 of 13,469 pins over 60
  ps, on nets of the lane clock gates' trees (clknet_4_9_0 of lane 0 at 123.5 ps); port
  registers within 22.4 ps of the mean at SS.
* electrical: 31 pins over the slew limit at SS (run20: 327), worst 473 ps, on nets that
  repair_timing cloned or rebuffered after the last repair_design; 26 ports meet logic without a
  buffer, since placement now removes the synthesis buffers that stood at some ports. The
  capacitance miss of run20 is gone.
* power: 117.1 mW on the workload, 90.4 mW of it the macros' figures, 9.3 mW clock.
* Die 375.4 x 189.0 um, core 373.2 x 186.8 um, 53.93% at the floorplan, 58.3% final; 95,926
  synthesized cells, 110,063 placed.

The project's own checks on the final database and netlist (``make own-checks``, run by
``make signoff``):

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 13,447 flops, 2 lockup latches, 252 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 20.8% of 110,063 cells (run20: 25.8%)
floorplan and layout         passed: every item
clock slew, per mode/corner  FAIL at every corner of both modes against the SDC's 60 ps: worst
                             130.9 ps SS, 127.8 ps TT, 129.3 ps FF
                             (g_lane[0].u_lane.far_slot_q[2]); 116, 45 and 37 pins over in func
===========================  ===========================================================

What was not done: the shift and func repairs in one session, a final repair_design after the
setup repair on the global routes, and port buffers after the synthesis buffers are removed. The
clock slew on the lane trees was not read beyond the net names.
