=======================
Algenib-CLS integration
=======================

Chip integration takes ``algenib_cls`` as a hard block: a rectangle of 375.300 x 188.730 um in
ASAP7 with its pins on the north and west edges, its own power grid up to M9, 20 SRAM macros and
the thermal and droop sensor inside, and three supply nets, VDD, VSS and VDDA. It runs a core
clock of 1.0 GHz from the ``core_clk`` pin and APB at 100 MHz on ``pclk``, with ``scan_clk`` for
scan shift. It is built with three classification lanes (LANES is 3, of the 3 to 5 that the
specification offers). What the block does at its ports and registers is specified in
Algenib-CLS interface. This note gives what the chip needs around it. Figures come from run33,
run32's layout in release 1.0's outline with three clock buffers added in the lane trees and
the hold repaired after them (runs/run33.rst), unless a line says otherwise. The outline, pins,
power grid and sensor placement are the same as run32's.

run33 is signed off: ``make signoff NUM_CORES=12`` from a clean checkout (run34,
runs/run34.rst) built the same final database, passed the sign-off run and every own check, and its hand-off
gave the same views and timing tables as run33's.
run33's own sign-off run ended with the line::

    SIGNOFF PASS algenib_cls: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks on run33 passed as well, among them the clock slew check that run32
missed at SS. Its worst clock pin is now ``u_far1.u_ram/clk`` at 56.4 ps against the limit of
60 ps, in both modes at SS.

Hand-off views
==============

``make handoff`` builds the views from the final database of ``make signoff`` (``FLOW_BUILD``,
by default ``build/flow``) into ``build/handoff`` (``HANDOFF_DIR``), writes a ``MANIFEST`` there
with each file, the command that made it, its checksum and the commit, and then reads every view
back. run33's hand-off was built with ``make -j3 handoff`` in a clone of commit d0bd6d8 with
run33's build folder, beside its sign-off run and own checks, and the read-back passed.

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

The die is 375.300 x 188.730 um with its origin at the lower left corner. The 392 signal pins sit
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
     - 7.980 to 81.040
     - M5, M7
     - in
   * - north
     - ``n4_tkeep[7:0]``, ``n4_tlast``, ``n4_tvalid``
     - 65 to 74
     - 82.236 to 92.688
     - M5, M7
     - in
   * - north
     - ``n4_tready``
     - 75
     - 93.804
     - M5
     - out
   * - north
     - ``desc_data[127:0]``, ``desc_valid``
     - 76 to 204
     - 97.836 to 224.268
     - M5, M7
     - in
   * - north
     - ``desc_ready``
     - 205
     - 225.232
     - M7
     - out
   * - north
     - ``core_clk``
     - 206
     - 228.240
     - M7
     - in
   * - north
     - ``res_data[63:0]``, ``res_valid``
     - 207 to 271
     - 322.188 to 370.524
     - M5, M7
     - out
   * - north
     - ``res_ready``
     - 272
     - 371.280
     - M7
     - in
   * - west
     - ``scan_out[15:0]``
     - 1 to 16
     - 89.104 to 106.572
     - M4, M6
     - out
   * - west
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``, ``scan_clk``
     - 17 to 35
     - 107.728 to 128.784
     - M4, M6
     - in
   * - west
     - ``core_rst_n``
     - 36
     - 129.900
     - M4
     - in
   * - west
     - ``irq``, ``pslverr``, ``pready``, ``prdata[31:0]``
     - 37 to 71
     - 133.904 to 154.704
     - M4, M6
     - out
   * - west
     - ``pwdata[31:0]``, ``paddr[11:0]``, ``pwrite``, ``penable``, ``psel``, ``presetn``,
       ``pclk``
     - 72 to 120
     - 155.340 to 184.716
     - M4, M6
     - in

The block uses every layer from M1 to M9, so the abstract obstructs the whole outline on each of
them and the chip can route over the block only above M9. ``write_abstract_lef`` draws each
obstruction over the box of that layer's shapes, which left a strip of 1.08 um along the east
edge and 0.117 um along the south edge open, so ``scripts/handoff_views.tcl`` widens every one
to the outline.

Supplies
========

VDD and VSS come from bumps on a 25 um checkerboard over the block, so each net's bumps are 50 um
apart in both directions (60 VDD and 59 VSS bumps, counting every site whose centre lies on the
die). In the abstract each net is 15 M9 straps, 1.6 um wide, 25 um apart and running from 1.071
to 187.659 um, with VSS centred at x = 7.08 + 25k um and VDD at x = 9.48 + 25k um (k = 0 to 14). The
sign-off feeds each net at up to three points on the M9 strap under each bump, as listed in the
configuration's power table. VDDA has a bump of its own over the sensor. Its block pin is an M9
strap of 1.6 x 20 um at x = 277.616 to 279.216 um, y = 105.408 to 125.408 um, which M8 pads join
to the sensor's VDDA stripe. The sensor draws 0.4 mA from VDDA at 0.7 V.

