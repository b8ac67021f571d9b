run28: make signoff from a clean clone, release 1.0
===================================================

run28 is ``make signoff NUM_CORES=10`` in a fresh clone of commit 451ab03 with an empty build
folder: synthesis to GDS, the ECO included, then the whole ``signoff run`` and the project's own
checks, with no database or file carried over from an earlier run. Its commit differs from
run27's (e1fe554) only in records and documents: the pin order and ``runs/signoff.csv``
written from run27's layout, ``signoff/pending`` emptied, the README and the run records. On the same build
``signoff run signoff/algenib_cls.toml --release`` and ``make handoff`` followed. It is the run
of release 1.0.

The run
-------

The run started at 00:14 and its ``signoff run`` ended at 03:54, 3 hours 40 minutes; the
project's own checks followed (below).

Stage times at 10 threads (``stage_times.txt``; run27's for comparison)::

    stage                   run28     run27
    1_synth                   137 s     144 s
    2_1 to 2_3 (floorplan,     17 s      20 s
      scan, power grid)
    3_place (with shift        633 s     651 s
      report, congestion)
    4_cts (tree, shift,      1,175 s     910 s
      check)
    5_0_grt_repair           1,779 s   1,669 s
    5_route                  3,017 s   2,569 s
    5_eco_1                  1,045 s     558 s
    5_eco_1_route            2,054 s   1,449 s
    5_eco_2                    426 s     583 s
    5_eco_2_route                1 s   1,521 s
    5_eco_vt                   860 s     316 s
    5_eco_report               501 s     286 s
    6_final, 6_gds              28 s      27 s
    flow total              11,673 s  10,703 s
    signoff run              about 26 min (03:28 to 03:54)

For its first hour the run shared the machine with a trial of ``make handoff`` on run27's
layout (one to three threads); later stages ran alone, and the stage times vary with the
machine's load, so they are not a measure of the flow's changes.

Repeatability
-------------

run28 repeats run27 exactly up to the global route: the repair on the global routes ended at
the same figures (func setup -4.8 ps at SS, TNS -20.1 ps, hold +15.0 ps at FF), and the routing
stage's fresh global route gave the same wire length (1,335,957 um) and the same slack (-21.3 ps
at SS, +5.1 ps of hold at FF). Detailed routing on 10 threads did not repeat: its first pass
left 27,618 markers (run27: 27,717) and the routed wire was 1,132,084 um (run27: 1,131,932 um).
From there on the runs differ:

==============================  ==================  ==================
Figure                          run27               run28
==============================  ==================  ==================
routed, before the ECO: func    -19.3 ps            -15.0 ps
setup at SS (TNS)               (-57.7 ps)          (-41.6 ps)
routed, before the ECO: hold    +8.1 ps             +7.8 ps
at FF
ECO round 1                     27 cells, 64 nets   21 cells, 56 nets
after round 1's routing         +3.2 ps, ten slew   -6.8 ps (one
                                pins over 320 ps    endpoint), hold met
ECO round 2                     ran (slew)          skipped
threshold swaps                 0                   2 (setup)
==============================  ==================  ==================

Round 1's repairs read +11.4 ps of setup at SS and +10.2 ps of hold at FF; the extraction after
its routing read -6.8 ps on one endpoint (TNS -6.8 ps), so round 2 was skipped
(``round 2 skipped on 5_eco_1.odb: setup over -15.0 ps and hold over 0.0 ps in every scene``)
and the threshold swaps took two buffers on that path to SLVT (``hold21291``,
``hold21292``), which brought setup at SS to +10.7 ps. Every routing ended with no marker.

Sign-off
--------

``signoff run`` at 451ab03 on run28's layout ended::

    SIGNOFF PASS algenib_cls: 29 passed; not applicable: lock, frozen, antenna, levels, faults

