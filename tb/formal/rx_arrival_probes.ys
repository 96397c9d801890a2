# probe wires of rx_arrival.sv's lemmas, run in module rx_arrival after its pimc_rx is flattened
connect -nounset -set probe_rx_port_valid dut.rx_port_valid
connect -nounset -set probe_rx_port_branch dut.rx_port_branch
connect -nounset -set probe_rx_port_data dut.rx_port_data
connect -nounset -set probe_rx_take_valid dut.rx_take_valid
connect -nounset -set probe_rx_take_branch dut.rx_take_branch
connect -nounset -set probe_rx_take_bits dut.rx_take_bits
connect -nounset -set probe_rx_take_data dut.rx_take_data
connect -nounset -set probe_est_take_valid dut.est_take_valid
connect -nounset -set probe_est_take_bits dut.est_take_bits
connect -nounset -set probe_est_take_seq dut.est_take_seq
connect -nounset -set probe_est_take_data dut.est_take_data
connect -nounset -set probe_item_valid dut.item_valid
connect -nounset -set probe_item_last dut.item_last
connect -nounset -set probe_item_paired dut.item_paired
connect -nounset -set probe_item_est_seen dut.item_est_seen
connect -nounset -set probe_item_seq dut.item_seq
connect -nounset -set probe_item_age dut.item_age
connect -nounset -set probe_item_newest dut.item_newest
connect -nounset -set probe_hold_kind dut.hold_kind
connect -nounset -set probe_hold_seq dut.hold_seq
connect -nounset -set probe_hold_data dut.hold_data
connect -nounset -set probe_hold_ready dut.hold_ready
connect -nounset -set probe_final_valid dut.final_valid
connect -nounset -set probe_final_data dut.final_data
connect -nounset -set probe_winner dut.winner
connect -nounset -set probe_sample_pass dut.sample_pass
connect -nounset -set probe_est_raws dut.est_raws
connect -nounset -set probe_rx_overflow dut.step_rx_overflow
connect -nounset -set probe_est_overflow dut.step_est_overflow
