run25: a timing ECO on the routed database, and the whole sign-off run
=======================================================================

run25 is ``make signoff`` at commit 0687b18 in ``build/flow-dev/run25`` (``build/flow`` pointed
at it). The stages up to routing are run24's (commit 82a32ba), copied into the folder with their
dates: the flow files that they read have changed since only in comments (``flow/modes.tcl``,
65cbe38), so make restarted at the ECO stage, which changed. Two earlier attempts at 403600c and
6575015 stopped inside the ECO stage (below).

What changed, and why
---------------------

run24's sign-off read func setup -51.1 ps at SS, hold -11.4 ps at FF in both modes, six slew
misses at SS and, in the project's own check, clock slew up to 90.7 ps at SS on lane subtree
buffer inputs. The repair on the global routes had met setup and hold there; the routing
stage's own global route and detailed routing moved every net. So the repairs now also run
on the routed database, on the parasitics that sign-off reads:

* ``flow/extract.tcl`` extracts a routed database as the sign-off does (OpenRCX with the kit's
  pattern rules and the cut resistances that the sign-off configuration gives), in a session of
  its own. Read into each of the four scenes with ``read_spef -corner``, it gave run24's routed
  design the sign-off's own figures::

      func_SS  routed, extracted  setup worst    -51.1 tns   -1471.6  hold worst     20.3
      func_FF  routed, extracted  setup worst    124.6 tns       0.0  hold worst    -11.4
      shift_FF routed, extracted  setup worst   3148.5 tns       0.0  hold worst    -11.4

  (sign-off: -51.1, -11.4 and -11.5 ps). run24's ECO stage had extracted in the session with
  the four scenes loaded and read +88.6 ps; that reading is no longer used.
* ``flow/eco.tcl`` repairs slew, setup (10 ps margin) and hold (8 ps margin) in both modes on
  that extraction, moves clock tree buffers whose loads are over the clock-path limit, gives
  new and changed cells a site of room on each side and legalizes only them, removes the wires
  of every changed net and routes those nets globally by incremental routing.
  ``flow/eco_route.tcl`` routes them in detail and ``flow/eco_report.tcl`` extracts the result
  again and reports its timing (``build/flow/5_eco_timing.txt``).

The trial
---------

The first version (without the clock moves) ran in a scratch folder on run24's routed
database. The resizer judged the changed nets without wire (EST-0027, no estimate named) and
read +10.1 ps of func setup at SS and +8.0 ps of hold at FF after its repairs: 182 cells
changed, 462 nets lost their wires, the incremental global route rerouted 249 nets, and
detailed routing ended with no marker after 40 minutes (26 GB). The new extraction read::

    func_SS  after ECO round 1  setup worst    -24.0 tns    -169.0  hold worst     16.1
    func_FF  after ECO round 1  setup worst    172.6 tns       0.0  hold worst     -1.2

The worst path ran through a clone (clone20964, BUFx8) 35 um from its driver, a wire that the
resizer had not counted. With ``est::set_parasitics_src placement`` the extracted nets kept
their parasitics (-24.0 ps read again) and changed nets get placement estimates; that version
was committed (403600c).

Attempts
--------

* 403600c: the setup repair stopped in its first pass with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position``:
  with a placement source, buffer removal builds its tree from the routed wires. (In a scratch
  session without ``global_route -start_incremental`` the same move crashed the tool with
  signal 11 in ``GlobalRouter::getPinGridPositions``.) 6575015 leaves buffer removal and
  rebuffering out of the ECO's setup repair; sizing, threshold swaps, pin swaps and cloning
  remain.
* 6575015 (two rounds planned): round 1 repaired and moved the clock buffers after the
  repairs; detailed routing stopped 28 minutes in, at its second repair pass, with
  ``[ERROR DRT-1231] Pin g_lane\[0\].u_lane.far_slot_q\[3\]$_DFFE_PP_/SE does not have access
  point``, an unchanged flop whose neighbour in the row, hold20653, was a new hold buffer.
  0687b18 gives new and changed cells a site of room on each side while they are legalized,
  reruns the router at most twice after a DRT-1231 with the wires of the cell's row
  neighbours removed, and moves the clock buffers before the timing repairs so that one round
  serves: this session had time for one more detailed route.

The ECO stage of run25
----------------------

