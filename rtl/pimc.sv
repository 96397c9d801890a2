// Vieques-PIMC top level

// Each reset port feeds one synchronizer, which gives an asynchronously and a synchronously
// asserted reset that are released at the same edge.
/* verilator lint_off SYNCASYNCNET */
module pimc #(
    parameter int LANES = 3
) (
    input  logic        core_clk,
    input  logic        host_clk,
    input  logic        core_rst_n,
    input  logic        host_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [ 7:0] scan_in,
    output logic [ 7:0] scan_out,

    // transmit samples
    input  logic        tx_valid,
    input  logic [ 2:0] tx_branch,
    input  logic [15:0] tx_i,
    input  logic [15:0] tx_q,

    // receive samples
    input  logic        rx_valid,
    input  logic [ 2:0] rx_branch,
    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,

    // corrected receive samples
    output logic        rxc_valid,
    output logic [ 2:0] rxc_branch,
    output logic [15:0] rxc_i,
    output logic [15:0] rxc_q,

    // AXI4-Lite host port
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [ 3:0] s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [ 1:0] s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [15:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [ 1:0] s_axi_rresp
);

  localparam int ENTRY_BITS = 22;

  // Two coefficient banks give four coefficients a cycle, and five lanes would need five, so
  // the lane count is 3 or 4 with these macros.
  if (LANES < 3 || LANES > 4) begin : g_lanes_check
    $error("pimc: LANES is %0d, and only 3 and 4 have a lane schedule", LANES);
  end

  // the flow stitches the scan chains
  logic [7:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n_sync;
  logic core_srst_n;
  logic host_rst_n_sync;
  logic host_srst_n;

  pimc_reset_sync u_core_reset (
      .clk       (core_clk),
      .rst_n_in  (core_rst_n),
      .test_mode (test_mode),
      .rst_n_out (core_rst_n_sync),
      .srst_n_out(core_srst_n)
  );

  pimc_reset_sync u_host_reset (
      .clk       (host_clk),
      .rst_n_in  (host_rst_n),
      .test_mode (test_mode),
      .rst_n_out (host_rst_n_sync),
      .srst_n_out(host_srst_n)
  );

  // configuration
  logic [23:0] cfg_partner;
  logic [ 4:0] cfg_shift3;
  logic [ 4:0] cfg_shift5;
  logic [ 4:0] cfg_shift_cross;
  logic [ 4:0] cfg_shift_out;
  logic [ 7:0] commit_pulse;
  logic        snapshot_pulse;
  logic [ 7:0] coef_active_set;
  logic [ 7:0] coef_committed;
  logic        corr_active_set;
  logic        snap_busy;

  // host windows
  logic        coef_req;
  logic        coef_req_write;
  logic [ 2:0] coef_req_branch;
  logic        coef_req_set;
  logic [ 1:0] coef_req_term;
  logic [ 2:0] coef_req_lag;
  logic [31:0] coef_req_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        hist_req;
  logic        hist_req_bank;
  logic [ 7:0] hist_req_word;
  logic        hist_req_half;
  logic        hist_done;
  logic [31:0] hist_rdata;
  logic        corr_req;
  logic [ 2:0] corr_req_branch;
  logic [ 1:0] corr_req_term;
  logic [ 2:0] corr_req_lag;
  logic        corr_req_q;
  logic        corr_done;
  logic [31:0] corr_rdata;

  // counter events
  logic        stall_pulse;
  logic        tx_ignored_pulse;
  logic        cross_missed_pulse;
  logic        rx_unmatched_pulse;
  logic        rx_overrun_pulse;
  logic [ 1:0] rx_overflow_count;
  logic [ 3:0] est_expired_count;
  logic        pass_done_pulse;
  logic        pass_dropped_pulse;
  logic [ 6:0] pass_queue_peak;

  pimc_host #(
      .LANES(LANES)
  ) u_host (
      .host_clk          (host_clk),
      .host_rst_n        (host_rst_n_sync),
      .host_srst_n       (host_srst_n),
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n_sync),
      .core_srst_n       (core_srst_n),
      .s_axi_awvalid     (s_axi_awvalid),
      .s_axi_awready     (s_axi_awready),
      .s_axi_awaddr      (s_axi_awaddr),
      .s_axi_wvalid      (s_axi_wvalid),
      .s_axi_wready      (s_axi_wready),
      .s_axi_wdata       (s_axi_wdata),
      .s_axi_wstrb       (s_axi_wstrb),
      .s_axi_bvalid      (s_axi_bvalid),
      .s_axi_bready      (s_axi_bready),
      .s_axi_bresp       (s_axi_bresp),
      .s_axi_arvalid     (s_axi_arvalid),
      .s_axi_arready     (s_axi_arready),
      .s_axi_araddr      (s_axi_araddr),
      .s_axi_rvalid      (s_axi_rvalid),
      .s_axi_rready      (s_axi_rready),
      .s_axi_rdata       (s_axi_rdata),
      .s_axi_rresp       (s_axi_rresp),
      .cfg_partner       (cfg_partner),
      .cfg_shift3        (cfg_shift3),
      .cfg_shift5        (cfg_shift5),
      .cfg_shift_cross   (cfg_shift_cross),
      .cfg_shift_out     (cfg_shift_out),
      .commit_pulse      (commit_pulse),
      .snapshot_pulse    (snapshot_pulse),
      .coef_req          (coef_req),
      .coef_req_write    (coef_req_write),
      .coef_req_branch   (coef_req_branch),
      .coef_req_set      (coef_req_set),
      .coef_req_term     (coef_req_term),
      .coef_req_lag      (coef_req_lag),
      .coef_req_wdata    (coef_req_wdata),
      .coef_done         (coef_done),
      .coef_rdata        (coef_rdata),
      .hist_req          (hist_req),
      .hist_req_bank     (hist_req_bank),
      .hist_req_word     (hist_req_word),
      .hist_req_half     (hist_req_half),
      .hist_done         (hist_done),
      .hist_rdata        (hist_rdata),
      .corr_req          (corr_req),
      .corr_req_branch   (corr_req_branch),
      .corr_req_term     (corr_req_term),
      .corr_req_lag      (corr_req_lag),
      .corr_req_q        (corr_req_q),
      .corr_done         (corr_done),
      .corr_rdata        (corr_rdata),
      .coef_active_set   (coef_active_set),
      .coef_committed    (coef_committed),
      .corr_active_set   (corr_active_set),
      .snap_busy         (snap_busy),
      .stall_pulse       (stall_pulse),
      .tx_ignored_pulse  (tx_ignored_pulse),
      .cross_missed_pulse(cross_missed_pulse),
      .rx_unmatched_pulse(rx_unmatched_pulse),
      .rx_overrun_pulse  (rx_overrun_pulse),
      .rx_overflow_count (rx_overflow_count),
      .est_expired_count (est_expired_count),
      .pass_done_pulse   (pass_done_pulse),
      .pass_dropped_pulse(pass_dropped_pulse),
      .pass_queue_peak   (pass_queue_peak)
  );

  // transmit side
  logic                  sample_accept;
  logic [           2:0] sample_branch;
  logic [          15:0] sample_i;
  logic [          15:0] sample_q;
  logic [ENTRY_BITS-1:0] queue_head;
  logic                  queue_ready;
  logic [ENTRY_BITS-1:0] queue_front;
  logic [ENTRY_BITS-1:0] queue_release;
  logic                  queue_from_front;
  logic [           4:0] queue_read_pointer;
  logic                  queue_pop;
  logic [           7:0] branch_full;
  logic [           7:0] stored_in_use;
  logic [           7:0] closing;
  logic [           7:0] form_waiting;
  logic                  issue_part;
  logic [           7:0] tap_self_reader;
  logic [           7:0] tap_cross_reader;
  logic                  issue_valid;
  logic                  issue_close;
  logic                  issue_cross;
  logic [           2:0] issue_branch;
  logic                  accept_valid;
  logic [           2:0] accept_branch;
  logic                  accept_set;
  logic                  accept_corr_set;
  logic [           7:0] cross_request;
  logic [           7:0] form_request;
  logic [           7:0] close_request;
  logic [          31:0] item_index;
  logic [          23:0] item_partner;
  logic [          39:0] item_shift_cross;
  logic [           7:0] ready_valid;
  logic [          15:0] ready_seq;
  logic [          31:0] ready_index;
  logic [          31:0] ready_fill;
  logic [           7:0] ready_corr_set;
  logic [           7:0] ready_closed_valid;
  logic [           1:0] ready_closed_seq;
  logic [           3:0] ready_closed_index;
  logic [           3:0] ready_closed_fill;
  logic                  ready_closed_corr_set;

  pimc_tx_in #(
      .ENTRY_BITS(ENTRY_BITS)
  ) u_tx_in (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .tx_valid          (tx_valid),
      .tx_branch         (tx_branch),
      .tx_i              (tx_i),
      .tx_q              (tx_q),
      .cfg_partner       (cfg_partner),
      .cfg_shift_cross   (cfg_shift_cross),
      .cfg_shift_out     (cfg_shift_out),
      .commit_pulse      (commit_pulse),
      .corr_active_set   (corr_active_set),
      .sample_accept     (sample_accept),
      .sample_branch     (sample_branch),
      .sample_i          (sample_i),
      .sample_q          (sample_q),
      .queue_read_pointer(queue_read_pointer),
      .queue_pop         (queue_pop),
      .branch_full       (branch_full),
      .issue_part        (issue_part),
      .issue_cross       (issue_cross),
      .stored_in_use     (stored_in_use),
      .closing           (closing),
      .issue_branch      (issue_branch),
      .tap_self_reader   (tap_self_reader),
      .tap_cross_reader  (tap_cross_reader),
      .queue_head        (queue_head),
      .queue_ready       (queue_ready),
      .queue_front       (queue_front),
      .queue_release     (queue_release),
      .queue_from_front  (queue_from_front),
      .accept_valid      (accept_valid),
      .accept_branch     (accept_branch),
      .accept_set        (accept_set),
      .accept_corr_set   (accept_corr_set),
      .cross_request     (cross_request),
      .form_request      (form_request),
      .close_request     (close_request),
      .item_index        (item_index),
      .item_partner      (item_partner),
      .item_shift_cross  (item_shift_cross),
      .ready_valid       (ready_valid),
      .ready_seq         (ready_seq),
      .ready_index       (ready_index),
      .ready_fill        (ready_fill),
      .ready_corr_set    (ready_corr_set),
      .ready_closed_valid   (ready_closed_valid),
      .ready_closed_seq     (ready_closed_seq),
      .ready_closed_index   (ready_closed_index),
      .ready_closed_fill    (ready_closed_fill),
      .ready_closed_corr_set(ready_closed_corr_set),
      .coef_active_set   (coef_active_set),
      .coef_committed    (coef_committed),
      .tx_ignored_pulse  (tx_ignored_pulse)
  );

  // basis generator
  // The older-word queries run for both candidates of the work queue's head, the front entry
  // and the first released one, and the head's own select picks the answer, so that the queries
  // do not wait for the head.
  logic [  1:0][2:0] query_branch;
  logic [  1:0][3:0] query_index;
  logic [  1:0]      older_word_pending;
  logic [191:0] third_values;
  logic [191:0] fifth_values;
  logic [191:0] cross_values;
  logic         push_valid;
  logic [  2:0] push_branch;
  logic [  3:0] push_index;
  logic [ 47:0] push_data;

  pimc_basis u_basis (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .sample_accept     (sample_accept),
      .sample_branch     (sample_branch),
      .sample_i          (sample_i),
      .sample_q          (sample_q),
      .shift3            (cfg_shift3),
      .shift5            (cfg_shift5),
      .cross_request     (cross_request),
      .form_request      (form_request),
      .close_request     (close_request),
      .accept_valid      (accept_valid),
      .accept_branch     (accept_branch),
      .item_index        (item_index),
      .item_partner      (item_partner),
      .item_shift_cross  (item_shift_cross),
      .third_values      (third_values),
      .fifth_values      (fifth_values),
      .cross_values      (cross_values),
      .push_valid        (push_valid),
      .push_branch       (push_branch),
      .push_index        (push_index),
      .push_data         (push_data),
      .cross_missed_pulse(cross_missed_pulse),
      .query_branch      (query_branch),
      .query_index       (query_index),
      .stored_in_use     (stored_in_use),
      .closing           (closing),
      .form_waiting      (form_waiting),
      .query_pending     (older_word_pending)
  );

  // scheduler and sequencer
  logic [           1:0] older_word_buffered;
  logic                  older_word_waiting;

  // entry fields, as the sequencer unpacks them: {seq, shift, committed, set, fill, index, branch, kind}
  assign query_branch[0] = queue_front[4:2];
  assign query_index[0] = queue_front[8:5];
  assign query_branch[1] = queue_release[4:2];
  assign query_index[1] = queue_release[8:5];
  assign older_word_waiting = queue_from_front ? (older_word_pending[0] | older_word_buffered[0])
                                               : (older_word_pending[1] | older_word_buffered[1]);
  logic                  corr_word_buffered;
  logic                  corr_next_bank;
  logic [           7:0] corr_next_addr;
  logic [          15:0] coef_set_busy;
  logic [           3:0] buffer_count;
  logic                  buffer_head_bank;
  logic                  buffer_next_bank;
  logic                  buffer_push;
  logic                  hist_host_pending;
  logic                  hist_host_bank;
  logic                  corr_hist_req;
  logic                  corr_hist_bank;
  logic [           7:0] corr_hist_addr;
  logic                  corr_follow_req;
  logic                  corr_follow_bank;
  logic [           7:0] corr_follow_addr;
  logic                  buffer_grant;
  logic                  hist_host_grant;
  logic                  corr_hist_grant;
  logic [           1:0] corr_read;
  logic                  corr_hist_rvalid;
  logic [          63:0] corr_hist_rdata;
  logic                  coef_host_pending;
  logic                  coef_host_grant;
  logic                  corr_stall_request;
  logic [           1:0] hist_next_access;
  logic [           1:0] hist_next_write;
  logic [           7:0] hist_next_address0;
  logic [           7:0] hist_next_address1;
  logic [           2:0] hist_next_branch;
  logic                  coef_next_access;
  logic [           7:0] coef_next_address;
  logic                  issue_first;
  logic                  issue_last;
  logic [           1:0] issue_seq;
  logic [           4:0] issue_shift;
  logic                  issue_committed;
  logic [   7*LANES-1:0] issue_select;
  logic                  stall_hist;
  logic                  stall_coef;
  logic                  stall_lane;
  logic                  stall_corr;

  pimc_sched #(
      .LANES     (LANES),
      .ENTRY_BITS(ENTRY_BITS)
  ) u_sched (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .srst_n            (core_srst_n),
      .scan_en           (scan_en),
      .queue_head        (queue_head),
      .queue_ready       (queue_ready),
      .older_word_waiting(older_word_waiting),
      .form_waiting      (form_waiting),
      .queue_read_pointer(queue_read_pointer),
      .queue_pop         (queue_pop),
      .accept_valid      (accept_valid),
      .accept_branch     (accept_branch),
      .accept_set        (accept_set),
      .coef_set_busy     (coef_set_busy),
      .branch_full       (branch_full),
      .buffer_count      (buffer_count),
      .buffer_head_bank  (buffer_head_bank),
      .buffer_next_bank  (buffer_next_bank),
      .buffer_push       (buffer_push),
      .hist_host_pending (hist_host_pending),
      .hist_host_bank    (hist_host_bank),
      .corr_hist_req     (corr_hist_req),
      .corr_hist_bank    (corr_hist_bank),
      .corr_hist_addr    (corr_hist_addr),
      .corr_follow_req   (corr_follow_req),
      .corr_follow_bank  (corr_follow_bank),
      .corr_follow_addr  (corr_follow_addr),
      .corr_word_buffered(corr_word_buffered),
      .corr_next_bank    (corr_next_bank),
      .corr_next_addr    (corr_next_addr),
      .buffer_grant      (buffer_grant),
      .hist_host_grant   (hist_host_grant),
      .corr_hist_grant   (corr_hist_grant),
      .corr_read         (corr_read),
      .coef_host_pending (coef_host_pending),
      .coef_host_grant   (coef_host_grant),
      .corr_stall_request(corr_stall_request),
      .hist_next_access  (hist_next_access),
      .hist_next_write   (hist_next_write),
      .hist_next_address0(hist_next_address0),
      .hist_next_address1(hist_next_address1),
      .hist_next_branch  (hist_next_branch),
      .coef_next_access  (coef_next_access),
      .coef_next_address (coef_next_address),
      .issue_valid       (issue_valid),
      .issue_close       (issue_close),
      .issue_cross       (issue_cross),
      .issue_part        (issue_part),
      .issue_first       (issue_first),
      .issue_last        (issue_last),
      .issue_branch      (issue_branch),
      .issue_seq         (issue_seq),
      .issue_shift       (issue_shift),
      .issue_committed   (issue_committed),
      .issue_select      (issue_select),
      .stall_hist        (stall_hist),
      .stall_coef        (stall_coef),
      .stall_lane        (stall_lane),
      .stall_corr        (stall_corr),
      .stall_pulse       (stall_pulse)
  );

  // history
  logic [47:0] hist_word0;
  logic [47:0] hist_word1;

  pimc_hist u_hist (
      .clk              (core_clk),
      .rst_n            (core_rst_n_sync),
      .srst_n           (core_srst_n),
      .scan_en          (scan_en),
      .stall_hist       (stall_hist),
      .next_access      (hist_next_access),
      .next_write       (hist_next_write),
      .next_address0    (hist_next_address0),
      .next_address1    (hist_next_address1),
      .next_branch      (hist_next_branch),
      .third_values     (third_values),
      .fifth_values     (fifth_values),
      .push_valid       (push_valid),
      .push_branch      (push_branch),
      .push_index       (push_index),
      .push_data        (push_data),
      .buffer_grant     (buffer_grant),
      .hist_host_grant  (hist_host_grant),
      .corr_read        (corr_read),
      .buffer_count     (buffer_count),
      .buffer_head_bank (buffer_head_bank),
      .buffer_next_bank (buffer_next_bank),
      .buffer_push      (buffer_push),
      .hist_host_pending(hist_host_pending),
      .hist_host_bank   (hist_host_bank),
      .query_branch     (query_branch),
      .query_index      (query_index),
      .query_buffered   (older_word_buffered),
      .corr_next_bank   (corr_next_bank),
      .corr_next_addr   (corr_next_addr),
      .corr_word_buffered(corr_word_buffered),
      .hist_req         (hist_req),
      .hist_req_bank    (hist_req_bank),
      .hist_req_word    (hist_req_word),
      .hist_req_half    (hist_req_half),
      .hist_done        (hist_done),
      .hist_rdata       (hist_rdata),
      .corr_hist_addr   (corr_hist_addr),
      .corr_hist_rvalid (corr_hist_rvalid),
      .corr_hist_rdata  (corr_hist_rdata),
      .pipe_word0       (hist_word0),
      .pipe_word1       (hist_word1)
  );

  // coefficients
  logic [63:0] coef_word0;
  logic [63:0] coef_word1;

  pimc_coef #(
      .LANES(LANES)
  ) u_coef (
      .clk              (core_clk),
      .rst_n            (core_rst_n_sync),
      .srst_n           (core_srst_n),
      .scan_en          (scan_en),
      .stall_coef       (stall_coef),
      .next_access      (coef_next_access),
      .next_address     (coef_next_address),
      .coef_req         (coef_req),
      .coef_req_write   (coef_req_write),
      .coef_req_branch  (coef_req_branch),
      .coef_req_set     (coef_req_set),
      .coef_req_term    (coef_req_term),
      .coef_req_lag     (coef_req_lag),
      .coef_req_wdata   (coef_req_wdata),
      .coef_done        (coef_done),
      .coef_rdata       (coef_rdata),
      .coef_set_busy    (coef_set_busy),
      .coef_host_grant  (coef_host_grant),
      .coef_host_pending(coef_host_pending),
      .pipe_word0       (coef_word0),
      .pipe_word1       (coef_word1)
  );

  // lanes and estimate
  logic        est_valid;
  logic [ 2:0] est_branch;
  logic [ 1:0] est_seq;
  logic [15:0] est_i;
  logic [15:0] est_q;

  pimc_fir #(
      .LANES(LANES)
  ) u_fir (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .stall_lane     (stall_lane),
      .issue_valid    (issue_valid),
      .issue_close    (issue_close),
      .issue_cross    (issue_cross),
      .issue_first    (issue_first),
      .issue_last     (issue_last),
      .issue_branch   (issue_branch),
      .issue_seq      (issue_seq),
      .issue_shift    (issue_shift),
      .issue_committed(issue_committed),
      .issue_select   (issue_select),
      .hist_word0     (hist_word0),
      .hist_word1     (hist_word1),
      .coef_word0     (coef_word0),
      .coef_word1     (coef_word1),
      .third_values   (third_values),
      .fifth_values   (fifth_values),
      .cross_values   (cross_values),
      .tap_self_reader(tap_self_reader),
      .tap_cross_reader(tap_cross_reader),
      .est_valid      (est_valid),
      .est_branch     (est_branch),
      .est_seq        (est_seq),
      .est_i          (est_i),
      .est_q          (est_q)
  );

  // receive side
  logic       pass_valid;
  logic [2:0] pass_branch;
  logic [3:0] pass_index;
  logic [3:0] pass_fill;
  logic       pass_set;
  logic       pass_sign_i;
  logic       pass_sign_q;
  logic [3:0] item_end_count0;
  logic [3:0] item_end_count1;

  pimc_rx u_rx (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .rx_valid          (rx_valid),
      .rx_branch         (rx_branch),
      .rx_i              (rx_i),
      .rx_q              (rx_q),
      .rxc_valid         (rxc_valid),
      .rxc_branch        (rxc_branch),
      .rxc_i             (rxc_i),
      .rxc_q             (rxc_q),
      .ready_valid       (ready_valid),
      .ready_seq         (ready_seq),
      .ready_index       (ready_index),
      .ready_fill        (ready_fill),
      .ready_corr_set    (ready_corr_set),
      .ready_closed_valid   (ready_closed_valid),
      .ready_closed_seq     (ready_closed_seq),
      .ready_closed_index   (ready_closed_index),
      .ready_closed_fill    (ready_closed_fill),
      .ready_closed_corr_set(ready_closed_corr_set),
      .est_valid         (est_valid),
      .est_branch        (est_branch),
      .est_seq           (est_seq),
      .est_i             (est_i),
      .est_q             (est_q),
      .pass_valid        (pass_valid),
      .pass_branch       (pass_branch),
      .pass_index        (pass_index),
      .pass_fill         (pass_fill),
      .pass_set          (pass_set),
      .pass_sign_i       (pass_sign_i),
      .pass_sign_q       (pass_sign_q),
      .item_end_count0   (item_end_count0),
      .item_end_count1   (item_end_count1),
      .rx_unmatched_pulse(rx_unmatched_pulse),
      .rx_overrun_pulse  (rx_overrun_pulse),
      .rx_overflow_count (rx_overflow_count),
      .est_expired_count (est_expired_count)
  );

  // correlator
  pimc_corr #(
      .LANES(LANES)
  ) u_corr (
      .clk               (core_clk),
      .rst_n             (core_rst_n_sync),
      .srst_n            (core_srst_n),
      .scan_en           (scan_en),
      .stall_corr        (stall_corr),
      .accept_valid      (accept_valid),
      .accept_corr_set   (accept_corr_set),
      .pass_valid        (pass_valid),
      .pass_branch       (pass_branch),
      .pass_index        (pass_index),
      .pass_fill         (pass_fill),
      .pass_set          (pass_set),
      .pass_sign_i       (pass_sign_i),
      .pass_sign_q       (pass_sign_q),
      .item_end_count0   (item_end_count0),
      .item_end_count1   (item_end_count1),
      .corr_hist_req     (corr_hist_req),
      .corr_hist_bank    (corr_hist_bank),
      .corr_hist_addr    (corr_hist_addr),
      .corr_follow_req   (corr_follow_req),
      .corr_follow_bank  (corr_follow_bank),
      .corr_follow_addr  (corr_follow_addr),
      .corr_hist_grant   (corr_hist_grant),
      .corr_hist_rvalid  (corr_hist_rvalid),
      .corr_hist_rdata   (corr_hist_rdata),
      .corr_req          (corr_req),
      .corr_req_branch   (corr_req_branch),
      .corr_req_term     (corr_req_term),
      .corr_req_lag      (corr_req_lag),
      .corr_req_q        (corr_req_q),
      .corr_done         (corr_done),
      .corr_rdata        (corr_rdata),
      .snapshot_pulse    (snapshot_pulse),
      .corr_active_set   (corr_active_set),
      .snap_busy         (snap_busy),
      .corr_stall_request(corr_stall_request),
      .pass_done_pulse   (pass_done_pulse),
      .pass_dropped_pulse(pass_dropped_pulse),
      .pass_queue_peak   (pass_queue_peak)
  );

endmodule
