# Scan shift mode of algenib_cls, in ps and fF

# Clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Sign-off holds clock pins to 60 ps at TT; the trees are built to meet it at every corner.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# test_mode high puts scan_clk on both trees and the reset ports straight onto the
# synchronous resets. scan_en stays free, so scan_clk times the capture paths as well
# as the shift paths, including those between the core and APB trees.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
# The SRAMs have a typical view only, so they get 10% on their own cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Every port against scan_clk
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
