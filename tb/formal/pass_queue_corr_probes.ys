# probe wires of pass_queue_corr.sv, run in module pass_queue_corr after its pimc_corr is flattened
connect -nounset -set queue_count dut.queue_count
connect -nounset -set queue_push dut.queue_push
connect -nounset -set queue_pop dut.queue_pop
connect -nounset -set queue_drop dut.queue_drop
connect -nounset -set issue_valid dut.issue_valid
connect -nounset -set issue_finish dut.issue_finish
connect -nounset -set flight_count dut.flight_count
connect -nounset -set flight_ready dut.flight_ready
connect -nounset -set update_load dut.update_load
connect -nounset -set update_valid dut.update_valid
connect -nounset -set update_tap dut.update_tap
connect -nounset -set host_pending dut.host_pending
connect -nounset -set host_wait dut.host_wait
