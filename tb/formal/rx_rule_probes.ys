# probe wires of rx_rule.sv's lemmas, run in module rx_rule after its pimc_rx is flattened

# pass queue as flops, one wire per word
memory_collect
memory_map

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
connect -nounset -set probe_sample_pass_valid dut.sample_pass_valid
connect -nounset -set probe_estimate_pass_valid dut.estimate_pass_valid
connect -nounset -set probe_pass_write dut.pass_write
connect -nounset -set probe_pass_read dut.pass_read
connect -nounset -set probe_pass_queued dut.pass_queued
connect -nounset -set probe_pass_queue[13:0] dut.pass_queue[0]
connect -nounset -set probe_pass_queue[27:14] dut.pass_queue[1]
connect -nounset -set probe_pass_queue[41:28] dut.pass_queue[2]
connect -nounset -set probe_pass_queue[55:42] dut.pass_queue[3]
connect -nounset -set probe_pass_queue[69:56] dut.pass_queue[4]
connect -nounset -set probe_pass_queue[83:70] dut.pass_queue[5]
connect -nounset -set probe_pass_queue[97:84] dut.pass_queue[6]
connect -nounset -set probe_pass_queue[111:98] dut.pass_queue[7]
connect -nounset -set probe_pass_queue[125:112] dut.pass_queue[8]
connect -nounset -set probe_pass_queue[139:126] dut.pass_queue[9]
connect -nounset -set probe_pass_queue[153:140] dut.pass_queue[10]
connect -nounset -set probe_pass_queue[167:154] dut.pass_queue[11]
connect -nounset -set probe_pass_queue[181:168] dut.pass_queue[12]
connect -nounset -set probe_pass_queue[195:182] dut.pass_queue[13]
connect -nounset -set probe_pass_queue[209:196] dut.pass_queue[14]
connect -nounset -set probe_pass_queue[223:210] dut.pass_queue[15]
