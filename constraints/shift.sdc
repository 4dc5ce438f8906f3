# scan shift at 100 MHz, times in ps and loads in fF

set period 10000
set outside_share 0.45

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the standard-cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$outside_share * $period}]

# scan, west edge
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan enable, west edge
# scan_en is left free in this mode, because it changes between the last shift edge and the
# capture edge. Its paths into the scan flops and clock gates are timed as an input like the others.
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# functional ports keep their paths in shift
set data_in [get_ports {s_axis_tdata* s_axis_tdest* s_axis_tuser s_axis_tlast s_axis_tvalid rec_ready* link_out_ready* link_in_state* link_in_valid*}]
set_input_delay {*}$outside -max $budget $data_in
set_input_delay {*}$outside -min 0 $data_in
set data_out [get_ports {s_axis_tready s_axis_space* rec_data* rec_last* rec_valid* link_out_state* link_out_valid* link_in_ready*}]
set_output_delay {*}$outside -max $budget $data_out
set_output_delay {*}$outside -min 0 $data_out

# reset, west edge
# rst_n is asynchronous at the pin and only feeds the two-stage synchroniser. Its path to the first
# stage is bounded by the share of the period that the outside leaves, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {(1 - $outside_share) * $period}]
set_false_path -hold -from [get_ports rst_n]
