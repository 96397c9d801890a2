// Two-port SRAM, port A writes and port B reads through capture, skid and host registers

module pimc_sram_2p #(
    // the macro fixes the depth, and WORDS stays for the instances that name it
    /* verilator lint_off UNUSEDPARAM */
    parameter int WORDS = 512,
    /* verilator lint_on UNUSEDPARAM */
    parameter int BITS = 32,
    parameter int ADDR_BITS = 9
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 stall,
    input  logic                 write_access,
    input  logic [ADDR_BITS-1:0] write_addr,
    input  logic [     BITS-1:0] write_data,
    input  logic                 read_access,
    input  logic                 read_host,
    input  logic [ADDR_BITS-1:0] read_addr,
    output logic [     BITS-1:0] pipe_rdata,
    output logic [     BITS-1:0] host_rdata,
    output logic                 host_rvalid
);

  logic [BITS-1:0] macro_rdata;
  logic            pipe_landed;
  logic            host_landed;
  logic            skid_valid;
  logic [BITS-1:0] skid_data;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (write_access),
      .A_WEN      (write_access),
      .A_REN      (1'b0),
      .A_ADDR     (write_addr),
      .A_DIN      (write_data),
      .A_DLY      (1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .A_DOUT     (),
      /* verilator lint_on PINCONNECTEMPTY */
      .A_BM       ({BITS{1'b1}}),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR({ADDR_BITS{1'b0}}),
      .A_BIST_DIN ({BITS{1'b0}}),
      .A_BIST_BM  ({BITS{1'b0}}),
      .B_CLK      (clk),
      .B_MEN      (read_access),
      .B_WEN      (1'b0),
      .B_REN      (read_access),
      .B_ADDR     (read_addr),
      .B_DIN      ({BITS{1'b0}}),
      .B_DLY      (1'b1),
      .B_DOUT     (macro_rdata),
      .B_BM       ({BITS{1'b0}}),
      .B_BIST_CLK (1'b0),
      .B_BIST_EN  (1'b0),
      .B_BIST_MEN (1'b0),
      .B_BIST_WEN (1'b0),
      .B_BIST_REN (1'b0),
      .B_BIST_ADDR({ADDR_BITS{1'b0}}),
      .B_BIST_DIN ({BITS{1'b0}}),
      .B_BIST_BM  ({BITS{1'b0}})
  );

  // which read the port B output holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_landed <= 1'b0;
      host_landed <= 1'b0;
    end else begin
      pipe_landed <= read_access & ~read_host;
      host_landed <= read_access & read_host;
    end
  end

  // A pipeline word that lands on a stalled edge waits in the skid register, because a host
  // read granted in the stalled cycle overwrites the port B output one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (stall) begin
      if (pipe_landed) begin
        skid_valid <= 1'b1;
        skid_data <= macro_rdata;
      end
    end else begin
      skid_valid <= 1'b0;
    end
  end

  // pipeline capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_rdata <= '0;
    end else if (!stall) begin
      if (skid_valid) begin
        pipe_rdata <= skid_data;
      end else if (pipe_landed) begin
        pipe_rdata <= macro_rdata;
      end
    end
  end

  // host capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rvalid <= 1'b0;
      host_rdata <= '0;
    end else begin
      host_rvalid <= host_landed;
      if (host_landed) begin
        host_rdata <= macro_rdata;
      end
    end
  end

endmodule
