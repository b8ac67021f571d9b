run27: make signoff from a clean clone
=====================================

run27 is ``make signoff NUM_CORES=10`` in a fresh clone of commit e1fe554 with an empty build
folder (``/var/cache/algenib/clean2``, build folder beside it): synthesis to GDS, the ECO
included, then the whole ``signoff run`` and the project's own checks, with no database or file
carried over from an earlier run. Its RTL includes the fixes of design review findings R19 and
R20 (a733879).

What run26 showed, and what changed
-----------------------------------

run26 met timing only as run24's routed database taken through two routed ECO rounds and
threshold swaps, with one file dated back so that make would not redo the earlier stages, and
its own clock slew check failed at SS. The changes, each with the reading that called for it:

==============================  ===============================================  ==========================
Finding in run26                Cause found                                      Change
==============================  ===============================================  ==========================
clock slew at SS, 65.6 ps on    the leaf buffers were moved to their registers   the split follows the
clkbuf_4_10_0 of lane 1         after the long nets were split, which spread     moves and cuts at the
                                clkbuf_2_2_0's six loads over 94 um; subtree     median; a buffer that
                                buffers stood up to 50 um from their loads      drives only buffers moves
                                                                                 to their centre (61560cb)
routed setup -51.1 ps at SS     the placement estimate was 54 ps optimistic at   nets of at most 16 sinks
before the ECO (run24), ECO     the median of run24's 100 worst endpoints;       in the repairs before
rounds missing their estimate   846 of its 974 ps net-delay gap sat on slew      routing; 20 ps setup
by up to 44 ps                  buffer nets of 30 to 72 sinks, whose resistance  margin on the global-route
                                it put at about 60% of the extracted figure;     repair; no gate cloning
                                the global-route estimate was within 16 ps at    in the ECO (892489c,
                                the 90th percentile, but the fresh global route  5e64bc6)
                                of the routing stage moved the result by 37 ps;
                                a clone far from its driver led run26's worst
                                routed path
run time                        two routed ECO rounds (about 50 minutes each)    a second round only when
                                                                                 the first leaves more than
                                                                                 15 ps of setup or any hold
                                                                                 or electrical miss
                                                                                 (5e64bc6); pinned 10
                                                                                 threads, detailed routing
                                                                                 on all of them
stages by date                  make compared dates                              stamps of the inputs'
                                                                                 hashes (62a2a24)
==============================  ===============================================  ==========================

The correlation study read run24's final netlist in one func scene at SS with three parasitic
sources: the placement estimate, a global route with the routing stage's settings, and the
sign-off extraction. Slack at the same 100 endpoints, estimate less extraction:

==============  ========  ========  ========  ========
Estimate        median    p10       p90       max
==============  ========  ========  ========  ========
placement       +54 ps    +42 ps    +84 ps    +126 ps
global route    +0.4 ps   -12 ps    +16 ps    +59 ps
==============  ========  ========  ========  ========

By net fanout, the extracted resistance against the placement estimate's was 0.78 for one to
four sinks, 1.47 for five to 15 and 1.66 for 16 or more, with 78% of the largest nets' length on
M2 and M3 and about 12 ohms in each via, which the placement estimate leaves out. A single scale
of ``set_wire_rc`` does not fit: R x1.5 and C x1.1 removed the median error and made the whole
design read -140 ps where the extraction read -51 ps. The same study found the crossbar's
registers clocked later than the lanes' on these paths (65 ps at the median, 87 ps on run24's
worst path); the lanes' registers arrive 20 ps before the crossbar's on average, and
lane-to-crossbar paths kept 287 ps of setup slack while crossbar-to-lane paths had -39 ps. This
is a balance of the trees, not an estimation error, and it is not changed here.

The first attempt
-----------------

The first attempt, at 892489c, also from a clean clone, gave placement +0.1 ps with ideal
clocks (run24: -11.9 ps) in 467 s (run24: 793 s), and -1.7 ps at SS after the tree and its
repairs (run24: -9.0 ps). The tree stage's estimate at the clock pins::

    clock leaf buffers moved to their loads: 30
    long clock nets split: 44
    tree buffers moved to the buffers that they drive: 57
    mean arrival at SS after 12 delay buffers: core_clk 517.4, pclk 537.9

On the first global route func setup read -68.6 ps at SS (run24: -141.6 ps at the same point),
and the setup repair with its 20 ps margin ended at +4.2 ps. The hold repair with a 25 ps
margin then found 10,729 endpoints short at FF (worst +5.3 ps), where run24's 15 ps had found
470: the tree stage leaves most scan paths between 15 and 25 ps. The attempt was stopped there
and the hold margin of that repair set back to 15 ps (e1fe554).

