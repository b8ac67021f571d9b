run30: make signoff of the repaired RTL
=======================================

run30 is ``make signoff NUM_CORES=10`` in a fresh clone of commit 713213d with an empty build
folder: the RTL repaired after release 1.0 (the RTL of run29) from synthesis to GDS, the ECO
rounds, the whole sign-off run and the project's own checks. Before its sign-off step the clone
was brought to 522d2e9, which changes no flow input: the power sources and the pin order were
regenerated for the larger outline (b32e996), and the list of registers that synthesis replaces
was renewed (522d2e9) after a trial of the sign-off ``rtl`` check on the placed database had
failed on it (171 of 15,369 registers, 21 RTL registers without a partner). The flow took
10,643 s (2 hours 57 minutes) and the sign-off run 32 minutes.

The run
-------

Stage times at 10 threads (``stage_times.txt``)::

    1_synth                171 s     5_route               2,883 s
    2_1 to 2_3              19 s     5_eco_1                 591 s
    3_place (with shift    309 s     5_eco_1_route         1,630 s
      report, congestion)            5_eco_2                 622 s
    4_cts (tree, shift,    899 s     5_eco_2_route         1,621 s
      check)                         5_eco_vt                331 s
    5_0_grt_repair       1,208 s     5_eco_report            328 s
                                     6_final, 6_gds           31 s

Placement repeated run29 exactly (-4.1 ps with ideal clocks, TNS -23.3 ps). The clock tree
closed func setup at SS (0.0 ps) with +15.0 ps of hold at FF, and the repair on the global
routes ended at +0.8 ps and +15.0 ps with no overflow (28.9% of the routing resources on M2 to
M7). Detailed routing started from 22,975 markers and ended with none, 1,206,134 um of wire.

====================================  ==================  ==================
Figure (flow extraction)              func setup at SS    func hold at FF
====================================  ==================  ==================
routed, before the ECO                -24.8 ps (TNS       +2.0 ps
                                      -39.9 ps)
ECO round 1: 94 cells, 193 nets       +20.7 ps repaired   +10.1 ps repaired
after round 1's routing               +5.2 ps             -0.5 ps
ECO round 2: 52 cells, 105 nets       --                  +10.0 ps repaired
after round 2's routing               +18.0 ps            +10.2 ps
threshold swaps                       none needed         none needed
====================================  ==================  ==================

Round 2 was needed for hold at FF in both modes (``eco round 2: needed for func_FF hold
-0.46398995942048094, shift_FF hold -0.4638789371175748``). Its last ``repair_design`` stopped
with RSZ-0074, which left no slew or capacitance miss (sign-off ``electrical`` below). Both ECO
routings ended with no marker.

Sign-off
--------

The sign-off run ended::

    SIGNOFF FAIL algenib_cls (not signed off): 26 passed; failed: ir, goals, record;
    not applicable: lock, frozen, antenna, levels, faults

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   +18.0 ps         +172.7 ps        +233.3 ps
func hold    +12.3 ps         +12.3 ps         +10.2 ps
shift setup  +1,486.8 ps      +1,615.6 ps      +1,691.2 ps
shift hold   +12.3 ps         +10.3 ps         +4.5 ps
===========  ===============  ===============  ===============

The worst paths::

    setup func SS   g_lane[0].u_lane.nohit_q -> u_result_order.data_q[526]            +18.0 ps
    hold  func FF   g_lane[2].u_lane.far_slot_q[2] -> u_far0.u_ram/addr_in[0]          +10.2 ps
    hold  shift FF  desc_data[75] -> u_lookup_front.p1_teid[11]                         +4.5 ps

* ir: VDD 2.67% (18.7 mV at ``clkbuf_7_72_0_clk_regs``, 281.988, 102.870), over the 2% limit;
  VSS 1.97% (13.8 mV), VDDA 0.07% (0.47 mV at the sensor).
* goals: the die is 380.916 x 191.700 um, 73,022 um2, over the 71,000 um2 goal; the issue rate
  (13.98 against 16) and the latencies (13 and 3 cycles) are met.
