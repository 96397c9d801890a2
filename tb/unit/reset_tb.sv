// Reset release and reset assertion tests of the pimc top level

`timescale 1ns / 1ps

// Flop held at 0 across one host edge after the release: the synchronizer's first stage by
// default, or the release point of the synchronizer
`ifndef HOLD_FLOP
`define HOLD_FLOP stage[0]
`endif
`ifndef HOLD_EDGE
`define HOLD_EDGE 1
`endif

module reset_tb;

  localparam real CorePeriod = 8.138;
  localparam int SampleSteps = 31;
  localparam real SampleStep = 0.25;

  logic        core_clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [ 1:0] s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [ 1:0] s_axi_rresp;
  logic [ 7:0] scan_out;
  logic        rxc_valid;
  logic [ 2:0] rxc_branch;
  logic [15:0] rxc_i;
  logic [15:0] rxc_q;

  pimc dut (
      .core_clk     (core_clk),
      .host_clk     (host_clk),
      .core_rst_n   (core_rst_n),
      .host_rst_n   (host_rst_n),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (8'd0),
      .scan_out     (scan_out),
      .tx_valid     (1'b0),
      .tx_branch    (3'd0),
      .tx_i         (16'd0),
      .tx_q         (16'd0),
      .rx_valid     (1'b0),
      .rx_branch    (3'd0),
      .rx_i         (16'd0),
      .rx_q         (16'd0),
      .rxc_valid    (rxc_valid),
      .rxc_branch   (rxc_branch),
      .rxc_i        (rxc_i),
      .rxc_q        (rxc_q),
      .s_axi_awvalid(s_axi_awvalid),
      .s_axi_awready(s_axi_awready),
      .s_axi_awaddr (s_axi_awaddr),
      .s_axi_wvalid (s_axi_wvalid),
      .s_axi_wready (s_axi_wready),
      .s_axi_wdata  (s_axi_wdata),
      .s_axi_wstrb  (4'hF),
      .s_axi_bvalid (s_axi_bvalid),
      .s_axi_bready (s_axi_bready),
      .s_axi_bresp  (s_axi_bresp),
      .s_axi_arvalid(s_axi_arvalid),
      .s_axi_arready(s_axi_arready),
      .s_axi_araddr (s_axi_araddr),
      .s_axi_rvalid (s_axi_rvalid),
      .s_axi_rready (s_axi_rready),
      .s_axi_rdata  (s_axi_rdata),
      .s_axi_rresp  (s_axi_rresp)
  );

  // host_clk at half the core rate, rising edges aligned
  initial begin
    forever begin
      #(CorePeriod / 2.0);
      core_clk = 1'b1;
      host_clk = ~host_clk;
      #(CorePeriod / 2.0);
      core_clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $realtime, message);
    errors++;
  endtask

  // AXI handshakes, counted at host edges
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int r_count = 0;
  int commit_count = 0;

  always @(posedge host_clk) begin
    if (s_axi_bvalid && b_count >= aw_count) begin
      fail($sformatf("BVALID high after %0d AW and %0d B handshakes", aw_count, b_count));
    end
    if (s_axi_awvalid && s_axi_awready) aw_count++;
    if (s_axi_wvalid && s_axi_wready) w_count++;
    if (s_axi_bvalid && s_axi_bready) b_count++;
    if (s_axi_rvalid && s_axi_rready) r_count++;
  end

  always @(posedge core_clk) begin
    if (dut.commit_pulse != 8'd0) commit_count++;
  end

  // Write and read as a master that holds VALID until the handshake
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    do @(posedge host_clk); while (!(s_axi_awready && s_axi_wready));
    #1 s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(posedge host_clk); while (!s_axi_arready);
    #1 s_axi_arvalid = 1'b0;
  endtask

  // SRAM macro pins, which must hold between core edges
  function automatic logic [531:0] macro_pins();
    return {dut.u_coef.coef_bank0.u_macro.A_MEN, dut.u_coef.coef_bank0.u_macro.A_WEN,
            dut.u_coef.coef_bank0.u_macro.A_REN, dut.u_coef.coef_bank0.u_macro.A_ADDR,
            dut.u_coef.coef_bank0.u_macro.A_DIN, dut.u_coef.coef_bank0.u_macro.A_BM,
            dut.u_coef.coef_bank1.u_macro.A_MEN, dut.u_coef.coef_bank1.u_macro.A_WEN,
            dut.u_coef.coef_bank1.u_macro.A_REN, dut.u_coef.coef_bank1.u_macro.A_ADDR,
            dut.u_coef.coef_bank1.u_macro.A_DIN, dut.u_coef.coef_bank1.u_macro.A_BM,
            dut.u_hist.hist_bank0.u_macro.A_MEN, dut.u_hist.hist_bank0.u_macro.A_WEN,
            dut.u_hist.hist_bank0.u_macro.A_REN, dut.u_hist.hist_bank0.u_macro.A_ADDR,
            dut.u_hist.hist_bank0.u_macro.A_DIN,
            dut.u_hist.hist_bank1.u_macro.A_MEN, dut.u_hist.hist_bank1.u_macro.A_WEN,
            dut.u_hist.hist_bank1.u_macro.A_REN, dut.u_hist.hist_bank1.u_macro.A_ADDR,
            dut.u_hist.hist_bank1.u_macro.A_DIN,
            dut.u_corr.acc_bank_i.u_macro.A_MEN, dut.u_corr.acc_bank_i.u_macro.A_ADDR,
            dut.u_corr.acc_bank_i.u_macro.A_DIN, dut.u_corr.acc_bank_i.u_macro.B_MEN,
            dut.u_corr.acc_bank_i.u_macro.B_ADDR,
            dut.u_corr.acc_bank_q.u_macro.A_MEN, dut.u_corr.acc_bank_q.u_macro.A_ADDR,
            dut.u_corr.acc_bank_q.u_macro.A_DIN, dut.u_corr.acc_bank_q.u_macro.B_MEN,
            dut.u_corr.acc_bank_q.u_macro.B_ADDR};
  endfunction

  logic pins_armed = 1'b0;
  int   pin_changes = 0;

  initial begin
    logic [531:0] held;
    forever begin
      @(posedge core_clk);
      #0.2;
      held = macro_pins();
      for (int step = 0; step < SampleSteps; step++) begin
        #(SampleStep);
        if (pins_armed && macro_pins() !== held) begin
          pin_changes++;
          fail($sformatf("SRAM pins changed between core edges (core_rst_n %b)", core_rst_n));
          held = macro_pins();
        end
      end
    end
  end

  // Assert core_rst_n 2.5 ns after the core edge at which the unit's grant shows
  task automatic core_reset_when(input int unit_select, input string name);
    int waited = 0;
    forever begin
      @(posedge core_clk);
      #0.1;
      if ((unit_select == 0 && dut.u_sched.coef_host_grant && dut.coef_req_write)
          || (unit_select == 1 && dut.u_sched.hist_host_grant)
          || (unit_select == 2 && dut.u_corr.host_pending)) begin
        break;
      end
      if (++waited == 200) begin
        fail({"no grant seen for the ", name});
        return;
      end
    end
    #2.4 core_rst_n = 1'b0;
    $display("%0t: core_rst_n asserted during the %s", $realtime, name);
    repeat (6) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (!dut.u_host.core_ready) begin
      @(posedge core_clk);
      if (++waited == 100) begin
        fail("core_ready never rose");
        return;
      end
    end
  endtask

  // A write offered from the first host edge after host_rst_n rises, with one flop of the host
  // synchronizer late by one edge, is taken once and answered once.
  task automatic test_host_release();
    host_rst_n = 1'b0;
    #20 core_rst_n = 1'b1;
    wait_core_ready();
    @(posedge host_clk);
    #1 host_rst_n = 1'b1;
    fork
      begin
        repeat (`HOLD_EDGE - 1) @(posedge host_clk);
        #15 force dut.u_host_reset.`HOLD_FLOP = '0;
        @(posedge host_clk);
        #1 release dut.u_host_reset.`HOLD_FLOP;
      end
      begin
        @(posedge host_clk);
        #1 axi_write(16'h0108, 32'h0000_0001);
      end
    join
    repeat (20) @(posedge host_clk);
    if (aw_count != 1 || w_count != 1 || b_count != 1) begin
      fail($sformatf("%0d AW, %0d W and %0d B handshakes for one write", aw_count, w_count, b_count));
    end
    if (commit_count != 1) begin
      fail($sformatf("%0d COMMIT pulses for one write", commit_count));
    end
  endtask

  // core_rst_n asserted in mid-cycle during a host access granted to each SRAM unit
  task automatic test_core_assert();
    #20 core_rst_n = 1'b1;
    #20 host_rst_n = 1'b1;
    wait_core_ready();
    pins_armed = 1'b1;

    fork
      axi_write(16'h1080, 32'h1234_5678);
      core_reset_when(0, "coefficient write");
    join
    wait_core_ready();

    fork
      axi_read(16'h4010);
      core_reset_when(1, "history read");
    join
    wait_core_ready();

    fork
      axi_read(16'h2000);
      core_reset_when(2, "correlator read");
    join
    wait_core_ready();
    repeat (10) @(posedge host_clk);
    if (pin_changes == 0) begin
      $display("SRAM pins held between core edges through three core resets");
    end
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    if (test == "host_release") begin
      test_host_release();
    end else if (test == "core_assert") begin
      test_core_assert();
    end else begin
      fail({"unknown +test=", test});
    end
    $display("%s %s", errors == 0 ? "UNIT PASS" : "UNIT FAIL", test);
    $finish;
  end

  initial begin
    #100000;
    $display("UNIT FAIL timeout");
    $finish;
  end

endmodule
