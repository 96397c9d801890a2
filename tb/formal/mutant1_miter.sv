// pimc_rx against mutant 1 of sign-off's draw, with the inputs held to the receive rule by rx_rule

module mutant1_miter (
    input         clk,
    input         rst_n,
    input         rx_valid,
    input  [ 2:0] rx_branch,
    input  [15:0] rx_i,
    input  [15:0] rx_q,
    input  [ 7:0] ready_valid,
    input  [15:0] ready_seq,
    input  [31:0] ready_index,
    input  [31:0] ready_fill,
    input  [ 7:0] ready_corr_set,
    input         est_valid,
    input  [ 2:0] est_branch,
    input  [ 1:0] est_seq,
    input  [15:0] est_i,
    input  [15:0] est_q,
    input         pick_item,
    input         pick_sample
);

  localparam [1:0] HoldEmpty = 2'd0;

  // The failing task keeps branches 1 to 7 idle and every data word at zero, which only narrows
  // it. The inputs are tied here rather than assumed, so that the unused logic folds away and
  // the bounded check reaches the failure after the 56-cycle ready gap.
`ifdef LATE_ESTIMATES
  wire [ 7:0] in_ready_valid = {7'd0, ready_valid[0]};
  wire [ 2:0] in_rx_branch = 3'd0;
  wire [ 2:0] in_est_branch = 3'd0;
  wire [15:0] in_rx_i = 16'd0;
  wire [15:0] in_rx_q = 16'd0;
  wire [15:0] in_est_i = 16'd0;
  wire [15:0] in_est_q = 16'd0;
  wire [31:0] in_ready_index = 32'd0;
  wire [31:0] in_ready_fill = 32'd0;
  wire [ 7:0] in_ready_corr_set = 8'd0;
  wire        in_pick_item = 1'b0;
  wire        in_pick_sample = 1'b0;
`else
  wire [ 7:0] in_ready_valid = ready_valid;
  wire [ 2:0] in_rx_branch = rx_branch;
  wire [ 2:0] in_est_branch = est_branch;
  wire [15:0] in_rx_i = rx_i;
  wire [15:0] in_rx_q = rx_q;
  wire [15:0] in_est_i = est_i;
  wire [15:0] in_est_q = est_q;
  wire [31:0] in_ready_index = ready_index;
  wire [31:0] in_ready_fill = ready_fill;
  wire [ 7:0] in_ready_corr_set = ready_corr_set;
  wire        in_pick_item = pick_item;
  wire        in_pick_sample = pick_sample;
