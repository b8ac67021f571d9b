# Figures the stages share and the floorplan check holds them to
set utilization 0.54
set aspect_ratio 2.0
set channel_minimum 10.0
set channel_maximum 12.0
set sensor_halo 4.0
set place_density 0.60

# Signal routing on M2 to M7, clocks from M4 (M1 carries the rails)
set signal_layers M2-M7
set clock_layers M4-M7

# Setup repair after global placement, on every failing endpoint, with its passes
# capped so that the stage stays within CI's time
set repair_tns 100
set repair_passes 10

# Hold repair at FF after the tree and on the global routes, in both modes
# Sign-off read func hold 12.8 ps below the global-route estimate on run20's routed
# design (-2.8 ps at FF with 10 ps), and shift lost as much.
set hold_margin 15
set shift_hold_margin 15
