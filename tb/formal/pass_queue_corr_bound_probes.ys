# probe wires of pass_queue_corr_bound.sv, run in module pass_queue_corr_bound after flatten
connect -nounset -set queue_count dut.queue_count
connect -nounset -set issue_valid dut.issue_valid
connect -nounset -set flight_count dut.flight_count
connect -nounset -set flight_ready dut.flight_ready
connect -nounset -set update_valid dut.update_valid
connect -nounset -set update_tap dut.update_tap
