// Miter of pimc_coef against its mutant 3, from the core reset port

module coef_miter (
    input         core_rst_n,
    input         next_access,
    input  [ 7:0] next_address,
    input         stall_coef,
    input         coef_req,
    input         coef_req_write,
    input  [ 2:0] coef_req_branch,
    input         coef_req_set,
    input  [ 1:0] coef_req_term,
    input  [ 2:0] coef_req_lag,
    input  [31:0] coef_req_wdata,
    input  [15:0] coef_set_busy,
    input         coef_host_grant
);

  // core clock, one edge every other step
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // core domain inputs are registers that change only after a rising edge
  reg        rising;
  reg [93:0] inputs_before;
  wire [93:0] inputs = {next_access, next_address, stall_coef, coef_req, coef_req_write,
                        coef_req_branch, coef_req_set, coef_req_term, coef_req_lag,
                        coef_req_wdata, coef_set_busy, coef_host_grant};

  always @($global_clock) begin
    rising <= !clk;
    inputs_before <= inputs;
  end

  initial assume (!core_rst_n);

  always @* begin
    if (!rising) assume (inputs == inputs_before);
  end

  // reset release through the design's synchronizer
  wire rst_n;

  pimc_reset_sync u_sync (
      .clk      (clk),
      .rst_n_in (core_rst_n),
      .test_mode(1'b0),
      .rst_n_out(rst_n)
  );

  // The scheduler's own registers are cleared by the same reset, so it issues no pipeline read
  // and raises no stall while the reset is asserted.
  always @* begin
    if (!rst_n) assume (!next_access);
`ifndef STALL_IN_RESET
    if (!rst_n) assume (!stall_coef);
`endif
  end

  // the two copies
  wire        gold_done, gate_done;
  wire [31:0] gold_rdata, gate_rdata;
  wire        gold_pending, gate_pending;
  wire [63:0] gold_word0, gate_word0;
  wire [63:0] gold_word1, gate_word1;

  pimc_coef gold (
      .clk(clk), .rst_n(rst_n), .srst_n(rst_n), .scan_en(1'b0), .stall_coef(stall_coef),
      .next_access(next_access), .next_address(next_address),
      .coef_req(coef_req), .coef_req_write(coef_req_write), .coef_req_branch(coef_req_branch),
      .coef_req_set(coef_req_set), .coef_req_term(coef_req_term), .coef_req_lag(coef_req_lag),
      .coef_req_wdata(coef_req_wdata), .coef_done(gold_done), .coef_rdata(gold_rdata),
      .coef_set_busy(coef_set_busy), .coef_host_grant(coef_host_grant),
      .coef_host_pending(gold_pending), .pipe_word0(gold_word0), .pipe_word1(gold_word1)
  );

  pimc_coef_mutant gate (
      .clk(clk), .rst_n(rst_n), .srst_n(rst_n), .scan_en(1'b0), .stall_coef(stall_coef),
      .next_access(next_access), .next_address(next_address),
      .coef_req(coef_req), .coef_req_write(coef_req_write), .coef_req_branch(coef_req_branch),
      .coef_req_set(coef_req_set), .coef_req_term(coef_req_term), .coef_req_lag(coef_req_lag),
      .coef_req_wdata(coef_req_wdata), .coef_done(gate_done), .coef_rdata(gate_rdata),
      .coef_set_busy(coef_set_busy), .coef_host_grant(coef_host_grant),
      .coef_host_pending(gate_pending), .pipe_word0(gate_word0), .pipe_word1(gate_word1)
  );

  // outputs
  always @* begin
    assert (gold_done == gate_done);
    assert (gold_rdata == gate_rdata);
    assert (gold_pending == gate_pending);
    assert (gold_word0 == gate_word0);
    assert (gold_word1 == gate_word1);
  end

  // The response select registers have no reset, and both copies power up with one value in
  // them, since the mutant changes only pipe_access. The script joins these wires to them.
  (* keep *) wire gold_bank, gold_half, gate_bank, gate_half;

  initial assume (gold_bank == gate_bank && gold_half == gate_half);

  // Both banks of both copies must write alike and read one address when they read together,
  // so that one free read value serves both. The script joins these wires to the wrapper ports.
  sram_ports_check bank0_check ();
  sram_ports_check bank1_check ();

endmodule
