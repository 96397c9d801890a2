// pimc_rx with free inputs: its pass queue never holds more than 16 passes, and no write lands
// on a pass that has not been read

module rx_pass_queue (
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
    input  [ 7:0] ready_closed_valid,
    input  [ 1:0] ready_closed_seq,
    input  [ 3:0] ready_closed_index,
    input  [ 3:0] ready_closed_fill,
    input         ready_closed_corr_set,
    input         est_valid,
    input  [ 2:0] est_branch,
    input  [ 1:0] est_seq,
    input  [15:0] est_i,
    input  [15:0] est_q,
    input         pick_sample,
    input         pick_estimate
);

  localparam [1:0] HoldRaw = 2'd2;
  localparam [5:0] QueueDepth = 6'd16;

  // The failing task ties every data word to zero and leaves out closed items and later
  // resets, which only narrows it, so that bmc3 reaches the overwrite in a few minutes.
`ifdef CHECKS_ONLY
  wire narrow = 1'b1;
`else
  wire narrow = 1'b0;
`endif
  wire [31:0] rx_word = narrow ? 32'd0 : {rx_q, rx_i};
  wire [31:0] est_word = narrow ? 32'd0 : {est_q, est_i};
  wire [ 7:0] closed_valid = narrow ? 8'd0 : ready_closed_valid;
  wire [ 7:0] corr_set = narrow ? 8'd0 : ready_corr_set;
  wire [31:0] index = narrow ? 32'd0 : ready_index;
  wire [31:0] fill = narrow ? 32'd0 : ready_fill;

  wire        pass_valid;
  wire [ 2:0] pass_branch;
  wire [ 3:0] pass_index;
  wire [ 3:0] pass_fill;
  wire        pass_set;
  wire        pass_sign_i;
  wire        pass_sign_q;

  pimc_rx dut (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(rx_branch), .rx_i(rx_word[15:0]), .rx_q(rx_word[31:16]),
      .rxc_valid(), .rxc_branch(), .rxc_i(), .rxc_q(),
      .ready_valid(ready_valid), .ready_seq(ready_seq), .ready_index(index), .ready_fill(fill),
      .ready_corr_set(corr_set), .ready_closed_valid(closed_valid),
      .ready_closed_seq(ready_closed_seq), .ready_closed_index(ready_closed_index),
      .ready_closed_fill(ready_closed_fill), .ready_closed_corr_set(ready_closed_corr_set),
      .est_valid(est_valid), .est_branch(est_branch), .est_seq(est_seq), .est_i(est_word[15:0]), .est_q(est_word[31:16]),
      .pass_valid(pass_valid), .pass_branch(pass_branch), .pass_index(pass_index), .pass_fill(pass_fill),
      .pass_set(pass_set), .pass_sign_i(pass_sign_i), .pass_sign_q(pass_sign_q),
      .item_end_count0(), .item_end_count1(), .rx_unmatched_pulse(), .rx_overrun_pulse(),
      .rx_overflow_count(), .est_expired_count()
  );

  // Reset in the first cycle. Later resets are free.
  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @* begin
    if (first) assume (!rst_n);
  end

`ifdef CHECKS_ONLY
  always @* assume (rst_n == !first);
`endif

  // state of pimc_rx, connected by the script after flatten
  wire         probe_sample_pass_valid;
  wire         probe_estimate_pass_valid;
  wire [ 13:0] probe_sample_pass_word;
  wire [ 13:0] probe_estimate_pass_word;
  wire [  4:0] probe_pass_write;
  wire [  4:0] probe_pass_read;
  wire         probe_pass_queued;
  wire [ 31:0] probe_hold_kind;
  wire [  7:0] probe_rx_take_bits;
  wire [  7:0] probe_est_take_bits;
  wire [223:0] probe_pass_queue;

  // queue count and the raw samples that each owe it a pass
  wire [4:0] queue_count = probe_pass_write - probe_pass_read;
  wire [4:0] pass_second = probe_pass_write + probe_sample_pass_valid;
  wire [4:0] next_read = probe_pass_read + probe_pass_queued;

  integer e;
  reg [4:0] raw_count;

  always @* begin
    raw_count = 5'd0;
    for (e = 0; e < 16; e = e + 1) raw_count = raw_count + (probe_hold_kind[2*e+:2] == HoldRaw);
  end

  // A pass picked as it is written is followed to its read, and the word read must be the
  // word written. Since the pick is free, this holds for every pass.
  reg        tracked = 1'b0;
  reg [ 4:0] tracked_place = 5'd0;
  reg [13:0] tracked_word = 14'd0;
  reg        tracked_read = 1'b0;

  wire take_sample = probe_sample_pass_valid && pick_sample;
  wire take_estimate = probe_estimate_pass_valid && pick_estimate && !take_sample;
  wire tracked_leaves = tracked && probe_pass_queued && probe_pass_read == tracked_place;

  always @(posedge clk) begin
    if (!rst_n) begin
      tracked <= 1'b0;
      tracked_read <= 1'b0;
    end else begin
      tracked_read <= tracked_leaves;
      if (!tracked && (take_sample || take_estimate)) begin
        tracked <= 1'b1;
        tracked_place <= take_sample ? probe_pass_write : pass_second;
        tracked_word <= take_sample ? probe_sample_pass_word : probe_estimate_pass_word;
      end else if (tracked_leaves) begin
        tracked <= 1'b0;
      end
    end
  end

  // Checks. A write may take the slot of the pass read in the same cycle, since the read takes
  // the word before the edge.
  wire [4:0] sample_ahead = probe_pass_write - next_read;
  wire [4:0] estimate_ahead = pass_second - next_read;

  always @* begin
    if (rst_n) begin
      assert (queue_count <= QueueDepth);
      if (probe_sample_pass_valid) assert (sample_ahead < QueueDepth);
      if (probe_estimate_pass_valid) assert (estimate_ahead < QueueDepth);
      if (tracked_read) assert ({pass_set, pass_fill, pass_index, pass_sign_q, pass_sign_i, pass_branch} == tracked_word);
    end
  end

`ifndef CHECKS_ONLY
  // Lemmas. A cycle adds at most one to queued passes plus raw samples, and a queue that is not
  // empty loses one to its read. While it is empty, a sample that adds one takes an entry that
  // was not raw, so the sum stays within 16.
  wire [ 4:0] tracked_ahead = tracked_place - probe_pass_read;
  wire [223:0] word_shifted = probe_pass_queue >> 14 * tracked_place[3:0];

  always @* begin
    if (rst_n) begin
      assert ((probe_rx_take_bits & (probe_rx_take_bits - 8'd1)) == 0);
      assert ((probe_est_take_bits & (probe_est_take_bits - 8'd1)) == 0);
      assert (queue_count + raw_count <= QueueDepth);
      if (tracked) assert (tracked_ahead < queue_count && word_shifted[13:0] == tracked_word);
      if (tracked_read) assert (pass_valid);
    end
  end
`endif

endmodule