The requirements allow a static drop of 3% on VDD and VSS and 2% on VDDA. The drops of the chip's
grid and of the block add, so the chip has what the block leaves. The sign-off holds every net to
one figure, so the block was designed for 2% on every net. run33 stays within 2% on every net,
and its sign-off passed the IR check. run33's drop on the sustained workload (119.8 mW at TT),
from the bump feed points (for VDDA from its block pin) to the cells, and what remains for the
chip:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - Net
     - Requirement
     - Block, run33
     - Share taken
     - Left for the chip
   * - VDD
     - 3% (21 mV)
     - 1.64% (11.5 mV)
     - 55%
     - 1.36% (9.5 mV)
   * - VSS
     - 3% (21 mV)
     - 1.56% (11.0 mV)
     - 52%
     - 1.44% (10.0 mV)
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
its registers, measured by ``scripts/handoff_model.tcl`` on run33's final database with the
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
     - 451.9 (431.7 to 503.8)
     - 328.2 (308.8 to 360.9)
     - 255.9 (236.4 to 280.7)
   * - ``pclk``
     - func
     - 493.3 (487.7 to 590.8)
     - 344.4 (339.9 to 386.4)
     - 259.3 (255.3 to 277.3)
   * - ``scan_clk``
     - shift
     - 815.1 (729.4 to 885.5)
     - 577.3 (504.9 to 612.7)
     - 440.7 (376.7 to 465.8)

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
functional mode, on run33's final database with the sign-off's SPEF, is below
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
     - +56.3 ps
     - +97.4 ps
     - +244.5 ps
     - +39.9 ps
   * - ``n4_tready``
     - core_clk
     - 500 ps
     - +107.3 ps
     - +151.3 ps
     - +258.5 ps
     - +71.4 ps
   * - Descriptor inputs
     - core_clk
     - 400 ps
     - +71.5 ps
     - +76.3 ps
     - +300.7 ps
     - +31.9 ps
   * - ``desc_ready``
     - core_clk
     - 400 ps
     - +79.5 ps
     - +180.7 ps
     - +302.1 ps
     - +89.4 ps
   * - ``res_data``, ``res_valid``
     - core_clk
     - 450 ps
     - +277.5 ps
     - +124.0 ps
     - +408.2 ps
     - +58.8 ps
   * - ``res_ready``
     - core_clk
     - 450 ps
     - +88.1 ps
     - +66.7 ps
     - +276.5 ps
     - +29.8 ps
   * - APB inputs
     - pclk
     - 4 ns
     - +5,435.5 ps
     - +54.9 ps
     - +5,691.7 ps
     - +16.7 ps
   * - APB outputs, ``irq``
     - pclk
     - 4 ns
     - +5,690.2 ps
     - +204.9 ps
     - +5,836.3 ps
     - +94.9 ps
   * - ``scan_in``, ``scan_en``
     - core_clk
     - 400 ps
     - +238.6 ps
     - +99.9 ps
     - +410.1 ps
     - +37.0 ps
   * - ``scan_out``
     - core_clk
     - 400 ps
     - +298.0 ps
     - +126.3 ps
     - +442.0 ps
     - +58.3 ps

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
run33 reaches 328.7 ps at SS and 201.4 ps at FF (``desc_ready``), so hold at the block's outputs
must be taken from the port figures above or from the netlist with the SPEF. The resets carry
the arcs that ``write_timing_model`` found, which no figure of the sign-off stands behind.

The read-back (``scripts/handoff_readback.tcl``, ``scripts/handoff_compare.py``) loads the
abstract with the kit's technology LEF, every Liberty view, and the netlist with each corner's
SPEF and ``sdc/func.sdc`` in OpenSTA. It then times each model in a top with one instance and the
same SDC, and compares each input's setup and hold constraint and each output's clock-to-out
with the netlist's own figures, in 586 checks at each corner. On run33 the largest difference was
3.54 ps at SS, 2.32 ps at TT and 1.67 ps at FF, against a limit of 5 ps.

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
final netlist, and passed on run33. No timing model of the shift mode is handed over. The shift
mode is timed with the netlist, the SPEF and ``sdc/shift.sdc``, in which every port has 4 ns
against ``scan_clk``.

Sensor
======

``u_sensor`` is the chip team's ``thermal_droop_sensor``, 20 x 20 um, placed at (268.416,
105.408) um in orientation N among the lanes, with a 4 um placement halo in which the rows are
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
worst slacks on run33 (``timing/sensor_func_*.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Path
     - Worst endpoint
     - SS
     - TT
     - FF
   * - ``droop_warn``, setup
     - ``g_lane[1].u_lane.rule_pending`` (``u_pdr0`` address at FF)
     - +162.3 ps
     - +374.9 ps
     - +487.3 ps
   * - ``droop_warn``, hold
     -
     - +159.1 ps
     - +134.5 ps
     - +117.9 ps
   * - ``temp_code``, ``temp_valid``, setup
     - ``u_sensor_ctrl.request_toggle`` (``code_held`` at FF)
     - +515.2 ps
     - +629.8 ps
     - +692.7 ps
   * - ``temp_code``, ``temp_valid``, hold
     -
     - +185.1 ps
     - +128.8 ps
     - +99.1 ps
   * - ``enable``, setup and hold
     - ``u_sensor/enable``
     - +598.8 / +167.8 ps
     - +701.9 / +126.4 ps
     - +757.9 / +98.7 ps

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
