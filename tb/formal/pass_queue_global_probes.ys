# probe wires of pass_queue_global.sv, run in module pass_queue_global after flatten
# The lanes' bank use and the pass at the queue's front are cut: the lane rule of the wrapper sets
# the first, and the second leaves each pass's word on a free bank and address, so that the
# queue's contents drop out of the model.
# pimc_sched builds its step once for each answer of the older-word query, which these tasks tie
# low, so the step of g_way[0] is the one that counts; both ways' bank use is cut.
cutpoint w:sched.g_way*.way_pipe_hist_use w:sched.g_way*.way_pipe_coef_use w:corr.queue_front
connect -nounset -set queue_count corr.queue_count
connect -nounset -set pipe_hist_use sched.g_way[0].way_pipe_hist_use
connect -nounset -set pipe_coef_use sched.g_way[0].way_pipe_coef_use
connect -nounset -set stall_next sched.stall_next
connect -nounset -set host_pending corr.host_pending
connect -nounset -set host_rvalid_i corr.host_rvalid_i
connect -nounset -set host_rvalid_q corr.host_rvalid_q
