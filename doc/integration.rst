=======================
Algenib-CLS integration
=======================

Chip integration takes ``algenib_cls`` as a hard block: a rectangle of 380.916 x 191.700 um in
ASAP7 with its pins on the north and west edges, its own power grid up to M9, 20 SRAM macros and
the thermal and droop sensor inside, and three supply nets, VDD, VSS and VDDA. It runs a core
clock of 1.0 GHz from the ``core_clk`` pin and APB at 100 MHz on ``pclk``, with ``scan_clk`` for
scan shift. It is built with three classification lanes (LANES is 3, of the 3 to 5 that the
specification offers). What the block does at its ports and registers is specified in
Algenib-CLS interface. This note gives what the chip needs around it. Figures come from run30,
the layout of the repaired RTL (runs/run30.rst), unless a line says otherwise.

run30 has not passed sign-off. Its VDD drop is over the block's 2% (see Supplies), and its die
area of 73,022 um2 is over the limit of 71,000 um2. The project's clock slew check fails too, with
five clock pins (the lane clock gates and ``u_far0``) over 60 ps at SS, 81.7 ps at worst, and one
at TT.

Hand-off views
==============

``make handoff`` builds the views from the final database of ``make signoff`` (``FLOW_BUILD``,
by default ``build/flow``) into ``build/handoff`` (``HANDOFF_DIR``), writes a ``MANIFEST`` there
with each file, the command that made it, its checksum and the commit, and then reads every view
back. run30's hand-off was built with ``make -j3 handoff`` in the run's own clone, after its
``make signoff``, in 17 minutes; the read-back passed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``algenib_cls.gds``
     - Final layout with the kit's standard cells merged. The SRAM macros and the sensor have
       no layout of their own, so their cells are empty.
   * - ``algenib_cls.lef``
     - Abstract: outline, every signal pin on its edge and layer, VDD, VSS and VDDA on M9, and
       obstructions over the whole outline on M1 to M9.
   * - ``algenib_cls.v``, ``algenib_cls_pwr.v``
     - Final netlist without and with supply pins (fill left out, taps kept).
   * - ``algenib_cls_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models in the functional mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C).
   * - ``spef/algenib_cls_*.spef``
     - Parasitics of the final layout, the sign-off's own extraction. One extraction serves
       every corner, as at sign-off.
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - Constraints of the two modes as the sign-off reads them.
   * - ``sdc/algenib_cls_latency_*.sdc``
     - Mean clock insertion delay of each tree at one corner, as ``set_clock_latency``.
   * - ``timing/``
     - Clock latencies, each port's slack on the final database, the sensor's interface slacks.
   * - ``sensor/``
     - The sensor's abstract, Liberty at the three corners, its behavioural model and stub.
   * - ``algenib_cls_pin_order.csv``
     - Pin order, also kept in ``views/``.

``make handoff-bad`` runs the read-back on a copy of the hand-off whose SS model has one arc
20 ps late, and passes only if the read-back fails there. ``make pin-order`` writes
``views/algenib_cls_pin_order.csv`` from the flow's final database.

Outline and pins
================

The die is 380.916 x 191.700 um with its origin at the lower left corner. The 392 signal pins sit
on two edges, spread evenly along each group's stretch in name order and alternating between two
layers. A north-edge pin is 24 nm (M5) or 32 nm (M7) wide and 384 nm deep, a west-edge pin
384 nm deep and 24 nm (M4) or 32 nm (M6) high. The table gives each group from the west end of
the north edge and from the south end of the west edge. ``views/algenib_cls_pin_order.csv``
(written by ``scripts/pin_order.tcl``) gives every pin with its direction, bus width, edge, layer,
order along the edge and position in um.

