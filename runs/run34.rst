run34: make signoff from a clean checkout of release 1.1
==========================================================

run34 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 5aaebc3 with an empty build
folder, and nothing else: the flow from synthesis to GDS with the timing ECO rounds and the
clock ECO stage, the whole sign-off run (``signoff run signoff/algenib_cls.toml -j 12``, in a
clone next to the locked limits, so the lock was compared), then the project's own checks. No
stage stamp, database or file came from another run, and nothing was run by hand inside it.
5aaebc3 differs from release 1.1's commit 5e4c331 only in documents. The run started at
14:53 and ended at 19:15 (15,727 s, 4 hours 22 minutes).

Stage times
-----------

::

    1_synth                  171 s     5_route               2,764 s
    2_1 to 2_3                20 s     5_eco_1                 731 s
    3_place (with shift      394 s     5_eco_1_route         1,566 s
      report, congestion)              5_eco_2                 429 s (round 2's routing skipped)
    4_cts (tree, shift,    1,019 s     5_eco_vt                458 s
      check)                           5_eco_report            434 s
    5_0_grt_repair         1,550 s     5_eco_3                 499 s
                                       5_eco_3_route         1,837 s
                                       5_eco_clock_report      520 s
                                       6_final, 6_gds           41 s

The flow took 12,437 s (3 hours 27 minutes), against 13,596 s for run32's at 7 threads without
the clock ECO stage. The sign-off run took 40 minutes and the own checks 14 minutes. Beside it the
machine ran one-thread jobs (the database comparisons below and the picture), and during the
own checks the hand-off build on three threads.

Repeatability
-------------

run34 ran at 12 threads; run32, whose build folder run33 continued, ran at 7. The MD5 sums of
the two build folders' databases were compared:

* The synthesized netlist and the floorplan, scan and grid databases are the same files.
* The placed database differs in the mirroring of two neighbouring cells, an XOR2 and the scan
  flop ``u_lookup_front.p2_row[21]``, and so do the two databases of the tree stage after its
  repairs (``4_2_func.odb``, ``4_3_shift.odb``), written after ``optimize_mirroring``. The
  tree itself (``4_1_tree.odb``) and the stage's result (``4_cts.odb``) are the same files.
* From there every database is the same file: the repair on the global routes, detailed
  routing, both timing ECO rounds, the threshold swaps, the clock ECO stage and
  ``6_final.odb``. The GDS differs only in the dates of its library and structure records.

The clock ECO stage read the same pins over 55 ps (64.5, 62.4, 61.9 and 57.2 ps at SS in the
lane trees) and inserted the same three buffers. The sign-off run's extraction at SS, TT and FF
equals run33's but for the date line, and its figures equal run33's (report.json, every figure
but the bench's simulation time). So the layout that one ``make signoff`` of release 1.1 builds
is run33's. runs/run28.rst records two clean runs of one commit, at 10 threads, whose detailed
routing differed; here routing at 7 and 12 threads gave the same result.

Sign-off
--------

The sign-off run within ``make signoff`` ended::

    SIGNOFF PASS algenib_cls: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` compared 2 of 2 locked files, and ``record`` compared ``runs/signoff.csv`` (run33's
record), 20 of 20 figures, each equal to the recorded one.

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   +17.9 ps         +178.4 ps        +244.5 ps
func hold    +26.3 ps         +16.0 ps         +9.0 ps
shift setup  +4,614.5 ps      +4,724.7 ps      +4,782.5 ps
shift hold   +22.4 ps         +13.0 ps         +8.5 ps
===========  ===============  ===============  ===============

* clocks: 41.3 ps of slew at TT on the register clock pins; port registers within 20.2 ps of
  the mean at SS (core_clk, limit 50).
* ir: VDD 1.64%, VSS 1.56%, VDDA 0.07%.
* routing: 0 router markers, 0 opens of 120,939 signal nets, 0 shorts, nothing above M7.
* drc: the deck's 258 rules pass; lvs: 0 opens of 120,942 nets, 0 shorts, 395 ports labelled.
* rtl: passes; 14,782 of 15,368 registers' next states proved, the rest matched over 64 random
  runs of 20,000 cycles with 0 differences.
* mutants: 27 of 30 caught, 18 of 20 in control logic.
* 118,349 placed cells, 15,337 um2 of cells, 1.191 m of wire, 119.8 mW on the workload, die
  375.300 x 188.730 um (70,830 um2).

.. image:: run34_final.png
   :width: 600

The picture, from ``scripts/layout_picture.py`` on run34's final DEF, is the same file as
run33's.

Own checks
----------

``make -k own-checks``, the last step of ``make signoff``, with the flow's SPEF links pointing
at the sign-off run's extraction, passed every check, and ``make signoff`` ended with status 0.

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
clock slew, per mode/corner  passed: 56.4 ps at SS, 50.5 ps at TT, 47.5 ps at FF, at
                             ``u_far1.u_ram/clk`` in both modes (limit 60 ps), 0 pins over
scan shift simulation        PASS: 16 of 16 chains, 15,015 flops, 2 lockup latches, 219 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 19.3% (22,875 of 118,349 cells, at most 32%)
floorplan and layout         passed: every item; 0 cells within the sensor's 4 um halo, 0
                             supply and 0 signal shapes on M1 to M5 over it
lane rate at five lanes      passed: 14.98 idle and 15.07 while another session commits
rail feed                    passed: 10.80 um at worst (limit 20 um)
===========================  ===========================================================

Hand-off
--------

``make -j3 handoff NUM_CORES=3`` in the same clone, started once the sign-off run had ended,
built the views from run34's database and the sign-off run's extraction and read them back::

    readback gds: algenib_cls 375.300 x 188.730 um, 207 cells, empty: fakeram_256x128
      fakeram_256x64 thermal_droop_sensor
    readback SS: 586 port checks, largest difference +3.54 ps (desc_data[119] setup)
    readback TT: 586 port checks, largest difference +2.32 ps (desc_data[120] setup)
    readback FF: 586 port checks, largest difference +1.67 ps (desc_data[47] setup)
    readback: PASS

Of the 62 files that both hand-offs hold (logs aside), 55 are the same as run33's: the
abstract, both netlists, the pin order, the Liberty models, the SDC, the sensor's views and
every timing table. The other seven differ in dates only or in what follows from them: the GDS
and the three SPEF files (date records), the two stamps that hold those files' hashes, and the
``MANIFEST``. ``make handoff-bad`` was not run again; it failed on the planted view on run33.
