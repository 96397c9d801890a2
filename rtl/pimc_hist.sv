// Basis history banks, cross-word write buffer and history read ports

// Two single-port banks hold the self and cross words of every branch. Each cycle a bank
// serves the lane pipeline, or the write buffer, the host or the correlator in the cycle that
// the scheduler granted to it. The self word is written from the basis generator's registers
// in the self part's last lane cycle, and cross words wait in a twelve-entry buffer.

module pimc_hist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         srst_n,
    input  logic         scan_en,
    input  logic         stall_hist,

    // next pipeline access
    input  logic [  1:0] next_access,
    input  logic [  1:0] next_write,
    input  logic [  7:0] next_address0,
    input  logic [  7:0] next_address1,
    input  logic [  2:0] next_branch,

    // self words from the basis generator
    input  logic [191:0] third_values,
    input  logic [191:0] fifth_values,

    // cross words
    input  logic         push_valid,
    input  logic [  2:0] push_branch,
    input  logic [  3:0] push_index,
    input  logic [ 47:0] push_data,

    // grants for this cycle
    input  logic         buffer_grant,
    input  logic         hist_host_grant,
    input  logic [  1:0] corr_read,

    // scheduler view
    output logic [  3:0] buffer_count,
    output logic         buffer_head_bank,
    output logic         buffer_next_bank,
    output logic         buffer_push,
    output logic         hist_host_pending,
    output logic         hist_host_bank,
    input  logic [  1:0][2:0] query_branch,
    input  logic [  1:0][3:0] query_index,
    output logic [  1:0]      query_buffered,
    input  logic         corr_next_bank,
    input  logic [  7:0] corr_next_addr,
    output logic         corr_word_buffered,

    // host window
    input  logic         hist_req,
    input  logic         hist_req_bank,
    input  logic [  7:0] hist_req_word,
    input  logic         hist_req_half,
    output logic         hist_done,
    output logic [ 31:0] hist_rdata,

    // correlator reads
    input  logic [  7:0] corr_hist_addr,
    output logic         corr_hist_rvalid,
    output logic [ 63:0] corr_hist_rdata,

    // lane read stream
    output logic [ 47:0] pipe_word0,
    output logic [ 47:0] pipe_word1
);

  logic hist_clk;

  pimc_clock_gate u_hist_gate (
      .clk      (clk),
      .enable   (~stall_hist),
      .scan_en  (scan_en),
      .gated_clk(hist_clk)
  );

  // Pipeline address registers. pipe_access and the buffer pointers reach the bank pins, so they
  // clear on srst_n and a core reset changes those pins only at a clock edge.
  logic [1:0] pipe_access;
  logic [1:0] pipe_write;
  logic [7:0] pipe_address[2];
  logic [2:0] pipe_branch;

  always_ff @(posedge hist_clk or negedge srst_n) begin
    if (!srst_n) begin
      pipe_access <= 2'b00;
    end else begin
      pipe_access <= next_access;
    end
  end

  always_ff @(posedge hist_clk) begin
    pipe_write <= next_write;
    pipe_address[0] <= next_address0;
    pipe_address[1] <= next_address1;
    pipe_branch <= next_branch;
  end

  // self word of the issuing branch
  logic [63:0] self_word;

  assign self_word = {16'd0, fifth_values[24*pipe_branch+:24], third_values[24*pipe_branch+:24]};

  // write buffer
  localparam int BUFFER_WORDS = 12;

  logic [ 3:0] buffer_read;
  logic [ 3:0] buffer_write;
  logic [ 3:0] buffer_second;
  logic [ 3:0] buffer_fill;
  logic [BUFFER_WORDS-1:0] buffer_bank;
  logic [ 5:0] buffer_word[BUFFER_WORDS];
  logic [47:0] buffer_data[BUFFER_WORDS];
  logic        buffer_pop;

  function automatic logic [3:0] buffer_step(input logic [3:0] pointer);
    return (pointer == 4'(BUFFER_WORDS - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign buffer_pop = buffer_grant;
  assign buffer_push = push_valid;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      buffer_read <= 4'd0;
      buffer_write <= 4'd0;
      buffer_fill <= 4'd0;
    end else begin
      if (buffer_pop) begin
        buffer_read <= buffer_second;
      end
      if (push_valid) begin
        buffer_write <= buffer_step(buffer_write);
      end
      buffer_fill <= buffer_fill + {3'd0, push_valid} - {3'd0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      buffer_bank[buffer_write] <= push_index[1];
      buffer_word[buffer_write] <= {push_branch, push_index[3:2], push_index[0]};
      buffer_data[buffer_write] <= push_data;
    end
  end

  // Words still in the buffer: older cross words of a branch for the sequencer, and the word the
  // correlator asks for next, which it may read only once written. Each entry keeps a valid
  // flag so the checks need no pointer arithmetic.
  logic [BUFFER_WORDS-1:0] buffer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else begin
      for (int e = 0; e < BUFFER_WORDS; e++) begin
        if (push_valid && buffer_write == 4'(e)) begin
          buffer_valid[e] <= 1'b1;
        end else if (buffer_pop && buffer_read == 4'(e)) begin
          buffer_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    query_buffered = 2'b00;
    corr_word_buffered = push_valid & (corr_next_bank == push_index[1])
                       & (corr_next_addr == {2'b01, push_branch, push_index[3:2], push_index[0]});
    for (int e = 0; e < BUFFER_WORDS; e++) begin
      logic [3:0] index;
      index = {buffer_word[e][2:1], buffer_bank[e], buffer_word[e][0]};
      for (int q = 0; q < 2; q++) begin
        if (buffer_valid[e] && buffer_word[e][5:3] == query_branch[q] && index != query_index[q]) begin
          query_buffered[q] = 1'b1;
        end
      end
      if (buffer_valid[e] && buffer_bank[e] == corr_next_bank && {2'b01, buffer_word[e]} == corr_next_addr) begin
        corr_word_buffered = 1'b1;
      end
    end
  end

  assign buffer_count = buffer_fill;
  assign buffer_head_bank = buffer_bank[buffer_read];
  assign buffer_second = buffer_step(buffer_read);
  assign buffer_next_bank = buffer_bank[buffer_second];

  // host reads, one at a time until the response
  logic host_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_taken <= 1'b0;
    end else if (hist_done) begin
      host_taken <= 1'b0;
    end else if (hist_host_grant) begin
      host_taken <= 1'b1;
    end
  end

  assign hist_host_pending = hist_req & ~host_taken;
  assign hist_host_bank = hist_req_bank;

  // bank ports
  logic [63:0] pipe_rdata[2];
  logic [63:0] host_rdata[2];
  logic [ 1:0] host_rvalid;
  logic [ 1:0] port_access;
  logic [ 1:0] port_write;
  logic [ 1:0] port_host;
  logic [ 7:0] port_address[2];
  logic [63:0] port_wdata[2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic pipe_go;
      logic buffer_go;
      logic host_go;
      logic corr_go;
      pipe_go = pipe_access[k] & ~stall_hist;
      buffer_go = buffer_grant & (buffer_bank[buffer_read] == k[0]);
      host_go = hist_host_grant & (hist_req_bank == k[0]);
      corr_go = corr_read[k];
      port_access[k] = pipe_go | buffer_go | host_go | corr_go;
      port_write[k] = pipe_go ? pipe_write[k] : buffer_go;
      port_host[k] = host_go;
      if (host_go) begin
        port_address[k] = hist_req_word;
      end else if (buffer_go) begin
        port_address[k] = {2'b01, buffer_word[buffer_read]};
      end else if (corr_go) begin
        port_address[k] = corr_hist_addr;
      end else begin
        port_address[k] = pipe_address[k];
      end
      port_wdata[k] = pipe_go ? self_word : {16'd0, buffer_data[buffer_read]};
    end
  end

  pimc_sram_1p #(
      .WORDS    (256),
      .BITS     (64),
      .ADDR_BITS(8)
  ) hist_bank0 (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall      (stall_hist),
      .access     (port_access[0]),
      .write      (port_write[0]),
      .host       (port_host[0]),
      .addr       (port_address[0]),
      .wdata      (port_wdata[0]),
      .wmask      ({64{1'b1}}),
      .pipe_rdata (pipe_rdata[0]),
      .host_rdata (host_rdata[0]),
      .host_rvalid(host_rvalid[0])
  );

  pimc_sram_1p #(
      .WORDS    (256),
      .BITS     (64),
      .ADDR_BITS(8)
  ) hist_bank1 (
      .clk        (clk),
      .rst_n      (rst_n),
      .stall      (stall_hist),
      .access     (port_access[1]),
      .write      (port_write[1]),
      .host       (port_host[1]),
      .addr       (port_address[1]),
      .wdata      (port_wdata[1]),
      .wmask      ({64{1'b1}}),
      .pipe_rdata (pipe_rdata[1]),
      .host_rdata (host_rdata[1]),
      .host_rvalid(host_rvalid[1])
  );

  assign pipe_word0 = pipe_rdata[0][47:0];
  assign pipe_word1 = pipe_rdata[1][47:0];

  // Host response. The chosen half is registered beside the banks, so the long way to the host
  // bridge starts at a flip-flop, at the cost of one core cycle per window read.
  logic [63:0] host_word;
  logic        host_done;
  logic [31:0] host_half;

  assign host_word = hist_req_bank ? host_rdata[1] : host_rdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_done <= 1'b0;
    end else begin
      host_done <= |host_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (|host_rvalid) begin
      host_half <= hist_req_half ? host_word[63:32] : host_word[31:0];
    end
  end

  assign hist_done = host_done;
  assign hist_rdata = host_half;

  // Correlator words come through the pipeline capture path, so their valid flags move with the
  // same stall copy and the frozen correlator sees each once.
  logic corr_sent;
  logic corr_sent_bank;
  logic corr_landed;
  logic corr_landed_bank;

  always_ff @(posedge hist_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_sent <= 1'b0;
      corr_landed <= 1'b0;
    end else begin
      corr_sent <= |corr_read;
      corr_landed <= corr_sent;
    end
  end

  always_ff @(posedge hist_clk) begin
    corr_sent_bank <= corr_read[1];
    corr_landed_bank <= corr_sent_bank;
  end

  assign corr_hist_rvalid = corr_landed;
  assign corr_hist_rdata = corr_landed_bank ? pipe_rdata[1] : pipe_rdata[0];

endmodule
