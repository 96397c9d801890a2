# probe wires of rx_pass_queue.sv, run in module rx_pass_queue after its pimc_rx is flattened
connect -nounset -set probe_sample_pass_valid dut.sample_pass_valid
connect -nounset -set probe_estimate_pass_valid dut.estimate_pass_valid
connect -nounset -set probe_sample_pass_word dut.sample_pass_word
connect -nounset -set probe_estimate_pass_word dut.estimate_pass_word
connect -nounset -set probe_pass_write dut.pass_write
connect -nounset -set probe_pass_read dut.pass_read
connect -nounset -set probe_pass_queued dut.pass_queued
connect -nounset -set probe_hold_kind dut.hold_kind
connect -nounset -set probe_rx_take_bits dut.rx_take_bits
connect -nounset -set probe_est_take_bits dut.est_take_bits
