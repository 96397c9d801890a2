# probe wires of pass_queue_sched.sv, run in module pass_queue_sched after its pimc_sched is flattened
connect -nounset -set stall_next dut.stall_next
connect -nounset -set hist_use dut.hist_use
connect -nounset -set coef_use dut.coef_use
connect -nounset -set corr_asked dut.corr_asked
connect -nounset -set ask_bank dut.corr_ask_bank
connect -nounset -set hist_force dut.hist_force
connect -nounset -set coef_force dut.coef_force
connect -nounset -set hist_eligible dut.hist_eligible
connect -nounset -set coef_eligible dut.coef_eligible
connect -nounset -set buffer_grant_next dut.buffer_grant_next
connect -nounset -set buffer_bank dut.buffer_bank
connect -nounset -set corr_grant_next dut.corr_grant_next
connect -nounset -set corr_read_next dut.corr_read_next
connect -nounset -set hist_grant_next dut.hist_grant_next
connect -nounset -set buffer_waiting dut.buffer_waiting
connect -nounset -set hist_wait dut.hist_wait
connect -nounset -set coef_wait dut.coef_wait
