// Coefficient banks and host coefficient window

// Both banks are read in every lane cycle at 16b + 8s + c, bank 0 for lanes 0 and 1 and bank 1
// for lanes 2 and 3. The host reaches a coefficient by (branch, set, term, lag), which maps to a
// lane cycle and lane through the lane tables, in a cycle the scheduler grants. A write into a
// set that an item still reads waits until the item has passed its last coefficient read.

module pimc_coef #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        srst_n,
    input  logic        scan_en,
    input  logic        stall_coef,

    // next pipeline read
    input  logic        next_access,
    input  logic [ 7:0] next_address,

    // host window
    input  logic        coef_req,
    input  logic        coef_req_write,
    input  logic [ 2:0] coef_req_branch,
    input  logic        coef_req_set,
    input  logic [ 1:0] coef_req_term,
    input  logic [ 2:0] coef_req_lag,
    input  logic [31:0] coef_req_wdata,
    output logic        coef_done,
    output logic [31:0] coef_rdata,

    // scheduler
    input  logic [15:0] coef_set_busy,
    input  logic        coef_host_grant,
    output logic        coef_host_pending,

    // lane read stream
    output logic [63:0] pipe_word0,
    output logic [63:0] pipe_word1
);

  logic coef_clk;

  pimc_clock_gate u_coef_gate (
      .clk      (clk),
      .enable   (~stall_coef),
      .scan_en  (scan_en),
      .gated_clk(coef_clk)
  );

  // Pipeline address register. Like every register that reaches a bank pin, pipe_access clears
  // on srst_n, so a core reset changes the pins only at a clock edge.
  logic       pipe_access;
  logic [7:0] pipe_address;

  always_ff @(posedge coef_clk or negedge srst_n) begin
    if (!srst_n) begin
      pipe_access <= 1'b0;
    end else begin
      pipe_access <= next_access;
    end
  end

  always_ff @(posedge coef_clk) begin
    pipe_address <= next_address;
  end

  // (term, lag) to (lane cycle, lane)
  logic [2:0] host_cycle;
  logic [1:0] host_lane;

  always_comb begin
    logic [3:0] order;
    host_cycle = 3'd0;
    host_lane = 2'd0;
    order = 4'd0;
    if (LANES == 4) begin
      if (coef_req_term != 2'd2) begin
        host_cycle = 3'd3 - {1'b0, coef_req_lag[2:1]};
        host_lane = {~coef_req_lag[0], coef_req_term[0]};
      end else begin
        case (coef_req_lag)
          3'd6: {host_cycle, host_lane} = {3'd4, 2'd0};
          3'd5: {host_cycle, host_lane} = {3'd4, 2'd1};
          3'd4: {host_cycle, host_lane} = {3'd4, 2'd2};
          3'd3: {host_cycle, host_lane} = {3'd4, 2'd3};
          3'd0: {host_cycle, host_lane} = {3'd5, 2'd0};
          3'd7: {host_cycle, host_lane} = {3'd5, 2'd1};
          3'd2: {host_cycle, host_lane} = {3'd5, 2'd2};
          default: {host_cycle, host_lane} = {3'd5, 2'd3};
        endcase
      end
    end else begin
      // lanes of one cycle in turn, from the oldest lag down
      if (coef_req_term != 2'd2) begin
        order = {3'd5 - coef_req_lag, 1'b0} + {3'd0, coef_req_term[0]};
      end else begin
        order = 4'd5 - {1'b0, coef_req_lag};
      end
      host_cycle = 3'(order / 4'd3);
      host_lane = 2'(order % 4'd3);
      if (coef_req_term == 2'd2) begin
        host_cycle = host_cycle + 3'd4;
      end
    end
  end

  // The response select is registered from the held request, which stands from the edge that
  // takes it, so the read data meets one mux level on its way to the host bridge.
  logic       host_bank;
  logic       host_half;
  logic [7:0] host_address;

  always_ff @(posedge clk) begin
    host_bank <= host_lane[1];
    host_half <= host_lane[0];
  end

  assign host_address = {1'b0, coef_req_branch, coef_req_set, host_cycle};

  // one request at a time until its response
  logic host_taken;
  logic write_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_taken <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_done <= coef_host_grant & coef_req_write;
      if (coef_done) begin
        host_taken <= 1'b0;
      end else if (coef_host_grant) begin
        host_taken <= 1'b1;
      end
    end
  end

  assign coef_host_pending = coef_req & ~host_taken
                           & ~(coef_req_write & coef_set_busy[{coef_req_branch, coef_req_set}]);

  // bank ports
  logic [63:0] pipe_rdata[2];
  logic [63:0] host_rdata[2];
  logic [ 1:0] host_rvalid;
  logic [ 1:0] port_access;
  logic [ 1:0] port_write;
  logic [ 1:0] port_host;
  logic [ 7:0] port_address[2];
  logic [63:0] port_mask;

  assign port_mask = host_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic pipe_go;
      logic host_go;
      pipe_go = pipe_access & ~stall_coef;
      host_go = coef_host_grant & (host_bank == k[0]);
      port_access[k] = pipe_go | host_go;
      port_write[k] = host_go & coef_req_write;
      port_host[k] = host_go;
      port_address[k] = host_go ? host_address : pipe_address;
    end
  end

  pimc_sram_1p #(
      .WORDS    (256),
      .BITS     (64),
      .ADDR_BITS(8)
  ) coef_bank0 (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall      (stall_coef),
      .access     (port_access[0]),
      .write      (port_write[0]),
      .host       (port_host[0]),
      .addr       (port_address[0]),
      .wdata      ({coef_req_wdata, coef_req_wdata}),
      .wmask      (port_mask),
      .pipe_rdata (pipe_rdata[0]),
      .host_rdata (host_rdata[0]),
      .host_rvalid(host_rvalid[0])
  );

  pimc_sram_1p #(
      .WORDS    (256),
      .BITS     (64),
      .ADDR_BITS(8)
  ) coef_bank1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall      (stall_coef),
      .access     (port_access[1]),
      .write      (port_write[1]),
      .host       (port_host[1]),
      .addr       (port_address[1]),
      .wdata      ({coef_req_wdata, coef_req_wdata}),
      .wmask      (port_mask),
      .pipe_rdata (pipe_rdata[1]),
      .host_rdata (host_rdata[1]),
      .host_rvalid(host_rvalid[1])
  );

  assign pipe_word0 = pipe_rdata[0];
  assign pipe_word1 = pipe_rdata[1];

  // host response
  logic [63:0] host_word;

  assign host_word = host_bank ? host_rdata[1] : host_rdata[0];
  assign coef_done = write_done | (|host_rvalid);
  assign coef_rdata = host_half ? host_word[63:32] : host_word[31:0];

endmodule
