run24: func and shift repaired together, port buffers and clock leaves, to GDS and the whole sign-off run
=========================================================================================================

run24 is ``make signoff`` from a clean build folder (``build/flow-dev/run24``, ``build/flow``
pointed at it) at commit 82a32ba, with the flow changed for run23's four misses. A first attempt at
4e02e90 stopped in placement (below). The trials behind each change were made on run23's
databases in scratch sessions.

What changed, and why
---------------------

==============================  ===============================================  ==========================
Miss in run23                   Cause found                                      Change
==============================  ===============================================  ==========================
func setup at SS, -63.4 ps      the shift hold repair on the global routes ran   both modes loaded as four
on 132 endpoints                after the func repair and put its buffers on     scenes (func and shift at
                                input ports with 450 to 500 ps func budgets      SS and FF) in one repair
                                                                                 session; the separate
                                                                                 shift stage removed
electrical slew, 31 pins at     repair_timing cloned and rebuffered nets after   a last repair_design
SS (473 ps)                     the last repair_design (clone21510 drove ten     after the setup and hold
                                loads at 446 ps)                                 repairs
electrical port buffers,        placement removes the synthesis buffers, and     a BUFx2 at every bare
26 ports                        most ports had none of their own                 switching port after
                                                                                 global placement and
                                                                                 again after the repairs
clock slew 127.8 ps at TT,      the tree builder left lane leaf buffers 50 to    leaf buffers over 15 um
33 pins                         64 um from all their registers (clkbuf_4_9_0     from their registers'
                                of lane 0: 16 registers 58 um west of it);       centre moved there; a
                                the core mux (AO22x2) drove a 90 um wire to      BUFx16f beside each clock
                                the register tree's root                         mux; upsizing also reads
                                                                                 tree buffers' inputs
==============================  ===============================================  ==========================

The joint repair was tried on run23's clocked database (readings on the global routes' parasitics,
each scene's worst slack)::

    func_SS  global route   setup -151.9   hold  25.3
    func_SS  setup          setup   -2.1   hold   4.7
    func_FF  hold           setup  184.7   hold  15.0
    shift_FF hold           setup 3422.5   hold  15.0
    func_SS  setup again    setup   -1.4

