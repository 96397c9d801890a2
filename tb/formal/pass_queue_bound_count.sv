// The pass queue count cycle by cycle: arrivals, lane and buffer budgets, stalls and reads as counters

module pass_queue_bound_count (
    input clk,
    input pass_valid,
    input lane_busy,
    input stall,
    input buffer_write
);

`ifndef PASS_QUEUE_BOUND
  `define PASS_QUEUE_BOUND 57
`endif
`ifndef STALL_SPACING
  `define STALL_SPACING 17
`endif

  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  // round count
  reg  [5:0] phase = 6'd0;
  wire [6:0] left = 7'd64 - phase;
  wire       round_start = phase == 6'd63;
  wire       items_open = phase == 6'd10;

  always @(posedge clk) phase <= first ? 6'd0 : phase + 6'd1;

  // Arrivals. The pass of a branch's item of round k comes in cycles 64k + 11 to 64k + 138, so
  // two items of each branch are open at once; a pass takes the older first.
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

  // stalls
  reg [4:0] since_stall = 5'd31;

  always @(posedge clk) begin
    if (first) since_stall <= 5'd31;
    else if (stall) since_stall <= 5'd1;
    else if (since_stall != 5'd31) since_stall <= since_stall + 5'd1;
  end

  always @* if (stall) assume (!first && since_stall >= `STALL_SPACING);

  // Lane budget: 48 busy cycles a round, at most 60 held. A stalled cycle uses none.
  wire       lane_spend = !first && lane_busy && !stall;
  reg  [5:0] lane_budget = 6'd60;

  always @(posedge clk) begin
    if (first) lane_budget <= 6'd60;
    else if (round_start) lane_budget <= (lane_budget - lane_spend > 6'd12) ? 6'd60 : lane_budget - lane_spend + 6'd48;
    else lane_budget <= lane_budget - lane_spend;
  end

`ifndef FREE_LANES
  always @* if (lane_spend) assume (lane_budget != 0);
`endif

  // Passes not yet granted. The issue stage loads one unstalled cycle after the queue stops
  // being empty, and asks from then on. The flight list's limit of 15 is left out here, so a
  // correlator that stops asking with its flight list full is not covered.
  reg  [6:0] waiting = 7'd0;
  reg        loaded = 1'b0;
  wire       asked = waiting != 0 && loaded;
  wire       slot = !first && !stall && !lane_busy;
  wire       read_lost = slot && asked && buffer_write;
  wire       grant = slot && asked && !buffer_write;

  always @(posedge clk) begin
    if (first) begin
      waiting <= 7'd0;
      loaded <= 1'b0;
    end else begin
      waiting <= waiting + pass_valid - grant;
      loaded <= waiting != 0 && (loaded || !stall);
    end
  end

  // Buffer budget: 4 lost reads a round, at most 16 held.
  reg  [4:0] buffer_budget = 5'd16;

  always @(posedge clk) begin
    if (first) buffer_budget <= 5'd16;
    else if (round_start) buffer_budget <= (buffer_budget - read_lost > 5'd12) ? 5'd16 : buffer_budget - read_lost + 5'd4;
    else buffer_budget <= buffer_budget - read_lost;
  end

`ifndef FREE_BUFFER
  always @* if (read_lost) assume (buffer_budget != 0);
`endif

  // the bound
  always @* if (!first) assert (waiting <= `PASS_QUEUE_BOUND);

`ifdef HEAVY_STREAM
  // One stream inside the rules: every pass as soon as its item allows, a stall whenever the
  // spacing allows, and each read the correlator asks for taken by the buffer while it holds
  // more than 5 or by the lanes. It reaches 49 in the fifth round.
  always @* begin
    if (!first) begin
      assume (pass_valid == (older_items != 0 || newer_items != 0));
      assume (stall == (since_stall >= `STALL_SPACING));
`ifdef FREE_LANES
      assume (buffer_write == (asked && buffer_budget > 5'd5));
      assume (lane_busy == (asked && !stall && buffer_budget <= 5'd5));
`else
      assume (buffer_write == (asked && (buffer_budget > 5'd5 || (lane_budget == 0 && buffer_budget != 0))));
      assume (lane_busy == (asked && !stall && buffer_budget <= 5'd5 && lane_budget != 0));
`endif
    end
  end
`endif

`ifdef INVARIANTS
`ifndef EXCESS_LIMIT
  `define EXCESS_LIMIT 10'sd45
`endif
  // stalls still possible in this round and stalls so far, for a spacing of 17
  wire [4:0] stall_delay = since_stall >= `STALL_SPACING ? 5'd0 : `STALL_SPACING - since_stall;
  wire [6:0] stall_room = left - 7'd1 - {2'd0, stall_delay};
  wire [2:0] stalls_left = (left <= {2'd0, stall_delay}) ? 3'd0
                         : 3'd1 + (stall_room >= 7'd17) + (stall_room >= 7'd34) + (stall_room >= 7'd51);
  reg  [2:0] stalls_done = 3'd0;

  always @(posedge clk) begin
    if (first || round_start) stalls_done <= 3'd0;
    else stalls_done <= stalls_done + stall;
  end

  // passes that may still come this round or stay open into the next
  wire [3:0] older_usable = (older_items < 4'd11 - phase[3:0]) ? older_items : 4'd11 - phase[3:0];
  wire [5:0] arrivals_left = phase <= 6'd10 ? older_usable + newer_items + 6'd8 : older_items + newer_items;

  // The strengthening. Passes waiting or still to come, plus the budget that can be carried into
  // the next round once every cycle left in this one is blocked (at most 12 of each), stay within
  // 45; with the lanes' and buffer's 52 a round this holds the queue to 57.
  wire signed [9:0] reach = $signed({3'd0, lane_budget}) + $signed({4'd0, buffer_budget})
                          + $signed({6'd0, stalls_left}) - $signed({2'd0, left});
  wire signed [9:0] carry = reach > 10'sd24 ? 10'sd24 : reach;
  wire signed [9:0] excess = $signed({2'd0, waiting}) + $signed({3'd0, arrivals_left}) + carry;

  always @* begin
    if (!first) begin
      assert (lane_budget <= 6'd60 && buffer_budget <= 5'd16);
      assert (older_items <= 4'd8 && newer_items <= 4'd8);
      assert (stalls_done <= 3'd4);
      if (stalls_done != 0) assert ({1'b0, since_stall} <= phase && phase - since_stall >= 6'd17 * (stalls_done - 3'd1));
      assert ({1'b0, lane_budget} + buffer_budget + phase >= 8'd52 + stalls_done);
      assert (excess <= `EXCESS_LIMIT);
      if (!loaded) assert (waiting <= 7'd1 || (waiting == 7'd2 && since_stall == 5'd1));
    end
  end
`endif

endmodule
