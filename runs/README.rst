Algenib-CLS runs
================

Each run below was made with the flow in flow/ as it stood at the time, at the slow corner (SS)
with ideal clocks and placement parasitics. A record is kept for each run that decided
something, with some report lines, a congestion note and a picture of the placed layout
(runN_place.png, made by `make picture`). Run numbers follow the build folders, so some are
missing here.

========  ========================  =================  ===========  ==========  ==========  =========  ========  =================
Run       Stage reached             Cells              WNS          TNS         Hold        Overflow   DRC       Area (um2)
========  ========================  =================  ===========  ==========  ==========  =========  ========  =================
run3      synthesis, LANES = 4      135,406            --           --          --          --         not run   16,108 (cells)
run4      timing-driven global      135,406            --           --          --          --         not run   --
          placement, stopped
run5      placement, no timing      142,940 placed     -3,315 ps    -21.6 us    --          36,410     not run   45,202
run6      synthesis, LANES = 4      100,021            --           --          --          --         not run   --
run8      synthesis, LANES = 3      96,617             --           --          --          --         not run   --
run9      placement                 91,443             -124.2 ps    -88.0 ns    +13.5 ps    6          not run   38,552
run10     placement                 96,617             -47.3 ps     -1.55 ns    +9.7 ps     19         not run   39,406
run11     repair_timing, stopped    91,443             -702.7 ps    --          --          --         not run   --
run12     placement, early,         95,535;            +0.3 ps      0           +11.5 ps    11         not run   39,276
          floorplan check           100,315 placed
run13     placement, early,         95,601             +0.7 ps      0           +11.2 ps    11         not run   --
          floorplan check
run14     clock trees, global       95,601             -70.0 ps     -0.20 ns    +3.1 ps     0          36,431    --
          route, detailed route
          stopped
run15     run13's placement to      95,601             -28.4 ps     -0.98 ns    -1.2 ps     0          0 router  --
          GDS, sign-off trial                          (sign-off)               (sign-off)             73 deck
run16     clock trees, RTL with     95,420             +0.8 ps      0           +5.0 ps     --         not run   --
          wake and hit register
run17     clock trees, stitched     95,420             -30.6 ps     -0.03 ns    +5.0 ps     --         not run   --
          chains
run19     clock trees, engine       95,825             -74.8 ps     -1.80 ns    -0.2 ps     0          not run   --
          changes; route stopped
          at GRT-0229
run20     synthesis to GDS and      95,825;            -64.3 ps     -1.65 ns    -2.8 ps     0          0 router  39,979
          the whole sign-off run    108,100 placed     (sign-off)               (sign-off)             80 deck
run21     placement of run20's      95,825             +0.6 ps      0           --          --         not run   --
          netlist, synthesis
          buffers removed
run22     clock trees, new RTL;     95,826             +1.5 ps      0           +15.0 ps    --         not run   --
          global-route repair
          stopped at DPL-0036
run23     synthesis to GDS and      95,926;            -63.4 ps     -2.04 ns    +6.0 ps     30         0 router  40,570
          the whole sign-off run    110,063 placed     (sign-off)               (sign-off)             0 deck
run24     synthesis to GDS and      95,926;            -51.1 ps     -1.14 ns    -11.4 ps    32         0 router  40,306
          the whole sign-off run,   108,692 placed     (sign-off)               (sign-off)             0 deck
          both modes repaired
          together
run25     timing ECO on run24's     95,926;            -27.2 ps     -0.22 ns    -11.2 ps    --         0 router  40,319
          routed database, GDS and  108,821 placed     (sign-off)               (sign-off)             0 deck
          the whole sign-off run
run26     two ECO rounds and        95,926;            +5.6 ps      0           +6.6 ps     --         0 router  40,336
          threshold swaps on        109,001 placed     (sign-off)               (sign-off)             0 deck
          run24's routed database,
          GDS and the whole
          sign-off run
run27     make signoff from a       95,910;            +10.9 ps     0           +10.1 ps    --         0 router  39,777
          clean clone: synthesis    109,464 placed     (sign-off)               (sign-off)             0 deck
          to GDS, two ECO rounds,
          the whole sign-off run
run28     make signoff from a       95,910;            +10.7 ps     0           +10.2 ps    --         0 router  39,776
          clean clone of 451ab03,   109,460 placed     (sign-off)               (sign-off)             0 deck
          one ECO round, the whole
          sign-off run, --release
          and make handoff
run29     placement of the RTL      104,817;           -4.1 ps      -23.3 ps    +15.4 ps    2          not run   40,177
          repaired after release    111,794 placed
          1.0, early, floorplan
          check
run30     make signoff of the       104,817;           +18.0 ps     0           +10.2 ps    0          0 router  40,984
          repaired RTL from a       117,656 placed     (sign-off)               (sign-off)             0 deck
          clean clone: synthesis
          to GDS, two ECO rounds,
          the whole sign-off run
run31     make signoff at 54% of    104,819            +1.2 ps      0           +15.0 ps    31         not run   --
          this netlist (73,022
          um2), stopped at
          detailed routing
