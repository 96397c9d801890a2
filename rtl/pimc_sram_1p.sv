// Single-port SRAM with pipeline capture, skid and host capture registers

module pimc_sram_1p #(
    // the macro fixes the depth, and WORDS stays for the instances that name it
    /* verilator lint_off UNUSEDPARAM */
    parameter int WORDS = 256,
    /* verilator lint_on UNUSEDPARAM */
    parameter int BITS = 64,
    parameter int ADDR_BITS = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 stall,
    input  logic                 access,
    input  logic                 write,
    input  logic                 host,
    input  logic [ADDR_BITS-1:0] addr,
    input  logic [     BITS-1:0] wdata,
    input  logic [     BITS-1:0] wmask,
    output logic [     BITS-1:0] pipe_rdata,
    output logic [     BITS-1:0] host_rdata,
    output logic                 host_rvalid
);

  logic [BITS-1:0] macro_rdata;
  logic            pipe_landed;
  logic            host_landed;
  logic            skid_valid;
  logic [BITS-1:0] skid_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (access),
      .A_WEN      (access & write),
      .A_REN      (access & ~write),
      .A_ADDR     (addr),
      .A_DIN      (wdata),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_rdata),
      .A_BM       (wmask),
      .A_BIST_CLK (1'b0),
      .A_BIST_EN  (1'b0),
      .A_BIST_MEN (1'b0),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (1'b0),
      .A_BIST_ADDR({ADDR_BITS{1'b0}}),
      .A_BIST_DIN ({BITS{1'b0}}),
      .A_BIST_BM  ({BITS{1'b0}})
  );

  // which read the macro output holds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_landed <= 1'b0;
      host_landed <= 1'b0;
    end else begin
      pipe_landed <= access & ~write & ~host;
      host_landed <= access & ~write & host;
    end
  end

  // A pipeline word that lands on a stalled edge waits in the skid register, because a host
  // read granted in the stalled cycle overwrites the macro output one edge later.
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