.. list-table::
   :header-rows: 1
   :widths: 10 24 14 18 14 20

   * - Edge
     - Pins
     - Order
     - Position (um)
     - Layers
     - Direction
   * - north
     - ``n4_tdata[63:0]``
     - 1 to 64
     - 7.980 to 82.256
     - M5, M7
     - in
   * - north
     - ``n4_tkeep[7:0]``, ``n4_tlast``, ``n4_tvalid``
     - 65 to 74
     - 83.436 to 94.032
     - M5, M7
     - in
   * - north
     - ``n4_tready``
     - 75
     - 95.244
     - M5
     - out
   * - north
     - ``desc_data[127:0]``, ``desc_valid``
     - 76 to 204
     - 99.228 to 229.788
     - M5, M7
     - in
   * - north
     - ``desc_ready``
     - 205
     - 230.800
     - M7
     - out
   * - north
     - ``core_clk``
     - 206
     - 233.808
     - M7
     - in
   * - north
     - ``res_data[63:0]``, ``res_valid``
     - 207 to 271
     - 327.756 to 376.140
     - M5, M7
     - out
   * - north
     - ``res_ready``
     - 272
     - 376.912
     - M7
     - in
   * - west
     - ``scan_out[15:0]``
     - 1 to 16
     - 89.104 to 107.148
     - M4, M6
     - out
   * - west
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``, ``scan_clk``
     - 17 to 35
     - 108.368 to 130.064
     - M4, M6
     - in
   * - west
     - ``core_rst_n``
     - 36
     - 131.244
     - M4
     - in
   * - west
     - ``irq``, ``pslverr``, ``pready``, ``prdata[31:0]``
     - 37 to 71
     - 135.248 to 156.752
     - M4, M6
     - out
   * - west
     - ``pwdata[31:0]``, ``paddr[11:0]``, ``pwrite``, ``penable``, ``psel``, ``presetn``,
       ``pclk``
     - 72 to 120
     - 157.356 to 187.692
     - M4, M6
     - in

The block uses every layer from M1 to M9, so the abstract obstructs the whole outline on each of
them and the chip can route over the block only above M9. ``write_abstract_lef`` draws each
obstruction over the box of that layer's shapes, which left a strip of 1.08 um along the east
edge and 0.053 um along the south edge open, so ``scripts/handoff_views.tcl`` widens every one
to the outline.

Supplies
========

VDD and VSS come from bumps on a 25 um checkerboard over the block, so each net's bumps are 50 um
apart in both directions (60 VDD and 59 VSS bumps, counting every site whose centre lies on the
die). In the abstract each net is 15 M9 straps, 1.6 um wide, 25 um apart and running from 1.071
to 190.629 um, with VSS centred at x = 7.08 + 25k um and VDD at x = 9.48 + 25k um (k = 0 to 14). The
sign-off feeds each net at up to three points on the M9 strap under each bump, as listed in the
configuration's power table. VDDA has a bump of its own over the sensor. Its block pin is an M9
strap of 1.6 x 20 um at x = 279.152 to 280.752 um, y = 106.944 to 126.944 um, which M8 pads join
to the sensor's VDDA stripe. The sensor draws 0.4 mA from VDDA at 0.7 V.

The requirements allow a static drop of 3% on VDD and VSS and 2% on VDDA. The drops of the chip's
grid and of the block add, so the chip has what the block leaves. The sign-off holds every net to
one figure, so the block was designed for 2% on every net. run30 misses that figure on VDD, so
its sign-off fails the IR check there, although the drop is still within the 3% requirement.
run30's drop on the sustained workload (119.8 mW at TT), from the bump feed points (for VDDA from
its block pin) to the cells, and what remains for the chip:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Net
     - Requirement
     - Block, run30
     - Share taken
     - Left for the chip
   * - VDD
     - 3% (21 mV)
     - 2.67% (18.7 mV)
     - 89%
     - 0.33% (2.3 mV)
   * - VSS
     - 3% (21 mV)
     - 1.97% (13.8 mV)
     - 66%
     - 1.03% (7.2 mV)
   * - VDDA
     - 2% (14 mV)
     - 0.07% (0.5 mV)
     - 3%
     - 1.93% (13.5 mV)

