// pimc_corr in the environment of pass_queue_corr_bound.sv, which this wrapper instantiates as it
// is, with its assumptions and its assertions of the bound and of no dropped pass. The stream
// below is one input stream inside those assumptions, fixed round by round, so a failure here is
// a failure of the bound task's own assertions.

module pass_queue_corr_induct (
    input        clk,
    input        pass_valid,
    input  [2:0] pass_branch,
    input  [3:0] pass_index,
    input        stall,
    input        lane_busy,
    input        buffer_write
);

  pass_queue_corr_bound env (
      .clk(clk), .pass_valid(pass_valid), .pass_branch(pass_branch), .pass_index(pass_index),
      .stall(stall), .lane_busy(lane_busy), .buffer_write(buffer_write)
  );

  // environment state, connected by the script after flatten
  wire       first;
  wire [5:0] phase;
  wire [3:0] older_items;
  wire [3:0] newer_items;
  wire [4:0] since_stall;
  wire [5:0] lane_budget;
  wire [4:0] buffer_budget;
  wire       asked;

`ifdef STREAM
  // round count
  reg [5:0] round = 6'd0;

  always @(posedge clk) begin
    if (first) round <= 6'd0;
    else if (phase == 6'd63 && round != 6'd63) round <= round + 6'd1;
  end

  // Plan of a round: free cycles at its start, free cycles at its end, and the budget that the
  // buffer and the lanes keep back while they block the cycles between. From round 4 the plan
  // repeats every five rounds. The last five cycles of the fifth and the first 26 of the next
  // are free, a run long enough to fill the flight list while passes wait, so its last free
  // cycles go without a read; the rounds between block all but a few cycles.
  function automatic [21:0] round_plan(input [5:0] number);
    reg [5:0] period;
    begin
      period = (number - 6'd4) % 6'd5;
      if (number == 6'd0) round_plan = {6'd3, 6'd0, 5'd12, 5'd10};
      else if (number == 6'd1) round_plan = {6'd2, 6'd0, 5'd12, 5'd9};
      else if (number == 6'd2) round_plan = {6'd0, 6'd0, 5'd4, 5'd16};
      else if (number == 6'd3) round_plan = {6'd0, 6'd8, 5'd7, 5'd0};
      else if (period == 6'd0) round_plan = {6'd26, 6'd0, 5'd13, 5'd0};
      else if (period == 6'd1) round_plan = {6'd0, 6'd1, 5'd11, 5'd10};
      else if (period == 6'd2) round_plan = {6'd2, 6'd1, 5'd10, 5'd10};
      else if (period == 6'd3) round_plan = {6'd0, 6'd1, 5'd16, 5'd1};
      else round_plan = {6'd0, 6'd5, 5'd8, 5'd7};
    end
  endfunction

  wire [5:0] free_head;
  wire [5:0] free_tail;
  wire [4:0] buffer_floor;
  wire [4:0] lane_floor;

  assign {free_head, free_tail, buffer_floor, lane_floor} = round_plan(round);

  // Every pass as soon as its item allows and a stall whenever the spacing allows. In a blocked
  // cycle the buffer takes the read while it holds more than its floor, then the lanes down to
  // theirs, then whichever budget is left.
  wire block = !(phase < free_head || {1'b0, phase} >= 7'd64 - free_tail) && !stall;
  wire buffer_first = asked && buffer_budget > buffer_floor;
  wire lane_next = !buffer_first && lane_budget > {1'b0, lane_floor};
  wire buffer_rest = !buffer_first && !lane_next && asked && buffer_budget != 0;
  wire lane_rest = !buffer_first && !lane_next && !buffer_rest && lane_budget != 0;

  always @* begin
    if (first) begin
      assume (!stall && !lane_busy && !buffer_write);
    end else begin
      assume (pass_valid == (older_items != 0 || newer_items != 0));
      assume (stall == (since_stall >= 5'd17));
      assume (buffer_write == (block && (buffer_first || buffer_rest)));
      assume (lane_busy == (block && (lane_next || lane_rest)));
    end
  end
`endif

endmodule
