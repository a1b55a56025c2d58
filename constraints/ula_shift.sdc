# times in ps and loads in fF, as in the ASAP7 libraries

# clocks
# the scan clock comes in on both functional clock pins, so the two trees shift as one clock
create_clock -name scan_clk -period 10000 [get_ports {core_clk reg_clk}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en selects the scan input of every flop, holds the memories' enables off and opens the clock gates
set_case_analysis 1 [get_ports scan_en]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories come with a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# scan_clk: every port at half the scan period
set scan_side [at_mean_arrival scan_clk]
set data_in [all_inputs -no_clocks]
set_input_delay {*}$scan_side -max 5000 $data_in
set_input_delay {*}$scan_side -min 0 $data_in
set_output_delay {*}$scan_side -max 5000 [all_outputs]
set_output_delay {*}$scan_side -min 0 [all_outputs]
