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
  localparam [4:0] PassWait = 5'd6;

  // Under the rule no queued pass has more than this many cycles of waiting and entries ahead
  // of it together, so PassWait is one more for a pass made by its estimate and one for the
  // output register.
  localparam [5:0] QueueAhead = 6'd4;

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
  wire [  7:0] probe_final_valid;
  wire [255:0] probe_final_data;
  wire [  7:0] probe_winner;
  wire [  7:0] probe_sample_pass;
  wire [ 15:0] probe_est_raws;
  wire         probe_sample_pass_valid;
  wire         probe_estimate_pass_valid;
  wire [  4:0] probe_pass_write;
  wire [  4:0] probe_pass_read;
  wire         probe_pass_queued;
  wire [223:0] probe_pass_queue;

  // the pass queue as the lemmas count it, and the branch and signs of each word
  wire [4:0] queue_count = probe_pass_write - probe_pass_read;
  wire [47:0] queue_branch;
  wire [31:0] queue_signs;
  wire [4:0] pass_second = probe_pass_write + probe_sample_pass_valid;
  reg  [3:0] queue_run = 4'd0;

  genvar w;
  for (w = 0; w < 16; w = w + 1) begin : g_word
    assign queue_branch[3*w+:3] = probe_pass_queue[14*w+:3];
    assign queue_signs[2*w+:2] = probe_pass_queue[14*w+3+:2];
  end

  always @(posedge clk) queue_run <= (!first && probe_pass_queued) ? queue_run + 4'd1 : 4'd0;

  // per-branch state gathered for the tracked branch
  wire [23:0] held_all;
  wire [23:0] passes_all;
  wire [ 7:0] sample_owed_all;
  wire [ 7:0] estimate_owed_all;
  wire [47:0] since_all;
  wire [31:0] output_busy_all;
  wire [ 7:0] eligible = probe_final_valid | probe_hold_ready;
  wire [ 7:0] queued_all;
  wire [39:0] place_all;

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
    reg       queued = 1'b0;
    reg [4:0] place = 5'd0;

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
    wire       in_final = probe_final_valid[b];
    wire [3:0] in_entries = held - sample_leaves;
    wire [3:0] stored = in_entries - in_final;
    wire [3:0] finals = stored - raw;
    wire [3:0] occupied = stored + waiting;
    wire [1:0] previous = older - (sample_leaves && older != 0);
    wire [1:0] younger = raw ? HoldRaw : HoldEstimate;
    wire [1:0] kind0 = probe_hold_kind[4*b+:2];
    wire [1:0] kind1 = probe_hold_kind[4*b+2+:2];
    wire [1:0] seq0 = probe_hold_seq[4*b+:2];
    wire [1:0] seq1 = probe_hold_seq[4*b+2+:2];
    // the branch's pass in the queue, at pointer place
    wire         step_pass = probe_sample_pass[b] || (probe_est_take_valid && probe_est_raws[2*b+:2] != 0);
    wire         estimate_pass = probe_estimate_pass_valid && probe_est_take_bits[b];
    wire         read_here = probe_pass_queued && probe_pass_read == place;
    wire [  4:0] distance = place - probe_pass_read;
    wire [ 47:0] branch_shifted = queue_branch >> 3 * place[3:0];
    // the item's slot, and the one that held the item before it
    wire [3:0] slot = 2 * b + label[0];
    wire [3:0] other = 2 * b + !label[0];
    wire [7:0] lower = (8'd1 << b) - 8'd1;

    // Lower branches keep the output busy only with what they corrected since the busy run
    // began, and two corrections of one branch lie at least 12 cycles apart, so a run lasts at
    // most one cycle per lower branch.
    integer i;
    reg [3:0] lower_finals;
    reg [3:0] lower_corrected;

    always @* begin
      lower_finals = 4'd0;
      lower_corrected = 4'd0;
      for (i = 0; i < b; i = i + 1) begin
        lower_finals = lower_finals + probe_final_valid[i]
                     + (probe_hold_kind[4*i+:2] == HoldFinal) + (probe_hold_kind[4*i+2+:2] == HoldFinal);
        lower_corrected = lower_corrected + (since_all[6*i+:6] < output_busy);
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
        queued <= 1'b0;
        place <= 5'd0;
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
        since <= step_pass ? 6'd0 : since + (since != 6'd63);
        final_wait <= (in_final && !probe_winner[b]) ? final_wait + 4'd1 : 4'd0;
        output_busy <= (eligible & lower) != 0 ? output_busy + 4'd1 : 4'd0;
        queued <= step_pass || (queued && !read_here);
        if (step_pass) place <= estimate_pass ? pass_second : probe_pass_write;
      end
    end

    assign held_all[3*b+:3] = held;
    assign passes_all[3*b+:3] = passes;
    assign sample_owed_all[b] = sample_owed;
    assign estimate_owed_all[b] = estimate_owed;
    assign since_all[6*b+:6] = since;
    assign output_busy_all[4*b+:4] = output_busy;
    assign queued_all[b] = queued;
    assign place_all[5*b+:5] = place;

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
        assert (in_entries >= raw + in_final);
        assert (in_final == (in_entries != raw));
        assert (previous <= 1 && older <= held && in_entries >= previous && in_entries <= previous + 1);
        if (!sample_taken) assert (in_entries == previous);
        assert (occupied <= 2);
        assert (kind0 == (occupied == 0 ? HoldEmpty : finals != 0 ? HoldFinal : younger));
        assert (kind1 == (occupied < 2 ? HoldEmpty : finals == 2 ? HoldFinal : younger));
        if (kind0 == HoldRaw || kind0 == HoldEstimate) assert (seq0 == label);
        if (kind1 == HoldRaw || kind1 == HoldEstimate) assert (seq1 == label);

        if (uncorrected) assert (since >= age);
        if (step_pass) assert (uncorrected && age >= EstimateFirst + 1);
        assert (passes == raw + queued + pass_leaves);
        if (queued) assert (since <= queue_run && since + distance <= QueueAhead && branch_shifted[2:0] == b);
        if (pass_leaves) assert (!queued && since != 0 && since <= QueueAhead + 1);

        if (previous != 0) assert (in_final && final_wait >= age);
        if (final_wait != 0) assert (in_final);
        assert (output_busy + lower_finals <= lower_corrected && output_busy <= b);
        assert (final_wait <= output_busy);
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
  // Lemmas of the pass queue. Each queued pass is one branch's, at a place of its own. The queue
  // was read in each of the last queue_run cycles and empty before them, so it holds what the
  // branches wrote since then less one a cycle, and at most two writes a cycle against one read
  // keep it within queue_run + 2. Two passes of one branch lie at least 12 cycles apart, so no
  // branch wrote twice in that time.
  integer n;
  reg [3:0] queued_count;
  reg [3:0] recent_passes;

  always @* begin
    queued_count = 4'd0;
    recent_passes = 4'd0;
    for (n = 0; n < 8; n = n + 1) begin
      queued_count = queued_count + queued_all[n];
      recent_passes = recent_passes + (since_all[6*n+:6] <= queue_run);
    end
  end

  always @* begin
    if (!first) begin
      assert (queue_count == queued_count);
      assert (queue_count + queue_run == recent_passes);
      assert (queue_count <= queue_run + 2);
    end
  end

  // Every place up to the count has a queued branch, which leaves the solver no counting
  // argument to make when the queue is read.
  genvar j, k;
  for (j = 0; j < 8; j = j + 1) begin : g_place
    wire [7:0] owners;

    for (k = 0; k < 8; k = k + 1) begin : g_owner
      wire [4:0] distance = place_all[5*k+:5] - probe_pass_read;
      assign owners[k] = queued_all[k] && distance == j;
    end

    always @* begin
      if (!first && queued_all[j]) assert (place_all[5*j+:5] - probe_pass_read < queue_count);
      if (!first && j < queue_count) assert (owners != 0);
    end
  end

  // lemmas of the tracked sample: where it and its estimate are, and how long they have waited
  wire         corrected = sample_done && estimate_done && !estimate_take_tracked;
  wire [  7:0] final_shifted = probe_final_valid >> track_branch;
  wire [255:0] final_data_shifted = probe_final_data >> 32 * track_branch;
  wire         branch_final = final_shifted[0];
  wire [  2:0] tracked_position = samples_ahead - sample_leaves;
  wire         tracked_final = branch_final && tracked_position == 0;
  wire [  2:0] entry_position = tracked_position - branch_final;
  wire [  2:0] estimate_position = samples_held - sample_leaves - branch_final;
  wire [  3:0] tracked_entry = {track_branch, entry_position[0]};
  wire [  3:0] estimate_entry = {track_branch, estimate_position[0]};
  wire [ 31:0] kind_tracked = probe_hold_kind >> 2 * tracked_entry;
  wire [ 31:0] kind_estimate = probe_hold_kind >> 2 * estimate_entry;
  wire [511:0] data_tracked = probe_hold_data >> 32 * tracked_entry;
  wire [511:0] data_estimate = probe_hold_data >> 32 * estimate_entry;
  wire [ 31:0] busy_shifted = output_busy_all >> 4 * track_branch;
  wire [  7:0] queued_shifted = queued_all >> track_branch;
  wire [ 47:0] since_shifted = since_all >> 6 * track_branch;
  wire [ 39:0] place_shifted = place_all >> 5 * track_branch;
  wire [ 31:0] signs_tracked = queue_signs >> 2 * place_shifted[3:0];
  wire [  1:0] tracked_kind = kind_tracked[1:0];
  wire [ 31:0] tracked_data = data_tracked[31:0];
  wire [  3:0] branch_busy = busy_shifted[3:0];
  wire         branch_queued = queued_shifted[0];
  wire [  5:0] branch_since = since_shifted[5:0];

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
        assert (tracked_final == corrected);
        if (tracked_final) assert (final_data_shifted[31:0] == {expected_q, expected_i} && output_wait <= branch_busy + 1);
        if (!tracked_final) assert (entry_position < 2 && tracked_kind == HoldRaw);
        if (!tracked_final) assert (tracked_data == track_sample && output_wait == 0);
      end

      if (!corrected) assert (pass_wait == 0);
      if (sample_done && !pass_out) assert (passes_ahead < passes_owed);
      if (corrected && !pass_out)
        assert (passes_ahead == 0 && (pass_leaves || branch_queued && pass_wait <= branch_since + 1));
      if (corrected && !pass_out && branch_queued && !pass_leaves)
        assert (signs_tracked[1:0] == {expected_q[15], expected_i[15]});
    end
  end
`endif

endmodule
