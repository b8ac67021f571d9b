run33: a clock ECO stage on run32's routed database
=====================================================

run32 met timing and passed the sign-off run, but the project's clock slew check read three
lane tree buffer inputs over the SDC's 60 ps clock-path limit at SS (runs/run32.rst). run33 is
run32's layout carried through the new clock ECO stage of commit d0bd6d8 (``5_eco_clock``), then
the finish stage, the sign-off run and the own checks.

Cause
-----

The three pins sit at the far end of long lane tree wires. Lane 1's ``clkbuf_1_0_0``, already a
BUFx16f after round 1's upsizing, drives ``clkbuf_2_1_0`` 112 um away, and lane 2's
``clkbuf_1_0_0`` drives two subtree buffers 79 um away on one side and two more on the other.
The wire's resistance sets the slew there, so a larger driver does not help. The timing ECO's
clock step acts in round 1, before that round's routing, and round 2 runs only where setup, hold
or OpenSTA's slew and capacitance check need it. That check does not count the SDC's clock-path
limit: run32's round 2 listed no violator, while on the same extraction the clock slew check
reads 64.5 ps at ``clkbuf_2_1_0_g_lane[1].lane_clk/A``. The pins therefore reached sign-off as
round 1's routing left them.

The stage
---------

``flow/eco_clock.tcl`` reads the timing ECO's result on a fresh extraction in both modes at SS,
TT and FF. Every clock network pin over 55 ps (the limit less 5 ps for the rerouting) that a
register tree buffer or clock gate drives is mended. A group of such pins more than 40 um from its driver gets a BUFx12 at the middle of the wire,
and a nearer one gets a larger driver. Hold is then repaired to 10 ps and setup to 5 ps on
placement estimates for the changed nets, with the clock wires estimated at M5's resistance,
and the changed nets are routed as round 3 of ``flow/eco_route.tcl``. In a trial on run32's
database with the platform's clock wire figure (51 ohm/um), the unchanged sibling of a mended
branch read 72.6 ps and func hold -9.8 ps at SS, from +29.2 ps on the extraction.

::

    eco clock: clkbuf_eco_0 (BUFx12_ASAP7_75t_R) on clknet_1_0_0_g_lane[1].lane_clk at 50% of
      the 112.4 um from clkbuf_1_0_0_g_lane[1].lane_clk to 1 pins
    eco clock: clkbuf_eco_1 (BUFx12_ASAP7_75t_R) on clknet_1_0_0_g_lane[2].lane_clk at 50% of
      the 78.7 um from clkbuf_1_0_0_g_lane[2].lane_clk to 2 pins
    eco clock: clkbuf_eco_2 (BUFx12_ASAP7_75t_R) on clknet_1_0_0_g_lane[2].lane_clk at 50% of
      the 92.9 um from clkbuf_1_0_0_g_lane[2].lane_clk to 1 pins
    eco clock: u_far1.u_ram/clk fed by clkbuf_sram_u_far1_u_ram (BUFx16f_ASAP7_75t_R), not a
      register tree buffer or clock gate; left

The two FAR macro clock pins that stay (56.4 and 55.6 ps) are under the limit. The new buffers
moved hold at FF from +10.4 to -4.1 ps on the estimates, and 42 hold buffers brought it back.

====================================  ==================  ==================  ===============
Figure (flow extraction)              func setup at SS    func hold at FF     clock pins over
                                                                              60 ps
====================================  ==================  ==================  ===============
run32's timing ECO result             +17.7 ps            +10.4 ps            3
clock mends, estimated                +17.7 ps            -4.1 ps
hold repair, estimated                +17.7 ps            +10.1 ps
after round 3's routing               +17.9 ps            +9.0 ps             0
====================================  ==================  ==================  ===============

The run
-------

run32's build folder was copied, and ``make finish NUM_CORES=7`` in a clone of d0bd6d8 ran the
new stage and the finish. The stage stamps are keyed on content, and before the run nine of
them were brought in line by hand: six (views to placement) read ``threads 2`` from the
interrupted own-check run in run32's folder, which had rewritten the netlist (byte for byte the
same) and the floorplan, scan and grid databases (not compared), but not the placed database or
anything after it, and three (clock tree, routing, timing ECO) held the hash of ``flow/settings.tcl``
before its comment-only change in 9f4afab. Make then took every stage up to the timing ECO as
current and ran only these::

    5_eco_3               639 s
    5_eco_3_route       2,907 s   (0 routing markers)
    5_eco_clock_report    457 s
    6_final, 6_gds         39 s

Round 3's detailed routing went from 257 markers after its first pass to none, at a peak of
27 GB. A ``make signoff`` from a clean checkout of d0bd6d8 runs the same stages from synthesis,
and its detailed routing need not repeat exactly (runs/run28.rst).