The clock moves (9 tree buffers moved, 7 upsized)::

    eco clock: clkbuf_2_0_0_g_lane[0].lane_clk moved 49.0 um to its 6 loads' centre (clkbuf_split_33/A)
    eco clock: clkbuf_2_1_0_g_lane[1].lane_clk moved 55.9 um to its 6 loads' centre (clkbuf_split_27/A)
    eco clock: clkbuf_2_0_0_g_lane[2].lane_clk moved 53.8 um to its 5 loads' centre (clkbuf_split_18/A)
    eco clock: clkbuf_6_37__f_clk_regs moved 33.5 um to its 10 loads' centre (clkbuf_leaf_639_clk_regs/A)
    eco clock: u_far2.u_ram/clk over the limit, driven by clkbuf_sram_u_far2_u_ram, which is not a register tree buffer; left

and the repairs (``build/flow/5_eco_1_scenes.txt``)::

    func_SS  routed, extracted  setup worst    -51.1 tns   -1471.6  hold worst     20.3
    func_SS  clock moves       setup worst    -53.0 tns   -1490.1  hold worst     19.9
    func_SS  repair_design     setup worst    -48.0 tns   -1464.4  hold worst     17.0
    func_SS  setup             setup worst     10.1 tns       0.0  hold worst     17.0
    func_FF  hold              setup worst    174.7 tns       0.0  hold worst      8.0
    shift_FF hold              setup worst   3147.2 tns       0.0  hold worst      8.0

repair_design found 19 slew and 2 capacitance misses (25 buffers); the setup repair resized 87
cells (66 of them threshold swaps), swapped pins on 33 and cloned 9; the hold repair added 95
buffers. 230 cells were new or changed, 534 nets lost their wires, and the incremental global
route rerouted 365 of them. Detailed routing took 30 minutes and ended without a marker and
without a DRT-1231::

    Completing 100% with 2868 violations.     (first pass)
    Completing 100% with 0 violations.
    eco round 1: 0 routing markers

The extraction of the result (``build/flow/5_eco_timing.txt``)::

    func_SS  after ECO round 1  setup worst    -27.2 tns    -266.2  hold worst     11.8
    func_FF  after ECO round 1  setup worst    157.1 tns       0.0  hold worst    -11.2
    shift_SS after ECO round 1  setup worst   1834.7 tns       0.0  hold worst      3.6
    shift_FF after ECO round 1  setup worst   3172.0 tns       0.0  hold worst    -11.2
    clock pins over 60 ps at SS: 0

