// Random streams of the pass queue count's facts through pimc_corr, in simulation

// The environment is pass_queue_corr_bound.sv's, cycle for cycle: the scheduler's grant rule,
// the arrival rule, stalls 17 cycles apart and the lanes' and buffer's budgets. Each round picks
// a way of spending the budgets at random, and half the streams alternate a round that ends in
// a run of free cycles with a round that the carried budget blocks.

module pass_queue_streams;

  int seeds = 2000;
  int first_seed = 0;
  int rounds = 100;
  int seed;
  int fill_worst;
  int seed_worst;
  int drops;
  int streams_dropped;
  int flight_worst;
  int full_waiting;
  bit heavy;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // inputs of the cycle
  logic       pass_valid;
  logic       stall;
  logic       lane_busy;
  logic       buffer_write;

  // scheduler and read data
  logic       corr_hist_grant;
  logic       stall_corr;
  logic       sent;
  logic       landed;
  logic       grant_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_hist_grant <= 1'b0;
      stall_corr <= 1'b0;
      sent <= 1'b0;
      landed <= 1'b0;
    end else begin
      corr_hist_grant <= grant_next;
      stall_corr <= stall;
      if (!stall_corr) begin
        sent <= corr_hist_grant;
        landed <= sent;
      end
    end
  end
  logic       corr_hist_req;
  logic       corr_follow_req;

  pimc_corr #(.LANES(3)) dut (
      .clk(clk), .rst_n(rst_n), .srst_n(rst_n), .scan_en(1'b0), .stall_corr(stall_corr),
      .pass_valid(pass_valid), .pass_branch(3'd0), .pass_index(4'd0), .pass_fill(4'd0),
      .pass_set(1'b0), .pass_sign_i(1'b0), .pass_sign_q(1'b0),
      .item_end_count0(4'd0), .item_end_count1(4'd0), .accept_valid(1'b0), .accept_corr_set(1'b0),
      .snapshot_pulse(1'b0), .corr_active_set(), .snap_busy(), .pass_done_pulse(),
      .pass_dropped_pulse(), .pass_queue_peak(),
      .corr_hist_req(corr_hist_req), .corr_hist_bank(), .corr_hist_addr(),
      .corr_follow_req(corr_follow_req), .corr_follow_bank(), .corr_follow_addr(),
      .corr_hist_grant(corr_hist_grant), .corr_hist_rvalid(landed), .corr_hist_rdata(64'd0),
      .corr_req(1'b0), .corr_req_branch(3'd0), .corr_req_term(2'd0), .corr_req_lag(3'd0), .corr_req_q(1'b0),
      .corr_done(), .corr_rdata(), .corr_stall_request()
  );

  // budgets and rules
  int phase;
  int older_items;
  int newer_items;
  int since_stall;
  int lane_budget;
  int buffer_budget;

  // this round's way of spending
  int mode;
  int busy_until;
  int buffer_bias;
  int lane_bias;
  int stall_bias;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic reset_stream();
    rst_n = 1'b0;
    pass_valid = 1'b0;
    stall = 1'b0;
    grant_next = 1'b0;
    phase = 0;
    older_items = 8;
    newer_items = 8;
    since_stall = 31;
    lane_budget = 60;
    buffer_budget = 16;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic choose_round(int round);
    bit alternate;
    alternate = seed % 2 == 1;
    mode = heavy ? 0 : $urandom % 4;
    if (!heavy && alternate && round % 2 == 0 && chance(50)) mode = 1;
    if (!heavy && alternate && round % 2 == 1) mode = 2;
    busy_until = 16 + $urandom % 49;
    buffer_bias = $urandom % 101;
    lane_bias = $urandom % 101;
    stall_bias = (!heavy && $urandom % 3 == 0) ? $urandom % 101 : 100;
  endtask

  task automatic cycle();
    bit asked;
    bit slot;
    bit read_lost;
    bit lane_spend;
    bit take_older;
    bit take_newer;

    // inputs from the state before the edge
    asked = corr_hist_grant ? corr_follow_req : corr_hist_req;
    pass_valid = (older_items != 0 || newer_items != 0) && (heavy || chance(97));
    stall = since_stall >= 17 && chance(stall_bias);
    case (mode)
      0: begin
        buffer_write = asked && (buffer_budget > 5 || (lane_budget == 0 && buffer_budget != 0));
        lane_busy = asked && !stall && buffer_budget <= 5 && lane_budget != 0;
      end
      1: begin
        buffer_write = 1'b0;
        lane_busy = asked && !stall && phase < busy_until && lane_budget != 0;
      end
      2: begin
        buffer_write = asked && !stall && buffer_budget != 0 && chance(buffer_bias);
        lane_busy = asked && !stall && !buffer_write && lane_budget != 0;
      end
      default: begin
        buffer_write = asked && !stall && buffer_budget != 0 && chance(buffer_bias);
        lane_busy = !stall && !buffer_write && lane_budget != 0 && chance(lane_bias);
      end
    endcase
    slot = !stall && !lane_busy;
    read_lost = asked && slot && buffer_write;
    grant_next = asked && slot && !buffer_write;
    lane_spend = lane_busy && !stall;
    take_older = pass_valid && older_items != 0;
    take_newer = pass_valid && older_items == 0;
    if (pass_valid && dut.queue_count == 7'd64) drops++;

    #1 clk = 1'b1;
    if (phase == 10) begin
      older_items = newer_items - int'(take_newer);
      newer_items = 8;
    end else begin
      older_items -= int'(take_older);
      newer_items -= int'(take_newer);
    end
    since_stall = stall ? 1 : (since_stall != 31 ? since_stall + 1 : 31);
    if (phase == 63) begin
      lane_budget = (lane_budget - int'(lane_spend) > 12) ? 60 : lane_budget - int'(lane_spend) + 48;
      buffer_budget = (buffer_budget - int'(read_lost) > 12) ? 16 : buffer_budget - int'(read_lost) + 4;
    end else begin
      lane_budget -= int'(lane_spend);
      buffer_budget -= int'(read_lost);
    end
    phase = (phase + 1) % 64;
    #1 clk = 1'b0;
    if (int'(dut.flight_count) > flight_worst) flight_worst = int'(dut.flight_count);
    if (!dut.flight_room && dut.queue_count != 0) full_waiting++;
    if (int'(dut.queue_count) > fill_worst) begin
      fill_worst = int'(dut.queue_count);
      seed_worst = seed;
    end
  endtask

  initial begin
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("first=%d", first_seed));
    void'($value$plusargs("rounds=%d", rounds));
    heavy = $test$plusargs("heavy");
    flight_worst = 0;
    full_waiting = 0;
    fill_worst = 0;
    seed_worst = -1;
    streams_dropped = 0;
    for (seed = first_seed; seed < first_seed + seeds; seed++) begin
      void'($urandom(seed));
      drops = 0;
      reset_stream();
      for (int round = 0; round < rounds; round++) begin
        choose_round(round);
        repeat (64) cycle();
      end
      if (drops != 0) streams_dropped++;
    end
    $display("STREAMS %0d rounds %0d: %0d with a dropped pass, deepest fill %0d (seed %0d), flight list %0d, %0d cycles full with passes waiting",
             seeds, rounds, streams_dropped, fill_worst, seed_worst, flight_worst, full_waiting);
    $finish;
  end

endmodule
