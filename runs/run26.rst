run26: two routed ECO rounds and threshold swaps on the extraction; timing met
=============================================================================

run26 is the ECO stage of ``make signoff`` at commit 3ed6c60, run stage by stage with the
commands that ``flow/flow.mk`` gives (8 threads), in ``build/flow-dev/run26`` (``build/flow``
pointed at it), and then ``make signoff NUM_CORES=8``, which ran finish, GDS, the whole
``signoff run`` and the project's own checks. Round 1's detailed routing ran the earlier
``flow/eco_route.tcl`` (0687b18), whose routing call 3ed6c60 keeps; it needed no retry. The stages up to routing are run24's (commit 82a32ba), copied into the
folder with their dates, as for run25. ``flow/modes.tcl`` changed at 79fc78b: ``read_both_modes``
takes a list of corners whose default, SS and FF, is what the earlier stages read, and
``report_scenes`` reports the scenes that a session defined. The file was dated back so that
make did not redo the stages before the ECO, which read it unchanged in effect.

What run25 showed, and what changed
-----------------------------------

run25's one ECO round read func setup +10.1 ps at SS and hold +8.0 ps at FF after its repairs,
and the extraction after routing read -27.2 and -11.2 ps. Trials on run25's databases
(scratch folders, not committed) found:

* ``global_route -end_incremental`` removes the wires of every net that a change marked, a
  threshold swap too (``replace_cell`` of six cells R to SL: their 12 nets had wires before and
  none after, on run24's and on run25's routed databases). In a second round the wires were
  already gone during the repairs (111,374 nets with wires, 111,170 after the setup repair),
  which is why that trial reported no wire removed.
* The kit's L, R and SL cells have the same pins and outlines: their LEF views differ only in
  the implant layer (LVTN/RVTN and LVTP/RVTP shapes). A threshold swap needs no new wire.
* In run25's worst path, wire19627 had been swapped from R to SL and then legalized 1.2 um
  away, so its 33-load net was routed anew.
