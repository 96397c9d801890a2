# outputs and registers of pimc_rx in mutant1_miter.sv, run after flatten
connect -nounset -set gold_rxc_valid rule.dut.rxc_valid
connect -nounset -set gold_rxc_branch rule.dut.rxc_branch
connect -nounset -set gold_rxc_i rule.dut.rxc_i
connect -nounset -set gold_rxc_q rule.dut.rxc_q
connect -nounset -set gold_pass_valid rule.dut.pass_valid
connect -nounset -set gold_pass_branch rule.dut.pass_branch
connect -nounset -set gold_pass_index rule.dut.pass_index
connect -nounset -set gold_pass_fill rule.dut.pass_fill
connect -nounset -set gold_pass_set rule.dut.pass_set
connect -nounset -set gold_sign_i rule.dut.pass_sign_i
connect -nounset -set gold_sign_q rule.dut.pass_sign_q
connect -nounset -set gold_end0 rule.dut.item_end_count0
connect -nounset -set gold_end1 rule.dut.item_end_count1
connect -nounset -set gold_unmatched rule.dut.rx_unmatched_pulse
connect -nounset -set gold_overrun rule.dut.rx_overrun_pulse
connect -nounset -set gold_overflow rule.dut.rx_overflow_count
connect -nounset -set gold_expired rule.dut.est_expired_count
connect -nounset -set gold_rx_port_valid rule.dut.rx_port_valid
connect -nounset -set gate_rx_port_valid gate.rx_port_valid
connect -nounset -set gold_rx_port_branch rule.dut.rx_port_branch
connect -nounset -set gate_rx_port_branch gate.rx_port_branch
connect -nounset -set gold_rx_port_data rule.dut.rx_port_data
connect -nounset -set gate_rx_port_data gate.rx_port_data
connect -nounset -set gold_rx_take_valid rule.dut.rx_take_valid
connect -nounset -set gate_rx_take_valid gate.rx_take_valid
connect -nounset -set gold_rx_take_branch rule.dut.rx_take_branch
connect -nounset -set gate_rx_take_branch gate.rx_take_branch
connect -nounset -set gold_rx_take_bits rule.dut.rx_take_bits
connect -nounset -set gate_rx_take_bits gate.rx_take_bits
connect -nounset -set gold_rx_take_data rule.dut.rx_take_data
connect -nounset -set gate_rx_take_data gate.rx_take_data
connect -nounset -set gold_est_take_valid rule.dut.est_take_valid
connect -nounset -set gate_est_take_valid gate.est_take_valid
connect -nounset -set gold_est_take_bits rule.dut.est_take_bits
connect -nounset -set gate_est_take_bits gate.est_take_bits
connect -nounset -set gold_est_take_seq rule.dut.est_take_seq
connect -nounset -set gate_est_take_seq gate.est_take_seq
connect -nounset -set gold_est_take_data rule.dut.est_take_data
connect -nounset -set gate_est_take_data gate.est_take_data
connect -nounset -set gold_item_valid rule.dut.item_valid
connect -nounset -set gate_item_valid gate.item_valid
connect -nounset -set gold_item_paired rule.dut.item_paired
connect -nounset -set gate_item_paired gate.item_paired
connect -nounset -set gold_item_est_seen rule.dut.item_est_seen
connect -nounset -set gate_item_est_seen gate.item_est_seen
connect -nounset -set gold_item_seq rule.dut.item_seq
connect -nounset -set gate_item_seq gate.item_seq
connect -nounset -set gold_item_index rule.dut.item_index
connect -nounset -set gate_item_index gate.item_index
connect -nounset -set gold_item_fill rule.dut.item_fill
connect -nounset -set gate_item_fill gate.item_fill
connect -nounset -set gold_item_set rule.dut.item_set
connect -nounset -set gate_item_set gate.item_set
connect -nounset -set gold_item_age rule.dut.item_age
connect -nounset -set gate_item_age gate.item_age
connect -nounset -set gold_item_last rule.dut.item_last
connect -nounset -set gate_item_last gate.item_last
connect -nounset -set gold_item_newest rule.dut.item_newest
connect -nounset -set gate_item_newest gate.item_newest
connect -nounset -set gold_hold_kind rule.dut.hold_kind
connect -nounset -set gate_hold_kind gate.hold_kind
connect -nounset -set gold_hold_seq rule.dut.hold_seq
connect -nounset -set gate_hold_seq gate.hold_seq_stored
connect -nounset -set gold_hold_data rule.dut.hold_data
connect -nounset -set gate_hold_data gate.hold_data
connect -nounset -set gold_pass_pending rule.dut.pass_pending
connect -nounset -set gate_pass_pending gate.pass_pending
connect -nounset -set gold_pass_pending_sign rule.dut.pass_pending_sign
connect -nounset -set gate_pass_pending_sign gate.pass_pending_sign
connect -nounset -set gold_pass_pending_index rule.dut.pass_pending_index
connect -nounset -set gate_pass_pending_index gate.pass_pending_index
connect -nounset -set gold_pass_pending_fill rule.dut.pass_pending_fill
connect -nounset -set gate_pass_pending_fill gate.pass_pending_fill
connect -nounset -set gold_pass_pending_set rule.dut.pass_pending_set
connect -nounset -set gate_pass_pending_set gate.pass_pending_set
