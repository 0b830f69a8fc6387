# clock
# The mode file sets clock_period and scan_enable. Times are in ps and loads
# in fF, as in the kit's Liberty.
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# scan_en is held by case analysis because each mode runs with one value of it:
# 0 in func, where scan muxes pass functional data and clock gates follow their
# enables, and 1 in shift, where every scan flop takes its scan input.
set_case_analysis $scan_enable [get_ports scan_en]

# outside drivers and loads
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [get_ports {req_* rsp_* miss_* fill_* wb_* rst_n scan_out[*]}]
set_load 2 [get_ports {ring_*}]

# on-chip variation
# The banks are timed by Liberty views with slow and fast corners, so no
# instance at this level carries the derate of a typical-only macro.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# Budgets count from the mean clock arrival at the registers, so they hold once
# the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, mesh request and response
set north_inputs [get_ports {req_valid req_data[*] rsp_ready}]
set north_outputs [get_ports {req_ready rsp_valid rsp_data[*] rsp_hdr[*]}]
set_input_delay {*}$outside -max 560 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 560 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# ring segment, in at the north edge and out at the south edge
set_input_delay {*}$outside -max 440 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 440 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]

# south edge, memory side
set south_inputs [get_ports {miss_ready fill_valid fill_data[*] fill_hdr[*] wb_ready}]
set south_outputs [get_ports {miss_valid miss_data[*] fill_ready wb_valid wb_data[*] wb_hdr[*]}]
set_input_delay {*}$outside -max 500 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 500 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
# The specification leaves the scan ports' budget to the slice. They take 250
# ps in both modes, so that a scan input at the south edge still reaches the
# north banks' scan pins within the period, and because the last register of
# a chain also drives its scan_out in func.
set_input_delay {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