(``lock`` is not applicable in the clone because it has no locked limits beside it to compare;
the landing's CI compares them.)

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   +10.7 ps         +146.9 ps        +205.8 ps
func hold    +24.4 ps         +14.8 ps         +10.2 ps
shift setup  +4,630.9 ps      +4,735.7 ps      +4,789.4 ps
shift hold   +24.4 ps         +14.8 ps         +9.5 ps
===========  ===============  ===============  ===============

TNS is 0 in every mode and corner. The worst paths::

    setup func SS   u_update_engine.state[3] -> u_update_engine.list[377]            +10.7 ps
    hold  func FF   u_lookup_front.key_eng_row[4] -> u_key1.u_ram/addr_in[4]          +10.2 ps
    setup shift SS  scan_lockup_4_0/Q -> u_apb_bridge.prdata[10] (SI)                 +4,630.9 ps
    hold  shift FF  scan_en -> u_core_regs.counter[23] (SE)                           +9.5 ps

* routing: 0 router markers, 0 opens of 112,050 signal nets, 0 shorts, nothing above M7.
* drc: the deck's 258 rules pass in the sampled windows; the GDS matches the database.
* lvs: 0 opens of 112,053 nets, 0 shorts, every one of the 395 ports labelled.
* ir: VDD 1.87% (13.1 mV), VSS 1.59% (11.1 mV), VDDA 0.07% (0.47 mV at the sensor), limit 2%.
* clocks: 39.8 ps of slew at TT on the register pins (limit 60); port registers within 23.5 ps
  of the mean at SS (core_clk, limit 50).
* electrical: no pin over its slew or capacitance limit in either mode (worst 287.6 ps at SS,
  limit 320 ps; 19.6 fF, limit 23.0 fF).
* Die 375.3 x 188.73 um (70,830 um2, goal at most 71,000), 57.3% utilization final; 95,910
  synthesized cells, 109,460 placed, cell area 14,096 um2, 1.13 m of wire; 117.2 mW on the
  workload (90.4 mW of it the macros' figures).
* bench, coverage (98.68% lines, 98.03% branches), mutants (26 of 30, 19 of 20), gatesim,
  equiv, rtl, crossings, record (against run27's figures in ``runs/signoff.csv``), rebuilt
  (the pin order and the sensor's views): pass.

.. image:: run28_final.png
   :width: 600

.. image:: run28_congestion.png
   :width: 600

Against run26 and run27
-----------------------

===========================  ==================  ==================  ==================
Figure                       run26               run27               run28
===========================  ==================  ==================  ==================
how it was made              run24's stages,     one make signoff    one make signoff
                             ECO by hand         from a clean clone  from a clean clone
routed setup at SS before    -51.1 ps (run24)    -19.3 ps            -15.0 ps
the ECO
routed hold at FF before     -11.4 ps (run24)    +8.1 ps             +7.8 ps
the ECO
ECO rounds routed            2                   2                   1
func setup SS / TT / FF      +5.6 / +134.7 /     +10.9 / +151.8 /    +10.7 / +146.9 /
                             +184.3 ps           +216.3 ps           +205.8 ps
func hold SS / TT / FF       +18.7 / +14.7 /     +23.2 / +14.5 /     +24.4 / +14.8 /
                             +6.6 ps             +10.1 ps            +10.2 ps
own clock slew check, SS     65.6 ps, failed     56.9 ps, passes     56.9 ps, passes
IR VDD / VSS / VDDA          1.85 / 1.83 /       1.87 / 1.58 /       1.87 / 1.59 /
                             0.07%               0.07%               0.07%
cells placed                 109,001             109,464             109,460
verdict                      PASS (second run)   FAIL: rebuilt,      PASS
                                                 record
===========================  ==================  ==================  ==================

Own checks
----------

``make signoff`` ran the project's own checks after the sign-off run, in the same command,
which ended with status 0 at 04:05 (3 hours 52 minutes from the start):

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 13,448 flops, 2 lockup latches, 173 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 22.4% of 109,460 cells
floorplan and layout         passed: every item; sensor halo 0 cells within 4 um, 0 supply
                             and 0 signal shapes on M1 to M5 over the sensor
clock slew, per mode/corner  passes in both modes: worst 56.9 ps at SS, 50.9 ps at TT and
                             48.0 ps at FF, at u_far2's clock pin; no pin over 60 ps
===========================  ===========================================================

Release and hand-off
--------------------

On the same build, while the own checks ran, ``signoff run signoff/algenib_cls.toml --release
-j 8 --out build/signoff-release`` ran every check again with the release bars and ended, after
34 minutes 47 seconds::

    SIGNOFF PASS algenib_cls: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its figures equal the sign-off run's. ``make -j3 handoff`` then built the hand-off views into
``build/handoff`` in 15 minutes (``MANIFEST``: commit 451ab03, no uncommitted change) and read
them back::

    readback lef: algenib_cls 375.300 x 188.730 um, 392 signal pins placed as the pin order,
      supplies VDD VDDA VSS, M1-M9 obstructed
    readback flat SS/TT/FF: every loaded driver annotated; netlist, SPEF and SDC read
    readback gds: algenib_cls 375.300 x 188.730 um, 222 cells, empty: fakeram_256x128
      fakeram_256x64 thermal_droop_sensor
    readback SS: 586 port checks, largest difference +3.47 ps (n4_tvalid setup)
    readback TT: 586 port checks, largest difference +2.34 ps (desc_data[93] setup)
    readback FF: 586 port checks, largest difference +1.60 ps (desc_data[51] setup)
    readback: PASS

Not judged by the read-back: the models' output hold, which carries the late clock-to-out
(largest difference 184.1 ps at SS on ``desc_ready``), and the reset pins. ``make handoff-bad``
planted an arc 20 ps late in the SS model and the read-back failed on it as it must
(``FAIL readback: SS: desc_valid setup netlist 88.3 ps, model 70.1 ps (-18.2)``).

The sensor's figures that the requirements name, from this hand-off
(``timing/sensor_func_*.tsv``), the layout check and the sign-off's IR drop:

==============================  ==============  ==============  ==============
Item                            SS              TT              FF
==============================  ==============  ==============  ==============
droop path setup (to the rule   +154.7 ps       +365.7 ps       +483.8 ps
banks' address through every
lane's request gate)
droop path hold                 +111.2 ps       +97.0 ps        +90.3 ps
``enable`` setup / hold         +593.0 /        +702.3 /        +762.4 /
                                +168.9 ps       +123.2 ps       +95.3 ps
``temp_code``, ``temp_valid``   +514.0 /        +626.1 /        +685.7 /
setup / hold                    +178.3 ps       +122.2 ps       +93.5 ps
==============================  ==============  ==============  ==============

Keep-out: 0 cells within 4 um of the sensor, and 0 supply and 0 signal shapes on M1 to M5 over
it. VDDA drop: 0.07% (0.47 mV at the sensor), limit 2%.

``runs/signoff.csv`` was then written from run28's layout with ``signoff run
signoff/algenib_cls.toml --record --only size,placement,routing,slack,power --out
build/signoff-record``: cell area 14,095.5 um2, wire 1.129 m, setup +10.7 ps, hold +9.5 ps,
117.2 mW.
