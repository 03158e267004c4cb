# bc_engine, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Test mode
# Scan enable stays low in functional operation. The shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 120 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs come with a typical view only, so they get twice the derate of the cells.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset from the cluster's reset tree
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 588 [get_ports rst_n]

# Well link from the spine
set well_in [get_ports {well_valid well_data[*] well_last}]
set_input_delay {*}$outside -min 0 $well_in
set_input_delay {*}$outside -max 588 $well_in
set_output_delay {*}$outside -min 0 [get_ports well_ready]
set_output_delay {*}$outside -max 588 [get_ports well_ready]

# Call link to the spine
set call_out [get_ports {call_valid call_data[*] call_last}]
set_output_delay {*}$outside -min 0 $call_out
set_output_delay {*}$outside -max 588 $call_out
set_input_delay {*}$outside -min 0 [get_ports call_ready]
set_input_delay {*}$outside -max 588 [get_ports call_ready]

# Scan data
# The chains carry nothing in this mode. Their ports get the link budget, so that
# every endpoint stays constrained and a chain joined at the top fits either way.
set scan_data_in [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 $scan_data_in
set_input_delay {*}$outside -max 588 $scan_data_in
set scan_data_out [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 $scan_data_out
set_output_delay {*}$outside -max 588 $scan_data_out
