// pimc_corr under the scheduler's proved grant rule and the pass queue count's budgets

`include "pass_queue_depth.vh"

module pass_queue_corr_bound (
    input        clk,
    input        pass_valid,
    input  [2:0] pass_branch,
    input  [3:0] pass_index,
    input        stall,
    input        lane_busy,
    input        buffer_write
);

`ifndef PASS_QUEUE_BOUND
  `define PASS_QUEUE_BOUND 64
`endif
`ifndef STALL_SPACING
  `define STALL_SPACING 5'd17
`endif

  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  wire corr_hist_req;
  wire corr_follow_req;
  wire pass_dropped_pulse;

  // The scheduler's side, as pass_queue.sby proves it of pimc_sched: the grant of the next
  // cycle is exactly an ask on a bank that neither a stall, the lanes nor the write buffer takes
  // (a forced host access always stalls). The stall and the grant are registered into the cycle
  // they apply to, and a word is valid two unstalled edges after its grant.
  reg  corr_hist_grant = 1'b0;
  reg  stall_corr = 1'b0;
  reg  sent = 1'b0;
  reg  landed = 1'b0;
  wire stall_next = !first && stall;
  wire asked = corr_hist_grant ? corr_follow_req : corr_hist_req;
  wire slot = !stall_next && !lane_busy;
  wire read_lost = !first && asked && slot && buffer_write;
  wire grant_next = !first && asked && slot && !buffer_write;

  always @(posedge clk) begin
    if (first) begin
      corr_hist_grant <= 1'b0;
      stall_corr <= 1'b0;
      sent <= 1'b0;
      landed <= 1'b0;
    end else begin
      corr_hist_grant <= grant_next;
      stall_corr <= stall_next;
      if (!stall_corr) begin
        sent <= corr_hist_grant;
        landed <= sent;
      end
    end
  end

  pimc_corr dut (
      .clk(clk), .rst_n(!first), .srst_n(!first), .scan_en(1'b0), .stall_corr(stall_corr),
      .pass_valid(pass_valid), .pass_branch(pass_branch), .pass_index(pass_index), .pass_fill(4'd0),
      .pass_set(1'b0), .pass_sign_i(1'b0), .pass_sign_q(1'b0),
      .item_end_count0(4'd0), .item_end_count1(4'd0), .accept_valid(1'b0), .accept_corr_set(1'b0),
      .snapshot_pulse(1'b0), .corr_active_set(), .snap_busy(), .pass_done_pulse(),
      .pass_dropped_pulse(pass_dropped_pulse), .pass_queue_peak(),
      .corr_hist_req(corr_hist_req), .corr_hist_bank(), .corr_hist_addr(),
      .corr_follow_req(corr_follow_req), .corr_follow_bank(), .corr_follow_addr(),
      .corr_hist_grant(corr_hist_grant), .corr_hist_rvalid(landed), .corr_hist_rdata(64'd0),
      .corr_req(1'b0), .corr_req_branch(3'd0), .corr_req_term(2'd0), .corr_req_lag(3'd0), .corr_req_q(1'b0),
      .corr_done(), .corr_rdata(), .corr_stall_request()
  );

  // correlator state, connected by the script after flatten
  wire [`PASS_QUEUE_BITS-1:0] queue_count;
  wire       issue_valid;
  wire [`FLIGHT_BITS:0] flight_count;
  wire [`FLIGHT_BITS:0] flight_ready;
  wire       update_valid;
  wire       update_tap;

  // round count
  reg  [5:0] phase = 6'd0;
  wire       round_start = phase == 6'd63;
  wire       items_open = phase == 6'd10;

  always @(posedge clk) phase <= first ? 6'd0 : phase + 6'd1;

  // Arrival rule. The pass of a branch's item of round k comes in cycles 64k + 11 to 64k + 138,
  // so two items of each branch may be open at once, and a pass takes the older first.
  reg  [3:0] older_items = 4'd8;
  reg  [3:0] newer_items = 4'd8;
  wire       take_older = pass_valid && older_items != 0;
  wire       take_newer = pass_valid && older_items == 0;

  always @(posedge clk) begin
    if (first) begin
      older_items <= 4'd8;
      newer_items <= 4'd8;
    end else if (items_open) begin
      older_items <= newer_items - take_newer;
      newer_items <= 4'd8;
    end else begin
      older_items <= older_items - take_older;
      newer_items <= newer_items - take_newer;
    end
  end

  always @* begin
    if (first) assume (!pass_valid);
    if (pass_valid) assume (older_items != 0 || newer_items != 0);
  end

  // Stalls at least 17 cycles apart, as proved on the scheduler and correlator together.
  reg [4:0] since_stall = 5'd31;

  always @(posedge clk) begin
    if (first) since_stall <= 5'd31;
    else if (stall_next) since_stall <= 5'd1;
    else if (since_stall != 5'd31) since_stall <= since_stall + 5'd1;
  end

  always @* if (stall_next) assume (since_stall >= `STALL_SPACING);

  // Lane budget: 48 busy cycles a round, at most 60 held. A stalled cycle uses none.
  wire       lane_spend = !first && lane_busy && !stall_next;
  reg  [5:0] lane_budget = 6'd60;

  always @(posedge clk) begin
    if (first) lane_budget <= 6'd60;
    else if (round_start) lane_budget <= (lane_budget - lane_spend > 6'd12) ? 6'd60 : lane_budget - lane_spend + 6'd48;
    else lane_budget <= lane_budget - lane_spend;
  end

  always @* if (lane_spend) assume (lane_budget != 0);

  // Buffer budget: 4 lost reads a round, at most 16 held.
  reg [4:0] buffer_budget = 5'd16;

  always @(posedge clk) begin
    if (first) buffer_budget <= 5'd16;
    else if (round_start) buffer_budget <= (buffer_budget - read_lost > 5'd12) ? 5'd16 : buffer_budget - read_lost + 5'd4;
    else buffer_budget <= buffer_budget - read_lost;
  end

  always @* if (read_lost) assume (buffer_budget != 0);

  // the bound
`ifndef ENV_PROVE
  always @* begin
    if (!first) begin
      assert (queue_count <= `PASS_QUEUE_BOUND);
      assert (!pass_dropped_pulse);
    end
  end
`endif

`ifdef ENV_FACTS
  // Facts of the budgets, stalls and items alone, proved by 1-induction in the env task and
  // taken as constraints where the queue is proved.
  wire [6:0] env_left = 7'd64 - phase;
  reg  [2:0] env_stalls = 3'd0;

  always @(posedge clk) begin
    if (first || round_start) env_stalls <= 3'd0;
    else env_stalls <= env_stalls + stall_next;
  end

  wire env_facts = lane_budget <= 6'd60 && buffer_budget <= 5'd16 && older_items <= 4'd8 && newer_items <= 4'd8
                && env_stalls <= 3'd4
                && (env_stalls == 0 || ({1'b0, since_stall} <= phase && phase - since_stall >= 6'd17 * (env_stalls - 3'd1)))
                && {1'b0, lane_budget} + buffer_budget + phase >= 8'd52 + env_stalls
                && since_stall != 5'd0;

  // and of the correlator's flight list, as pass_queue.sby's corr task proves them
  wire flight_facts = {1'b0, flight_count} == {1'b0, flight_ready} + sent + landed && flight_count <= `FLIGHT_DEPTH - 1
                   && (!corr_hist_grant || issue_valid)
                   && (flight_count + issue_valid < `FLIGHT_DEPTH || (flight_ready != 0 && !(update_valid && !update_tap)));

`ifdef ENV_PROVE
  always @* if (!first) assert (env_facts && flight_facts);
`else
  always @* if (!first) assume (env_facts && flight_facts);
`endif
`endif

`ifdef ALTERNATING
`ifndef HEAVY_ROUNDS
  `define HEAVY_ROUNDS 4
`endif
`ifndef BUSY_UNTIL
  `define BUSY_UNTIL 48
`endif
  // After the heavy stream's first rounds, the lanes and the buffer move their share between
  // rounds: in one round the lanes stop at phase BUSY_UNTIL and the buffer takes nothing, so
  // the round ends in one run of free cycles, and the next round is blocked by the budget that
  // was carried. Stalls come whenever the spacing allows.
  reg  [5:0] round = 6'd0;
  wire       heavy_round = round < `HEAVY_ROUNDS;
  wire       free_round = !heavy_round && !round[0];

  always @(posedge clk) if (!first && round_start && round != 6'd63) round <= round + 6'd1;

  always @* begin
    if (!first) begin
      assume (pass_valid == (older_items != 0 || newer_items != 0));
      assume (stall == (since_stall >= `STALL_SPACING));
      if (heavy_round) begin
        assume (buffer_write == (asked && (buffer_budget > 5'd5 || (lane_budget == 0 && buffer_budget != 0))));
        assume (lane_busy == (asked && !stall_next && buffer_budget <= 5'd5 && lane_budget != 0));
      end else if (free_round) begin
        assume (!buffer_write);
        assume (lane_busy == (asked && !stall_next && phase < `BUSY_UNTIL && lane_budget != 0));
      end else begin
        assume (buffer_write == (asked && !stall_next && buffer_budget != 0));
        assume (lane_busy == (asked && !stall_next && !buffer_write && lane_budget != 0));
      end
    end
  end
`endif

`ifdef FLIGHT_INVARIANTS
  // The counter model's strengthening with room for the flight list: a full list may add to the
  // passes waiting or to come, and only with a high carried budget. It fails by induction.
`ifndef EXCESS_SLACK
  `define EXCESS_SLACK 12
`endif
`ifndef FLIGHT_REACH
  `define FLIGHT_REACH (2 * `FLIGHT_DEPTH - 4)
`endif
  wire [6:0] waiting = queue_count + issue_valid - corr_hist_grant;
  wire [6:0] left = 7'd64 - phase;
  wire [4:0] stall_delay = since_stall >= 5'd17 ? 5'd0 : 5'd17 - since_stall;
  wire [6:0] stall_room = left - 7'd1 - {2'd0, stall_delay};
  wire [2:0] stalls_left = (left <= {2'd0, stall_delay}) ? 3'd0
                         : 3'd1 + (stall_room >= 7'd17) + (stall_room >= 7'd34) + (stall_room >= 7'd51);
  wire [3:0] older_usable = (older_items < 4'd11 - phase[3:0]) ? older_items : 4'd11 - phase[3:0];
  wire [5:0] arrivals_left = phase <= 6'd10 ? older_usable + newer_items + 6'd8 : older_items + newer_items;
  wire signed [9:0] reach = $signed({3'd0, lane_budget}) + $signed({4'd0, buffer_budget})
                          + $signed({6'd0, stalls_left}) - $signed({2'd0, left});
  wire signed [9:0] carry = reach > 10'sd24 ? 10'sd24 : reach;
  wire signed [9:0] excess = $signed({2'd0, waiting}) + $signed({3'd0, arrivals_left}) + carry;
  wire signed [9:0] flight = $signed({5'd0, flight_count});
  wire signed [9:0] slack = flight > `EXCESS_SLACK ? flight - `EXCESS_SLACK : 10'sd0;

  always @* begin
    if (!first) begin
      assert (excess <= 10'sd45 + slack);
      if (flight > `EXCESS_SLACK) assert (reach >= 10'sd2 * flight - `FLIGHT_REACH);
    end
  end
`endif

`ifdef LIST_ROOM
  // the flight list has room whenever a pass waits
  always @* if (!first && queue_count != 0) assert (flight_count <= `FLIGHT_DEPTH - 2);
`endif

`ifdef RUN_INVARIANTS
  // The counter model's strengthening on pimc_corr, and the run of reads behind the flight list.
  // A full list skips free cycles that the count's reads take. The list fills only at the end of
  // a run of reads that used up nearly all the passes waiting and to come, so the cycles it skips
  // cannot lift the excess past 45.
  wire [6:0] count_waiting = queue_count + issue_valid - corr_hist_grant;
  wire [6:0] count_left = 7'd64 - phase;
  wire [4:0] count_delay = since_stall >= 5'd17 ? 5'd0 : 5'd17 - since_stall;
  wire [6:0] count_room = count_left - 7'd1 - {2'd0, count_delay};
  wire [2:0] count_stalls = (count_left <= {2'd0, count_delay}) ? 3'd0
                          : 3'd1 + (count_room >= 7'd17) + (count_room >= 7'd34) + (count_room >= 7'd51);
  wire [3:0] count_older = (older_items < 4'd11 - phase[3:0]) ? older_items : 4'd11 - phase[3:0];
  wire [5:0] count_arrivals = phase <= 6'd10 ? count_older + newer_items + 6'd8 : older_items + newer_items;
  wire signed [9:0] count_reach = $signed({3'd0, lane_budget}) + $signed({4'd0, buffer_budget})
                                + $signed({6'd0, count_stalls}) - $signed({2'd0, count_left});
  wire signed [9:0] count_carry = count_reach > 10'sd24 ? 10'sd24 : count_reach;
  wire signed [9:0] count_excess = $signed({2'd0, count_waiting}) + $signed({3'd0, count_arrivals}) + count_carry;

  // Run of reads. The score adds 2 for a read and takes 1 for an unstalled cycle, and a run
  // starts where it is 0. The run counters hold the reads, unstalled and stalled cycles and
  // rounds since then, and the passes held or to come at its start.
  wire signed [11:0] held = $signed({5'd0, queue_count}) + $signed({11'd0, issue_valid})
                          + $signed({6'd0, count_arrivals});
  reg  [7:0] run_score = 8'd0;
  reg  [7:0] run_reads = 8'd0;
  reg  [7:0] run_cycles = 8'd0;
  reg  [7:0] run_stalls = 8'd0;
  reg  [2:0] run_rounds = 3'd0;
  reg  [5:0] run_phase = 6'd0;
  reg  signed [11:0] run_held = 12'sd0;

  always @(posedge clk) begin
    if (first) run_score <= 8'd0;
    else if (run_score + {corr_hist_grant, 1'b0} > {7'd0, !stall_corr}) run_score <= run_score + {corr_hist_grant, 1'b0} - !stall_corr;
    else run_score <= 8'd0;
    if (first || run_score == 0) begin
      run_reads <= {7'd0, corr_hist_grant};
      run_cycles <= {7'd0, !stall_corr};
      run_stalls <= {7'd0, stall_corr};
      run_rounds <= {2'd0, round_start};
      run_phase <= phase;
      run_held <= held;
    end else begin
      run_reads <= run_reads + corr_hist_grant;
      run_cycles <= run_cycles + !stall_corr;
      run_stalls <= run_stalls + stall_corr;
      run_rounds <= run_rounds + round_start;
    end
  end

  wire signed [11:0] score = $signed({4'd0, run_score});
  wire signed [11:0] reads = $signed({4'd0, run_reads});
  wire signed [11:0] cycles = $signed({4'd0, run_cycles});
  wire signed [11:0] stalls = $signed({4'd0, run_stalls});
  wire signed [11:0] rounds = $signed({9'd0, run_rounds});
  wire signed [11:0] span = cycles + stalls;
  wire signed [11:0] flight_twice = $signed({5'd0, flight_count, 1'b0}) + $signed({11'd0, update_valid && !update_tap});

  always @* begin
    if (!first) begin
      // counter model
      assert (count_excess <= 10'sd45);
      assert (!(corr_hist_grant && stall_corr));
      assert (stall_corr == (since_stall == 5'd1));

      // The issue stage loads in the first unstalled cycle with a pass, one cycle after the
      // counter model's stage, so a stall two cycles back leaves it empty with two waiting.
      if (!issue_valid) assert (count_waiting <= 7'd1 || (count_waiting == 7'd2 && since_stall == 5'd2)
                                || flight_count >= `FLIGHT_DEPTH - 2);

      // run of reads
      assert (flight_twice <= score + 12'sd3);
      if (run_score != 0) begin
        assert (score == 12'sd2 * reads - cycles);
        assert (reads <= cycles);
        assert (held <= run_held + 12'sd8 * rounds - reads);
        assert (run_held >= 12'sd0 && run_held <= 12'sd58);
        assert (run_rounds <= 3'd4 && run_reads <= 8'd100 && run_cycles <= 8'd200 && run_stalls <= 8'd20);
        assert (12'sd64 * rounds + $signed({6'd0, phase}) == $signed({6'd0, run_phase}) + span);
        if (run_stalls != 0) assert ($signed({7'd0, since_stall}) <= span + 12'sd1
                                     && span + 12'sd1 - $signed({7'd0, since_stall}) >= 12'sd17 * (stalls - 12'sd1));
      end
    end
  end
`endif

`ifdef HEAVY_STREAM
`ifdef HEAVY_RELEASE
  // From a cycle between 280 and 340 the lanes and the buffer leave every cycle free, so the
  // queue's 48 passes and the next round's items are read back to back. No other stream we
  // found fills the flight list deeper.
  (* anyconst *) reg [9:0] release_cycle;
  reg  [9:0] cycle = 10'd0;
  wire       released = cycle >= release_cycle;

  always @(posedge clk) if (cycle != 10'd1023) cycle <= cycle + 10'd1;

  always @* assume (release_cycle >= 10'd280 && release_cycle <= 10'd340);
`else
  wire released = 1'b0;
`endif

  // The count's heavy stream: every pass as soon as its item allows, a stall whenever the
  // spacing allows, and each read that the correlator asks for taken by the buffer while its
  // budget holds more than 5, or else by the lanes.
  always @* begin
    if (!first) begin
      assume (pass_valid == (older_items != 0 || newer_items != 0));
      assume (stall == (since_stall >= `STALL_SPACING));
      assume (buffer_write == (!released && asked && (buffer_budget > 5'd5 || (lane_budget == 0 && buffer_budget != 0))));
      assume (lane_busy == (!released && asked && !stall_next && buffer_budget <= 5'd5 && lane_budget != 0));
    end
  end
`endif

endmodule
