# Functional mode of algenib_cls, in ps and fF

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Sign-off holds clock pins to 60 ps at TT; the trees are built to meet it at every corner.
set_max_transition -clock_path 60 [all_clocks]

# Mode
# test_mode low makes both clock muxes pass the functional clocks and the reset
# synchronizers drive their own outputs.
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan_en low in functional operation, and its timing is taken in shift.
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# N4 stream
set n4_inputs [get_ports {n4_tdata[*] n4_tkeep[*] n4_tlast n4_tvalid}]
set_input_delay {*}$core_outside -max 500 $n4_inputs
set_input_delay {*}$core_outside -min 0 $n4_inputs
set_output_delay {*}$core_outside -max 500 [get_ports n4_tready]
set_output_delay {*}$core_outside -min 0 [get_ports n4_tready]

# Descriptors
set descriptor_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$core_outside -max 400 $descriptor_inputs
set_input_delay {*}$core_outside -min 0 $descriptor_inputs
set_output_delay {*}$core_outside -max 400 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Results
set result_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -max 450 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 450 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# Scan ports in functional mode, 40% of the core period
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 400 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Crossings
# core_clk and pclk are asynchronous. Only the APB and temperature handshakes cross,
# each a toggle through a two-stage synchronizer with its data held until the
# acknowledge, so toggle and data paths are bounded to one core period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Hold across the asynchronous crossing has no meaning; the synchronizers absorb it.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Asynchronous resets
# core_rst_n and presetn reach only the reset synchronizers' asynchronous pins, whose
# release is taken up by their second stage, so the ports are bounded to one core period
# without a removal check.
set reset_ports [get_ports {core_rst_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# Removal at the synchronizers is settled by their second stage.
set_false_path -hold -from $reset_ports
