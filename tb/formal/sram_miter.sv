// Miter of the history bank wrapper pimc_sram_1p against its mutant 96, from the core reset port

module sram_miter (
    input         core_rst_n,
    input         stall,
    input         access,
    input         write,
    input         host,
    input  [ 7:0] addr,
    input  [63:0] wdata
);

  // core clock, one edge every other step
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // the port signals of pimc_hist are registers and gates of them, so they change after a rising edge
  wire [76:0] inputs = {stall, access, write, host, addr, wdata};
  reg         rising;
  reg  [76:0] inputs_before;

  always @($global_clock) begin
    rising <= !clk;
    inputs_before <= inputs;
  end

  initial assume (!core_rst_n);

  always @* begin
    if (!rising) assume (inputs == inputs_before);
  end

  wire rst_n;

  pimc_reset_sync u_sync (
      .clk      (clk),
      .rst_n_in (core_rst_n),
      .test_mode(1'b0),
      .rst_n_out(rst_n)
  );

  // In a stalled cycle pimc_hist issues no pipeline access and the scheduler grants the
  // correlator nothing (corr_free), so the bank is written, read by the host or idle.
  always @* begin
    if (stall && access) assume (write || host);
  end

  // Within the arrival rule the write buffer stays below 11 words, so every stall is a single
  // cycle for a host read that has waited 16 cycles, and the next one comes with a later host
  // request. We assume the weaker rule that no three cycles in a row are stalled, because the
  // mutant shows with three: a host read in the first stalled cycle replaces the macro output,
  // and the third reloads the skid register from it.
  reg stalled_before;
  reg stalled_twice;

  always @(posedge clk) begin
    stalled_before <= stall;
    stalled_twice <= stall & stalled_before;
  end

`ifndef LONG_STALLS
  always @* begin
    if (stalled_twice) assume (!stall);
  end
`endif

  // the two copies, on one set of macro pins
  wire [63:0] gold_pipe_rdata, gate_pipe_rdata;
  wire [63:0] gold_host_rdata, gate_host_rdata;
  wire        gold_host_rvalid, gate_host_rvalid;

  pimc_sram_1p gold (
      .clk(clk), .rst_n(rst_n), .stall(stall), .access(access), .write(write), .host(host),
      .addr(addr), .wdata(wdata), .wmask({64{1'b1}}), .pipe_rdata(gold_pipe_rdata),
      .host_rdata(gold_host_rdata), .host_rvalid(gold_host_rvalid)
  );

  pimc_sram_1p_mutant gate (
      .clk(clk), .rst_n(rst_n), .stall(stall), .access(access), .write(write), .host(host),
      .addr(addr), .wdata(wdata), .wmask({64{1'b1}}), .pipe_rdata(gate_pipe_rdata),
      .host_rdata(gate_host_rdata), .host_rvalid(gate_host_rvalid)
  );

  // A pipeline or correlator word is used in the cycle after it reaches the capture register,
  // and through the stalled cycles after that, since the lanes and corr_landed stall with the
  // same copy. These registers follow every read that is not the host's to the capture register.
  reg read_landed;
  reg read_waiting;
  reg word_shown;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_landed <= 1'b0;
      read_waiting <= 1'b0;
      word_shown <= 1'b0;
    end else begin
      read_landed <= access & !write & !host;
      if (stall) read_waiting <= read_waiting | read_landed;
      else read_waiting <= 1'b0;
      if (!stall) word_shown <= read_waiting | read_landed;
    end
  end

  always @* begin
    assert (gold_host_rvalid == gate_host_rvalid);
    assert (gold_host_rdata == gate_host_rdata);
    if (word_shown) assert (gold_pipe_rdata == gate_pipe_rdata);
  end

endmodule
