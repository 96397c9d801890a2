# Port environment, budgets and resets

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set host_edge [at_mean_arrival host_clk]

# transmit, north edge
set transmit_ports [get_ports {tx_valid tx_branch[*] tx_i[*] tx_q[*]}]
set_input_delay {*}$core_edge -max 3.6 $transmit_ports
set_input_delay {*}$core_edge -min 0.0 $transmit_ports

# receive, west edge
set receive_ports [get_ports {rx_valid rx_branch[*] rx_i[*] rx_q[*]}]
set_input_delay {*}$core_edge -max 5.3 $receive_ports
set_input_delay {*}$core_edge -min 0.0 $receive_ports

# corrected receive, west edge
set corrected_ports [get_ports {rxc_valid rxc_branch[*] rxc_i[*] rxc_q[*]}]
set_output_delay {*}$core_edge -max 5.3 $corrected_ports
set_output_delay {*}$core_edge -min 0.0 $corrected_ports

# AXI4-Lite host, south edge
set host_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set host_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$host_edge -max 7.3 $host_inputs
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set_output_delay {*}$host_edge -max 7.3 $host_outputs
set_output_delay {*}$host_edge -min 0.0 $host_outputs

# Resets assert asynchronously and are released through pimc_reset_sync, so the port has no clock.
# The bound of one core period keeps assertion from the pin to every reset pin it reaches inside a cycle.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# Release is synchronous inside the block, so removal at the raw reset has no meaning.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# The stall register and its copies form their own path group, since together they reach enables
# across the die. Synthesis keeps each copy under its RTL name.
set stall_registers [get_cells {u_sched.stall_sequencer$_DFF_PN0_ u_sched.stall_hist_copy$_DFF_PN0_
  u_sched.stall_coef_copy$_DFF_PN0_ u_sched.stall_lane_copy$_DFF_PN0_ u_sched.stall_corr_copy$_DFF_PN0_
  u_sched.stall_count_copy$_DFF_PN0_}]
group_path -name stall -from $stall_registers
