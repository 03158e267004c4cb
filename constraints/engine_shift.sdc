# bc_engine, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Test mode
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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

# Every port, scan and link alike
set inputs [get_ports {rst_n well_valid well_data[*] well_last call_ready scan_in[*]}]
set outputs [get_ports {well_ready call_valid call_data[*] call_last scan_out[*]}]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 2500 $inputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 2500 $outputs
