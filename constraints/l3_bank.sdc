# clock
# Times are in ps and loads in fF, the units of the kit's Liberty. The mode file sets
# clock_period and scan_enable before it sources this file.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# scan_en is held by case analysis because each mode runs with one value of it: 0 in func, where
# the scan muxes pass functional data, and 1 in shift, where every scan flop takes its scan input.
set_case_analysis $scan_enable [get_ports scan_en]

# port electrical environment
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# Budgets count from the mean clock arrival at the registers, so they hold once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 800 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 800 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so they carry twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