The block's figure takes each macro at the specification's power (1.8 mW per active 256x128 and
1.2 mW per 256x64 macro) rather than a memory compiler's, and the bumps as ideal sources.

Clocks
======

``core_clk`` (1 ns), ``pclk`` (10 ns) and ``scan_clk`` (10 ns) are asynchronous to each other.
``core_clk`` enters at its north-edge pin and ``pclk`` and ``scan_clk`` at the west edge. A clock
mux at the root of each tree selects ``scan_clk`` while ``test_mode`` is 1. The APB tree is
delayed at its root to the core tree's latency. The mean insertion delay from each clock pin to
its registers, measured by ``scripts/handoff_model.tcl`` on run30's final database with the
sign-off's SPEF and the mode's SDC (least and most in brackets):

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - func
     - 447.8 (429.0 to 491.6)
     - 326.5 (312.7 to 352.5)
     - 255.6 (244.2 to 272.9)
   * - ``pclk``
     - func
     - 500.4 (495.6 to 598.3)
     - 350.0 (346.6 to 393.0)
     - 264.3 (260.8 to 283.4)
   * - ``scan_clk``
     - shift
     - 802.0 (730.7 to 867.0)
     - 569.4 (506.8 to 598.6)
     - 435.6 (378.9 to 453.2)

The Liberty models contain these latencies. A chip that times the block at its pins with the
port budgets below instead should launch and capture at the block's pins as if the clock arrived
at the mean latency, which ``sdc/algenib_cls_latency_CORNER.sdc`` sets with ``set_clock_latency``.

Resets
======

``core_rst_n`` and ``presetn`` are asynchronous and active low, and each must be asserted for at
least 40 ns (four pclk periods), alone or together. Each passes through a reset synchronizer in
its own domain and in the other. After a core reset the block initializes its tables for about
260 core cycles, during which ``n4_tready`` and ``desc_ready`` are 0 and APB accesses to core
registers end with PSLVERR. The constraints bound each reset pin to its synchronizers to one core
period without a removal check, so the models carry no figure for the resets that the read-back
judges. In test mode the synchronizers pass the reset pins straight through.

Port budgets
============