The run
-------

The run started at 19:18 and its ``signoff run`` ended at 22:44, 3 hours 26 minutes.

Stage times at 10 threads (``stage_times.txt``; run24's at 8 threads for comparison, where the
stage existed)::

    stage                   run27     run24
    1_synth                   144 s     234 s
    2_1 to 2_3 (floorplan,     20 s      26 s
      scan, power grid)
    3_place (with shift        651 s     842 s
      report, congestion)
    4_cts (tree, shift,        910 s   1,540 s
      check)
    5_0_grt_repair           1,669 s   2,752 s
    5_route                  2,569 s   4,461 s
    5_eco_1                    558 s
    5_eco_1_route            1,449 s
    5_eco_2                    583 s
    5_eco_2_route            1,521 s
    5_eco_vt                   316 s
    5_eco_report               286 s
    6_final, 6_gds              27 s      49 s
    flow total              10,703 s   (2 h 58 min)
    signoff run              about 27 min (22:17 to 22:44)

Placement ended at -11.9 ps with ideal clocks (TNS -65.3 ps). The tree stage moved 20 leaf
buffers to their registers, split 27 long nets, moved 68 subtree buffers to the buffers that they
drive and upsized 38; after the tree and its repairs func setup read -3.3 ps at SS and hold
+13.2 ps at FF on the placement estimate. The repair on the global routes
(``5_0_repair_scenes.txt``)::

    func_SS  global route      setup worst    -77.6 tns  -23877.3  hold worst     32.0
    func_SS  setup             setup worst     -4.8 tns     -13.1  hold worst      0.4
    func_FF  hold              setup worst    204.4 tns       0.0  hold worst     15.0
    func_SS  legal             setup worst     -4.8 tns     -20.1  hold worst     32.3

run24 read -143.2 ps on its first global route. The routing stage's fresh global route read
-21.3 ps at SS (TNS -289.0 ps) and +5.1 ps of hold at FF (run24: -36.8 ps, TNS -1,958.5 ps, and
-0.9 ps). Detailed routing ended with no marker::

    [INFO DRT-0199]   Number of violations = 27717.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    detailed route violations: 0

On the extraction of the routed database, before any ECO change (``5_eco_1_scenes.txt``)::

    func_SS  routed, extracted  setup worst    -19.3 tns     -57.7  hold worst     23.2
    func_TT  routed, extracted  setup worst    127.9 tns       0.0  hold worst     13.7
    func_FF  routed, extracted  setup worst    197.9 tns       0.0  hold worst      8.1
    shift_FF routed, extracted  setup worst   4794.3 tns       0.0  hold worst      8.1

That is within 20 ps of zero at SS, with hold met at FF in both modes; run24 read -51.1 ps and
-11.4 ps at sign-off on its routed database. The clock slew check on that database and
extraction read 56.9 ps at SS in func, at u_far2's clock pin, with no pin over 60 ps.

ECO round 1 moved no clock buffer and changed 27 cells and 64 nets (six threshold swaps kept in
place); its repairs read +10.7 ps of setup at SS and +10.1 ps of hold at FF.

The extraction after round 1's routing read +3.2 ps of setup at SS and hold met everywhere
(+10.1 ps at FF), but ten pins of one net were over the 320 ps slew limit (worst 342.7 ps), so
round 2 ran (``eco round 2: needed for 10 slew and capacitance violations``). It changed one
cell and four nets; its routing again took 1,521 s. The threshold swaps found nothing to do
(0 endpoints under target, SL 22.4%). Both ECO routings ended with no marker.

Sign-off
--------

``signoff run`` at e1fe554 on run27's layout ended::

    SIGNOFF FAIL algenib_cls (not signed off): 27 passed; failed: rebuilt, record;
    not applicable: lock, frozen, antenna, levels, faults

Both failures are of the records, not of the layout. ``rebuilt`` found the committed pin order
(``views/algenib_cls_pin_order.csv``, written from run26) unlike run27's: the RTL fixes of R19
and R20 changed the synthesized cell count (95,910 against 95,926), and the floorplan sizes the
die from 54% utilization, so the die is 375.3 x 188.73 um and every pin moved. The pin order was
written again from run27's final database. ``record`` found cell area and wire length outside
their tolerances against run26's figures in ``runs/signoff.csv``, which was written again from
run27's layout with ``signoff run --record`` (below). Every check of the layout passed:

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   +10.9 ps         +151.8 ps        +216.3 ps
func hold    +23.2 ps         +14.5 ps         +10.1 ps
shift setup  +4,639.2 ps      +4,741.8 ps      +4,794.1 ps
shift hold   +23.2 ps         +14.5 ps         +9.2 ps
===========  ===============  ===============  ===============

