// Accumulator banks cut for the pass queue proofs: every read output is free in every cycle

module pimc_sram_2p #(
    parameter int WORDS = 512,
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
endmodule