where run23's two sessions had ended at -63.1 ps of func setup after the shift hold repair. The
tree changes were tried on run23's placement: clock pins over 45 ps at SS by the placement
estimate went from 86 to 4 (the four FAR macros' clock pins, up to 61 ps), and tree-buffer
inputs over 50 ps from 233 to 42.

OpenSTA in this OpenROAD does not switch back to a mode once a second one exists (``set_mode``
on an existing mode leaves the newest current), so ``flow/modes.tcl`` gives each mode its
scenes and SDC while it is the newest, shift first and func last. The port-budget script looks
up the clock of every path tag by name in the current mode; while the second SDC is read, a
clock of the other mode answers with a zero edge time, and the script keeps only the named
clock's latencies.

The first attempt
-----------------

At 4e02e90 the port buffers were added before global placement. The placer stops at 19%
overflow on this design (it diverges and returns to its best iteration, as in run23), and with
the new netlist one flop found no site within the legalizer's default reach::

    [INFO DPL-0035]  u_pdr3.rdata\[70\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

At 82a32ba the buffers come after global placement, which then places the same netlist as in
run23 (the same HPWL at its last iteration), and the legalizer reaches 1,500 sites and 200 rows.

Stages
------

Placement gathered 14 of the 85 APB registers, added 356 port buffers and ended at -11.9 ps
(TNS -47.9 ps) with ideal clocks. The tree split 40 long leaves, moved 33 leaf buffers to their
registers, upsized 40 clock buffers and delayed the APB tree by 11 buffers (506.4 against 490.8
ps at SS). After the tree and its repairs, func setup read +0.7 ps at SS; shift took 872 hold
buffers (run23: 1,132) for +14.9 ps at FF.

The joint repair on the global routes (``build/flow/5_0_repair_scenes.txt``)::

    func_SS  global route      setup worst   -143.2   hold worst     25.4
    func_FF  global route      setup worst    155.9   hold worst     -2.1
    shift_FF global route      setup worst   3217.1   hold worst     -6.9
    func_SS  setup             setup worst      0.0   hold worst     16.2
    func_FF  hold              setup worst    162.8   hold worst     15.0
    shift_FF hold              setup worst   3220.7   hold worst     15.0
    func_SS  legal             setup worst      0.0   hold worst     25.6

It found 472 slew and 2 capacitance misses first, and one slew miss at its last repair_design;
no port had lost its buffer. The routing stage then routed the repaired design globally afresh::

    func_SS  global route      setup worst    -36.8 tns   -1958.5  hold worst     25.8
    func_FF  global route      setup worst    127.2 tns       0.0  hold worst     -0.9

The misses are spread over the FAR macros' addresses, the rule crossbar, the lanes, the beat
buffer and the lookup front end, not one structure. A second round on the repair's database
in a scratch session shows why: the repair met setup again on the fresh routes, the
incrementally updated routes then read -10.7 ps, and another fresh global route read -67.5 ps.
The fresh route moves every net, not only the repaired ones. Keeping the repair's routes up to
date instead (``global_route -start_incremental`` and ``-end_incremental`` around the repairs,
one round, on run24's tree) read -47.2 ps of func setup and +3.8 ps of hold at FF once the
repaired nets were routed again: the repairs touch enough nets that the reroute moves the
result as much. The flow was left as run24 ran it; a repair on the routed database is next.

Detailed routing on 8 threads ended clean after 74 minutes (a four-thread trial shared the
machine), with 1.08 m of wire::

    [INFO DRT-0199]   Number of violations = 30432.     (first pass)
    [INFO DRT-0199]   Number of violations = 3685.
    [INFO DRT-0199]   Number of violations = 0.
    detailed route violations: 0

.. image:: run24_congestion.png
   :width: 600

The routing stage's global route (``make congestion-map``): mean usage 17.1%, 57 gcells over
90% (run23: 69), none overflowing. The demand is highest at the mouths of the channels between
the SRAM pairs and over the crossbar in the middle of the north band.

The ECO stage found no router marker. Its OpenRCX reading in the four scenes (func setup +88.6
ps at SS, shift hold -175.7 ps at SS) disagrees with every other reading of this design and is
not used; with several modes loaded the extraction's annotation was not checked.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` (about 45 minutes) and ended::

    SIGNOFF FAIL algenib_cls (not signed off): 26 passed; failed: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

clocks failed only on its pending row, which had nothing left to fail: clock slew at TT is 56.9
ps (limit 60 ps, run23: 127.8 ps), on g_lane[1].u_lane.teid_q[6], and no pin is over. The
port-buffer row found nothing to fail either. record passed: the figures recorded from run23
are within their tolerances.

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   -51.1 ps         +84.7 ps         +135.4 ps
             (96, -1.14 ns)
func hold    +20.3 ps         +5.3 ps          -11.4 ps (7)
shift setup  +1,833.0 ps      +2,680.6 ps      +3,171.6 ps
shift hold   +5.7 ps          -2.4 ps (3)      -11.5 ps (18)
===========  ===============  ===============  ===============

Failing endpoints in brackets. The worst func setup paths at SS::

    u_rule_xbar.engine_bank_second[0] -> u_rule_xbar.engine_rdata_q[9]    -51.1 ps
    u_rule_xbar.bank_second[0]        -> u_far1.u_ram/addr_in              -40.8 ps
    u_rule_xbar.bank_second[*]        -> g_lane[*].u_lane.nohit_q          -40.8 ps

run23's n4_tvalid and init_active paths are not among the worst paths that the report lists; the
other endpoints of the 96 were not read. The hold misses at FF
are the FAR crossbar's write data into u_far0 (a 50 ps macro hold; worst -11.4 ps on
wd_in[51], whose data runs through two wire buffers), the update engine's list registers in
func, and desc_data[90] into the lookup front end in shift. On the repair's own global routes
hold was +15.0 ps at FF in both modes; the fresh global route of the routing stage read -0.9 ps,
and detailed routing took the rest.

The 6 slew misses at SS (worst 421 ps on _098420_/A1) are two INVx1 cells on the FAR read data
(far_rdata[175] and [176]), each driving one OA211 about 65 um away::

    _098418_ INVx1 at (290.2, 140.4) -> _098420_ OA211x2 at (225.9, 159.8)
    _098410_ INVx1 at (296.7, 140.9) -> _098412_ OA211x2 at (225.7, 160.9)

Other checks:

* rtl: passes; 572 of 43,385 compare points rest on 20,000 random cycles.
* ir: VDD 1.85% (12.9 mV), VSS 1.82% (12.8 mV), VDDA 0.07%, all within 2%.
* drc: no marker outside the 20 rules that stock blocks break too, in 145 of 722 windows.
* lvs, routing, placement, grid, macros, crossings, equiv, gatesim (20 of 20), bench (15 of 15),
  coverage (98.62% lines, 97.88% branches), mutants (26 of 30, 19 of 20): pass.
* power: 117.1 mW on the workload, 90.4 mW of it the macros' figures, 9.4 mW clock.
* Die 375.4 x 189.0 um, core 373.2 x 186.8 um, 53.93% at the floorplan, 57.9% final; 95,926
  synthesized cells, 108,692 placed; cell area 14,625.0 um2; 1.08 m of wire.

The project's own checks on the final database and netlist (``make own-checks``, run by
``make signoff``):

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 13,447 flops, 2 lockup latches, 277 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 20.8% of 108,692 cells
floorplan and layout         passed: every item
clock slew, per mode/corner  FAIL at every corner of both modes against the SDC's 60 ps: worst
                             90.7 ps SS, 85.0 ps TT, 83.9 ps FF at
                             clkbuf_4_3_0_g_lane[0].lane_clk/A; 30, 17 and 15 pins over in
                             func (run23: 130.9, 127.8, 129.3 ps; 116, 45, 37 pins)
===========================  ===========================================================

The clock slew misses are now on tree-buffer inputs, not registers: moving the leaf buffers to
their registers lengthened their parents' wires, and the parent of the worst one,
clkbuf_2_0_0 of lane 0, is already a BUFx16f driving six buffers over about 50 um.

What was not done: a timing ECO on the routed database (setup, hold and slew on extracted
parasitics with incremental routing), which both timing misses and the slew miss call for; a
repeater or a second parent for the long lane subtree nets. Keeping the repair stage's global
routes (incremental routing around the repairs) was tried on run24's tree in a scratch session
and read -47.2 ps of func setup and +3.8 ps of hold at FF once the repaired nets were routed
again, no better than the fresh route; it was not committed.