Every port is registered at the pin, except that ``n4_tready`` and ``desc_ready`` are ANDed with
the core reset, so that they fall as soon as it asserts. Their output paths start at the core
reset's synchronizer rather than at a register beside the pin. The external delay of an
interface is the budget outside the block in both directions, counted from the mean clock arrival
at the block's registers, and the hold budget is 0. The worst slack of each group in the
functional mode, on run30's final database with the sign-off's SPEF, is below
(``timing/flat_func_*.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 13 13 13 13

   * - Ports
     - Clock
     - Budget
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - N4 inputs
     - core_clk
     - 500 ps
     - +59.8 ps
     - +63.0 ps
     - +233.3 ps
     - +27.4 ps
   * - ``n4_tready``
     - core_clk
     - 500 ps
     - +116.9 ps
     - +144.7 ps
     - +262.3 ps
     - +67.6 ps
   * - Descriptor inputs
     - core_clk
     - 400 ps
     - +36.7 ps
     - +54.0 ps
     - +282.1 ps
     - +25.8 ps
   * - ``desc_ready``
     - core_clk
     - 400 ps
     - +103.7 ps
     - +201.4 ps
     - +293.2 ps
     - +103.9 ps
   * - ``res_data``, ``res_valid``
     - core_clk
     - 450 ps
     - +271.6 ps
     - +117.2 ps
     - +402.6 ps
     - +55.5 ps
   * - ``res_ready``
     - core_clk
     - 450 ps
     - +72.8 ps
     - +79.5 ps
     - +285.8 ps
     - +32.2 ps
   * - APB inputs
     - pclk
     - 4 ns
     - +5,402.3 ps
     - +42.5 ps
     - +5,678.9 ps
     - +11.7 ps
   * - APB outputs, ``irq``
     - pclk
     - 4 ns
     - +5,682.3 ps
     - +197.4 ps
     - +5,834.1 ps
     - +92.9 ps
   * - ``scan_in``, ``scan_en``
     - core_clk
     - 400 ps
     - +246.1 ps
     - +96.8 ps
     - +413.2 ps
     - +33.7 ps
   * - ``scan_out``
     - core_clk
     - 400 ps
     - +343.3 ps
     - +126.0 ps
     - +459.8 ps
     - +58.0 ps

The functional SDC holds ``scan_en`` at 0 by case analysis, so only ``scan_in`` is timed in that
row. In the shift mode every port has 4 ns against ``scan_clk``.

Timing models
=============

Each model is written by OpenSTA's ``write_timing_model`` on the final database at one corner,
with the sign-off's SPEF, ``sdc/func.sdc`` and propagated clocks. The SDC's driving cells are
held back while the model is made, so that the arcs start at the block's pins and the chip's own
drivers come on top of them (the tool would count a clock pin's driving cell into every arc).
The model has the setup and hold constraint of every input against its clock, the clock-to-out
of every output as a table over the load, the pin capacitances, and the clock pins' insertion
delays (without derates).

``write_timing_model`` times without the SDC's derates (5% on cells and nets, 10% on the SRAMs),
so ``scripts/handoff_derate.py`` moves each arc onto the derated figure of the same port taken in
the same session: both constraint tables of an input by the same amount, and both delay tables
of an output so that the larger equals the figure at the SDC's 10 fF load. The models therefore
carry the block's own derates, and the chip must not derate the instance again
(``set_timing_derate -cell_delay 1.0`` on the cell ``algenib_cls``).

The model has one clock-to-out per output, the late one, and the chip's hold check at an output
uses it too. That is optimistic by the difference between the late and the early path, which on
run30 reaches 313.1 ps at SS and 190.4 ps at FF (``desc_ready``), so hold at the block's outputs
must be taken from the port figures above or from the netlist with the SPEF. The resets carry
the arcs that ``write_timing_model`` found, which no figure of the sign-off stands behind.

The read-back (``scripts/handoff_readback.tcl``, ``scripts/handoff_compare.py``) loads the
abstract with the kit's technology LEF, every Liberty view, and the netlist with each corner's
SPEF and ``sdc/func.sdc`` in OpenSTA. It then times each model in a top with one instance and the
same SDC, and compares each input's setup and hold constraint and each output's clock-to-out
with the netlist's own figures, in 586 checks at each corner. On run30 the largest difference was
3.65 ps at SS, 2.45 ps at TT and 1.55 ps at FF, against a limit of 5 ps.

Test mode and scan
==================

In the functional mode ``test_mode`` and ``scan_en`` must be 0. With ``test_mode`` at 1 both
trees run on ``scan_clk``, the reset pins act directly, the sensor's outputs are held at 0 and
``scan_en`` selects shift (1) or capture (0). Every flip-flop outside the synchronizers is a scan
flop, and every clock gate is enabled by ``scan_en``. There are 16 chains, ``scan_in[i]`` to
``scan_out[i]``, with 15,015 flops in all:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Flops each
     - Lockup latches
     - ``scan_out`` against ``scan_in``
   * - 0 to 3, 5, 6
     - 939
     - none
     - inverted
   * - 4
     - 939
     - 2 (``scan_lockup_4_0`` on core_clk, ``scan_lockup_4_1`` on pclk)
     - inverted
   * - 7 to 15
     - 938
     - none
     - not inverted

Chain 4 holds the flops of the APB tree between its two lockup latches. ASAP7's scan flop has
only an inverted output, so a chain of odd length inverts. The chains are listed flop by flop in
the flow's ``scan_chains.txt``. ``make scan-sim`` shifts a pattern through every chain of the
final netlist, and passed on run30. No timing model of the shift mode is handed over. The shift
mode is timed with the netlist, the SPEF and ``sdc/shift.sdc``, in which every port has 4 ns
against ``scan_clk``.

Sensor
======

``u_sensor`` is the chip team's ``thermal_droop_sensor``, 20 x 20 um, placed at (269.952,
106.944) um in orientation N among the lanes, with a 4 um placement halo in which the rows are
cut. Its abstract blocks M1 to M5 over it, its signal pins (``clk``, ``enable``, ``droop_warn``,
``temp_code[9:0]``, ``temp_valid``) lie on M6 at its west edge, and VDD, VSS and VDDA are M7
stripes. None of its pins reaches a block port, and only VDDA needs the chip. The hand-off's
``sensor/`` folder holds the views that ``views/sensor_views.tcl`` writes from the chip team's
figures (``thermal_droop_sensor.lef`` and the Liberty at SS, TT and FF), the behavioural model
``thermal_droop_sensor_model.sv`` with its package ``sensor_model_pkg.sv``, and the stub with
the ports only.

The sensor is clocked by the core tree. ``droop_warn`` comes 90 ps after the clock edge at every
corner and stops every lane from issuing a new rule or FAR request on the next edge. The 10-bit
temperature code goes to the pclk domain by a request and acknowledge handshake with the code
held until the acknowledge. A code that arrives during a transfer is dropped, and TEMPERATURE
(bits 16 and 9:0) keeps the last one. In test mode both outputs are held at 0. The interface's
worst slacks on run30 (``timing/sensor_func_*.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Path
     - Worst endpoint
     - SS
     - TT
     - FF
   * - ``droop_warn``, setup
     - ``u_pdr6`` address
     - +133.5 ps
     - +344.9 ps
     - +463.0 ps
   * - ``droop_warn``, hold
     -
     - +106.9 ps
     - +94.6 ps
     - +86.5 ps
   * - ``temp_code``, ``temp_valid``, setup
     - ``u_sensor_ctrl.code_held``
     - +506.8 ps
     - +616.3 ps
     - +670.8 ps
   * - ``temp_code``, ``temp_valid``, hold
     -
     - +210.8 ps
     - +148.2 ps
     - +113.6 ps
   * - ``enable``, setup and hold
     - ``u_sensor/enable``
     - +624.7 / +142.5 ps
     - +718.2 / +109.0 ps
     - +770.5 / +88.1 ps

SRAM macros
===========

The block holds 16 ``fakeram_256x128`` and 4 ``fakeram_256x64`` of the kit. Their Liberty has a
typical view only, which every corner uses, so the constraints derate their own delays by 10%
instead of 5%. Every timing figure through an SRAM is an estimate on that account. Their LEF
blocks M1 to M4. They have no GDS, so their cells in ``algenib_cls.gds`` are empty, as is the
sensor's, and the chip must merge the memories' and the sensor's layouts before its own DRC and
LVS.

Functional limits
=================

The integration should know these limits of the specification:

* A session holds at most 8 PDRs, 8 FARs and 8 TEID keys. A message that would pass one is
  refused, so a UPF session with more rules is not mirrored.
* The FAR table binds at about 480 sessions of two FARs, short of the 768 session records.
* Each session remembers only its last commit. A request lost before the tap and retransmitted
  after a later commit of its session is dropped, although the UPF applies it.
* The block follows one SMF peer. Two peers whose requests carry the same sequence number
  collide, and the mirror goes wrong for both sessions.
* Pending Establishments stop staging at 192 free PDR records, which keeps room for four
  Modifications or Deletions pending at once. A fifth, or a burst of Establishments, can be
  dropped with NO_RECORDS although the UPF applies it.
* The longest transaction timeout is 4,095 units of 1,024 core cycles, about 4.19 ms. A response
  slower than that is skipped with a TIMEOUT event; TXN_TIMEOUT at 0 turns timeouts off.

What was not run
================

* No chip-level timing or IR analysis was run with these views. The IR figures take the bumps as
  ideal and the macros at the specification's power.
* The SRAM figures rest on a typical-only view with a 10% derate, and the macro power on the
  specification's estimate.
* The SRAMs and the sensor have no layout, so the block's DRC and LVS do not cover their
  contents.
* No model of the shift mode was written, and the models' output hold is the late figure.
