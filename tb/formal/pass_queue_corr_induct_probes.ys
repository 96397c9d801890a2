# probe wires of pass_queue_corr_induct.sv and of its pass_queue_corr_bound, run after flatten
connect -nounset -set env.queue_count env.dut.queue_count
connect -nounset -set env.issue_valid env.dut.issue_valid
connect -nounset -set env.flight_count env.dut.flight_count
connect -nounset -set env.flight_ready env.dut.flight_ready
connect -nounset -set env.update_valid env.dut.update_valid
connect -nounset -set env.update_tap env.dut.update_tap
connect -nounset -set first env.first
connect -nounset -set phase env.phase
connect -nounset -set older_items env.older_items
connect -nounset -set newer_items env.newer_items
connect -nounset -set since_stall env.since_stall
connect -nounset -set lane_budget env.lane_budget
connect -nounset -set buffer_budget env.buffer_budget
connect -nounset -set asked env.asked