`endif

  // rule, lemmas and the original pimc_rx (rule.dut)
  rx_rule rule (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(in_rx_branch), .rx_i(in_rx_i), .rx_q(in_rx_q),
      .ready_valid(in_ready_valid), .ready_seq(ready_seq), .ready_index(in_ready_index), .ready_fill(in_ready_fill),
      .ready_corr_set(in_ready_corr_set), .ready_closed_valid(8'd0), .ready_closed_seq(2'd0),
      .ready_closed_index(4'd0), .ready_closed_fill(4'd0), .ready_closed_corr_set(1'b0),
      .est_valid(est_valid), .est_branch(in_est_branch), .est_seq(est_seq),
      .est_i(in_est_i), .est_q(in_est_q), .pick_item(in_pick_item), .pick_sample(in_pick_sample)
  );

  wire        gate_rxc_valid;
  wire [ 2:0] gate_rxc_branch;
  wire [15:0] gate_rxc_i;
  wire [15:0] gate_rxc_q;
  wire        gate_pass_valid;
  wire [ 2:0] gate_pass_branch;
  wire [ 3:0] gate_pass_index;
  wire [ 3:0] gate_pass_fill;
  wire        gate_pass_set;
  wire        gate_sign_i;
  wire        gate_sign_q;
  wire [ 3:0] gate_end0;
  wire [ 3:0] gate_end1;
  wire        gate_unmatched;
  wire        gate_overrun;
  wire [ 1:0] gate_overflow;
  wire [ 3:0] gate_expired;

  pimc_rx_mutant gate (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(in_rx_branch), .rx_i(in_rx_i), .rx_q(in_rx_q),
      .rxc_valid(gate_rxc_valid), .rxc_branch(gate_rxc_branch), .rxc_i(gate_rxc_i), .rxc_q(gate_rxc_q),
      .ready_valid(in_ready_valid), .ready_seq(ready_seq), .ready_index(in_ready_index), .ready_fill(in_ready_fill),
      .ready_corr_set(in_ready_corr_set), .ready_closed_valid(8'd0), .ready_closed_seq(2'd0),
      .ready_closed_index(4'd0), .ready_closed_fill(4'd0), .ready_closed_corr_set(1'b0),
      .est_valid(est_valid), .est_branch(in_est_branch), .est_seq(est_seq),
      .est_i(in_est_i), .est_q(in_est_q), .pass_valid(gate_pass_valid), .pass_branch(gate_pass_branch),
      .pass_index(gate_pass_index), .pass_fill(gate_pass_fill), .pass_set(gate_pass_set),
      .pass_sign_i(gate_sign_i), .pass_sign_q(gate_sign_q), .item_end_count0(gate_end0),
      .item_end_count1(gate_end1), .rx_unmatched_pulse(gate_unmatched), .rx_overrun_pulse(gate_overrun),
      .rx_overflow_count(gate_overflow), .est_expired_count(gate_expired)
  );

  // outputs of the original, connected by the script after flatten
  wire        gold_rxc_valid;
  wire [ 2:0] gold_rxc_branch;
  wire [15:0] gold_rxc_i;
  wire [15:0] gold_rxc_q;
  wire        gold_pass_valid;
  wire [ 2:0] gold_pass_branch;
  wire [ 3:0] gold_pass_index;
  wire [ 3:0] gold_pass_fill;
  wire        gold_pass_set;
  wire        gold_sign_i;
  wire        gold_sign_q;
  wire [ 3:0] gold_end0;
  wire [ 3:0] gold_end1;
  wire        gold_unmatched;
  wire        gold_overrun;
  wire [ 1:0] gold_overflow;
  wire [ 3:0] gold_expired;

  // the other registers of both copies, the stored labels of the mutated one
  wire gold_rx_port_valid;
  wire gate_rx_port_valid;
  wire [2:0] gold_rx_port_branch;
  wire [2:0] gate_rx_port_branch;
  wire [31:0] gold_rx_port_data;
  wire [31:0] gate_rx_port_data;
  wire gold_rx_take_valid;
  wire gate_rx_take_valid;
  wire [2:0] gold_rx_take_branch;
  wire [2:0] gate_rx_take_branch;
  wire [7:0] gold_rx_take_bits;
  wire [7:0] gate_rx_take_bits;
  wire [31:0] gold_rx_take_data;
  wire [31:0] gate_rx_take_data;
  wire gold_est_take_valid;
  wire gate_est_take_valid;
  wire [7:0] gold_est_take_bits;
  wire [7:0] gate_est_take_bits;
  wire [1:0] gold_est_take_seq;
  wire [1:0] gate_est_take_seq;
  wire [31:0] gold_est_take_data;
  wire [31:0] gate_est_take_data;
  wire [15:0] gold_item_valid;
  wire [15:0] gate_item_valid;
  wire [15:0] gold_item_paired;
  wire [15:0] gate_item_paired;
  wire [15:0] gold_item_est_seen;
  wire [15:0] gate_item_est_seen;
  wire [31:0] gold_item_seq;
  wire [31:0] gate_item_seq;
  wire [63:0] gold_item_index;
  wire [63:0] gate_item_index;
  wire [63:0] gold_item_fill;
  wire [63:0] gate_item_fill;
  wire [15:0] gold_item_set;
  wire [15:0] gate_item_set;
  wire [95:0] gold_item_age;
  wire [95:0] gate_item_age;
  wire [15:0] gold_item_last;
  wire [15:0] gate_item_last;
  wire [7:0] gold_item_newest;
  wire [7:0] gate_item_newest;
  wire [31:0] gold_hold_kind;
  wire [31:0] gate_hold_kind;
  wire [31:0] gold_hold_seq;
  wire [31:0] gate_hold_seq;
  wire [511:0] gold_hold_data;
  wire [511:0] gate_hold_data;
  wire [7:0] gold_pass_pending;
  wire [7:0] gate_pass_pending;
  wire [15:0] gold_pass_pending_sign;
  wire [15:0] gate_pass_pending_sign;
  wire [31:0] gold_pass_pending_index;
  wire [31:0] gate_pass_pending_index;
  wire [31:0] gold_pass_pending_fill;
  wire [31:0] gate_pass_pending_fill;
  wire [7:0] gold_pass_pending_set;
  wire [7:0] gate_pass_pending_set;

  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  // every output in every cycle
  always @* begin
    assert (gate_rxc_valid == gold_rxc_valid);
    assert (gate_rxc_branch == gold_rxc_branch);
    assert (gate_rxc_i == gold_rxc_i);
    assert (gate_rxc_q == gold_rxc_q);
    assert (gate_pass_valid == gold_pass_valid);
    assert (gate_pass_branch == gold_pass_branch);
    assert (gate_pass_index == gold_pass_index);
    assert (gate_pass_fill == gold_pass_fill);
    assert (gate_pass_set == gold_pass_set);
    assert (gate_sign_i == gold_sign_i);
    assert (gate_sign_q == gold_sign_q);
    assert (gate_end0 == gold_end0);
    assert (gate_end1 == gold_end1);
    assert (gate_unmatched == gold_unmatched);
    assert (gate_overrun == gold_overrun);
    assert (gate_overflow == gold_overflow);
    assert (gate_expired == gold_expired);
  end

  // Within the rule branch 0's second entry is never taken, since the output register takes
  // branch 0's corrected samples at once, so its label is never read and both copies keep the
  // same state.
`ifndef LATE_ESTIMATES
  always @* begin
    if (!first) begin
      assert (gold_hold_kind[3:2] == HoldEmpty);
      assert (gate_rx_port_valid == gold_rx_port_valid);
      assert (gate_rx_port_branch == gold_rx_port_branch);
      assert (gate_rx_port_data == gold_rx_port_data);
      assert (gate_rx_take_valid == gold_rx_take_valid);
      assert (gate_rx_take_branch == gold_rx_take_branch);
      assert (gate_rx_take_bits == gold_rx_take_bits);
      assert (gate_rx_take_data == gold_rx_take_data);
      assert (gate_est_take_valid == gold_est_take_valid);
      assert (gate_est_take_bits == gold_est_take_bits);
      assert (gate_est_take_seq == gold_est_take_seq);
      assert (gate_est_take_data == gold_est_take_data);
      assert (gate_item_valid == gold_item_valid);
      assert (gate_item_paired == gold_item_paired);
      assert (gate_item_est_seen == gold_item_est_seen);
      assert (gate_item_seq == gold_item_seq);
      assert (gate_item_index == gold_item_index);
      assert (gate_item_fill == gold_item_fill);
      assert (gate_item_set == gold_item_set);
      assert (gate_item_age == gold_item_age);
      assert (gate_item_last == gold_item_last);
      assert (gate_item_newest == gold_item_newest);
      assert (gate_hold_kind == gold_hold_kind);
      assert (gate_hold_seq == gold_hold_seq);
      assert (gate_hold_data == gold_hold_data);
      assert (gate_pass_pending == gold_pass_pending);
      assert (gate_pass_pending_sign == gold_pass_pending_sign);
      assert (gate_pass_pending_index == gold_pass_pending_index);
      assert (gate_pass_pending_fill == gold_pass_pending_fill);
      assert (gate_pass_pending_set == gold_pass_pending_set);
    end
  end
`endif

endmodule
