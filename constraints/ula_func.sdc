# times in ps and loads in fF, as in the ASAP7 libraries

# clocks
# the speed grade sets the core_clk period: 937.5 ps (ula) or 833.3 ps (ula_1200)
set core_period $::env(CORE_CLK_PERIOD)
set core_half_period [expr {$core_period / 2.0}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en holds every scan flop on its functional input and every clock gate on its enable
set_case_analysis 0 [get_ports scan_en]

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

# core_clk: axi read master
set core_side [at_mean_arrival core_clk]
set axi_read_in [get_ports axi_rd_* -filter "direction == input"]
set axi_read_out [get_ports axi_rd_* -filter "direction == output"]
set_input_delay {*}$core_side -max 375 $axi_read_in
set_input_delay {*}$core_side -min 0 $axi_read_in
set_output_delay {*}$core_side -max 375 $axi_read_out
set_output_delay {*}$core_side -min 0 $axi_read_out

# core_clk: axi write master
set axi_write_in [get_ports axi_wr_* -filter "direction == input"]
set axi_write_out [get_ports axi_wr_* -filter "direction == output"]
set_input_delay {*}$core_side -max 470 $axi_write_in
set_input_delay {*}$core_side -min 0 $axi_write_in
set_output_delay {*}$core_side -max 470 $axi_write_out
set_output_delay {*}$core_side -min 0 $axi_write_out

# core_clk: scan chains 0 to 6 and the scan enable
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_side -max $core_half_period $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max $core_half_period $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out

# reg_clk: register port and interrupt
set reg_side [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_rdata[*] reg_ack irq}]
set_input_delay {*}$reg_side -max 2000 $register_in
set_input_delay {*}$reg_side -min 0 $register_in
set_output_delay {*}$reg_side -max 2000 $register_out
set_output_delay {*}$reg_side -min 0 $register_out

# reg_clk: scan chain 7
set_input_delay {*}$reg_side -max 2000 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_side -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_side -max 2000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_side -min 0 [get_ports {scan_out[7]}]

# resets
# core_rst_n is asynchronous and enters only its two-flop synchronizer, so it is bounded to one
# core_clk period with no hold relation to any clock
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# no hold relation exists for the asynchronous core_rst_n
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n likewise enters only its own synchronizer, bounded to one reg_clk period
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
# no hold relation exists for the asynchronous reg_rst_n
set_false_path -hold -from [get_ports reg_rst_n]

# crossings between core_clk and reg_clk
# the request level crosses by a two-flop synchronizer while address and write data are held
# until the core side takes them, so each bit needs a bound of one core_clk period, not a clock relation
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation holds from reg_clk to core_clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the acknowledge and interrupt levels cross by synchronizers and the read data is held until the
# acknowledge is seen, so these bits are bounded to one core_clk period as well
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the clocks are asynchronous, so no hold relation holds from core_clk to reg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
