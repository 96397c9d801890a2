// Two copies of pimc_rx, the second with every sequence number of a branch shifted by one constant

module rx_miter (
    input         rst_n,
    input  [15:0] offset,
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
    input         clk
);

  // Mutant 3 keeps each branch's counter through a core reset, so every label of that branch
  // is the original one plus the count it had when the reset came.
  reg [15:0] offset_before;

  always @(posedge clk) offset_before <= offset;

  initial assume (!rst_n);

`ifndef OFFSET_MOVES
  always @* begin
    if (rst_n) assume (offset == offset_before);
  end
`endif

  wire [15:0] shifted_ready_seq;
  wire [ 1:0] shifted_est_seq = est_seq + offset[2*est_branch+:2];

  genvar b;
  for (b = 0; b < 8; b = b + 1) begin : g_shift
    assign shifted_ready_seq[2*b+:2] = ready_seq[2*b+:2] + offset[2*b+:2];
  end

  wire        gold_rxc_valid, gate_rxc_valid;
  wire [ 2:0] gold_rxc_branch, gate_rxc_branch;
  wire [15:0] gold_rxc_i, gate_rxc_i;
  wire [15:0] gold_rxc_q, gate_rxc_q;
  wire        gold_pass_valid, gate_pass_valid;
  wire [ 2:0] gold_pass_branch, gate_pass_branch;
  wire [ 3:0] gold_pass_index, gate_pass_index;
  wire [ 3:0] gold_pass_fill, gate_pass_fill;
  wire        gold_pass_set, gate_pass_set;
  wire        gold_sign_i, gate_sign_i;
  wire        gold_sign_q, gate_sign_q;
  wire [ 3:0] gold_end0, gate_end0;
  wire [ 3:0] gold_end1, gate_end1;
  wire        gold_unmatched, gate_unmatched;
  wire        gold_overrun, gate_overrun;
  wire [ 1:0] gold_overflow, gate_overflow;
  wire [ 3:0] gold_expired, gate_expired;

  pimc_rx gold (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(rx_branch), .rx_i(rx_i), .rx_q(rx_q),
      .rxc_valid(gold_rxc_valid), .rxc_branch(gold_rxc_branch), .rxc_i(gold_rxc_i), .rxc_q(gold_rxc_q),
      .ready_valid(ready_valid), .ready_seq(ready_seq), .ready_index(ready_index), .ready_fill(ready_fill),
      .ready_corr_set(ready_corr_set), .ready_closed_valid(8'd0), .ready_closed_seq(2'd0),
      .ready_closed_index(4'd0), .ready_closed_fill(4'd0), .ready_closed_corr_set(1'b0),
      .est_valid(est_valid), .est_branch(est_branch), .est_seq(est_seq),
      .est_i(est_i), .est_q(est_q), .pass_valid(gold_pass_valid), .pass_branch(gold_pass_branch),
      .pass_index(gold_pass_index), .pass_fill(gold_pass_fill), .pass_set(gold_pass_set),
      .pass_sign_i(gold_sign_i), .pass_sign_q(gold_sign_q), .item_end_count0(gold_end0),
      .item_end_count1(gold_end1), .rx_unmatched_pulse(gold_unmatched), .rx_overrun_pulse(gold_overrun),
      .rx_overflow_count(gold_overflow), .est_expired_count(gold_expired)
  );

  pimc_rx gate (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(rx_branch), .rx_i(rx_i), .rx_q(rx_q),
      .rxc_valid(gate_rxc_valid), .rxc_branch(gate_rxc_branch), .rxc_i(gate_rxc_i), .rxc_q(gate_rxc_q),
      .ready_valid(ready_valid), .ready_seq(shifted_ready_seq), .ready_index(ready_index),
      .ready_fill(ready_fill), .ready_corr_set(ready_corr_set), .ready_closed_valid(8'd0),
      .ready_closed_seq(2'd0), .ready_closed_index(4'd0), .ready_closed_fill(4'd0),
      .ready_closed_corr_set(1'b0), .est_valid(est_valid),
      .est_branch(est_branch), .est_seq(shifted_est_seq), .est_i(est_i), .est_q(est_q),
      .pass_valid(gate_pass_valid), .pass_branch(gate_pass_branch), .pass_index(gate_pass_index),
      .pass_fill(gate_pass_fill), .pass_set(gate_pass_set), .pass_sign_i(gate_sign_i),
      .pass_sign_q(gate_sign_q), .item_end_count0(gate_end0), .item_end_count1(gate_end1),
      .rx_unmatched_pulse(gate_unmatched), .rx_overrun_pulse(gate_overrun),
      .rx_overflow_count(gate_overflow), .est_expired_count(gate_expired)
  );

  // outputs, and the pass fields whenever the correlator takes them
  always @* begin
    assert (gold_rxc_valid == gate_rxc_valid);
    assert (gold_rxc_branch == gate_rxc_branch);
    assert (gold_rxc_i == gate_rxc_i);
    assert (gold_rxc_q == gate_rxc_q);
    assert (gold_pass_valid == gate_pass_valid);
    assert (gold_end0 == gate_end0);
    assert (gold_end1 == gate_end1);
    assert (gold_unmatched == gate_unmatched);
    assert (gold_overrun == gate_overrun);
    assert (gold_overflow == gate_overflow);
    assert (gold_expired == gate_expired);
    if (gold_pass_valid) begin
      assert (gold_pass_branch == gate_pass_branch);
      assert (gold_pass_index == gate_pass_index);
      assert (gold_pass_fill == gate_pass_fill);
      assert (gold_pass_set == gate_pass_set);
      assert (gold_sign_i == gate_sign_i);
      assert (gold_sign_q == gate_sign_q);
    end
  end

endmodule