run32     make signoff with the     104,819;           +17.7 ps     0           +10.4 ps    0          0 router  41,014
          outline sized on          118,304 placed     (sign-off)               (sign-off)             0 deck
          release 1.0's netlist
          (70,830 um2): synthesis
          to GDS, ECO rounds, the
          whole sign-off run
run34     make signoff NUM_CORES=   104,819;           +17.9 ps     0           +9.0 ps     0          0 router  41,018
          12 from a clean clone of  118,349 placed     (sign-off)               (sign-off)             0 deck
          release 1.1: the same
          final database as run33
========  ========================  =================  ===========  ==========  ==========  =========  ========  =================

Cells are the synthesized count unless marked placed. Hold is at SS with ideal clocks, except
from run14 on, where it is func hold at FF (after the clock tree, or at sign-off where marked) and
WNS and TNS are func setup at SS. The DRC column of run15, run20, run23 to run26 and run30 gives the detailed router's
markers and the kit deck's markers in the sampled windows. run20's area is the sign-off's cells
(14,298.2 um2) and macros (25,680.6 um2). run21 and run22 kept 10 and 12 undriven nets from
removing the scan_out ports' buffers (runs/run23.rst), so their slack is only a guide. run23's
area is the sign-off's cells (14,889.1 um2) and macros, and run24's to run26's likewise
(14,625.0, 14,638.7 and 14,655.1 um2). run30's area is likewise the sign-off's cells (15,303.3 um2) and
macros, as are run32's (15,333.2 um2) and run34's (15,337.0 um2). run31's slack and hold are the global route repair's. run25 and run26 reran no full global route, so they
have no overflow figure.
run14's DRC count is the detailed router's after its first pass. Overflow is
the total of a global route with two rip-up rounds (flow/congestion.tcl), without the clock
(also without a 1,043-pin net in run5 and the unbuffered scan_en in run9). Area is report_design_area after placement (cells and macros), except for run3. run11's
slack is where repair_timing started, after repair_design.

Records
-------

============  ========================================================================
Record        Decision
============  ========================================================================
run3.rst      LANES = 3, after the first synthesis gave 135,406 cells
run5.rst      macro row keys, sessions, rule banks; scan_en held at 0 in func;
              placement without timing
run9.rst      update engine back on abc's speed script; scan_en buffered by
              repair_design; synthesis buffers kept (run11)
run10.rst     a second repair_timing after legalization; init_active needs an RTL change
run12.rst     the committed flow, from a clean build
run13.rst     init_active and the timeout compares from flip-flops; global_connect
              after the repairs, found by the floorplan check's new supply item
run14.rst     first clock trees and global route; detailed routing stopped at its
              first pass; what the SDC and the tree need next
run15.rst     APB tree delayed to the core tree's latency, hold repair in shift,
              routing to zero router markers, the first sign-off trial and its fixes
run20.rst     the first full pass of the frozen RTL: scan chains, clock trees,
              routing, GDS and the whole sign-off run
run23.rst     the fixes for run20's misses (beat buffer ring, synthesis buffers
              removed, -nofsm, grid straps and rail via caps, shift hold on the
              global routes) and the whole sign-off run
run24.rst     func and shift repaired together in four scenes, port buffers, clock
              leaf buffers beside their registers; the routing stage's fresh
              global route as the next cause; the whole sign-off run
run25.rst     a timing ECO on the routed database's extraction (repairs, clock
              tree buffers moved, incremental routing); two attempts stopped in
              it; the whole sign-off run
run26.rst     two routed ECO rounds at SS, TT and FF, then threshold swaps judged
              on the extraction; timing met at sign-off; the whole sign-off run
run27.rst     the clock tree split and centred, nets of at most 16 sinks before
              routing, one make signoff from a clean clone; failed only on two
              records made stale by the RTL fixes
run28.rst     the same flow at 451ab03 from a clean clone: SIGNOFF PASS, own checks,
              --release and make handoff; release 1.0; detailed routing does not
              repeat at 10 threads
run29.rst     placement of the RTL repaired after release 1.0: the new logic's paths
              registered, the sensor stepped clear of the M9 pairs; its outline
              at 54% is 73,022 um2, over the 71,000 um2 limit
run30.rst     make signoff of the repaired RTL: timing met in both modes after two
              ECO rounds; missed the VDD drop under the sensor (a halo edge cut a
              rail's vias), the die area goal and the own clock slew check
run31.rst     the repaired RTL at 54% of its own netlist beside run32, stopped at
              detailed routing: the same route to 73,022 um2
run32.rst     the outline sized on release 1.0's netlist (70,830 um2); timing, IR
              drop and the die area met; the register match with the RTL failed
              on replaced registers missing from [[retimed]], and with the list
              renewed the whole sign-off run passed; the own clock slew check
              missed at SS
run33.rst     run32's routed database through a clock ECO stage (a buffer at the
              middle of three long lane tree wires, hold repair, incremental
              routing): SIGNOFF PASS, every own check passed, hand-off read back;
              the release run passed with two more registers in [[retimed]];
              release 1.1
run34.rst     make signoff NUM_CORES=12 from a clean clone at release 1.1's
              sources: the same final database as run33 (the placement differs
              in two cells' mirroring, the tree stage's result on); SIGNOFF
              PASS, every own check passed; release 1.1 signed off
============  ========================================================================
