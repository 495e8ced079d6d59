# the sram liberty is in ns and pF, so the units are set here instead of
# following whichever library a session reads first
set_cmd_units -time ps -capacitance fF

# the shift mode sets its own periods before it reads this file
if {![info exists core_period]} { set core_period 941 }
if {![info exists axi_period]} { set axi_period 1882 }

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and clk_axi come in on separate pins and chip integration holds their
# skew to 20 ps, so that skew is added to every path between the two clocks
set_clock_uncertainty -from clk -to clk_axi -setup 48
set_clock_uncertainty -from clk_axi -to clk -setup 48
set_clock_uncertainty -from clk -to clk_axi -hold 28
set_clock_uncertainty -from clk_axi -to clk -hold 28

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram has only a typical view, so it carries twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# port conditions
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival clk_axi]

# ingress
set ingress_inputs [get_ports {in_valid in_data[*] in_header[*]}]
set_input_delay {*}$core_clock -max 376 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 423 [get_ports in_ready]
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]

# egress
set egress_outputs [get_ports {out_valid out_data[*] out_header[*]}]
set_output_delay {*}$core_clock -max 376 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_input_delay {*}$core_clock -max 470 [get_ports out_ready]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]

# axi4-lite
set axi_inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
  axi_bready axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*]
  axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_clock -max 1035 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 1035 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_axi [get_ports rst_axi_n]

# rst_n is asynchronous at the pin and enters a two-flop synchronizer, so it
# is only bounded to one core period, without clock latency
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# rst_axi_n is asynchronous at the pin and enters a two-flop synchronizer, so
# it is only bounded to one axi period, without clock latency
set_max_delay $axi_period -ignore_clock_latency -from [get_ports rst_axi_n]

# neither reset pin has a hold or removal relation to a clock, because both
# are asynchronous outside the block
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]

# test
# scan_en and test_mode keep one level through a whole mode, so they get no
# budget, and they count from clk_axi because a clk edge ahead of an axi
# output would leave less than its 1035 ps budget
set_input_delay {*}$axi_clock 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
