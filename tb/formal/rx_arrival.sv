// pimc_rx with one branch at the closest ready edges of the arrival rule: it never overflows, and
// a chosen receive sample of it leaves corrected, once and in time

module rx_arrival (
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
    input         pick_item,
    input         pick_closed,
    input         pick_sample
);

  // Receive rule of the branches below the tracked one, as in rx_rule.sv
  localparam [5:0] ReadyGap = 6'd56;
  localparam [5:0] WindowLast = 6'd55;
  localparam [5:0] EstimateFirst = 6'd10;
  localparam [5:0] EstimateLast = 6'd40;

  // arrival rule of the tracked branch, in cycles between the ready edges of its items
  localparam [6:0] ThreeSpan = 7'd60;
  localparam [6:0] FourSpan = 7'd120;

  // A finished sample ahead of another in its branch holds it back by at most one busy run of
  // the lower branches and the cycle it leaves in, 8 cycles. A sample is finished by its item's
  // age of 56, so the item of the final register's sample is at most FinishedAge cycles old plus
  // the cycles it has lost there, at most 71. An item two later is ready 60 cycles after it and
  // finished 12 cycles after that, so no more than one finished sample is ever ahead.
  localparam [5:0] OutputWait = 6'd17;
  localparam [6:0] RunCost = 7'd8;
  localparam [6:0] FinishedAge = 7'd64;

  localparam [1:0] HoldEmpty = 2'd0;
  localparam [1:0] HoldEstimate = 2'd1;
  localparam [1:0] HoldRaw = 2'd2;
  localparam [1:0] HoldFinal = 2'd3;

  wire        rxc_valid;
  wire [ 2:0] rxc_branch;
  wire [15:0] rxc_i;
  wire [15:0] rxc_q;

  pimc_rx dut (
      .clk(clk), .rst_n(rst_n), .rx_valid(rx_valid), .rx_branch(rx_branch), .rx_i(rx_i), .rx_q(rx_q),
      .rxc_valid(rxc_valid), .rxc_branch(rxc_branch), .rxc_i(rxc_i), .rxc_q(rxc_q),
      .ready_valid(ready_valid), .ready_seq(ready_seq), .ready_index(ready_index), .ready_fill(ready_fill),
      .ready_corr_set(ready_corr_set), .ready_closed_valid(ready_closed_valid),
      .ready_closed_seq(ready_closed_seq), .ready_closed_index(ready_closed_index),
      .ready_closed_fill(ready_closed_fill), .ready_closed_corr_set(ready_closed_corr_set),
      .est_valid(est_valid), .est_branch(est_branch), .est_seq(est_seq),
      .est_i(est_i), .est_q(est_q), .pass_valid(), .pass_branch(),
      .pass_index(), .pass_fill(), .pass_set(), .pass_sign_i(), .pass_sign_q(),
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

  // Only the accepting branch closes an item, and only with its new item ready at the same edge.
  always @* begin
    assume ((ready_closed_valid & (ready_closed_valid - 8'd1)) == 0);
    assume ((ready_closed_valid & ~ready_valid) == 0);
  end

  // the receive sample and the estimate as the rule sees them, two and one cycles on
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

  (* anyconst *) reg [ 2:0] track_branch;
  (* anyconst *) reg [31:0] track_sample;
  (* anyconst *) reg [31:0] track_estimate;

  // The failing tasks let the tracked branch's estimates come out of item order, which the
  // estimator never does, or let the lower branches take receive samples outside their windows.
  // Both leave out the lemmas and fix the data words.
`ifdef ESTIMATES_REORDERED
  `define WITHOUT_LEMMAS
  wire reordered = 1'b1;
`else
  wire reordered = 1'b0;
`endif
`ifdef STRAY_SAMPLES
  `define WITHOUT_LEMMAS
  wire strays = 1'b1;
`else
  wire strays = 1'b0;
`endif

  // state of pimc_rx, connected by the script after flatten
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
  wire [  7:0] probe_rx_overflow;
  wire [  7:0] probe_est_overflow;

  wire [ 7:0] eligible = probe_final_valid | probe_hold_ready;
  wire [ 7:0] ruled = (8'd1 << track_branch) - 8'd1;
  wire [47:0] since_all;
  wire [31:0] output_busy_all;
  wire [31:0] final_wait_all;

  // Lower branches: the receive rule and its lemmas, as in rx_rule.sv. Higher branches are free,
  // since they never keep the tracked branch from the output.
  genvar b;
  for (b = 0; b < 8; b = b + 1) begin : g_rule
    reg [5:0] age = 6'd63;
    reg [1:0] label = 2'd0;
    reg       started = 1'b0;
    reg       estimate_owed = 1'b0;
    reg       sample_owed = 1'b0;
    reg [2:0] held = 3'd0;
    reg [1:0] older = 2'd0;
    reg [5:0] since = 6'd63;
    reg [3:0] final_wait = 4'd0;
    reg [3:0] output_busy = 4'd0;

    wire sample_now = rx_take_valid && rx_take_branch == b;
    wire estimate_now = est_valid && est_branch == b;
    wire sample_leaves = rxc_valid && rxc_branch == b;

    always @* begin
      if (ruled[b]) begin
        assume (!ready_closed_valid[b]);
        if (ready_valid[b]) assume (age >= ReadyGap);
        if (ready_valid[b] && started) assume (ready_seq[2*b+:2] == label + 2'd1);
        if (estimate_now) begin
          assume (estimate_owed && !ready_valid[b]);
          assume (age >= EstimateFirst && age <= EstimateLast);
          assume (est_seq == label);
        end
        assume (!(estimate_owed && age > EstimateLast));
        if (sample_now && !strays) assume (ready_valid[b] || (sample_owed && age <= WindowLast));
        assume (!(sample_owed && age > WindowLast));
      end
    end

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
    wire       step_pass = probe_sample_pass[b] || (probe_est_take_valid && probe_est_raws[2*b+:2] != 0);
    wire [3:0] slot = 2 * b + label[0];
    wire [3:0] other = 2 * b + !label[0];
    wire [7:0] lower = (8'd1 << b) - 8'd1;

    // A run of cycles in which lower branches keep the output busy lasts at most one cycle per
    // lower branch, as in rx_rule.sv.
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
        older <= 2'd0;
        since <= 6'd63;
        final_wait <= 4'd0;
        output_busy <= 4'd0;
      end else begin
        if (ready_valid[b]) begin
          age <= 6'd1;
          label <= ready_seq[2*b+:2];
          started <= 1'b1;
        end else if (age != 6'd63) begin
          age <= age + 6'd1;
        end
        estimate_owed <= ready_valid[b] || (estimate_owed && !estimate_now);
        sample_owed <= (ready_valid[b] || sample_owed) && !sample_now;
        held <= held + sample_now - sample_leaves;
        if (ready_valid[b]) older <= in_entries[1:0];
        else if (sample_leaves && older != 0) older <= older - 2'd1;
        since <= step_pass ? 6'd0 : since + (since != 6'd63);
        final_wait <= (in_final && !probe_winner[b]) ? final_wait + 4'd1 : 4'd0;
        output_busy <= (eligible & lower) != 0 ? output_busy + 4'd1 : 4'd0;
      end
    end

    assign since_all[6*b+:6] = since;
    assign output_busy_all[4*b+:4] = output_busy;
    assign final_wait_all[4*b+:4] = final_wait;

`ifndef WITHOUT_LEMMAS
    always @* begin
      if (!first && ruled[b]) begin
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

        assert (held >= sample_leaves && held <= 3);
        if (!started) assert (held == 0 && older == 0 && final_wait == 0);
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

        if (previous != 0) assert (in_final && final_wait >= age);
      end
      if (!first && b <= track_branch) begin
        assert (output_busy + lower_finals <= lower_corrected && output_busy <= b);
        assert (final_wait <= output_busy);
        if (final_wait != 0) assert (in_final);
      end
    end
`endif
  end

  // Tracked branch

  wire [ 7:0] ready_shifted = ready_valid >> track_branch;
  wire [ 7:0] closed_shifted = ready_closed_valid >> track_branch;
  wire [15:0] ready_seq_shifted = ready_seq >> 2 * track_branch;
  wire [ 7:0] final_shifted = probe_final_valid >> track_branch;
  wire [ 7:0] winner_shifted = probe_winner >> track_branch;
  wire [ 7:0] rx_overflow_shifted = probe_rx_overflow >> track_branch;
  wire [ 7:0] est_overflow_shifted = probe_est_overflow >> track_branch;
  wire [31:0] final_wait_shifted = final_wait_all >> 4 * track_branch;
  wire [15:0] kind_shifted = probe_hold_kind >> 4 * track_branch;
  wire [15:0] seq_shifted = probe_hold_seq >> 4 * track_branch;
  wire [63:0] hold_data_shifted = probe_hold_data >> 64 * track_branch;
  wire [31:0] final_data_shifted = probe_final_data >> 32 * track_branch;
  wire [15:0] item_valid_shifted = probe_item_valid >> 2 * track_branch;
  wire [15:0] item_last_shifted = probe_item_last >> 2 * track_branch;
  wire [15:0] item_paired_shifted = probe_item_paired >> 2 * track_branch;
  wire [15:0] item_est_seen_shifted = probe_item_est_seen >> 2 * track_branch;
  wire [31:0] item_seq_shifted = probe_item_seq >> 4 * track_branch;
  wire [95:0] item_age_shifted = probe_item_age >> 12 * track_branch;
  wire [ 7:0] item_newest_shifted = probe_item_newest >> track_branch;

  wire        ready_now = ready_shifted[0];
  wire        closed_now = closed_shifted[0];
  wire [ 1:0] ready_label = ready_seq_shifted[1:0];
  wire        ready_slot = ready_label[0];
  wire        branch_final = final_shifted[0];
  wire        branch_winner = winner_shifted[0];
  wire [ 3:0] final_wait = final_wait_shifted[3:0];
  wire        estimate_now = est_valid && est_branch == track_branch;
  wire        estimate_take = est_take_valid && est_take_branch == track_branch;
  wire        sample_now = rx_take_valid && rx_take_branch == track_branch;
  wire        sample_leaves = rxc_valid && rxc_branch == track_branch;

  // The branch's two newest items, in the slots of pimc_rx (bit 0 of the label), the age of the
  // item before them, and its finished sample while it waits for the output.
  reg [1:0] item_started = 2'b00;
  reg [3:0] item_label = 4'd0;
  reg [13:0] item_age = {7'd127, 7'd127};
  reg [1:0] estimate_owed = 2'b00;
  reg [1:0] estimate_here = 2'b00;
  reg [1:0] sample_owed = 2'b00;
  reg [1:0] sample_gone = 2'b00;
  reg       newest = 1'b0;
  reg [6:0] third_age = 7'd127;
  reg       third_held = 1'b0;
  reg [2:0] samples_held = 3'd0;

  wire       oldest = !newest;
  wire [6:0] age0 = item_age[6:0];
  wire [6:0] age1 = item_age[13:7];
  wire [6:0] newest_age = newest ? age1 : age0;
  wire [6:0] oldest_age = newest ? age0 : age1;
  wire [6:0] newest_aged = newest_age + (newest_age != 7'd127);
  wire [6:0] oldest_aged = oldest_age + (oldest_age != 7'd127);
  wire [1:0] newest_label = newest ? item_label[3:2] : item_label[1:0];
  wire [1:0] closed_slots = {!ready_slot, ready_slot} & {2{closed_now}};
  wire [1:0] overwritten = ({ready_slot, !ready_slot} & {2{ready_now}}) | closed_slots;

  // The estimate goes to the slot its label names. A receive sample pairs with the oldest item
  // still owed one: the older slot, the newer slot, a closed item and then a new one.
  wire       estimate_slot = est_seq[0];
  wire [1:0] estimate_target = {estimate_slot, !estimate_slot} & {2{estimate_now}};
  wire       owed_oldest = sample_owed[oldest] && !overwritten[oldest];
  wire       owed_newest = sample_owed[newest] && !overwritten[newest];
  wire [1:0] sample_target_old = !sample_now ? 2'b00
                               : owed_oldest ? (2'b01 << oldest)
                               : owed_newest ? (2'b01 << newest) : 2'b00;
  wire       sample_new = sample_now && !owed_oldest && !owed_newest;
  wire [1:0] sample_target_new = !sample_new ? 2'b00
                               : closed_now ? (2'b01 << !ready_slot)
                               : ready_now ? (2'b01 << ready_slot) : 2'b00;

  wire [1:0] sample_taken;
  wire [1:0] estimate_seen;
  wire [1:0] raw;
  wire [1:0] waiting;
  wire [1:0] done;
  wire [1:0] finished;
  wire [1:0] next_done;

  genvar s;
  for (s = 0; s < 2; s = s + 1) begin : g_state
    assign sample_taken[s] = item_started[s] && !sample_owed[s];
    assign estimate_seen[s] = item_started[s] && !estimate_owed[s] && !estimate_here[s];
    assign raw[s] = sample_taken[s] && !estimate_seen[s];
    assign waiting[s] = estimate_seen[s] && !sample_taken[s];
    assign done[s] = sample_taken[s] && estimate_seen[s];
    assign finished[s] = done[s] && !sample_gone[s];
    // done at the next edge, for an item that stays in its slot
    assign next_done[s] = item_started[s] && !(sample_owed[s] && !sample_target_old[s])
                          && !estimate_owed[s] && !estimate_target[s];
  end

  // Finished samples wait in item order: the item before the slots, the older slot, the newer.
  wire [1:0] newly_done = next_done & ~done & ~overwritten;
  wire       head_slot = finished[oldest] ? oldest : finished[newest] ? newest
                       : newly_done[oldest] ? oldest : newest;
  wire [1:0] leave_slot = (branch_winner && !third_held) ? (2'b01 << head_slot) : 2'b00;
  wire       leave_third = branch_winner && third_held;
  wire [1:0] to_third = overwritten & finished & ~leave_slot;

  always @* begin
    if (!first) begin
      if (ready_now) begin
        if (closed_now) assume (ready_closed_seq == ready_label - 2'd1);
        if (item_started != 0) assume (ready_label == newest_label + 2'd1 + closed_now);
        if (closed_now) assume (newest_age >= ThreeSpan && oldest_age >= FourSpan);
        else assume (oldest_age >= ThreeSpan && third_age >= FourSpan);
      end

      if (estimate_now) begin
        assume (estimate_owed[estimate_slot] && item_label[2*estimate_slot+:2] == est_seq);
        assume (item_age[7*estimate_slot+:7] >= EstimateFirst && item_age[7*estimate_slot+:7] <= EstimateLast);
        if (!reordered) assume (!(estimate_slot == newest && estimate_owed[oldest]));
      end
      assume (!(estimate_owed[0] && age0 > EstimateLast) && !(estimate_owed[1] && age1 > EstimateLast));

      if (sample_now) assume (sample_target_old != 0 || sample_target_new != 0);
      if (sample_now && sample_target_old != 0) assume ((sample_target_old[0] ? age0 : age1) <= WindowLast);
      assume (!(sample_owed[0] && age0 > WindowLast) && !(sample_owed[1] && age1 > WindowLast));
    end
  end

  for (s = 0; s < 2; s = s + 1) begin : g_slot
    always @(posedge clk) begin
      if (first) begin
        item_started[s] <= 1'b0;
        item_age[7*s+:7] <= 7'd127;
        estimate_owed[s] <= 1'b0;
        estimate_here[s] <= 1'b0;
        sample_owed[s] <= 1'b0;
        sample_gone[s] <= 1'b0;
      end else if (overwritten[s]) begin
        item_started[s] <= 1'b1;
        item_label[2*s+:2] <= closed_slots[s] ? ready_closed_seq : ready_label;
        item_age[7*s+:7] <= 7'd1;
        estimate_owed[s] <= 1'b1;
        estimate_here[s] <= 1'b0;
        sample_owed[s] <= !sample_target_new[s];
        sample_gone[s] <= 1'b0;
      end else begin
        item_age[7*s+:7] <= item_age[7*s+:7] + (item_age[7*s+:7] != 7'd127);
        estimate_owed[s] <= estimate_owed[s] && !estimate_target[s];
        estimate_here[s] <= estimate_target[s];
        sample_owed[s] <= sample_owed[s] && !sample_target_old[s];
        sample_gone[s] <= sample_gone[s] || leave_slot[s];
      end
    end
  end

  always @(posedge clk) begin
    if (first) begin
      newest <= 1'b0;
      third_age <= 7'd127;
      third_held <= 1'b0;
      samples_held <= 3'd0;
    end else begin
      if (ready_now) newest <= ready_slot;
      if (ready_now) third_age <= closed_now ? newest_aged : oldest_aged;
      else third_age <= third_age + (third_age != 7'd127);
      third_held <= (third_held && !leave_third) || to_third != 0;
      samples_held <= samples_held + sample_now - sample_leaves;
    end
  end

  // the claim for every branch under the arrival rule
  always @* begin
    if (!first) begin
      assert (!rx_overflow_shifted[0] && !est_overflow_shifted[0]);
    end
  end

  // entries and final register of the tracked branch as the rule predicts them
  wire [2:0] finished_count = third_held + finished[0] + finished[1];
  wire [2:0] raw_count = raw[0] + raw[1];
  wire [2:0] waiting_count = waiting[0] + waiting[1];
  wire [2:0] in_entries = samples_held - sample_leaves;
  wire [2:0] stored = finished_count - branch_final;
  wire [2:0] occupied = stored + raw_count + waiting_count;
  wire [1:0] younger = raw_count != 0 ? HoldRaw : HoldEstimate;
  wire       first_open = (raw[oldest] || waiting[oldest]) ? oldest : newest;
  wire [1:0] kind0 = kind_shifted[1:0];
  wire [1:0] kind1 = kind_shifted[3:2];
  wire [1:0] seq0 = seq_shifted[1:0];
  wire [1:0] seq1 = seq_shifted[3:2];
  wire [1:0] first_open_label = item_label[2*first_open+:2];

  // place of each finished sample among those of the branch, 0 in the final register
  wire [1:0] place_oldest = third_held;
  wire [1:0] place_newest = third_held + finished[oldest];

`ifndef WITHOUT_LEMMAS
  for (s = 0; s < 2; s = s + 1) begin : g_slot_lemma
    always @* begin
      if (!first) begin
        if (!item_started[s]) assert (item_age[7*s+:7] == 127 && !estimate_owed[s] && !sample_owed[s] && !estimate_here[s]);
        if (item_started[s]) assert (item_age[7*s+:7] != 0 && item_label[2*s] == s);
        if (item_started[s] && !estimate_owed[s]) assert (item_age[7*s+:7] >= EstimateFirst + 1);
        if (estimate_owed[s]) assert (item_age[7*s+:7] <= EstimateLast);
        if (sample_owed[s]) assert (item_age[7*s+:7] <= WindowLast);
        if (estimate_here[s]) assert (item_started[s] && !estimate_owed[s] && estimate_take);
        if (estimate_here[s]) assert (probe_est_take_seq == item_label[2*s+:2]);
        if (estimate_here[s]) assert (item_age[7*s+:7] >= EstimateFirst + 1 && item_age[7*s+:7] <= EstimateLast + 1);
        if (sample_gone[s]) assert (done[s]);

        assert (item_valid_shifted[s] == (item_started[s] && item_age[7*s+:7] <= WindowLast));
        if (item_valid_shifted[s]) assert (item_age_shifted[6*s+:6] == item_age[7*s+:7]);
        assert (item_last_shifted[s] == (item_started[s] && item_age[7*s+:7] == WindowLast));
        if (item_started[s]) assert (item_seq_shifted[2*s+:2] == item_label[2*s+:2]);
        if (item_valid_shifted[s]) assert (item_paired_shifted[s] == !sample_owed[s]);
        if (item_valid_shifted[s]) assert (item_est_seen_shifted[s] == estimate_seen[s]);
      end
    end
  end

  always @* begin
    if (!first) begin
      if (estimate_take) assert (estimate_here != 0);
      assert (estimate_here != 2'b11);
      if (item_started != 0) assert (item_newest_shifted[0] == newest && item_started[newest]);
      if (item_started == 2'b11) begin
        assert (item_label[2*newest+:2] == item_label[2*oldest+:2] + 2'd1);
        assert (oldest_age >= newest_age);
        if (estimate_owed[oldest] || estimate_here[oldest]) assert (estimate_owed[newest]);
        if (sample_owed[oldest]) assert (sample_owed[newest]);
      end
      assert (third_age >= oldest_age);
      if (item_started == 2'b11) assert (third_age >= newest_age + ThreeSpan || third_age == 127);
      if (!item_started[oldest]) assert (third_age == 127 && !third_held);

      assert (samples_held >= sample_leaves && in_entries == finished_count + raw_count);
      assert (branch_final == (finished_count != 0));
      assert (!(raw_count != 0 && waiting_count != 0));
      assert (occupied <= 2 && finished_count <= 2);
      assert (kind0 == (occupied == 0 ? HoldEmpty : stored != 0 ? HoldFinal : younger));
      assert (kind1 == (occupied < 2 ? HoldEmpty : stored == 2 ? HoldFinal : younger));
      if (kind0 == HoldRaw || kind0 == HoldEstimate) assert (seq0 == first_open_label);
      if (kind1 == HoldRaw || kind1 == HoldEstimate) assert (seq1 == (stored == 0 ? newest_label : first_open_label));

      if (third_held) assert (third_age <= FinishedAge + final_wait);
      if (finished[oldest]) assert (oldest_age + RunCost * place_oldest <= FinishedAge + final_wait);
      if (finished[newest]) assert (newest_age + RunCost * place_newest <= FinishedAge + final_wait);
      if (finished[oldest]) assert (oldest_age >= EstimateFirst + 2);
      if (finished[newest]) assert (newest_age >= EstimateFirst + 2);
    end
  end
`endif

  // picks: an item of the tracked branch at its ready edge, a closed one or a new one, and its
  // receive sample at the pins two cycles before the rule sees it
  reg       item_picked = 1'b0;
  reg       picked_pair = 1'b0;
  reg       picked_slot = 1'b0;
  reg       picked_third = 1'b0;
  reg       pin_picked = 1'b0;
  reg       pin_pick_port = 1'b0;
  reg       pin_pick_take = 1'b0;
  reg       estimate_done = 1'b0;
  reg       estimate_take_tracked = 1'b0;
  reg       sample_done = 1'b0;

  wire item_pick = !item_picked && pick_item && ready_now;
  wire pick_slot = closed_now && pick_closed ? !ready_slot : ready_slot;
  wire in_slot = item_picked && !picked_third;
  wire pin_pick = !pin_picked && pick_sample && rx_valid && rx_branch == track_branch;
  wire track_estimate_now = in_slot && !estimate_done && estimate_target[picked_slot];
  wire track_sample_now = in_slot ? sample_target_old[picked_slot] && !sample_done
                        : item_pick && sample_target_new[pick_slot];

  always @(posedge clk) begin
    item_picked <= !first && (item_picked || item_pick);
    if (item_pick) picked_slot <= pick_slot;
    if (item_pick) picked_pair <= closed_now;
    picked_third <= !first && item_picked && (picked_third || overwritten[picked_slot]);
    pin_picked <= !first && (pin_picked || pin_pick);
    pin_pick_port <= !first && pin_pick;
    pin_pick_take <= !first && pin_pick_port;
    estimate_done <= !first && (estimate_done || track_estimate_now);
    estimate_take_tracked <= !first && track_estimate_now;
    sample_done <= !first && (sample_done || track_sample_now);
  end

`ifdef STRAY_SAMPLES
  // Directed stream: branch 1's item is ready at 2 and its sample and estimate reach the pairing
  // at 12, while branch 0, with no item, sends a sample in every cycle from 11 on, each of which
  // leaves uncorrected at once and wins the output register. A free search is too deep for bmc3.
  reg [7:0] cycle = 8'd0;

  always @(posedge clk) cycle <= cycle + (cycle != 8'd255);

  always @* begin
    assume (track_branch == 3'd1 && ready_closed_valid == 8'd0);
    assume (pick_item == (cycle == 8'd2) && pick_sample == (cycle == 8'd10));
    assume (ready_valid == (cycle == 8'd2 ? 8'h02 : 8'h00) && ready_seq == 16'd0);
    assume (rx_valid == (cycle >= 8'd10) && rx_branch == (cycle == 8'd10 ? 3'd1 : 3'd0));
    assume (est_valid == (cycle == 8'd12) && est_branch == 3'd1 && est_seq == 2'd0);
  end
`endif

`ifdef WITHOUT_LEMMAS
  always @* begin
    assume (track_sample == 32'h0300_0500 && track_estimate == 32'h0100_0600);
    if (rx_valid && !pin_pick) assume ({rx_q, rx_i} == 0);
    if (est_valid && !track_estimate_now) assume ({est_q, est_i} == 0);
  end
`endif

`ifdef CLOSEST_EDGES
  // Directed stream: branch 7's items ready at 2 and 6 take their estimates at 40 cycles and their
  // samples in the last cycles of their windows, its next item is ready at 62, 60 cycles after the
  // first, and estimates of branches 0 to 5 keep the output busy from 57 to 62. The first item's
  // sample then waits in the final register while the second one's finished sample and the third
  // one's raw sample take both entries.
  reg [7:0] cycle = 8'd0;

  always @(posedge clk) cycle <= cycle + (cycle != 8'd255);

  always @* begin
    assume (track_branch == 3'd7 && !pick_closed);
    assume (pick_item == (cycle == 8'd2) && pick_sample == (cycle == 8'd55));
    assume (ready_closed_valid == 8'd0);
    assume (ready_valid == ((cycle == 8'd2 || cycle == 8'd6 || cycle == 8'd62) ? 8'h80 : 8'h00)
                         | ((cycle >= 8'd20 && cycle <= 8'd25) ? 8'd1 << (cycle - 8'd20) : 8'h00));
    assume (ready_seq == {(cycle == 8'd2 ? 2'd1 : cycle == 8'd6 ? 2'd2 : 2'd3), 14'd0});
    assume (rx_valid == (cycle == 8'd55 || cycle == 8'd59 || cycle == 8'd60 || (cycle >= 8'd18 && cycle <= 8'd23)));
    assume (rx_branch == ((cycle >= 8'd18 && cycle <= 8'd23) ? cycle - 8'd18 : 3'd7));
    assume (est_valid == (cycle == 8'd42 || cycle == 8'd46 || (cycle >= 8'd56 && cycle <= 8'd61)));
    assume (est_branch == ((cycle >= 8'd56 && cycle <= 8'd61) ? cycle - 8'd56 : 3'd7));
    assume (est_seq == (cycle == 8'd42 ? 2'd1 : cycle == 8'd46 ? 2'd2 : 2'd0));
    if (!pin_pick) assume ({rx_q, rx_i} == 0);
    if (!track_estimate_now) assume ({est_q, est_i} == 0);
  end
`endif

  always @* begin
    if (pin_pick) assume ({rx_q, rx_i} == track_sample);
    if (track_estimate_now) assume ({est_q, est_i} == track_estimate);
    assume (pin_pick_take == track_sample_now);
  end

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

  reg [2:0] samples_ahead = 3'd0;
  reg       sample_out = 1'b0;
  reg [5:0] output_wait = 6'd0;

  wire tracked_leaves = sample_done && !sample_out && sample_leaves && samples_ahead == 0;

  always @(posedge clk) begin
    if (first) begin
      samples_ahead <= 3'd0;
      sample_out <= 1'b0;
      output_wait <= 6'd0;
    end else begin
      if (track_sample_now) samples_ahead <= samples_held - sample_leaves;
      else if (sample_leaves && samples_ahead != 0) samples_ahead <= samples_ahead - 3'd1;
      if (tracked_leaves) sample_out <= 1'b1;
      if (sample_done && estimate_done && !sample_out) output_wait <= output_wait + 6'd1;
    end
  end

  // no sample of the branch leaves without a receive sample behind it, the tracked one corrected
  // and in time
  always @* begin
    if (!first) begin
      if (sample_leaves) assert (samples_held != 0);
      if (tracked_leaves) begin
        assert (rxc_i == expected_i);
        assert (rxc_q == expected_q);
      end
      assert (sample_out || output_wait <= OutputWait);
`ifdef CLOSEST_EDGES
      cover (finished_count + raw_count + waiting_count == 3 && occupied == 2 && picked_third && !sample_out);
      cover (tracked_leaves && picked_third);
`else
      cover (tracked_leaves && picked_pair);
`endif
    end
  end

`ifndef WITHOUT_LEMMAS
  // where the tracked sample and its estimate are, and how long they have waited
  wire        corrected = sample_done && estimate_done && !estimate_take_tracked;
  wire [ 2:0] tracked_position = samples_ahead - sample_leaves;
  wire [ 2:0] entry_position = tracked_position - branch_final;
  wire        estimate_behind = picked_slot == newest && waiting[oldest];
  wire [ 2:0] estimate_position = stored + estimate_behind;
  wire [ 1:0] tracked_kind = kind_shifted[2*entry_position[0]+:2];
  wire [31:0] tracked_data = hold_data_shifted[32*entry_position[0]+:32];
  wire [ 1:0] estimate_kind = kind_shifted[2*estimate_position[0]+:2];
  wire [31:0] estimate_data = hold_data_shifted[32*estimate_position[0]+:32];
  wire        tracked_finished = picked_third ? third_held : finished[picked_slot];
  wire [ 1:0] tracked_place = picked_third ? 2'd0 : picked_slot == oldest ? place_oldest : place_newest;
  wire        raw_ahead = picked_slot == newest && raw[oldest];

  always @* begin
    if (!first) begin
      assert (probe_rx_port_valid == rx_port_valid && (probe_rx_port_branch == rx_port_branch || !rx_port_valid));
      assert (probe_rx_take_valid == rx_take_valid && (probe_rx_take_branch == rx_take_branch || !rx_take_valid));
      assert (probe_rx_take_bits == 8'd1 << rx_take_branch || !rx_take_valid);
      assert (probe_est_take_valid == est_take_valid);
      assert (probe_est_take_bits == 8'd1 << est_take_branch || !est_take_valid);

      if (sample_done || estimate_done || picked_third) assert (item_picked);
      if (item_picked) assert (item_started[picked_slot]);
      if (item_picked && !picked_third) assert (sample_owed[picked_slot] == !sample_done);
      if (item_picked && !picked_third) assert (estimate_owed[picked_slot] == !estimate_done);
      if (item_picked && !picked_third) assert (estimate_here[picked_slot] == estimate_take_tracked);
      if (picked_third) assert (sample_done && estimate_done && !estimate_take_tracked);
      if (sample_out) assert (sample_done);
      if (estimate_take_tracked) assert (estimate_done);
      if (pin_pick_port || pin_pick_take) assert (pin_picked && !sample_done && !(pin_pick_port && pin_pick_take));
      if (pin_picked && !sample_done) assert (pin_pick_port || pin_pick_take);
      if (sample_done) assert (pin_picked);
      if (pin_pick_port) assert (rx_port_valid && rx_port_branch == track_branch);
      if (pin_pick_take) assert (rx_take_valid && rx_take_branch == track_branch);
      if (!sample_done) assert (samples_ahead == 0);
      if (!sample_done || !estimate_done) assert (output_wait == 0);

      if (pin_pick_port) assert (probe_rx_port_data == track_sample);
      if (pin_pick_take) assert (probe_rx_take_data == track_sample);
      if (estimate_take_tracked) assert (probe_est_take_data == track_estimate && estimate_take);
      if (estimate_done && !estimate_take_tracked && !sample_done) begin
        assert (estimate_position < 2 && estimate_kind == HoldEstimate);
        assert (estimate_data == track_estimate);
      end

      if (sample_done && !sample_out && !(samples_ahead == 0 && sample_leaves)) begin
        assert (samples_ahead < samples_held);
        if (!picked_third) assert (!sample_gone[picked_slot]);
        assert (tracked_finished == corrected);
        if (corrected) assert (tracked_position == tracked_place);
        if (!corrected) assert (tracked_position == finished_count + raw_ahead);
        if (corrected && tracked_position == 0) assert (branch_final && final_data_shifted == {expected_q, expected_i});
        if (corrected && tracked_position != 0) assert (entry_position < 2 && tracked_kind == HoldFinal);
        if (corrected && tracked_position != 0) assert (tracked_data == {expected_q, expected_i});
        if (corrected) assert (output_wait + RunCost * tracked_place <= RunCost + 1 + final_wait);
        if (!corrected) assert (entry_position < 2 && tracked_kind == HoldRaw);
        if (!corrected) assert (tracked_data == track_sample && output_wait == 0);
      end
    end
  end
`endif

endmodule