* record: the figures in ``runs/signoff.csv`` were release 1.0's, so nine of them were off by
  more than 2% (cells, areas, wire, power, the workload's cycles).
* routing: 0 router markers, 0 opens of 120,246 signal nets, 0 shorts, nothing above M7.
* drc: the deck's 258 rules pass; lvs: 0 opens of 120,249 nets, 0 shorts, 395 ports labelled.
* clocks: 37.6 ps of slew at TT on the clock pins (limit 60); port registers within 22.0 ps of
  the mean at SS (core_clk, limit 50).
* electrical: no pin over its limits (worst slew 284.1 ps at SS against 320 ps, worst load
  20.6 fF against 23.0 fF).
* 104,817 synthesized cells, 117,656 placed, 15,303 um2 of cells (57.2% of the core at the end),
  119.8 mW on the workload (90.3 mW of it the macros' figures).
* bench, coverage (98.63% lines, 98.06% branches), mutants (26 of 30, 18 of 20 on the bench of
  713213d), gatesim (22 of 22 on both netlists), size, equiv, rtl (586 of 48,092 compare points
  on 20,000 random cycles), structure, crossings, rebuilt, and the timing checks: pass.

.. image:: run30_final.png
   :width: 600

.. image:: run30_congestion.png
   :width: 600

A second run of the sign-off command on run30's layout, with the files of f82c39d (the
testbench with the mutant case ``emptied``, the lane counts of 3 to 5 and the first two rows of
``signoff/pending``), was ``signoff run signoff/algenib_cls.toml --record -j 10``. It wrote
``runs/signoff.csv`` from this layout and ended::

    SIGNOFF OPEN algenib_cls (not signed off): 26 passed; open: ir, goals;
    not applicable: lock, frozen, antenna, levels, faults, record

Its figures equal the first run's; mutants there were 27 of 30 and 18 of 20 (2 proved
equivalent).

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off run, in the same command,
which ended with status 1 because of the sign-off verdict and the clock slew check:

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 15,015 flops, 2 lockup latches, 175 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 19.3% of 117,656 cells
floorplan and layout         passed: every item; sensor halo 0 cells within 4 um, 0 supply
                             and 0 signal shapes on M1 to M5 over the sensor
clock slew, per mode/corner  FAIL: 81.7 ps at SS (5 pins over), 62.4 ps at TT (1 pin),
                             59.0 ps at FF, in both modes (limit 60 ps)
lane rate at six lanes       passed with the engine idle: 2.662 cycles (15.97 against 16);
                             the clone's own check had no case with commits yet
===========================  ===========================================================

The pins over 60 ps at SS::

    clkbuf_0_g_lane[0].lane_clk/A      81.7 ps
    g_lane[0].u_clock_gate.u_icg/GCLK  81.5 ps
    clkbuf_0_g_lane[1].lane_clk/A      72.7 ps
    g_lane[1].u_clock_gate.u_icg/GCLK  72.5 ps
    u_far0.u_ram/clk                   69.0 ps

The ECO's clock step in round 1 moved the two lane trees' first buffers to their loads' centre
(``clkbuf_0_g_lane[0].lane_clk moved 22.7 um``, ``clkbuf_0_g_lane[1].lane_clk moved 16.9 um``).
It upsizes the buffer that drives a moved one only when that driver is a tree buffer, and here it
is the lane's clock gate, so the gate's output wire grew and its slew passed the limit. Round 2
then left both pins and ``u_far0.u_ram/clk``, whose SRAM clock buffer it never changes (``which
is not a register tree buffer; left``). The sign-off's own clock check, on the register clock
pins at TT, passed with 37.6 ps. The clock step now upsizes such a gate and moves no buffer fed
by anything other than a tree buffer or a clock gate (97c7b08). Its round 1 on run30's routed
database took both gates to ICGx2, and their output slew at placement estimates fell from 35.8
to 20.8 ps; the change has not been routed or signed off.

Hand-off
--------