The clock moves did what they were for (no clock pin over 60 ps at SS, against 30 before), and
setup improved from -51.1 to -27.2 ps, but the repairs' own reading was again too kind, by
37 ps of setup and 19 ps of hold. The worst setup path (u_rule_xbar.engine_bank_second[0] to
engine_rdata_q[9]) crosses the block from x = 326 um to x = 186 um through cells that the ECO
did not move; the worst hold path (g_lane[1].u_lane.rule_index_q[1] to
u_rule_xbar.bank_first[4], -11.2 ps) starts under a lane clock whose subtree buffer moved, so
its launch came earlier than the placement estimate of the moved clock nets gave. A cause
that fits both, not yet checked: a net that a repair touches (a resized cell's nets too) is
estimated afresh from placement, without the routed detours that its extraction had, so
every repaired path reads better in the session than after routing.

.. image:: run25_final.png
   :width: 600

The final layout with flip-flops coloured by unit. The ECO moved no flip-flop, so the picture
is the same, byte for byte, as run24's. The routing stage's global route, and so its congestion
map, is run24's (runs/run24_congestion.png).

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` (about 30 minutes) and ended::

    SIGNOFF FAIL algenib_cls (not signed off): 26 passed; failed: electrical, record; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

electrical failed only on its pending row for signal slew, which had nothing left to fail
(``nothing fails under the pending row algenib_cls:electrical:slew/*: remove the row``): the
ECO's repair_design took the six slew misses. record failed on setup slack alone
(``setup_slack_ns: -0.027246, recorded as -0.063362 (within 0.02)``): ``runs/signoff.csv`` held
run23's figures. It was renewed afterwards with ``signoff run --record`` on the size,
placement, routing, slack and power groups of run25's layout. slack is open: every miss stands
in ``signoff/pending``.

===========  ===============  ===============  ===============
Slack        SS               TT               FF
===========  ===============  ===============  ===============
func setup   -27.2 ps         +118.1 ps        +173.1 ps
             (29, -0.22 ns)
func hold    +11.8 ps         +0.0 ps          -11.2 ps (38)
shift setup  +1,832.4 ps      +2,680.0 ps      +3,172.5 ps
shift hold   +4.9 ps          -3.1 ps (3)      -11.2 ps (48)
===========  ===============  ===============  ===============

Failing endpoints in brackets; func hold at TT is +0.035 ps. The sign-off's figures equal the
ECO stage's own extraction to the tenth of a picosecond. The worst paths::

    setup func SS  u_rule_xbar.engine_bank_second[0] -> u_rule_xbar.engine_rdata_q[9]   -27.2 ps
    hold  func FF  g_lane[1].u_lane.rule_index_q[1]  -> u_rule_xbar.bank_first[4]        -11.2 ps
    hold  shift TT desc_data[90]                     -> u_lookup_front.entry_descriptor[90]  -3.1 ps

Other checks:

* clocks: passes; clock slew at TT 36.5 ps on the register pins (run24: 56.9 ps), port registers
  within 21.0 ps of the mean arrival at SS.
* ir: VDD 1.85% (12.9 mV), VSS 1.83%, VDDA 0.07%, all within 2%.
* drc: no marker outside the 20 rules that stock blocks break too, in 145 of 722 windows; 0
  router markers. Antenna: not applicable (the kit has no antenna rules). lvs passes.
* rtl: passes; 573 of 43,385 compare points rest on 20,000 random cycles (run24: 572).
* routing, placement, grid, macros, crossings, equiv, gatesim (20 of 20), bench (15 of 15),
  coverage (98.62% lines, 97.88% branches), mutants (26 of 30, 19 of 20): pass.
* power: 117.1 mW on the workload, 90.4 mW of it the macros' figures, 9.4 mW clock.
* Die 375.4 x 189.0 um, core 373.2 x 186.8 um, 53.93% at the floorplan, 58.0% final; 95,926
  synthesized cells, 108,821 placed; cell area 14,638.7 um2; 1.08 m of wire.

The project's own checks on the final database and netlist (``make own-checks``, run by
``make signoff``):

===========================  ===========================================================
Check                        Result
===========================  ===========================================================
scan shift simulation        PASS: 16 of 16 chains, 13,447 flops, 2 lockup latches, 169 s
four-state after reset       passed: 0 unknown of 1,600 samples, ports ready at cycle 260
SLVT share                   passed: 20.9% of 108,821 cells
floorplan and layout         passed: every item
clock slew, per mode/corner  each of the six runs passed: worst 58.0 ps SS, 53.1 ps TT,
                             51.9 ps FF at clkbuf_2_1_0_g_lane[1].lane_clk/A, no pin over
                             60 ps (run24: 90.7, 85.0, 83.9 ps); the target's summary step
                             failed (below)
===========================  ===========================================================

The clock slew target's last step, which prints the six runs' lines, read files named
``func-SS.txt`` where the runs write ``func_SS.txt``, and failed with ``cat: ... No such file or
directory``; in run24 the runs themselves had failed first. The step now reads the runs' own
names, and ``make clock-slew`` on run25's database then printed the six lines above and exited
0. ``make clock-slew-bad`` (the placed database, placement estimates) still fails as it should.
The worst pin is the input of a subtree buffer that the ECO moved, whose parent's wire grew.

After the run
-------------

A second round with the committed scripts (ECO_ROUND=2 on run25's ``5_eco_1.odb``, in a scratch
folder) moved two more lane clock buffers and upsized two, resized 68 cells, cloned 2 and added
115 hold buffers, and then stopped in its last repair_design::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer11903/Y' and net
    'net11903' at grid (182685, 95475): found route to 1 pins, expected 2

The net had just been changed by the hold repair, and the incremental global route had not yet
routed it. The first round's last repair_design had found nothing to repair, so it built no tree.

The same round with that repair_design caught (a scratch copy of ``flow/eco.tcl``, not
committed) legalized 187 cells but reported ``eco: 432 nets changed, 0 wires removed``, where the
first round had removed 405 wires of 534 changed nets; why no changed net had a wire left there
is not understood. Its detailed routing stopped after its second pass with
``[ERROR DRT-1231] Pin u_pdr5.rdata\[94\]$_DFFE_PP_/SE does not have access point``, a scan
enable pin again, despite the room beside changed cells; the stage's retry read the pin from its
log, removed the wires of 21 nets around that flop and started the router again. That second
detailed route stopped at its last iteration with 127 markers, unchanged over its last 50 or so
iterations (``eco round 2: 127 routing markers``). Its extraction read::

    func_SS  after ECO round 2  setup worst    -14.0 tns     -87.6  hold worst     12.2
    func_FF  after ECO round 2  setup worst    168.7 tns       0.0  hold worst     -7.9
    shift_FF after ECO round 2  setup worst   3177.1 tns       0.0  hold worst     -7.9
    clock pins over 60 ps at SS: 0

so a second round roughly halves the misses again, but this one is not a clean layout; the
markers were not read, and changed nets that kept their old wires are one possible cause.