* ``repair_timing -sequence vt_swap`` outside the incremental global route stopped the tool
  (signal 11 in ``GlobalRouter::addDirtyNet`` from the swap's callback). A swap by
  ``dbInst swapMaster`` in a session with no resizer command worked; after such swaps some
  paths read nonsense (func setup -1,152.7 ps at SS) until the extraction was read again.

So (79fc78b, 3ed6c60):

* ``flow/eco.tcl`` reads both modes at SS, TT and FF (run25 missed shift hold at TT, which no
  repair read); its margins are 20 ps for setup and 10 ps for hold; a cell swapped only to
  another threshold keeps its place; clock buffers are moved at 55 ps in the first round and
  only over the 60 ps limit later; its last ``repair_design`` is caught, since it stopped the
  round-2 trial with RSZ-0074.
* ``flow/eco_vt.tcl`` (new) runs after the routed rounds. On the extraction of the routed
  database, with no estimate, each cell of a failing setup path that is not SL becomes SL and
  each cell of a failing hold path that is not R becomes R, from the path's start point to its
  endpoint (no clock tree cell). A swap stays only if the cell's output keeps 5 ps of slack on
  the other side, at most 30% of the cells are SL, and the extraction is read again after
  each side of a pass that swapped. On run25's database (SS and FF only) it read setup
  -27.2 to +6.8 ps and hold -11.2 to -3.4 (func) and -6.3 ps (shift).
* ``flow/eco_route.tcl`` runs each detailed routing attempt in a session of its own; after a
  DRT-1231 only the failing cell's signal nets lose their wires. The round-2 trial had retried
  in the same session with 21 nets' wires removed and ended with 127 markers spread over the
  die; the flop there had no changed cell within 4 um.
* ``flow/flow.mk`` runs two routed rounds, the threshold swaps and the report.

The rounds
----------

Round 1 (5_eco_1, 976 s) on run24's routed database moved the same nine lane clock buffers as
run25 and upsized seven, inserted 25 slew buffers, resized 275 cells (49 up, 226 threshold
swaps kept in place), swapped pins on 51, cloned 16 and inserted 19 hold buffers; 248 cells were
new or changed, 591 nets changed, and the global router rerouted 454. Its estimate after the
repairs and the extraction of its routed result (read at the start of round 2)::

    func_SS  final repairs     setup worst     20.0   hold worst     20.6
    func_FF  final repairs     setup worst    181.7   hold worst     10.1
    func_SS  routed, extracted  setup worst    -23.7 tns    -185.4  hold worst     12.3
    func_FF  routed, extracted  setup worst    169.8 tns       0.0  hold worst     -7.5
    shift_TT routed, extracted  setup worst   2680.8 tns       0.0  hold worst     -4.3

Detailed routing took 2,371 s and ended with no marker. The worst setup path ran through
clone20978 (BUFx8, a clone of round 1), whose stage read 152.9 ps at SS: the same kind of
clone far from its driver that run24's trial met (clone20964). The estimate missed by 44 ps.

Round 2 (5_eco_2, 904 s): no clock buffer moved (one pin over 60 ps, clkbuf_4_11_0 of lane 1,
whose driver is already the largest size and within 10 um of its loads' centre); 126 cells
resized (83 threshold swaps), pins swapped on 39, 7 clones, 13 hold buffers; the last
repair_design stopped with RSZ-0074 and was caught, as written. Its repairs read setup +4.9 ps
at SS (RSZ-0062, short of the margin) and hold +10.0 ps. Detailed routing took 2,488 s, with
no marker and no DRT-1231.

Threshold swaps (5_eco_vt, 770 s), on the extraction of round 2's routed database::

    func_SS  routed, extracted  setup worst     -6.4 tns     -21.2  hold worst     18.7
    func_FF  routed, extracted  setup worst    171.3 tns       0.0  hold worst      6.6
    shift_TT routed, extracted  setup worst   2680.8 tns       0.0  hold worst     14.6
    eco vt: 12 endpoints under target (setup), 25 swaps kept, 0 undone
    eco vt: 0 endpoints under target (hold), 0 swaps kept, 0 undone
    func_SS  pass 1 setup      setup worst      5.6 tns       0.0  hold worst     18.7
    eco vt: SL cells 22964 of 109001 (21.1%)

The report stage (5_eco_report) extracted the result again and read the same figures in all
six scenes; it listed two clock tree pins over 60 ps at SS, clkbuf_4_10_0 and clkbuf_4_11_0 of
lane 1 (65.6 and 63.8 ps), which the project's own clock slew check fails (below). A trial that
swapped their driver, clkbuf_2_2_0 of lane 1, from R to SL read the same slews to 0.1 ps: the
wire sets the slew there, and a buffer for the two far loads is the fix that remains.

Sign-off (make signoff, build/signoff)
--------------------------------------

``SIGNOFF FAIL algenib_cls (not signed off): 27 passed; failed: slack, record``. Both failures
were records of the past: ``slack`` failed only its four pending rows (``nothing fails under the
pending row ...: remove the row``), and ``record`` compared setup slack with run25's figure::

    fail setup_slack_ns: 0.005649, recorded as -0.027246 (within 0.02)

The rows were removed (``signoff/pending`` is empty) and ``runs/signoff.csv`` was written again
with ``signoff run --record --only size,placement,routing,slack,power``. The whole sign-off run
was then repeated on the same layout at commit ac84893 (``signoff run signoff/algenib_cls.toml
-j 8 --out build/signoff``, 34 minutes)::

    PASS  slack        48 of 48 items passed, 990 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS algenib_cls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (both runs read the same):

==========  =========  =========  =========  =========  =========  =========
mode        setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
==========  =========  =========  =========  =========  =========  =========
func        +5.6 ps    +134.7 ps  +184.3 ps  +18.7 ps   +14.7 ps   +6.6 ps
shift       +1832.4    +2680.0    +3172.2    +18.0 ps   +14.7 ps   +6.6 ps
==========  =========  =========  =========  =========  =========  =========

TNS is zero in every mode and corner. Worst setup path: u_rule_xbar.bank_second[3] into
g_lane[1].u_lane.far_pending; worst hold: g_lane[2].u_lane.far_sent_q into
u_update_engine.list[410]/SI. Clock slew at TT 36.47 ps on the register pins (0 of 13,469 over
60), port registers within 21.2 ps of the mean at SS (core_clk). Router markers 0; the DRC
deck passes in the 145 sampled windows of 722 (258 rules); LVS passes; ASAP7 has no antenna
rules. IR drop VDD 1.85%, VSS 1.83%, VDDA 0.07%. Die 375.4 x 189.0 um, 58.0% utilization,
95,926 synthesized cells and 109,001 placed, cell area 14,655 um2, wire 1.08 m, 117.1 mW on the
workload.

The project's own checks (make signoff): scan shift passes on 16 of 16 chains (13,447 flops, 2
lockup latches); four-state passes; SLVT 21.1% of at most 32%; the floorplan check passes; the
clock slew check: see the README.

The layout picture, ``runs/run26_final.png``, is byte-identical to run25's: the ECO moved no
flip-flop by a pixel.