``make -j3 handoff`` in the run's clone (commit 522d2e9) built the views in 17 minutes and read
them back::

    readback gds: algenib_cls 380.916 x 191.700 um, 207 cells, empty: fakeram_256x128
      fakeram_256x64 thermal_droop_sensor
    readback SS: 586 port checks, largest difference +3.65 ps (desc_data[16] setup)
    readback TT: 586 port checks, largest difference +2.45 ps (desc_data[16] setup)
    readback FF: 586 port checks, largest difference +1.55 ps (desc_data[16] setup)
    readback: PASS

Not judged by the read-back: output hold, which the models give as the late clock-to-out
(largest difference 313.1 ps at SS on ``desc_ready``), and the reset pins. ``make handoff-bad``
planted an arc 20 ps late in the SS model and the read-back failed on it as it must
(``FAIL readback: SS: desc_valid setup netlist 36.5 ps, model 19.4 ps (-17.1)``). From
``timing/sensor_func_*.tsv``:

==============================  ==============  ==============  ==============
Item                            SS              TT              FF
==============================  ==============  ==============  ==============
droop path setup (to the rule   +133.5 ps       +344.9 ps       +463.0 ps
banks' address through every
lane's request gate)
droop path hold                 +106.9 ps       +94.6 ps        +86.5 ps
``enable`` setup / hold         +624.7 /        +718.2 /        +770.5 /
                                +142.5 ps       +109.0 ps       +88.1 ps
``temp_code`` setup / hold      +506.8 /        +616.3 /        +670.8 /
                                +210.8 ps       +148.2 ps       +113.6 ps
``temp_valid`` setup / hold     +524.2 /        +643.6 /        +707.3 /
                                +235.4 ps       +168.3 ps       +131.4 ps
==============================  ==============  ==============  ==============

The drop under the sensor
-------------------------

All 57 cells over 2% on VDD sit on one rail, at y = 102.870 um between x = 270.6 and 286.3 um,
under the sensor. The sensor grid's halo of 4.0 um put its south edge at y = 102.944, 0.074 um
above that rail, so pdngen cut the two M5 VDD straps that cross it at y = 102.890 and dropped
their via stacks to the rail. 32.4 um of the rail was fed from its ends only. The north edge,
at y = 130.944, did the same to the VDD rail at y = 130.950, which carries fewer cells. In
release 1.0 the sensor sat 1.5 um lower, and the edge cleared its rail by 0.158 um.

The flow now draws the sensor halo's south and north edges back to the middle of a row
(4611beb, 3.939 and 3.871 um on this floorplan). On run30's scan database that grid leaves no
M1 rail stretch over 17.71 um without a via (the rails' east ends), against 32.40 um before, and
the new own check ``make rail-feed`` fails at 20 um (c07062b). No layout has been routed with the
change, so the drop stays open for this layout.

The area
--------

The outline is what the floorplan gives at 54% starting utilization on this netlist: 12,940 um2
of synthesized cells, 25,681 um2 of macros and taps over a 378.756 x 189.540 um core (53.95%).
The goal of 71,000 um2 is the outline of release 1.0's netlist at 54%. The repairs added 1,154
um2 of synthesized cells (update engine 650, SEID table 258, key table 250), and holding the goal
at 54% would take back about 1,060 um2 of them.

Against run28
-------------

===========================  ==================  ==================
Figure                       run28 (1.0)         run30
===========================  ==================  ==================
cells synthesized / placed   95,910 / 109,460    104,817 / 117,656
die                          375.3 x 188.73 um   380.916 x 191.700
                             (70,830 um2)        um (73,022 um2)
routed setup at SS before    -15.0 ps            -24.8 ps
the ECO
ECO rounds routed            1                   2
func setup SS / TT / FF      +10.7 / +146.9 /    +18.0 / +172.7 /
                             +205.8 ps           +233.3 ps
func hold SS / TT / FF       +24.4 / +14.8 /     +12.3 / +12.3 /
                             +10.2 ps            +10.2 ps
IR VDD / VSS / VDDA          1.87 / 1.59 /       2.67 / 1.97 /
                             0.07%               0.07%
wire                         1.13 m              1.21 m
power on the workload        117.2 mW            119.8 mW
verdict                      PASS                FAIL: ir, goals,
                                                 record
===========================  ==================  ==================
