// pimc_sched with free inputs: the correlator's grant in a free cycle, one user a bank port, and the stall sources and spacing

module pass_queue_sched (
    input         clk,
    input  [21:0] queue_head,
    input         queue_ready,
    input         older_word_waiting,
    input  [ 7:0] form_waiting,
    input         accept_valid,
    input  [ 2:0] accept_branch,
    input         accept_set,
    input  [ 3:0] buffer_count,
    input         buffer_head_bank,
    input         buffer_next_bank,
    input         buffer_push,
    input         hist_host_pending,
    input         hist_host_bank,
    input         corr_hist_req,
    input         corr_hist_bank,
    input  [ 7:0] corr_hist_addr,
    input         corr_follow_req,
    input         corr_follow_bank,
    input  [ 7:0] corr_follow_addr,
    input         corr_word_buffered,
    input         coef_host_pending,
    input         corr_stall_request
);

  wire       buffer_grant;
  wire       hist_host_grant;
  wire       corr_hist_grant;
  wire [1:0] corr_read;
  wire       coef_host_grant;
  wire       stall_corr;

  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  pimc_sched dut (
      .clk(clk), .rst_n(!first), .srst_n(!first), .scan_en(1'b0),
      .queue_head(queue_head), .queue_ready(queue_ready), .older_word_waiting(older_word_waiting),
      .form_waiting(form_waiting), .queue_read_pointer(), .queue_pop(),
      .accept_valid(accept_valid), .accept_branch(accept_branch), .accept_set(accept_set),
      .coef_set_busy(), .branch_full(),
      .buffer_count(buffer_count), .buffer_head_bank(buffer_head_bank), .buffer_next_bank(buffer_next_bank),
      .buffer_push(buffer_push), .hist_host_pending(hist_host_pending), .hist_host_bank(hist_host_bank),
      .corr_hist_req(corr_hist_req), .corr_hist_bank(corr_hist_bank), .corr_hist_addr(corr_hist_addr),
      .corr_follow_req(corr_follow_req), .corr_follow_bank(corr_follow_bank), .corr_follow_addr(corr_follow_addr),
      .corr_word_buffered(corr_word_buffered), .corr_next_bank(), .corr_next_addr(),
      .buffer_grant(buffer_grant), .hist_host_grant(hist_host_grant), .corr_hist_grant(corr_hist_grant),
      .corr_read(corr_read), .coef_host_pending(coef_host_pending), .coef_host_grant(coef_host_grant),
      .corr_stall_request(corr_stall_request),
      .hist_next_access(), .hist_next_write(), .hist_next_address0(), .hist_next_address1(), .hist_next_branch(),
      .coef_next_access(), .coef_next_address(),
      .issue_valid(), .issue_close(), .issue_cross(), .issue_part(), .issue_first(), .issue_last(),
      .issue_branch(), .issue_seq(), .issue_shift(), .issue_committed(), .issue_select(),
      .stall_hist(), .stall_coef(), .stall_lane(), .stall_corr(stall_corr), .stall_pulse()
  );

  // scheduler state, connected by the script after flatten
  wire       stall_next;
  wire [1:0] hist_use;
  wire       coef_use;
  wire       corr_asked;
  wire       ask_bank;
  wire       hist_force;
  wire       coef_force;
  wire       hist_eligible;
  wire       coef_eligible;
  wire       buffer_grant_next;
  wire       buffer_bank;
  wire       corr_grant_next;
  wire [1:0] corr_read_next;
  wire       hist_grant_next;
  wire [3:0] buffer_waiting;
  wire [3:0] hist_wait;
  wire [3:0] coef_wait;

  wire       coef_grant_next = coef_force || (coef_eligible && !coef_use);
  wire       buffer_on_ask = buffer_grant_next && buffer_bank == ask_bank;
  wire       force_on_ask = hist_force && hist_host_bank == ask_bank;

  // cycles since the last forced access of each kind, 31 for none
  reg [4:0] since_hist = 5'd31;
  reg [4:0] since_coef = 5'd31;

  always @(posedge clk) begin
    if (first) begin
      since_hist <= 5'd31;
      since_coef <= 5'd31;
    end else begin
      since_hist <= hist_force ? 5'd1 : since_hist + (since_hist != 5'd31);
      since_coef <= coef_force ? 5'd1 : since_coef + (since_coef != 5'd31);
    end
  end

  always @* begin
    if (!first) begin

      // supply in a free cycle
      if (!stall_next && hist_use == 2'b00 && corr_asked && !corr_word_buffered && !force_on_ask && !buffer_on_ask)
        assert (corr_grant_next);
      if (!stall_next && !hist_use[ask_bank] && corr_asked && !corr_word_buffered && !force_on_ask && !buffer_on_ask)
        assert (corr_grant_next);
      assert (corr_grant_next == (corr_asked && !corr_word_buffered && !stall_next && !hist_use[ask_bank] && !buffer_on_ask));
      if (hist_force || coef_force) assert (stall_next);

      // one user a bank port, and none for the correlator in a stalled cycle
      assert (hist_use[0] + (buffer_grant_next && !buffer_bank) + corr_read_next[0]
              + (hist_grant_next && !hist_host_bank) <= 2'd1);
      assert (hist_use[1] + (buffer_grant_next && buffer_bank) + corr_read_next[1]
              + (hist_grant_next && hist_host_bank) <= 2'd1);
      assert (!(coef_use && coef_grant_next));
      assert (corr_read_next == (corr_grant_next ? 2'b01 << ask_bank : 2'b00));
      if (corr_grant_next) assert (!stall_next);
      assert (corr_hist_grant == (corr_read != 2'b00));
      if (corr_hist_grant) assert (!stall_corr);

      // stall sources and spacing
      assert (stall_next == (hist_force || coef_force || corr_stall_request || buffer_waiting >= 4'd11));
      if (hist_force) assert (since_hist >= 5'd17);
      if (coef_force) assert (since_coef >= 5'd17);

      // lemmas
      assert (since_hist != 0 && since_coef != 0);
      if (since_hist == 5'd1) assert (hist_host_grant);
      if (since_hist >= 5'd2 && since_hist <= 5'd17) assert (hist_wait <= since_hist - 5'd2);
      if (since_coef == 5'd1) assert (coef_host_grant);
      if (since_coef >= 5'd2 && since_coef <= 5'd17) assert (coef_wait <= since_coef - 5'd2);
    end
  end

endmodule