TNS is 0 in every mode and corner. The worst paths::

    setup func SS   u_update_engine.state[3] -> u_update_engine.list[377]            +10.9 ps
    hold  func FF   u_lookup_front.p2_row[23] -> u_key2.u_ram/addr_in[7]              +10.1 ps
    setup shift SS  scan_lockup_4_0/Q -> u_apb_bridge.prdata[10] (SI)                 +4,639.2 ps
    hold  shift FF  scan_en -> u_core_regs.counter[23] (SE)                           +9.2 ps

* routing: 0 router markers, 0 opens of 112,054 signal nets, 0 shorts, nothing above M7.
* drc: the deck's 258 rules pass in the sampled windows; the GDS matches the database.
* lvs: 0 opens of 112,057 nets, 0 shorts, every port labelled.
* ir: VDD 1.87% (13.1 mV), VSS 1.58% (11.1 mV), VDDA 0.07% (0.47 mV), limit 2%.
* clocks: 40.3 ps of slew at TT on the register pins (limit 60); port registers within 23.8 ps
  of the mean at SS (core_clk, limit 50).
* electrical: no pin over its slew or capacitance limit in either mode (worst 288 ps at SS).
* Die 375.3 x 188.73 um (70,830 um2, goal at most 71,000), 57.3% utilization final; 95,910
  synthesized cells, 109,464 placed, cell area 14,096 um2, 1.13 m of wire; 117.2 mW on the
  workload.
* bench, coverage (98.68% lines, 98.03% branches), mutants (26 of 30, 19 of 20), gatesim,
  equiv, rtl, crossings: pass.

.. image:: run27_final.png
   :width: 600

.. image:: run27_congestion.png
   :width: 600

Against run26
-------------

===========================  ==================  ==================
Figure                       run26               run27
===========================  ==================  ==================
how it was made              run24's stages,     one make signoff
                             ECO by hand         from a clean clone
routed setup at SS before    -51.1 ps (run24)    -19.3 ps
the ECO
routed hold at FF before     -11.4 ps (run24)    +8.1 ps
the ECO
ECO rounds routed            2                   2 (the second for
                                                 ten slew pins)
threshold swaps              25                  0
func setup SS / TT / FF      +5.6 / +134.7 /     +10.9 / +151.8 /
                             +184.3 ps           +216.3 ps
func hold SS / TT / FF       +18.7 / +14.7 /     +23.2 / +14.5 /
                             +6.6 ps             +10.1 ps
shift hold SS / TT / FF      +18.0 / +14.7 /     +23.2 / +14.5 /
                             +6.6 ps             +9.2 ps
clock slew at TT (sign-off)  36.5 ps             40.3 ps
own clock slew check, SS     65.6 ps, failed     56.9 ps, passes
IR VDD / VSS / VDDA          1.85 / 1.83 /       1.87 / 1.58 /
                             0.07%               0.07%
cells placed                 109,001             109,464
die                          375.4 x 189.0 um    375.3 x 188.73 um
verdict                      PASS (second run)   FAIL: rebuilt, record
===========================  ==================  ==================

Own checks
----------

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 13,448 flops, 2 lockup latches, 164 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 22.4% of 109,464 cells (24,528)
floorplan and layout         passed: every item
clock slew, per mode/corner  passes in both modes: worst 56.9 ps at SS, 50.9 ps at TT and
                             48.0 ps at FF, at u_far2's clock pin; no pin over 60 ps
                             (run26: 65.6 ps at SS on clkbuf_4_10_0 of lane 1)
===========================  ===========================================================

These figures come from ``make -o build/flow/6_final.odb -k own-checks`` in the run's clone
after the sign-off run, not from the own-check step of ``make signoff``. That step was spoiled:
a make started from another checkout, pointed at the run's build folder with ``NUM_CORES=4`` to
read the checks early, rewrote the stage stamps with that thread count, and the run's own-check
step, which depends on the final database, began to rebuild the flow from synthesis. It was
stopped in the global-route repair. The final database, netlist, GDS and the sign-off's
extraction had been written before (22:16 and 22:44) and were not touched; the stamps did what
they are for, since a changed thread count changes the results.

What was not done: ``make handoff`` on run27's layout; a sign-off run at a commit with the
renewed pin order and record; the tree balance between the crossbar and the lanes.
