run29: placement of the RTL repaired after release 1.0
======================================================

run29 is ``make place NUM_CORES=8`` and then ``make early floorplan-check picture`` from an
empty build folder in a fresh clone of commit c3bb6b4, the first commit with every repair made
after release 1.0 (README, Repairs after release 1.0) and the timing work on the new logic. The
commits after it change documents, tests and vectors only. Synthesis gave 104,817 cells, 8,907
more than release 1.0's 95,910, of which the update engine takes 53,895 (44,400 before) and the
rest is mostly the key and SEID tables' search. The stages took 161, 11, 2, 7 and 297 s.

::

    worst slack max -4.1
    tns max -23.3
    worst slack min 15.4

Two placements came before it on the way, each from a clean build of the merge of that time,
and the path report of each placement (worst path and the worst slack of every register group
with ideal clocks) set the next step:

* 7eccf19, the first merge of the repairs, placed at -111.9 ps (TNS -23.7 ns). The worst path
  ran from the SEID table's search through the hash, 17 path compares and the path select into
  ``u_update_engine.path`` (-111.9 ps, 187 endpoints), and the commit's FAR table
  (``u_update_engine.fars`` -62.5 ps, 245 endpoints, and ``far_match`` -69.5 ps) followed. The
  search's compares now start from registers and its path writes from flops, and the engine's
  FAR probe, rank pivot, working-table write decodes and UE compares are registered a state
  earlier (one cycle for each rule that a Modification leaves unwritten, and one for each staged
  request).
* A placement of the merge with the 16-entry FAR table stopped in the power grid. The outline
  had grown with the cells, and the centred sensor's VDDA strap fell within 0.5 um of a VSS strap
  on M9. The floorplan now steps the sensor along by 0.192 um until the strap clears the pairs
  (07d6f7c); at c3bb6b4 the centred place was already clear.

====================  ===================  ===================  ===================
Figure at SS          run27 (release)      7eccf19              run29
====================  ===================  ===================  ===================
cells (synthesis)     95,910               99,710               104,817
cells (placed)        --                   --                   111,794
WNS (func)            -11.9 ps             -111.9 ps            -4.1 ps
TNS (func)            -65.3 ps             -23.7 ns             -23.3 ps
hold (ideal clocks)   --                   +27.8 ps             +15.4 ps
overflow              --                   --                   2
core                  373.1 x 186.6 um     375.8 x 187.9 um     378.8 x 189.5 um
====================  ===================  ===================  ===================

The 14 endpoints that miss are the write data of two rule banks and one bit of the commit's
working list, each within 4.1 ps, which the repairs after the clock tree have always closed::

    u_pdr7.u_ram/wd_in[6] (fakeram_256x128)    920.0  924.1   -4.1 (VIOLATED)
    u_pdr6.u_ram/wd_in[115] (fakeram_256x128)  920.0  924.0   -4.0 (VIOLATED)

``n4_tready`` and ``desc_ready``, which now pass the core reset's buffer tree, keep +47.2 ps and
+47.7 ps against their output budgets with ideal clocks (``res_valid``, still a port register,
+269.6 ps). ``signoff run --early`` passed placement, exceptions, constraints and SDC, and the
floorplan check passed (53.95% of 71,789 um2, 0 of 111,794 cells unplaced, 15,015 scan flops).

.. image:: run29_place.png
   :width: 600

The picture has the floorplan of release 1.0: the 16 large macros along the south edge, the FAR
row on the north edge over the lanes, and the sensor among the rule banks' logic. The update
engine (red) fills most of the core's west and middle half.

The die that 54% gives on this netlist is 380.9 x 191.7 um, 73,022 um2, over the 71,000 um2
limit of the specification (release 1.0 had 70,830 um2). Holding 71,000 um2 at the same aspect
would take 55.5% starting utilization, outside the floorplan's 54% target, or about 1,060 um2
less cell area than the 12,940 um2 synthesized. In a generic mapping of the engine alone, the
16-entry FAR table added about 5,200 cells. Not run: clock trees, routing, extraction and the
sign-off run, which the next layout run has to make.
