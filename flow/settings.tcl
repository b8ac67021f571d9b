# Figures the stages share and the floorplan check holds them to
set utilization 0.54
# Cell area of release 1.0's synthesized netlist (451ab03), on which the outline is
# sized and kept for later RTL
set sizing_cell_area 11803.4
set aspect_ratio 2.0
set channel_minimum 10.0
set channel_maximum 12.0
set sensor_halo 4.0
set place_density 0.60

# Signal routing on M2 to M7, clocks from M4 (M1 carries the rails)
set signal_layers M2-M7
set clock_layers M4-M7

# Fanout of the nets that the repairs before routing build
# The placement estimate gave the slew buffers' nets of 30 to 72 sinks over 80 to 160 um
# about 60% of the resistance that the sign-off extraction found (vias and M2/M3 pieces
# to each sink), and those nets held 846 of the 974 ps by which it underestimated the
# net delays of run24's 100 worst paths at SS. Nets of up to 16 sinks were within 5%.
set max_fanout 16

# Setup repair after global placement, on every failing endpoint, with its passes
# capped so that the stage stays within CI's time
set repair_tns 100
set repair_passes 10

# Hold repair at FF after the tree and on the global routes, in both modes
# Sign-off read func hold 12.8 ps below the global-route estimate on run20's routed
# design (-2.8 ps at FF with 10 ps), and shift lost as much.
set hold_margin 15
set shift_hold_margin 15

# Setup margin of the repair on the global routes
# On the same routes the global-route estimate was within 16 ps of the sign-off extraction
# at the 90th percentile of run24's 100 worst endpoints at SS. The routing stage then
# routes the repaired design globally afresh, which moved func setup from 0.0 to -36.8 ps,
# and sign-off read -51.1 ps. The margin takes the estimate's spread and part of that
# drift; the routed ECO takes the rest. Hold keeps the tree stage's margin: at 25 ps the
# repair found 10,729 endpoints short at FF where 15 ps had found 470 (run27's first
# attempt), most of them scan paths that the tree stage had left between 15 and 25 ps.
set grt_setup_margin 20