.. image:: run33_final.png
   :width: 600

Sign-off
--------

``signoff run signoff/algenib_cls.toml --record -j 10`` ran in a clone of d0bd6d8 whose build
folder was run33's, in 49 minutes, and wrote ``runs/signoff.csv``. It ended::

    SIGNOFF PASS algenib_cls: 29 passed; not applicable: frozen, antenna, levels, faults, record

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   +17.9 ps         +178.5 ps        +244.5 ps
func hold    +26.3 ps         +16.0 ps         +9.0 ps
shift setup  +4,614.5 ps      +4,724.7 ps      +4,782.5 ps
shift hold   +22.4 ps         +13.0 ps         +8.5 ps
===========  ===============  ===============  ===============

Against run32's sign-off, func setup at SS gained 0.1 ps, func hold at FF lost 1.5 ps and shift
hold at FF gained 0.4 ps.

* clocks: 41.3 ps of slew at TT on the register clock pins; port registers within 20.2 ps of
  the mean at SS (core_clk, limit 50).
* ir: VDD 1.64%, VSS 1.56%, VDDA 0.07%, as run32.
* routing: 0 router markers, 0 opens of 120,939 signal nets, 0 shorts, nothing above M7.
* drc: the deck's 258 rules pass; lvs: 0 opens of 120,942 nets, 0 shorts, 395 ports labelled.
* rtl: passes, 586 of 48,092 compare points on 20,000 random cycles.
* 118,349 placed cells (run32 118,304), 15,337 um2 of cells, 1.191 m of wire, 119.8 mW on the
  workload.

Release run
-----------

``signoff run signoff/algenib_cls.toml --release -j 10`` on the same layout at 95dae89 failed one
check, the register match with the RTL::

    fail registers: 188 of 15071 registers' next states differ from the RTL:
      u_core_regs.fifo_entry[106], ...
    note: no register of [[retimed]] reaches these, so they must be proved:
      u_core_regs.fifo_entry[118], u_core_regs.fifo_entry[148], ...

Two registers that synthesis replaces were missing from ``[[retimed]]``: ``parser_event[30]``,
which always equals bit 29 (the parser sends only the SDF filter and malformed kinds), and the
lookup front's ``p1_valid``, loaded like ``descriptor_pulse``. Bit 28 of each event FIFO entry
comes from the first, and the run without the release bars had passed on its random cycles. The
run was stopped after that check, and 5e4c331 adds both. ``signoff run --release -j 12`` at
5e4c331 then ended, in 64 minutes::

    SIGNOFF PASS algenib_cls: 30 passed; not applicable: frozen, antenna, levels, faults

with ``record`` comparing ``runs/signoff.csv`` (20 of 20 items) and every figure as above. This
is release 1.1. run33's stages were not all built by one ``make signoff`` from a clean
checkout; run34 (runs/run34.rst) is that run, and it built the same final database.

Own checks
----------

``make -k own-checks NUM_CORES=7`` in the same clone, with the flow's SPEF links pointing at the
sign-off run's extraction, passed every check. The clock slew row, the last one, has left
``signoff/pending``.

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
clock slew, per mode/corner  passed: 56.4 ps at SS, 50.5 ps at TT, 47.5 ps at FF, at
                             ``u_far1.u_ram/clk`` in both modes (limit 60 ps); run32 read
                             64.5 ps at SS
scan shift simulation        PASS: 16 of 16 chains, 15,015 flops, 2 lockup latches, 293 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 19.3% of 118,349 cells
floorplan and layout         passed: every item; sensor halo 0 cells within 4 um, 0 supply
                             and 0 signal shapes over it
lane rate at five lanes      passed: 14.98 idle and 15.07 while another session commits
rail feed                    passed: 10.80 um at worst (limit 20 um)
===========================  ===========================================================

Hand-off
--------

``make -j3 handoff NUM_CORES=3`` in the same clone, beside the sign-off run, built the views and
read them back::

    readback gds: algenib_cls 375.300 x 188.730 um, 207 cells, empty: fakeram_256x128
      fakeram_256x64 thermal_droop_sensor
    readback SS: 586 port checks, largest difference +3.54 ps (desc_data[119] setup)
    readback TT: 586 port checks, largest difference +2.32 ps (desc_data[120] setup)
    readback FF: 586 port checks, largest difference +1.67 ps (desc_data[47] setup)
    readback: PASS

The sensor interface figures (``timing/sensor_func_*.tsv``) equal run32's. ``make handoff-bad``
then planted a ``desc_valid`` setup arc 20 ps late in the SS model, and the read-back failed on
it, as it must (``handoff-bad: the read-back failed on the planted view, as it must``).
