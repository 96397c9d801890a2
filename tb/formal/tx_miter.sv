// Miter of pimc_tx_in against its mutant 3, whose sequence numbers keep counting through a reset

module tx_miter (
    input         clk,
    input         rst_n,
    input         tx_valid,
    input  [ 2:0] tx_branch,
    input  [15:0] tx_i,
    input  [15:0] tx_q,
    input  [23:0] cfg_partner,
    input  [ 4:0] cfg_shift_cross,
    input  [ 4:0] cfg_shift_out,
    input  [ 7:0] commit_pulse,
    input         corr_active_set,
    input         queue_pop,
    input  [ 7:0] branch_full,
    input         issue_part,
    input         issue_cross,
    input  [ 7:0] stored_in_use,
    input  [ 7:0] closing,
    input  [ 2:0] issue_branch,
    input  [ 7:0] tap_self_reader,
    input  [ 7:0] tap_cross_reader
);

  initial assume (!rst_n);

  // The sequencer's read pointer clears with the core and steps at each pop, and it pops only a
  // ready queue.
  reg  [4:0] read_pointer;
  wire       gold_queue_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_pointer <= 5'd0;
    else read_pointer <= read_pointer + {4'd0, queue_pop};
  end

  always @* begin
    if (queue_pop) assume (gold_queue_ready);
  end

  // the two copies
  wire        gold_sample_accept, gate_sample_accept;
  wire [ 2:0] gold_sample_branch, gate_sample_branch;
  wire [15:0] gold_sample_i, gate_sample_i;
  wire [15:0] gold_sample_q, gate_sample_q;
  wire [21:0] gold_head, gate_head;
  wire        gate_queue_ready;
  wire        gold_accept_valid, gate_accept_valid;
  wire [ 2:0] gold_accept_branch, gate_accept_branch;
  wire        gold_accept_set, gate_accept_set;
  wire        gold_accept_corr_set, gate_accept_corr_set;
  wire [ 7:0] gold_cross_request, gate_cross_request;
  wire [ 7:0] gold_form_request, gate_form_request;
  wire [ 7:0] gold_close_request, gate_close_request;
  wire [31:0] gold_item_index, gate_item_index;
  wire [23:0] gold_item_partner, gate_item_partner;
  wire [39:0] gold_item_shift_cross, gate_item_shift_cross;
  wire [ 7:0] gold_ready_valid, gate_ready_valid;
  wire [15:0] gold_ready_seq, gate_ready_seq;
  wire [31:0] gold_ready_index, gate_ready_index;
  wire [31:0] gold_ready_fill, gate_ready_fill;
  wire [ 7:0] gold_ready_corr_set, gate_ready_corr_set;
  wire [ 7:0] gold_active_set, gate_active_set;
  wire [ 7:0] gold_committed, gate_committed;
  wire        gold_ignored, gate_ignored;

  pimc_tx_in gold (
      .clk(clk), .rst_n(rst_n), .tx_valid(tx_valid), .tx_branch(tx_branch), .tx_i(tx_i), .tx_q(tx_q),
      .cfg_partner(cfg_partner), .cfg_shift_cross(cfg_shift_cross), .cfg_shift_out(cfg_shift_out),
      .commit_pulse(commit_pulse), .corr_active_set(corr_active_set),
      .sample_accept(gold_sample_accept), .sample_branch(gold_sample_branch), .sample_i(gold_sample_i),
      .sample_q(gold_sample_q), .queue_read_pointer(read_pointer), .queue_pop(queue_pop),
      .branch_full(branch_full), .issue_part(issue_part), .issue_cross(issue_cross),
      .stored_in_use(stored_in_use), .closing(closing), .issue_branch(issue_branch),
      .tap_self_reader(tap_self_reader), .tap_cross_reader(tap_cross_reader),
      .queue_head(gold_head), .queue_ready(gold_queue_ready), .accept_valid(gold_accept_valid),
      .accept_branch(gold_accept_branch), .accept_set(gold_accept_set), .accept_corr_set(gold_accept_corr_set),
      .cross_request(gold_cross_request), .form_request(gold_form_request), .close_request(gold_close_request), .item_index(gold_item_index),
      .item_partner(gold_item_partner), .item_shift_cross(gold_item_shift_cross),
      .ready_valid(gold_ready_valid), .ready_seq(gold_ready_seq), .ready_index(gold_ready_index),
      .ready_fill(gold_ready_fill), .ready_corr_set(gold_ready_corr_set),
      .coef_active_set(gold_active_set), .coef_committed(gold_committed), .tx_ignored_pulse(gold_ignored)
  );

  pimc_tx_in_mutant gate (
      .clk(clk), .rst_n(rst_n), .tx_valid(tx_valid), .tx_branch(tx_branch), .tx_i(tx_i), .tx_q(tx_q),
      .cfg_partner(cfg_partner), .cfg_shift_cross(cfg_shift_cross), .cfg_shift_out(cfg_shift_out),
      .commit_pulse(commit_pulse), .corr_active_set(corr_active_set),
      .sample_accept(gate_sample_accept), .sample_branch(gate_sample_branch), .sample_i(gate_sample_i),
      .sample_q(gate_sample_q), .queue_read_pointer(read_pointer), .queue_pop(queue_pop),
      .branch_full(branch_full), .issue_part(issue_part), .issue_cross(issue_cross),
      .stored_in_use(stored_in_use), .closing(closing), .issue_branch(issue_branch),
      .tap_self_reader(tap_self_reader), .tap_cross_reader(tap_cross_reader),
      .queue_head(gate_head), .queue_ready(gate_queue_ready), .accept_valid(gate_accept_valid),
      .accept_branch(gate_accept_branch), .accept_set(gate_accept_set), .accept_corr_set(gate_accept_corr_set),
      .cross_request(gate_cross_request), .form_request(gate_form_request), .close_request(gate_close_request), .item_index(gate_item_index),
      .item_partner(gate_item_partner), .item_shift_cross(gate_item_shift_cross),
      .ready_valid(gate_ready_valid), .ready_seq(gate_ready_seq), .ready_index(gate_ready_index),
      .ready_fill(gate_ready_fill), .ready_corr_set(gate_ready_corr_set),
      .coef_active_set(gate_active_set), .coef_committed(gate_committed), .tx_ignored_pulse(gate_ignored)
  );

  // Each copy's count of accepted samples per branch, the gold one cleared by the reset as the
  // design's own counter is, so their difference is the label offset of the mutant.
  reg [1:0] gold_count[8];
  reg [1:0] gate_count[8];
  wire [15:0] offset;

  genvar b;
  for (b = 0; b < 8; b = b + 1) begin : g_count
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) gold_count[b] <= 2'd0;
      else if (gold_sample_accept && gold_sample_branch == b) gold_count[b] <= gold_count[b] + 2'd1;
    end

    always @(posedge clk) begin
      if (rst_n && gate_sample_accept && gate_sample_branch == b) gate_count[b] <= gate_count[b] + 2'd1;
    end

    assign offset[2*b+:2] = gate_count[b] - gold_count[b];
  end

  wire [2:0] head_branch = gold_head[4:2];
  wire [1:0] head_offset = offset[2*head_branch+:2];

  // Every output but the labels, and the labels shifted by the offset wherever they are used. The
  // receive side takes a ready item's fields only with its ready flag, so they are compared then.
  always @* begin
    assert (gold_sample_accept == gate_sample_accept);
    assert (gold_sample_branch == gate_sample_branch);
    assert (gold_sample_i == gate_sample_i);
    assert (gold_sample_q == gate_sample_q);
    assert (gold_queue_ready == gate_queue_ready);
    assert (gold_accept_valid == gate_accept_valid);
    assert (gold_accept_branch == gate_accept_branch);
    assert (gold_accept_set == gate_accept_set);
    assert (gold_accept_corr_set == gate_accept_corr_set);
    assert (gold_cross_request == gate_cross_request);
    assert (gold_form_request == gate_form_request);
    assert (gold_close_request == gate_close_request);
    assert (gold_item_index == gate_item_index);
    assert (gold_item_partner == gate_item_partner);
    assert (gold_item_shift_cross == gate_item_shift_cross);
    assert (gold_ready_valid == gate_ready_valid);
    assert (gold_active_set == gate_active_set);
    assert (gold_committed == gate_committed);
    assert (gold_ignored == gate_ignored);
    if (gold_queue_ready) begin
      assert (gold_head[19:0] == gate_head[19:0]);
`ifdef LABELS_EQUAL
      assert (gold_head[21:20] == gate_head[21:20]);
`else
      assert (gold_head[21:20] + head_offset == gate_head[21:20]);
`endif
    end
  end

  for (b = 0; b < 8; b = b + 1) begin : g_labels
    always @* begin
      if (gold_ready_valid[b]) begin
        assert (gold_ready_index[4*b+:4] == gate_ready_index[4*b+:4]);
        assert (gold_ready_fill[4*b+:4] == gate_ready_fill[4*b+:4]);
        assert (gold_ready_corr_set[b] == gate_ready_corr_set[b]);
`ifdef LABELS_EQUAL
        assert (gold_ready_seq[2*b+:2] == gate_ready_seq[2*b+:2]);
`else
        assert (gold_ready_seq[2*b+:2] + offset[2*b+:2] == gate_ready_seq[2*b+:2]);
`endif
      end
    end
  end

endmodule
