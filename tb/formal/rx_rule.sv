// pimc_rx inside the receive rule: a chosen receive sample leaves corrected, once and in time, and hands one pass

module rx_rule (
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

  // Receive rule. The earliest estimate is one cycle below the specification's 11, so that the
  // proof holds whether est_valid or the transfer register behind it counts as its arrival.
  localparam [5:0] ReadyGap = 6'd56;
  localparam [5:0] WindowLast = 6'd55;
  localparam [5:0] EstimateFirst = 6'd10;
  localparam [5:0] EstimateLast = 6'd40;

  // bounds, in cycles from the cycle in which both the sample and its estimate are in
  localparam [4:0] OutputWait = 5'd9;
  localparam [4:0] PassWait = 5'd9;

  // what an entry of pimc_rx keeps
  localparam [1:0] HoldEmpty = 2'd0;
  localparam [1:0] HoldEstimate = 2'd1;
  localparam [1:0] HoldRaw = 2'd2;
  localparam [1:0] HoldFinal = 2'd3;

  wire        rxc_valid;
  wire [ 2:0] rxc_branch;
  wire [15:0] rxc_i;
  wire [15:0] rxc_q;
  wire        pass_valid;
  wire [ 2:0] pass_branch;
  wire        pass_sign_i;
  wire        pass_sign_q;

  pimc_rx dut (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(rx_branch), .rx_i(rx_i), .rx_q(rx_q),
      .rxc_valid(rxc_valid), .rxc_branch(rxc_branch), .rxc_i(rxc_i), .rxc_q(rxc_q),
      .ready_valid(ready_valid), .ready_seq(ready_seq), .ready_index(ready_index), .ready_fill(ready_fill),
      .ready_corr_set(ready_corr_set), .ready_closed_valid(8'd0), .ready_closed_seq(2'd0),
      .ready_closed_index(4'd0), .ready_closed_fill(4'd0), .ready_closed_corr_set(1'b0),
      .est_valid(est_valid), .est_branch(est_branch), .est_seq(est_seq),
      .est_i(est_i), .est_q(est_q), .pass_valid(pass_valid), .pass_branch(pass_branch),
      .pass_index(), .pass_fill(), .pass_set(), .pass_sign_i(pass_sign_i), .pass_sign_q(pass_sign_q),
      .item_end_count0(), .item_end_count1(), .rx_unmatched_pulse(), .rx_overrun_pulse(),
      .rx_overflow_count(), .est_expired_count()
  );

  // reset in the first cycle only
  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @* begin
    assume (rst_n == !first);
    if (first) assume (!rx_valid && ready_valid == 0 && !est_valid);
  end

  // The port registers put a receive sample two cycles behind its pins, and the rule pairs it
  // with a ready pulse there, so the rule looks at a copy delayed as much.
  reg       rx_port_valid = 1'b0;
  reg [2:0] rx_port_branch = 3'd0;
  reg       rx_take_valid = 1'b0;
  reg [2:0] rx_take_branch = 3'd0;
  reg       est_take_valid = 1'b0;
  reg [2:0] est_take_branch = 3'd0;

  always @(posedge clk) begin
    rx_port_valid <= rx_valid && !first;
    rx_port_branch <= rx_branch;
    rx_take_valid <= rx_port_valid && !first;
    rx_take_branch <= rx_port_branch;
    est_take_valid <= est_valid && !first;
    est_take_branch <= est_branch;
  end

  // The tracked sample: a free branch, a free item of it picked at its ready pulse, and that
  // item's one receive sample, picked at the pins two cycles before the rule sees it. The data
  // of both are free constants.
  (* anyconst *) reg [ 2:0] track_branch;
  (* anyconst *) reg [31:0] track_sample;
  (* anyconst *) reg [31:0] track_estimate;

  // The failing task lets every branch but the tracked one take receive samples outside its
  // windows. It leaves out the lemmas, which hold inside the rule only, and fixes every data
  // word, which only narrows it, so that bmc3 reaches the failure in a minute.
`ifdef STRAY_SAMPLES
  wire strays = 1'b1;
`else
  wire strays = 1'b0;
`endif

  // The failing task of mutant1 lets an item's estimate come up to 80 cycles after its ready
  // pulse, after the next item's ready pulse too, which the lemmas do not allow.
`ifdef LATE_ESTIMATES
  localparam [6:0] LateLast = 7'd80;
  wire late = 1'b1;
`else
  wire late = 1'b0;
`endif

  // state of pimc_rx for the lemmas, connected by the script after flatten
  wire         probe_rx_port_valid;
  wire [  2:0] probe_rx_port_branch;
  wire [ 31:0] probe_rx_port_data;
  wire         probe_rx_take_valid;
  wire [  2:0] probe_rx_take_branch;
  wire [  7:0] probe_rx_take_bits;
  wire [ 31:0] probe_rx_take_data;
  wire         probe_est_take_valid;
  wire [  7:0] probe_est_take_bits;
  wire [  1:0] probe_est_take_seq;
  wire [ 31:0] probe_est_take_data;
  wire [ 15:0] probe_item_valid;
  wire [ 15:0] probe_item_last;
  wire [ 15:0] probe_item_paired;
  wire [ 15:0] probe_item_est_seen;
  wire [ 31:0] probe_item_seq;
  wire [ 95:0] probe_item_age;
  wire [  7:0] probe_item_newest;
  wire [ 31:0] probe_hold_kind;
  wire [ 31:0] probe_hold_seq;
  wire [511:0] probe_hold_data;
  wire [  7:0] probe_hold_ready;
  wire [  7:0] probe_winner;
  wire [  7:0] probe_step_pass;
  wire [  7:0] probe_pass_pending;
  wire [ 15:0] probe_pass_pending_sign;
  wire [  7:0] probe_pass_grant;

  // per-branch state gathered for the tracked branch
  wire [23:0] held_all;
  wire [23:0] passes_all;
  wire [ 7:0] sample_owed_all;
  wire [ 7:0] estimate_owed_all;
  wire [47:0] since_all;
  wire [31:0] output_busy_all;
  wire [31:0] pass_hold_all;

  genvar b;
  for (b = 0; b < 8; b = b + 1) begin : g_rule
    reg [5:0] age = 6'd63;
    reg [1:0] label = 2'd0;
    reg       started = 1'b0;
    reg       estimate_owed = 1'b0;
    reg       sample_owed = 1'b0;
    reg [2:0] held = 3'd0;
    reg [2:0] passes = 3'd0;
    reg [1:0] older = 2'd0;
    reg [5:0] since = 6'd63;
    reg [3:0] final_wait = 4'd0;
    reg [3:0] output_busy = 4'd0;
    reg [3:0] pass_hold = 4'd0;
    reg [3:0] pass_busy = 4'd0;

    wire sample_now = rx_take_valid && rx_take_branch == b;
    wire estimate_now = est_valid && est_branch == b;
    wire sample_leaves = rxc_valid && rxc_branch == b;
    wire pass_leaves = pass_valid && pass_branch == b;

    // the estimate of the previous item, still owed at this item's ready pulse
`ifdef LATE_ESTIMATES
    reg       late_owed = 1'b0;
    reg [1:0] late_label = 2'd0;
    reg [6:0] late_age = 7'd0;
    wire      late_now = estimate_now && late_owed && est_seq == late_label;

    always @(posedge clk) begin
      if (first) begin
        late_owed <= 1'b0;
      end else if (ready_valid[b]) begin
        late_owed <= estimate_owed;
        late_label <= label;
        late_age <= age + 7'd1;
      end else begin
        late_owed <= late_owed && !late_now;
        late_age <= late_age + (late_age != 7'd127);
      end
    end

    always @* assume (!(late_owed && late_age > LateLast));
`else
    wire      late_now = 1'b0;
`endif

    // rule
    always @* begin
      if (ready_valid[b]) assume (age >= ReadyGap);
      if (ready_valid[b] && started) assume (ready_seq[2*b+:2] == label + 2'd1);

      if (estimate_now && !late_now) begin
        assume (estimate_owed && !ready_valid[b]);
        assume (age >= EstimateFirst && (age <= EstimateLast || late && age < 6'd63));
        assume (est_seq == label);
      end
      assume (!(estimate_owed && (late ? age == 6'd63 : age > EstimateLast)));

      if (sample_now && !(strays && b != track_branch)) assume (ready_valid[b] || (sample_owed && age <= WindowLast));
      assume (!(sample_owed && age > WindowLast));
    end

    // the item and the two entries as the rule predicts them
    wire       estimate_take = est_take_valid && est_take_branch == b;
    wire       item_valid = started && age <= WindowLast;
    wire       sample_taken = started && !sample_owed;
    wire       estimate_seen = started && !estimate_owed && !estimate_take;
    wire       raw = sample_taken && !estimate_seen;
    wire       waiting = !sample_taken && estimate_seen;
    wire       uncorrected = started && !(sample_taken && estimate_seen);
    wire [3:0] in_entries = held - sample_leaves;
    wire [3:0] finals = in_entries - raw;
    wire [3:0] occupied = in_entries + waiting;
    wire [1:0] previous = older - (sample_leaves && older != 0);
    wire [1:0] younger = raw ? HoldRaw : HoldEstimate;
    wire [1:0] kind0 = probe_hold_kind[4*b+:2];
    wire [1:0] kind1 = probe_hold_kind[4*b+2+:2];
    wire [1:0] seq0 = probe_hold_seq[4*b+:2];
    wire [1:0] seq1 = probe_hold_seq[4*b+2+:2];
    wire       pending = probe_pass_pending[b];
    // the item's slot, and the one that held the item before it
    wire [3:0] slot = 2 * b + label[0];
    wire [3:0] other = 2 * b + !label[0];
    wire [7:0] lower = (8'd1 << b) - 8'd1;

    // Lower branches keep the output (or the pass port) busy only with what they corrected
    // since the busy run began, and two corrections of one branch lie at least 12 cycles
    // apart, so a run lasts at most one cycle per lower branch.
    integer i;
    reg [3:0] lower_finals;
    reg [3:0] lower_corrected;
    reg [3:0] lower_pending;
    reg [3:0] lower_passed;

    always @* begin
      lower_finals = 4'd0;
      lower_corrected = 4'd0;
      lower_pending = 4'd0;
      lower_passed = 4'd0;
      for (i = 0; i < b; i = i + 1) begin
        lower_finals = lower_finals + (probe_hold_kind[4*i+:2] == HoldFinal) + (probe_hold_kind[4*i+2+:2] == HoldFinal);
        lower_corrected = lower_corrected + (since_all[6*i+:6] < output_busy);
        lower_pending = lower_pending + probe_pass_pending[i];
        lower_passed = lower_passed + (since_all[6*i+:6] <= pass_busy);
      end
    end

    always @(posedge clk) begin
      if (first) begin
        age <= 6'd63;
        label <= 2'd0;
        started <= 1'b0;
        estimate_owed <= 1'b0;
        sample_owed <= 1'b0;
        held <= 3'd0;
        passes <= 3'd0;
        older <= 2'd0;
        since <= 6'd63;
        final_wait <= 4'd0;
        output_busy <= 4'd0;
        pass_hold <= 4'd0;
        pass_busy <= 4'd0;
      end else begin
        if (ready_valid[b]) begin
          age <= 6'd1;
          label <= ready_seq[2*b+:2];
          started <= 1'b1;
        end else if (age != 6'd63) begin
          age <= age + 6'd1;
        end
        estimate_owed <= ready_valid[b] || (estimate_owed && !(estimate_now && !late_now));
        sample_owed <= (ready_valid[b] || sample_owed) && !sample_now;
        held <= held + sample_now - sample_leaves;
        passes <= passes + sample_now - pass_leaves;
        if (ready_valid[b]) older <= in_entries[1:0];
        else if (sample_leaves && older != 0) older <= older - 2'd1;
        since <= probe_step_pass[b] ? 6'd0 : since + (since != 6'd63);
        final_wait <= (kind0 == HoldFinal && !probe_winner[b]) ? final_wait + 4'd1 : 4'd0;
        output_busy <= (probe_hold_ready & lower) != 0 ? output_busy + 4'd1 : 4'd0;
        pass_hold <= (pending && !probe_pass_grant[b]) ? pass_hold + 4'd1 : 4'd0;
        pass_busy <= (probe_pass_pending & lower) != 0 ? pass_busy + 4'd1 : 4'd0;
      end
    end

    assign held_all[3*b+:3] = held;
    assign passes_all[3*b+:3] = passes;
    assign sample_owed_all[b] = sample_owed;
    assign estimate_owed_all[b] = estimate_owed;
    assign since_all[6*b+:6] = since;
    assign output_busy_all[4*b+:4] = output_busy;
    assign pass_hold_all[4*b+:4] = pass_hold;

`ifndef STRAY_SAMPLES
    // lemmas of the branch
    always @* begin
      if (!first) begin
        assert (started ? age != 0 : age == 63 && since == 63);
        if (started && !estimate_owed) assert (age >= EstimateFirst + 1);
        if (estimate_owed) assert (item_valid && age <= EstimateLast);
        if (sample_owed) assert (item_valid);
        if (estimate_take) assert (started && !estimate_owed);
        if (estimate_take) assert (probe_est_take_seq == label && age >= EstimateFirst + 1 && age <= EstimateLast + 1);

        assert (probe_item_newest[b] == label[0]);
        assert (probe_item_valid[slot] == item_valid && !probe_item_valid[other]);
        if (item_valid) assert (probe_item_age[6*slot+:6] == age);
        assert (probe_item_last[slot] == (item_valid && age == WindowLast) && !probe_item_last[other]);
        assert (probe_item_seq[2*slot+:2] == label);
        if (item_valid) assert (probe_item_paired[slot] == !sample_owed);
        assert (probe_item_est_seen[slot] == estimate_seen);

        assert (held >= sample_leaves && passes >= pass_leaves);
        assert (held <= 3 && passes <= 3);
        if (!started) assert (held == 0 && passes == 0 && older == 0 && final_wait == 0);
        assert (in_entries >= raw);
        assert (previous <= 1 && older <= held && in_entries >= previous && in_entries <= previous + 1);
        if (!sample_taken) assert (in_entries == previous);
        assert (occupied <= 2);
        assert (kind0 == (occupied == 0 ? HoldEmpty : finals != 0 ? HoldFinal : younger));
        assert (kind1 == (occupied < 2 ? HoldEmpty : finals == 2 ? HoldFinal : younger));
        if (kind0 == HoldRaw || kind0 == HoldEstimate) assert (seq0 == label);
        if (kind1 == HoldRaw || kind1 == HoldEstimate) assert (seq1 == label);

        if (uncorrected) assert (since >= age);
        if (probe_step_pass[b]) assert (uncorrected && age >= EstimateFirst + 1);
        assert (passes == raw + pending + pass_leaves);
        assert (pass_hold == (pending ? since : 6'd0));
        if (pass_leaves) assert (!pending);

        if (previous != 0) assert (kind0 == HoldFinal && final_wait >= age);
        if (final_wait != 0) assert (kind0 == HoldFinal);
        assert (output_busy + lower_finals <= lower_corrected && output_busy <= b);
        assert (pass_busy + lower_pending <= lower_passed && pass_busy <= b);
        assert (final_wait <= output_busy && pass_hold <= pass_busy);
      end
    end
`endif
  end

  // picks
  reg item_picked = 1'b0;
  reg pin_picked = 1'b0;
  reg pin_pick_port = 1'b0;
  reg pin_pick_take = 1'b0;
  reg estimate_done = 1'b0;
  reg estimate_take_tracked = 1'b0;
  reg sample_done = 1'b0;

  wire item_pick = !item_picked && pick_item && ready_valid[track_branch];
  wire pin_pick = !pin_picked && pick_sample && rx_valid && rx_branch == track_branch;
  wire track_estimate_now = (item_picked || item_pick) && !estimate_done && est_valid && est_branch == track_branch;
  wire track_sample_now = (item_picked || item_pick) && !sample_done && rx_take_valid && rx_take_branch == track_branch;

  always @(posedge clk) begin
    item_picked <= !first && (item_picked || item_pick);
    pin_picked <= !first && (pin_picked || pin_pick);
    pin_pick_port <= !first && pin_pick;
    pin_pick_take <= !first && pin_pick_port;
    estimate_done <= !first && (estimate_done || track_estimate_now);
    estimate_take_tracked <= !first && track_estimate_now;
    sample_done <= !first && (sample_done || track_sample_now);
  end

`ifdef STRAY_SAMPLES
  always @* begin
    assume (track_sample == 32'h0300_0500 && track_estimate == 32'h0100_0600);
    if (rx_valid && !pin_pick) assume ({rx_q, rx_i} == 0);
    if (est_valid && !track_estimate_now) assume ({est_q, est_i} == 0);
  end
`endif

  always @* begin
    if (pin_pick) assume ({rx_q, rx_i} == track_sample);
    if (track_estimate_now) assume ({est_q, est_i} == track_estimate);
    assume (pin_pick_take == track_sample_now);
  end

  // expected corrected sample
  function [15:0] subtract_saturate(input [15:0] minuend, input [15:0] subtrahend);
    reg signed [16:0] difference;
    begin
      difference = $signed({minuend[15], minuend}) - $signed({subtrahend[15], subtrahend});
      if (difference > 17'sd32767) subtract_saturate = 16'h7FFF;
      else if (difference < -17'sd32768) subtract_saturate = 16'h8000;
      else subtract_saturate = difference[15:0];
    end
  endfunction

  wire [15:0] expected_i = subtract_saturate(track_sample[15:0], track_estimate[15:0]);
  wire [15:0] expected_q = subtract_saturate(track_sample[31:16], track_estimate[31:16]);

  // samples and passes of the tracked branch in flight, and how many are ahead of the tracked one
  wire [23:0] held_shifted = held_all >> 3 * track_branch;
  wire [23:0] passes_shifted = passes_all >> 3 * track_branch;
  wire [ 2:0] samples_held = held_shifted[2:0];
  wire [ 2:0] passes_owed = passes_shifted[2:0];
  wire        sample_leaves = rxc_valid && rxc_branch == track_branch;
  wire        pass_leaves = pass_valid && pass_branch == track_branch;

  reg [2:0] samples_ahead = 3'd0;
  reg [2:0] passes_ahead = 3'd0;
  reg       sample_out = 1'b0;
  reg       pass_out = 1'b0;
  reg [4:0] output_wait = 5'd0;
  reg [4:0] pass_wait = 5'd0;

  wire tracked_leaves = sample_done && !sample_out && sample_leaves && samples_ahead == 0;
  wire tracked_pass = sample_done && !pass_out && pass_leaves && passes_ahead == 0;

  always @(posedge clk) begin
    if (first) begin
      samples_ahead <= 3'd0;
      passes_ahead <= 3'd0;
      sample_out <= 1'b0;
      pass_out <= 1'b0;
      output_wait <= 5'd0;
      pass_wait <= 5'd0;
    end else begin
      if (track_sample_now) begin
        samples_ahead <= samples_held - sample_leaves;
        passes_ahead <= passes_owed - pass_leaves;
      end else begin
        if (sample_leaves && samples_ahead != 0) samples_ahead <= samples_ahead - 3'd1;
        if (pass_leaves && passes_ahead != 0) passes_ahead <= passes_ahead - 3'd1;
      end
      if (tracked_leaves) sample_out <= 1'b1;
      if (tracked_pass) pass_out <= 1'b1;
      if (sample_done && estimate_done && !sample_out) output_wait <= output_wait + 5'd1;
      if (sample_done && estimate_done && !pass_out) pass_wait <= pass_wait + 5'd1;
    end
  end

  // no sample or pass of the branch that never came in, the tracked one corrected and in time
  always @* begin
    if (!first) begin
      if (sample_leaves) assert (samples_held != 0);
      if (pass_leaves) assert (passes_owed != 0);
      if (tracked_leaves) begin
        assert (rxc_i == expected_i);
        assert (rxc_q == expected_q);
      end
      if (tracked_pass) begin
        assert (pass_sign_i == expected_i[15]);
        assert (pass_sign_q == expected_q[15]);
      end
      assert (sample_out || output_wait <= OutputWait);
      assert (pass_out || pass_wait <= PassWait);
      cover (tracked_leaves);
      cover (tracked_pass);
    end
  end

`ifndef STRAY_SAMPLES
  // lemmas of the tracked sample: where it and its estimate are, and how long they have waited
  wire        corrected = sample_done && estimate_done && !estimate_take_tracked;
  wire [ 2:0] tracked_position = samples_ahead - sample_leaves;
  wire [ 2:0] estimate_position = samples_held - sample_leaves;
  wire [ 3:0] tracked_entry = {track_branch, tracked_position[0]};
  wire [ 3:0] estimate_entry = {track_branch, estimate_position[0]};
  wire [ 31:0] kind_tracked = probe_hold_kind >> 2 * tracked_entry;
  wire [ 31:0] kind_estimate = probe_hold_kind >> 2 * estimate_entry;
  wire [511:0] data_tracked = probe_hold_data >> 32 * tracked_entry;
  wire [511:0] data_estimate = probe_hold_data >> 32 * estimate_entry;
  wire [ 15:0] sign_shifted = probe_pass_pending_sign >> 2 * track_branch;
  wire [ 31:0] busy_shifted = output_busy_all >> 4 * track_branch;
  wire [ 31:0] pass_hold_shifted = pass_hold_all >> 4 * track_branch;
  wire [  1:0] tracked_kind = kind_tracked[1:0];
  wire [ 31:0] tracked_data = data_tracked[31:0];
  wire [  3:0] branch_busy = busy_shifted[3:0];
  wire [  3:0] branch_pass_hold = pass_hold_shifted[3:0];

  always @* begin
    if (!first) begin
      assert (probe_rx_port_valid == rx_port_valid && (probe_rx_port_branch == rx_port_branch || !rx_port_valid));
      assert (probe_rx_take_valid == rx_take_valid && (probe_rx_take_branch == rx_take_branch || !rx_take_valid));
      assert (probe_rx_take_bits == 8'd1 << rx_take_branch || !rx_take_valid);
      assert (probe_est_take_valid == est_take_valid);
      assert (probe_est_take_bits == 8'd1 << est_take_branch || !est_take_valid);

      if (sample_done || estimate_done) assert (item_picked);
      if (sample_out || pass_out) assert (sample_done);
      if (estimate_take_tracked) assert (estimate_done);
      if (item_picked && !sample_done) assert (sample_owed_all[track_branch]);
      if (item_picked && !estimate_done) assert (estimate_owed_all[track_branch]);
      if (pin_pick_port || pin_pick_take) assert (pin_picked && !sample_done && !(pin_pick_port && pin_pick_take));
      if (pin_picked && !sample_done) assert (pin_pick_port || pin_pick_take);
      if (sample_done) assert (pin_picked);
      if (pin_pick_port) assert (rx_port_valid && rx_port_branch == track_branch);
      if (pin_pick_take) assert (rx_take_valid && rx_take_branch == track_branch);
      if (!sample_done) assert (samples_ahead == 0 && passes_ahead == 0);
      if (!sample_done || !estimate_done) assert (output_wait == 0 && pass_wait == 0);

      if (pin_pick_port) assert (probe_rx_port_data == track_sample);
      if (pin_pick_take) assert (probe_rx_take_data == track_sample);
      if (estimate_take_tracked) assert (probe_est_take_data == track_estimate && est_take_valid && est_take_branch == track_branch);
      if (estimate_done && !estimate_take_tracked && !sample_done) begin
        assert (estimate_position < 2);
        assert (kind_estimate[1:0] == HoldEstimate);
        assert (data_estimate[31:0] == track_estimate);
      end

      if (sample_done && !corrected) assert (samples_ahead + 1 == samples_held && !sample_out && !tracked_leaves);
      if (sample_done && !corrected) assert (passes_ahead + 1 == passes_owed && !pass_out);
      if (sample_done && !sample_out && !(samples_ahead == 0 && sample_leaves)) begin
        assert (tracked_position < 2 && samples_ahead < samples_held);
        assert (tracked_kind == (corrected ? HoldFinal : HoldRaw));
        if (tracked_kind == HoldRaw) assert (tracked_data == track_sample && output_wait == 0);
        if (tracked_kind == HoldFinal) assert (tracked_data == {expected_q, expected_i});
        if (tracked_kind == HoldFinal) assert (tracked_position == 0 && output_wait <= branch_busy + 1);
      end

      if (!corrected) assert (pass_wait == 0);
      if (sample_done && !pass_out) assert (passes_ahead < passes_owed);
      if (corrected && !pass_out)
        assert (passes_ahead == 0 && (pass_leaves || probe_pass_pending[track_branch] && pass_wait <= branch_pass_hold + 1));
      if (corrected && !pass_out && probe_pass_pending[track_branch] && !pass_leaves)
        assert (sign_shifted[1:0] == {expected_q[15], expected_i[15]});
    end
  end
`endif

endmodule
