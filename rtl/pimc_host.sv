// AXI4-Lite slave and register block. The host side on host_clk answers the host-domain
// registers itself and holds every core-domain access in request registers for a four-phase
// handshake. The core side takes a request at the first core edge that sees it, answers register
// accesses at once and forwards window accesses to their units, then raises its acknowledge.
// Registers sampled across the clocks use the fully synchronous resets so they only change on an
// edge of their own clock.

module pimc_host #(
    parameter int LANES = 4
) (
    input  logic        host_clk,
    input  logic        host_rst_n,
    input  logic        host_srst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        core_srst_n,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    // every write is a full word
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [ 3:0] s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [ 1:0] s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [ 1:0] s_axi_rresp,

    output logic [23:0] cfg_partner,
    output logic [ 4:0] cfg_shift3,
    output logic [ 4:0] cfg_shift5,
    output logic [ 4:0] cfg_shift_cross,
    output logic [ 4:0] cfg_shift_out,
    output logic [ 7:0] commit_pulse,
    output logic        snapshot_pulse,

    input  logic [ 7:0] coef_active_set,
    input  logic [ 7:0] coef_committed,
    input  logic        corr_active_set,
    input  logic        snap_busy,

    input  logic        stall_pulse,
    input  logic        tx_ignored_pulse,
    input  logic        cross_missed_pulse,
    input  logic        rx_unmatched_pulse,
    input  logic        rx_overrun_pulse,
    input  logic [ 1:0] rx_overflow_count,
    input  logic [ 3:0] est_expired_count,
    input  logic        pass_done_pulse,
    input  logic        pass_dropped_pulse,
    input  logic [ 6:0] pass_queue_peak,

    output logic        coef_req,
    output logic        coef_req_write,
    output logic [ 2:0] coef_req_branch,
    output logic        coef_req_set,
    output logic [ 1:0] coef_req_term,
    output logic [ 2:0] coef_req_lag,
    output logic [31:0] coef_req_wdata,
    input  logic        coef_done,
    input  logic [31:0] coef_rdata,

    output logic        hist_req,
    output logic        hist_req_bank,
    output logic [ 7:0] hist_req_word,
    output logic        hist_req_half,
    input  logic        hist_done,
    input  logic [31:0] hist_rdata,

    output logic        corr_req,
    output logic [ 2:0] corr_req_branch,
    output logic [ 1:0] corr_req_term,
    output logic [ 2:0] corr_req_lag,
    output logic        corr_req_q,
    input  logic        corr_done,
    input  logic [31:0] corr_rdata
);

  localparam logic [31:0] IdValue = 32'h5049_4D43;
  localparam logic [3:0] LaneCount = 4'(LANES);
  localparam logic [3:0] TapCount = 4'(2 * LANES);
  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  // request kinds that reach the core
  localparam logic [1:0] KindRegister = 2'd0;
  localparam logic [1:0] KindCoef = 2'd1;
  localparam logic [1:0] KindCorr = 2'd2;
  localparam logic [1:0] KindHist = 2'd3;

  // core register indices, byte address [5:2] above 0x0100
  localparam logic [3:0] RegPartner = 4'd0;
  localparam logic [3:0] RegShift = 4'd1;
  localparam logic [3:0] RegCommit = 4'd2;
  localparam logic [3:0] RegSnapshot = 4'd3;
  localparam logic [3:0] RegStatus = 4'd4;
  localparam logic [3:0] RegRxOverflow = 4'd5;
  localparam logic [3:0] RegPassPeak = 4'd6;
  localparam logic [3:0] RegStallCount = 4'd8;
  localparam logic [3:0] RegTxIgnored = 4'd9;
  localparam logic [3:0] RegCrossMissed = 4'd10;
  localparam logic [3:0] RegRxUnmatched = 4'd11;
  localparam logic [3:0] RegRxOverrun = 4'd12;
  localparam logic [3:0] RegEstExpired = 4'd13;
  localparam logic [3:0] RegPassCount = 4'd14;
  localparam logic [3:0] RegPassDropped = 4'd15;

  typedef enum logic [2:0] {
    StateIdle,
    StateWriteAddress,
    StateReadAddress,
    StateCore,
    StateWriteResponse,
    StateReadResponse
  } host_state_t;

  // Address decode

  // Where an access is answered: by the host side, by the core, or refused with SLVERR.
  // Registers match on the whole byte address, while the windows ignore bits [1:0].
  typedef struct packed {
    logic       core;
    logic       error;
    logic [1:0] kind;
    logic [1:0] host_register;
  } decode_t;

  function automatic decode_t decode(input logic [15:0] address, input logic write);
    decode_t result;
    logic    word_aligned;
    logic    term_valid;
    logic    coef_lag_valid;
    logic    corr_lag_valid;
    word_aligned = address[1:0] == 2'b00;
    term_valid = address[6:5] != 2'd3;
    coef_lag_valid = {1'b0, address[4:2]} < TapCount;
    corr_lag_valid = {1'b0, address[5:3]} < TapCount;
    result.core = 1'b0;
    result.error = 1'b1;
    result.kind = KindRegister;
    result.host_register = address[3:2];
    if (address[15:4] == 12'h000 && word_aligned) begin
      result.error = 1'b0;
    end else if (address[15:6] == 10'b0000_0001_00 && word_aligned) begin
      if (address[5:2] <= RegPassPeak || address[5] == 1'b1) begin
        result.core = 1'b1;
        result.error = 1'b0;
      end
    end else if (address[15:11] == 5'b00010) begin
      result.kind = KindCoef;
      if (term_valid && coef_lag_valid) begin
        result.core = 1'b1;
        result.error = 1'b0;
      end
    end else if (address[15:11] == 5'b00100) begin
      result.kind = KindCorr;
      if (!write && address[7:6] != 2'd3 && corr_lag_valid) begin
        result.core = 1'b1;
        result.error = 1'b0;
      end
    end else if (address[15:12] == 4'b0100) begin
      result.kind = KindHist;
      if (!write) begin
        result.core = 1'b1;
        result.error = 1'b0;
      end
    end
    return result;
  endfunction

  // Host side

  host_state_t state;
  host_state_t state_next;
  decode_t     write_decode;
  decode_t     read_decode;
  logic        write_accept;
  logic        read_accept;
  logic        local_error;
  logic [ 1:0] local_register;
  logic        request_write;
  logic        request_valid;
  logic        request_core;
  // Yosys's FSM extraction fails an assertion on this register, so it stays a plain register.
  (* fsm_encoding = "none" *)
  logic [ 1:0] request_kind;
  logic [ 9:0] request_index;
  logic [31:0] request_wdata;
  logic [31:0] scratch;
  logic [31:0] local_rdata;

  // core side registers that the host side samples
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;
  logic        core_ready;

  assign write_decode = decode(s_axi_awaddr, 1'b1);
  assign read_decode = decode(s_axi_araddr, 1'b0);

  // A core-domain access waits while the core is in reset or the last handshake has not returned to zero.
  // It also waits while the core still works on a window request, because a host reset drops the
  // held request but not a coefficient write that the core has taken, and that write's
  // acknowledge would otherwise answer the next access.
  logic core_busy;

  assign write_accept = s_axi_awvalid && s_axi_wvalid
                        && (!write_decode.core || (core_ready && !core_ack && !core_busy));
  assign read_accept = s_axi_arvalid && (!read_decode.core || (core_ready && !core_ack && !core_busy));

  always_comb begin
    state_next = state;
    case (state)
      StateIdle: begin
        if (write_accept) begin
          state_next = StateWriteAddress;
        end else if (read_accept) begin
          state_next = StateReadAddress;
        end
      end
      StateWriteAddress: begin
        state_next = request_core ? StateCore : StateWriteResponse;
      end
      StateReadAddress: begin
        state_next = request_core ? StateCore : StateReadResponse;
      end
      StateCore: begin
        if (core_ack || !core_ready) begin
          state_next = request_write ? StateWriteResponse : StateReadResponse;
        end
      end
      StateWriteResponse: begin
        if (s_axi_bready) begin
          state_next = StateIdle;
        end
      end
      StateReadResponse: begin
        if (s_axi_rready) begin
          state_next = StateIdle;
        end
      end
      default: begin
        state_next = StateIdle;
      end
    endcase
  end

  always_ff @(posedge host_clk) begin
    if (!host_srst_n) begin
      state <= StateIdle;
    end else begin
      state <= state_next;
    end
  end

  // held request, sampled by the core
  always_ff @(posedge host_clk) begin
    if (!host_srst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_core <= 1'b0;
      request_kind <= KindRegister;
      request_index <= '0;
      request_wdata <= '0;
      local_error <= 1'b0;
      local_register <= '0;
    end else begin
      if (state == StateIdle && write_accept) begin
        request_write <= 1'b1;
        request_core <= write_decode.core;
        request_kind <= write_decode.kind;
        request_index <= s_axi_awaddr[11:2];
        request_wdata <= s_axi_wdata;
        local_error <= write_decode.error;
        local_register <= write_decode.host_register;
      end else if (state == StateIdle && read_accept) begin
        request_write <= 1'b0;
        request_core <= read_decode.core;
        request_kind <= read_decode.kind;
        request_index <= s_axi_araddr[11:2];
        local_error <= read_decode.error;
        local_register <= read_decode.host_register;
      end
      if (state == StateWriteAddress || state == StateReadAddress) begin
        request_valid <= request_core;
      end else if (state == StateCore && (core_ack || !core_ready)) begin
        request_valid <= 1'b0;
      end
    end
  end

  // host-domain registers
  always_comb begin
    case (local_register)
      2'd0: local_rdata = IdValue;
      2'd1: local_rdata = {20'd0, TapCount, 4'd0, LaneCount};
      2'd2: local_rdata = scratch;
      default: local_rdata = {31'd0, core_ready};
    endcase
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      scratch <= '0;
    end else if (state == StateWriteAddress && !request_core && !local_error && local_register == 2'd2) begin
      scratch <= request_wdata;
    end
  end

  // AXI outputs mirror the state, and clear at once when the host reset asserts
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp <= RespOkay;
      s_axi_rresp <= RespOkay;
      s_axi_rdata <= '0;
    end else begin
      s_axi_awready <= host_srst_n && state_next == StateWriteAddress;
      s_axi_wready <= host_srst_n && state_next == StateWriteAddress;
      s_axi_arready <= host_srst_n && state_next == StateReadAddress;
      s_axi_bvalid <= host_srst_n && state_next == StateWriteResponse;
      s_axi_rvalid <= host_srst_n && state_next == StateReadResponse;
      if ((state == StateWriteAddress || state == StateReadAddress) && !request_core) begin
        s_axi_bresp <= local_error ? RespSlverr : RespOkay;
        s_axi_rresp <= local_error ? RespSlverr : RespOkay;
        s_axi_rdata <= local_error ? '0 : local_rdata;
      end else if (state == StateCore && core_ack) begin
        s_axi_bresp <= core_err ? RespSlverr : RespOkay;
        s_axi_rresp <= core_err ? RespSlverr : RespOkay;
        s_axi_rdata <= core_rdata;
      end else if (state == StateCore && !core_ready) begin
        s_axi_bresp <= RespSlverr;
        s_axi_rresp <= RespSlverr;
        s_axi_rdata <= '0;
      end
    end
  end

  // Core side

  logic        window_busy;
  logic        request_new;
  logic        take;
  logic        snapshot_hold;
  logic        is_register;
  logic [ 3:0] register_index;
  logic        register_write;
  logic [31:0] register_rdata;
  logic        coef_write_refused;
  logic [15:0] stall_count;
  logic [15:0] tx_ignored_count;
  logic [15:0] cross_missed_count;
  logic [15:0] rx_unmatched_count;
  logic [15:0] rx_overrun_count;
  logic [15:0] rx_overflow_total;
  logic [15:0] est_expired_total;
  logic [15:0] pass_count;
  logic [15:0] pass_dropped_count;

  assign window_busy = coef_req || hist_req || corr_req;
  assign core_busy = window_busy;
  assign request_new = core_srst_n && core_ready && request_valid && !core_ack && !window_busy;
  assign is_register = request_kind == KindRegister;
  assign register_index = request_index[3:0];
  assign register_write = is_register && request_write;

  // A snapshot waits for the frozen set to drain, and is neither taken nor answered before.
  logic snapshot_request;

  assign snapshot_hold = snapshot_request && snap_busy;
  assign take = request_new && !snapshot_hold;

  // the commit and snapshot act at the edge that takes the request
  assign commit_pulse = (take && register_write && register_index == RegCommit) ? request_wdata[7:0] : 8'd0;
  assign snapshot_pulse = take && register_write && register_index == RegSnapshot && request_wdata[0];

  // The decodes that a take needs are registered on the core clock a cycle ahead. The host side
  // loads the request at least one host cycle before it raises request_valid, and a commit, the
  // one thing that moves the active sets, is a request of its own, so each copy is current at
  // every take and the host-to-core paths end in these registers. A coefficient write into the
  // active set is refused, and the bridge answers it and every register access at once.
  logic answer_at_take;

  always_ff @(posedge core_clk) begin
    snapshot_request <= register_write && register_index == RegSnapshot && request_wdata[0];
    coef_write_refused <= request_write && request_index[5] == coef_active_set[request_index[8:6]];
    answer_at_take <= is_register
                      || (request_kind == KindCoef && request_write
                          && request_index[5] == coef_active_set[request_index[8:6]]);
  end

  // register reads, one-hot select and zero for any other request
  logic [15:0] read_select;

  always_ff @(posedge core_clk) begin
    read_select <= (is_register && !request_write) ? 16'd1 << request_index[3:0] : 16'd0;
  end

  always_comb begin
    register_rdata = ({32{read_select[RegPartner]}} & {8'd0, cfg_partner})
                   | ({32{read_select[RegShift]}}
                      & {3'd0, cfg_shift_out, 3'd0, cfg_shift_cross, 3'd0, cfg_shift5, 3'd0, cfg_shift3})
                   | ({32{read_select[RegStatus]}}
                      & {14'd0, snap_busy, corr_active_set, coef_committed, coef_active_set})
                   | ({32{read_select[RegPassPeak]}} & {25'd0, pass_queue_peak})
                   | ({32{read_select[RegStallCount]}} & {16'd0, stall_count})
                   | ({32{read_select[RegTxIgnored]}} & {16'd0, tx_ignored_count})
                   | ({32{read_select[RegCrossMissed]}} & {16'd0, cross_missed_count})
                   | ({32{read_select[RegRxUnmatched]}} & {16'd0, rx_unmatched_count})
                   | ({32{read_select[RegRxOverrun]}} & {16'd0, rx_overrun_count})
                   | ({32{read_select[RegRxOverflow]}} & {16'd0, rx_overflow_total})
                   | ({32{read_select[RegEstExpired]}} & {16'd0, est_expired_total})
                   | ({32{read_select[RegPassCount]}} & {16'd0, pass_count})
                   | ({32{read_select[RegPassDropped]}} & {16'd0, pass_dropped_count});
  end

  // A core reset of one cycle would clear core_ready between two host edges, and the host
  // would never end its request with SLVERR. core_ready stays low for four more core cycles,
  // so a host edge always sees it, and no request is taken until it rises.
  logic [1:0] settle;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      settle <= 2'd0;
      core_ready <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      core_ready <= settle == 2'd3;
    end
  end

  // acknowledge and answer
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      core_ack <= 1'b0;
      core_err <= 1'b0;
      core_rdata <= '0;
    end else begin
      if (take && answer_at_take) begin
        core_ack <= 1'b1;
        core_err <= !is_register;
        core_rdata <= register_rdata;
      end else if (coef_done || hist_done || corr_done) begin
        core_ack <= 1'b1;
        core_err <= 1'b0;
        if (coef_done) begin
          core_rdata <= request_write ? 32'd0 : coef_rdata;
        end else if (hist_done) begin
          core_rdata <= hist_rdata;
        end else begin
          core_rdata <= corr_rdata;
        end
      end else if (!request_valid) begin
        core_ack <= 1'b0;
      end
    end
  end

  // window requests
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      coef_req <= 1'b0;
      hist_req <= 1'b0;
      corr_req <= 1'b0;
      coef_req_write <= 1'b0;
      coef_req_branch <= '0;
      coef_req_set <= 1'b0;
      coef_req_term <= '0;
      coef_req_lag <= '0;
      coef_req_wdata <= '0;
      hist_req_bank <= 1'b0;
      hist_req_word <= '0;
      hist_req_half <= 1'b0;
      corr_req_branch <= '0;
      corr_req_term <= '0;
      corr_req_lag <= '0;
      corr_req_q <= 1'b0;
    end else begin
      if (take && request_kind == KindCoef && !coef_write_refused) begin
        coef_req <= 1'b1;
        coef_req_write <= request_write;
        coef_req_branch <= request_index[8:6];
        coef_req_set <= request_index[5];
        coef_req_term <= request_index[4:3];
        coef_req_lag <= request_index[2:0];
        coef_req_wdata <= request_wdata;
      end else if (coef_done) begin
        coef_req <= 1'b0;
      end
      if (take && request_kind == KindHist) begin
        hist_req <= 1'b1;
        hist_req_bank <= request_index[9];
        hist_req_word <= request_index[8:1];
        hist_req_half <= request_index[0];
      end else if (hist_done) begin
        hist_req <= 1'b0;
      end
      if (take && request_kind == KindCorr) begin
        corr_req <= 1'b1;
        corr_req_branch <= request_index[8:6];
        corr_req_term <= request_index[5:4];
        corr_req_lag <= request_index[3:1];
        corr_req_q <= request_index[0];
      end else if (corr_done) begin
        corr_req <= 1'b0;
      end
    end
  end

  // configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_partner <= 24'hFA_C688;
      cfg_shift3 <= '0;
      cfg_shift5 <= '0;
      cfg_shift_cross <= '0;
      cfg_shift_out <= '0;
    end else if (take && register_write) begin
      if (register_index == RegPartner) begin
        cfg_partner <= request_wdata[23:0];
      end
      if (register_index == RegShift) begin
        cfg_shift3 <= request_wdata[4:0];
        cfg_shift5 <= request_wdata[12:8];
        cfg_shift_cross <= request_wdata[20:16];
        cfg_shift_out <= request_wdata[28:24];
      end
    end
  end

  // saturating counters
  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [3:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stall_count <= '0;
      tx_ignored_count <= '0;
      cross_missed_count <= '0;
      rx_unmatched_count <= '0;
      rx_overrun_count <= '0;
      rx_overflow_total <= '0;
      est_expired_total <= '0;
      pass_count <= '0;
      pass_dropped_count <= '0;
    end else begin
      stall_count <= count_up(stall_count, {3'd0, stall_pulse});
      tx_ignored_count <= count_up(tx_ignored_count, {3'd0, tx_ignored_pulse});
      cross_missed_count <= count_up(cross_missed_count, {3'd0, cross_missed_pulse});
      rx_unmatched_count <= count_up(rx_unmatched_count, {3'd0, rx_unmatched_pulse});
      rx_overrun_count <= count_up(rx_overrun_count, {3'd0, rx_overrun_pulse});
      rx_overflow_total <= count_up(rx_overflow_total, {2'd0, rx_overflow_count});
      est_expired_total <= count_up(est_expired_total, est_expired_count);
      pass_count <= count_up(pass_count, {3'd0, pass_done_pulse});
      pass_dropped_count <= count_up(pass_dropped_count, {3'd0, pass_dropped_pulse});
    end
  end

endmodule
