# probe wires of pass_queue_bound.sv, run in module pass_queue_bound after flatten
# The lanes' bank use is cut, and so are the pass at the queue's front and its rotation step,
# which leaves each pass's word on a free bank and address and drops the queue's contents.
# pimc_sched builds its step once for each answer of the older-word query, which these tasks tie
# low, so the step of g_way[0] is the one that counts; both ways' bank use is cut.
cutpoint w:sched.g_way*.way_pipe_hist_use w:sched.g_way*.way_pipe_coef_use w:corr.queue_front w:corr.front_step
connect -nounset -set queue_count corr.queue_count
connect -nounset -set pipe_hist_use sched.g_way[0].way_pipe_hist_use
connect -nounset -set pipe_coef_use sched.g_way[0].way_pipe_coef_use
connect -nounset -set hist_use sched.hist_use
connect -nounset -set stall_next sched.stall_next
connect -nounset -set corr_asked sched.corr_asked
connect -nounset -set ask_bank sched.corr_ask_bank
connect -nounset -set buffer_grant_next sched.buffer_grant_next
connect -nounset -set buffer_bank sched.buffer_bank
connect -nounset -set host_pending corr.host_pending
connect -nounset -set host_rvalid_i corr.host_rvalid_i
connect -nounset -set host_rvalid_q corr.host_rvalid_q
connect -nounset -set corr_grant_next sched.corr_grant_next
connect -nounset -set issue_valid corr.issue_valid
connect -nounset -set flight_count corr.flight_count
connect -nounset -set flight_ready corr.flight_ready
