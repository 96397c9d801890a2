// Lane sequencer, SRAM port scheduler and stall

// The sequencer takes one work-queue entry at a time and issues its lane cycles back to back,
// one a cycle, deciding each cycle's history and coefficient addresses one cycle ahead. From
// that early view the scheduler hands the free history and coefficient cycles to the write
// buffer, the host and the correlator, and raises the stall for one cycle when a host request
// has waited 16 cycles or the write buffer holds 11 words.

module pimc_sched #(
    parameter int LANES = 4,
    parameter int ENTRY_BITS = 22
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  srst_n,
    input  logic                  scan_en,

    // work queue
    input  logic [ENTRY_BITS-1:0] queue_head,
    input  logic                  queue_ready,
    input  logic                  older_word_waiting,
    input  logic [           7:0] form_waiting,
    output logic [           4:0] queue_read_pointer,
    output logic                  queue_pop,

    // coefficient sets in use
    input  logic                  accept_valid,
    input  logic [           2:0] accept_branch,
    input  logic                  accept_set,
    output logic [          15:0] coef_set_busy,
    output logic [           7:0] branch_full,

    // history bank users
    input  logic [           3:0] buffer_count,
    input  logic                  buffer_head_bank,
    input  logic                  buffer_next_bank,
    input  logic                  buffer_push,
    input  logic                  hist_host_pending,
    input  logic                  hist_host_bank,
    input  logic                  corr_hist_req,
    input  logic                  corr_hist_bank,
    input  logic [           7:0] corr_hist_addr,
    input  logic                  corr_follow_req,
    input  logic                  corr_follow_bank,
    input  logic [           7:0] corr_follow_addr,
    input  logic                  corr_word_buffered,
    output logic                  corr_next_bank,
    output logic [           7:0] corr_next_addr,
    output logic                  buffer_grant,
    output logic                  hist_host_grant,
    output logic                  corr_hist_grant,
    output logic [           1:0] corr_read,

    // coefficient bank users
    input  logic                  coef_host_pending,
    output logic                  coef_host_grant,

    input  logic                  corr_stall_request,

    // next cycle's pipeline accesses
    output logic [           1:0] hist_next_access,
    output logic [           1:0] hist_next_write,
    output logic [           7:0] hist_next_address0,
    output logic [           7:0] hist_next_address1,
    output logic [           2:0] hist_next_branch,
    output logic                  coef_next_access,
    output logic [           7:0] coef_next_address,

    // issued lane cycle
    output logic                  issue_valid,
    output logic                  issue_close,
    output logic                  issue_cross,
    output logic                  issue_part,
    output logic                  issue_first,
    output logic                  issue_last,
    output logic [           2:0] issue_branch,
    output logic [           1:0] issue_seq,
    output logic [           4:0] issue_shift,
    output logic                  issue_committed,
    output logic [   7*LANES-1:0] issue_select,

    // stall copies
    output logic                  stall_hist,
    output logic                  stall_coef,
    output logic                  stall_lane,
    output logic                  stall_corr,
    output logic                  stall_pulse
);

  localparam logic [1:0] KIND_SELF = 2'd0;
  localparam logic [1:0] KIND_CROSS = 2'd1;

  // lane sources
  localparam logic [2:0] SOURCE_A_LOW = 3'd0;
  localparam logic [2:0] SOURCE_A_HIGH = 3'd1;
  localparam logic [2:0] SOURCE_B_LOW = 3'd2;
  localparam logic [2:0] SOURCE_B_HIGH = 3'd3;
  localparam logic [2:0] SOURCE_THIRD = 3'd4;
  localparam logic [2:0] SOURCE_FIFTH = 3'd5;
  localparam logic [2:0] SOURCE_CROSS = 3'd6;
  localparam logic [2:0] SOURCE_ZERO = 3'd7;

  // Stall register and its copies. These and the grants below reach the SRAM enables and address
  // selects, so they clear on srst_n, which falls only at a clock edge. A clear from rst_n would
  // move those pins inside the macros' setup window and could write an unaddressed word.
  logic stall_next;
  (* keep *) logic stall_sequencer;
  (* keep *) logic stall_hist_copy;
  (* keep *) logic stall_coef_copy;
  (* keep *) logic stall_lane_copy;
  (* keep *) logic stall_corr_copy;
  (* keep *) logic stall_count_copy;

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      stall_sequencer <= 1'b0;
      stall_hist_copy <= 1'b0;
      stall_coef_copy <= 1'b0;
      stall_lane_copy <= 1'b0;
      stall_corr_copy <= 1'b0;
      stall_count_copy <= 1'b0;
    end else begin
      stall_sequencer <= stall_next;
      stall_hist_copy <= stall_next;
      stall_coef_copy <= stall_next;
      stall_lane_copy <= stall_next;
      stall_corr_copy <= stall_next;
      stall_count_copy <= stall_next;
    end
  end

  assign stall_hist = stall_hist_copy;
  assign stall_coef = stall_coef_copy;
  assign stall_lane = stall_lane_copy;
  assign stall_corr = stall_corr_copy;
  assign stall_pulse = stall_count_copy;

  logic sequencer_clk;

  pimc_clock_gate u_sequencer_gate (
      .clk      (clk),
      .enable   (~stall_sequencer),
      .scan_en  (scan_en),
      .gated_clk(sequencer_clk)
  );

  // queue head fields
  logic [1:0] head_kind;
  logic [2:0] head_branch;
  logic [3:0] head_index;
  logic [3:0] head_fill;
  logic       head_set;
  logic       head_committed;
  logic [4:0] head_shift;
  logic [1:0] head_seq;

  assign {head_seq, head_shift, head_committed, head_set, head_fill, head_index, head_branch,
          head_kind} = queue_head;

  // current lane cycle
  logic       current_valid;
  logic       current_close;
  logic [2:0] current_cycle;
  logic [2:0] current_branch;
  logic [3:0] current_index;
  logic [3:0] current_fill;
  logic       current_set;
  logic       current_committed;
  logic [4:0] current_shift;
  logic [1:0] current_seq;
  logic [1:0] current_hist_access;
  logic       current_hold;
  logic       current_last;
  logic [4:0] read_pointer;

  assign current_last = current_close | (current_cycle == 3'd3) | (current_cycle == 3'd5);

  // One sequencer step and port schedule, built once for each answer of the older-word query.
  // The query compares the queue head with every older cross word still on its way, which makes
  // it the step's latest input, so its answer only picks between the two finished steps at the
  // registers (g_way[0] for no older word waiting, g_way[1] for one waiting).
  typedef struct packed {
    logic               pop;
    logic               hold;
    logic               valid;
    logic               close;
    logic               first;
    logic               last;
    logic [2:0]         cycle;
    logic [2:0]         branch;
    logic [3:0]         index;
    logic [3:0]         fill;
    logic               set;
    logic               committed;
    logic [4:0]         shift;
    logic [1:0]         seq;
    logic [1:0]         hist_access;
    logic [1:0]         hist_write;
    logic [7:0]         hist_address0;
    logic [7:0]         hist_address1;
    logic               coef_access;
    logic [7*LANES-1:0] select;
    logic               stall;
    logic               buffer_grant;
    logic               corr_grant;
    logic [1:0]         corr_read;
    logic               hist_grant;
    logic               coef_grant;
    logic [1:0]         hist_use;
    logic               coef_use;
    logic               hist_force;
    logic               coef_force;
  } step_t;

  step_t way_step[2];
  step_t step;

  // Port schedule inputs that do not depend on the step
  logic [3:0] hist_wait;
  logic [3:0] coef_wait;
  logic       hist_eligible;
  logic       coef_eligible;
  logic [3:0] buffer_waiting;
  logic       buffer_full;
  logic [3:0] buffer_available;
  logic       buffer_bank;
  logic       corr_asked;
  logic       corr_ask_bank;

  assign hist_eligible = hist_host_pending & ~hist_host_grant;
  assign coef_eligible = coef_host_pending & ~coef_host_grant;

  // words in the write buffer at the start of the next cycle
  assign buffer_waiting = buffer_count - {3'd0, buffer_grant} + {3'd0, buffer_push};
  assign buffer_full = buffer_waiting >= 4'd11;

  // The write buffer goes first, since a full buffer stalls the pipeline.
  assign buffer_available = buffer_count - {3'd0, buffer_grant};
  assign buffer_bank = buffer_grant ? buffer_next_bank : buffer_head_bank;

  // Then the correlator, one word a pass. In the cycle that serves its request the correlator
  // still shows that request, so the scheduler looks at the read that follows it instead, and
  // passes can read in back-to-back free cycles.
  assign corr_asked = corr_hist_grant ? corr_follow_req : corr_hist_req;
  assign corr_ask_bank = corr_hist_grant ? corr_follow_bank : corr_hist_bank;
  assign corr_next_bank = corr_ask_bank;
  assign corr_next_addr = corr_hist_grant ? corr_follow_addr : corr_hist_addr;

  for (genvar w = 0; w < 2; w++) begin : g_way
    localparam logic OlderWaiting = 1'(w);

    // next lane cycle
    logic       next_valid;
    logic       next_close;
    logic       next_first;
    logic       next_last;
    logic [2:0] next_cycle;
    logic [2:0] next_branch;
    logic [3:0] next_index;
    logic [3:0] next_fill;
    logic       next_set;
    logic       next_committed;
    logic [4:0] next_shift;
    logic [1:0] next_seq;
    logic       next_hold;
    logic       next_pop;

    // A cross part waits while an older cross word of its branch has not reached its bank, and
    // its second lane cycle waits while its own cross value has not started to form, since the
    // lanes take it as tap 0 three cycles later. Both only happen when samples break the arrival
    // rule.
    always_comb begin
      next_pop = 1'b0;
      next_hold = 1'b0;
      next_valid = 1'b0;
      next_close = 1'b0;
      next_first = 1'b0;
      next_cycle = current_cycle + 3'd1;
      next_branch = current_branch;
      next_index = current_index;
      next_fill = current_fill;
      next_set = current_set;
      next_committed = current_committed;
      next_shift = current_shift;
      next_seq = current_seq;
      if ((current_valid && !current_last) || current_hold) begin
        if (current_cycle == 3'd4 && form_waiting[current_branch]) begin
          next_hold = 1'b1;
          next_cycle = current_cycle;
        end else begin
          next_valid = 1'b1;
        end
      end else if (queue_ready && !(head_kind == KIND_CROSS && OlderWaiting)) begin
        next_pop = 1'b1;
        next_valid = 1'b1;
        next_first = 1'b1;
        next_close = (head_kind != KIND_SELF) && (head_kind != KIND_CROSS);
        next_cycle = (head_kind == KIND_SELF) ? 3'd0 : 3'd4;
        next_branch = head_branch;
        next_index = head_index;
        next_fill = head_fill;
        next_set = head_set;
        next_committed = head_committed;
        next_shift = head_shift;
        next_seq = head_seq;
      end
      next_last = next_close | (next_cycle == 3'd3) | (next_cycle == 3'd5);
    end

    // Lane table: ring offsets of the two words read (A and B, in opposite banks) and each lane's
    // source and lag. Cycles 0 to 3 are the self part and 4 and 5 the cross part.
    logic [3:0] offset_a;
    logic [3:0] offset_b;
    logic       read_b;
    logic       write_b;
    logic [2:0] lane_source[LANES];
    logic [2:0] lane_lag[LANES];

    if (LANES == 4) begin : g_table4
      always_comb begin
        offset_a = 4'd0;
        offset_b = 4'd0;
        read_b = 1'b1;
        write_b = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          lane_source[l] = SOURCE_ZERO;
          lane_lag[l] = 3'd0;
        end
        case (next_cycle)
          3'd0, 3'd1, 3'd2, 3'd3: begin
            offset_a = 4'd7 - {next_cycle[1:0], 1'b0};
            offset_b = 4'd6 - {next_cycle[1:0], 1'b0};
            lane_source[0] = SOURCE_A_LOW;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_B_LOW;
            lane_source[3] = SOURCE_B_HIGH;
            lane_lag[0] = 3'd7 - {next_cycle[1:0], 1'b0};
            lane_lag[1] = 3'd7 - {next_cycle[1:0], 1'b0};
            lane_lag[2] = 3'd6 - {next_cycle[1:0], 1'b0};
            lane_lag[3] = 3'd6 - {next_cycle[1:0], 1'b0};
            if (next_cycle == 3'd3) begin
              read_b = 1'b0;
              write_b = 1'b1;
              lane_source[2] = SOURCE_THIRD;
              lane_source[3] = SOURCE_FIFTH;
            end
          end
          3'd4: begin
            offset_a = 4'd5;
            offset_b = 4'd3;
            lane_source[0] = SOURCE_A_LOW;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_B_LOW;
            lane_source[3] = SOURCE_B_HIGH;
            lane_lag[0] = 3'd6;
            lane_lag[1] = 3'd5;
            lane_lag[2] = 3'd4;
            lane_lag[3] = 3'd3;
          end
          default: begin
            offset_a = 4'd7;
            offset_b = 4'd1;
            lane_source[0] = SOURCE_CROSS;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_B_LOW;
            lane_source[3] = SOURCE_B_HIGH;
            lane_lag[0] = 3'd0;
            lane_lag[1] = 3'd7;
            lane_lag[2] = 3'd2;
            lane_lag[3] = 3'd1;
          end
        endcase
      end
    end else begin : g_table3
      always_comb begin
        offset_a = 4'd0;
        offset_b = 4'd0;
        read_b = 1'b1;
        write_b = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          lane_source[l] = SOURCE_ZERO;
          lane_lag[l] = 3'd0;
        end
        case (next_cycle)
          3'd0: begin
            offset_a = 4'd5;
            offset_b = 4'd4;
            lane_source[0] = SOURCE_A_LOW;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_B_LOW;
            lane_lag[0] = 3'd5;
            lane_lag[1] = 3'd5;
            lane_lag[2] = 3'd4;
          end
          3'd1: begin
            offset_a = 4'd4;
            offset_b = 4'd3;
            lane_source[0] = SOURCE_A_HIGH;
            lane_source[1] = SOURCE_B_LOW;
            lane_source[2] = SOURCE_B_HIGH;
            lane_lag[0] = 3'd4;
            lane_lag[1] = 3'd3;
            lane_lag[2] = 3'd3;
          end
          3'd2: begin
            offset_a = 4'd2;
            offset_b = 4'd1;
            lane_source[0] = SOURCE_A_LOW;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_B_LOW;
            lane_lag[0] = 3'd2;
            lane_lag[1] = 3'd2;
            lane_lag[2] = 3'd1;
          end
          3'd3: begin
            offset_a = 4'd1;
            offset_b = 4'd0;
            read_b = 1'b0;
            write_b = 1'b1;
            lane_source[0] = SOURCE_A_HIGH;
            lane_source[1] = SOURCE_THIRD;
            lane_source[2] = SOURCE_FIFTH;
            lane_lag[0] = 3'd1;
          end
          3'd4: begin
            offset_a = 4'd4;
            offset_b = 4'd2;
            lane_source[0] = SOURCE_A_LOW;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_B_LOW;
            lane_lag[0] = 3'd5;
            lane_lag[1] = 3'd4;
            lane_lag[2] = 3'd3;
          end
          default: begin
            offset_a = 4'd1;
            read_b = 1'b0;
            lane_source[0] = SOURCE_A_LOW;
            lane_source[1] = SOURCE_A_HIGH;
            lane_source[2] = SOURCE_CROSS;
            lane_lag[0] = 3'd2;
            lane_lag[1] = 3'd1;
          end
        endcase
      end
    end

    // word indices, banks and addresses
    logic       next_cross;
    logic [3:0] index_a;
    logic [3:0] index_b;
    logic       bank_a;
    logic [7:0] address_a;
    logic [7:0] address_b;
    logic       lanes_busy;

    assign next_cross = next_cycle[2];
    assign index_a = next_index - offset_a;
    assign index_b = next_index - offset_b;
    assign bank_a = next_cross ? index_a[1] : index_a[0];
    assign address_a = next_cross ? {2'b01, next_branch, index_a[3:2], index_a[0]}
                                  : {2'b00, next_branch, index_a[3:1]};
    assign address_b = next_cross ? {2'b01, next_branch, index_b[3:2], index_b[0]}
                                  : {2'b00, next_branch, index_b[3:1]};
    assign lanes_busy = next_valid & ~next_close;

    // The first lane cycle of a part reads both banks in either table, so bank use takes the
    // index only of a part already running. The port schedule then does not wait for the head's
    // index and its subtraction.
    logic [3:0] running_index_a;
    logic       running_bank_a;
    logic [1:0] next_access;
    logic [1:0] next_write;

    assign running_index_a = current_index - offset_a;
    assign running_bank_a = next_cross ? running_index_a[1] : running_index_a[0];

    always_comb begin
      next_access = 2'b00;
      next_write = 2'b00;
      if (lanes_busy && next_first) begin
        next_access = 2'b11;
      end else if (lanes_busy) begin
        next_access[running_bank_a] = 1'b1;
        next_access[~running_bank_a] = read_b | write_b;
      end
      if (lanes_busy) begin
        next_write[~bank_a] = write_b;
      end
    end

    // one-hot lane selects, none for a lag above the fill
    logic [7*LANES-1:0] next_select;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        logic [2:0] source;
        source = lane_source[l];
        if (!source[2]) begin
          source = {1'b0, source[1] ^ bank_a, source[0]};
        end
        next_select[7*l+:7] = 7'd0;
        if ({1'b0, lane_lag[l]} <= next_fill && source != SOURCE_ZERO) begin
          next_select[7*l+int'(source)] = 1'b1;
        end
      end
    end

    // Port schedule for the next cycle. The pipeline repeats its current access after a stalled
    // cycle, so its use of a bank is known here before the grants are registered.
    logic [1:0] way_pipe_hist_use;
    logic       way_pipe_coef_use;
    logic       way_hist_force;
    logic       way_coef_force;
    logic       way_stall;
    logic [1:0] way_hist_use;
    logic       way_coef_use;
    logic       way_buffer_grant;
    logic [1:0] way_corr_free;
    logic       way_corr_grant;
    logic [1:0] way_corr_read;
    logic       way_hist_free;

    assign way_pipe_hist_use = stall_sequencer ? current_hist_access : next_access;
    assign way_pipe_coef_use = stall_sequencer ? (current_valid & ~current_close) : lanes_busy;
    assign way_hist_force = hist_eligible & way_pipe_hist_use[hist_host_bank] & (hist_wait == 4'd15);
    assign way_coef_force = coef_eligible & way_pipe_coef_use & (coef_wait == 4'd15);
    assign way_stall = way_hist_force | way_coef_force | corr_stall_request | buffer_full;
    assign way_hist_use = way_stall ? 2'b00 : way_pipe_hist_use;
    assign way_coef_use = ~way_stall & way_pipe_coef_use;

    assign way_buffer_grant = (buffer_available != 4'd0) & ~way_hist_use[buffer_bank]
                            & ~(way_hist_force & (hist_host_bank == buffer_bank));

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        way_corr_free[k] = ~way_stall & ~way_hist_use[k] & ~(way_hist_force & (hist_host_bank == k[0]))
                           & ~(way_buffer_grant & (buffer_bank == k[0]));
      end
    end

    assign way_corr_grant = corr_asked & way_corr_free[corr_ask_bank] & ~corr_word_buffered;

    always_comb begin
      way_corr_read = 2'b00;
      way_corr_read[corr_ask_bank] = way_corr_grant;
    end

    // then the host
    assign way_hist_free = hist_eligible & ~way_hist_use[hist_host_bank] & ~way_corr_read[hist_host_bank]
                         & ~(way_buffer_grant & (buffer_bank == hist_host_bank));

    assign way_step[w] = '{
        pop: next_pop,
        hold: next_hold,
        valid: next_valid,
        close: next_close,
        first: next_first,
        last: next_last,
        cycle: next_cycle,
        branch: next_branch,
        index: next_index,
        fill: next_fill,
        set: next_set,
        committed: next_committed,
        shift: next_shift,
        seq: next_seq,
        hist_access: next_access,
        hist_write: next_write,
        hist_address0: bank_a ? address_b : address_a,
        hist_address1: bank_a ? address_a : address_b,
        coef_access: lanes_busy,
        select: next_select,
        stall: way_stall,
        buffer_grant: way_buffer_grant,
        corr_grant: way_corr_grant,
        corr_read: way_corr_read,
        hist_grant: way_hist_force | way_hist_free,
        coef_grant: way_coef_force | (coef_eligible & ~way_coef_use),
        hist_use: way_hist_use,
        coef_use: way_coef_use,
        hist_force: way_hist_force,
        coef_force: way_coef_force
    };
  end

  assign step = older_word_waiting ? way_step[1] : way_step[0];
  assign stall_next = step.stall;
  assign hist_next_access = step.hist_access;
  assign hist_next_write = step.hist_write;
  assign hist_next_address0 = step.hist_address0;
  assign hist_next_address1 = step.hist_address1;
  assign hist_next_branch = step.branch;
  assign coef_next_access = step.coef_access;
  assign coef_next_address = {1'b0, step.branch, step.set, step.cycle};

  // the chosen step's port schedule, by the names that the proofs of tb/formal probe
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] hist_use;
  logic       coef_use;
  logic       hist_force;
  logic       coef_force;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       buffer_grant_next;
  logic       corr_grant_next;
  logic [1:0] corr_read_next;
  logic       hist_grant_next;

  assign hist_use = step.hist_use;
  assign coef_use = step.coef_use;
  assign hist_force = step.hist_force;
  assign coef_force = step.coef_force;
  assign buffer_grant_next = step.buffer_grant;
  assign corr_grant_next = step.corr_grant;
  assign corr_read_next = step.corr_read;
  assign hist_grant_next = step.hist_grant;

  // sequencer registers
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_hold <= 1'b0;
      current_close <= 1'b0;
      current_cycle <= 3'd0;
      current_hist_access <= 2'b00;
      read_pointer <= 5'd0;
      issue_first <= 1'b0;
    end else begin
      current_valid <= step.valid;
      current_hold <= step.hold;
      current_close <= step.close;
      current_cycle <= step.cycle;
      current_hist_access <= step.hist_access;
      read_pointer <= read_pointer + {4'd0, step.pop};
      issue_first <= step.first;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    current_branch <= step.branch;
    current_index <= step.index;
    current_fill <= step.fill;
    current_set <= step.set;
    current_committed <= step.committed;
    current_shift <= step.shift;
    current_seq <= step.seq;
    issue_select <= step.select;
  end

  assign queue_read_pointer = read_pointer;
  assign queue_pop = ~stall_sequencer & step.pop;
  assign issue_valid = current_valid;
  assign issue_close = current_close;
  assign issue_cross = current_cycle[2];
  assign issue_part = (current_valid & ~current_close) | current_hold;
  assign issue_last = current_last;
  assign issue_branch = current_branch;
  assign issue_seq = current_seq;
  assign issue_shift = current_shift;
  assign issue_committed = current_committed;

  // Coefficient sets in use: an item counts from its acceptance until the last lane cycle or
  // close marker of its second part is issued, since the host may rewrite the set after that.
  logic [7:0] part_done;
  logic [4:0] set_items[16];
  logic       item_end;
  logic [3:0] item_end_slot;
  logic [3:0] accept_slot;

  assign item_end = ~stall_sequencer & step.valid & step.last & part_done[step.branch];
  assign item_end_slot = {step.branch, step.set};
  assign accept_slot = {accept_branch, accept_set};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_done <= 8'd0;
      for (int s = 0; s < 16; s++) begin
        set_items[s] <= 5'd0;
      end
    end else begin
      if (!stall_sequencer && step.valid && step.last) begin
        part_done[step.branch] <= ~part_done[step.branch];
      end
      for (int s = 0; s < 16; s++) begin
        if ((accept_valid && accept_slot == 4'(s)) && !(item_end && item_end_slot == 4'(s))) begin
          set_items[s] <= set_items[s] + 5'd1;
        end else if (!(accept_valid && accept_slot == 4'(s)) && (item_end && item_end_slot == 4'(s))) begin
          set_items[s] <= set_items[s] - 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      coef_set_busy[s] = set_items[s] != 5'd0;
    end
    for (int b = 0; b < 8; b++) begin
      branch_full[b] = ({1'b0, set_items[2*b]} + {1'b0, set_items[2*b+1]}) >= 6'd2;
    end
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      corr_read <= 2'b00;
    end else begin
      corr_read <= corr_read_next;
    end
  end

  always_ff @(posedge clk or negedge srst_n) begin
    if (!srst_n) begin
      buffer_grant <= 1'b0;
      hist_host_grant <= 1'b0;
      corr_hist_grant <= 1'b0;
      coef_host_grant <= 1'b0;
      hist_wait <= 4'd0;
      coef_wait <= 4'd0;
    end else begin
      buffer_grant <= buffer_grant_next;
      hist_host_grant <= hist_grant_next;
      corr_hist_grant <= corr_grant_next;
      coef_host_grant <= step.coef_grant;
      // The wait counts clear one edge after the grant, when the request is no longer eligible.
      // Only a force reads them, and a force needs an eligible request, so this keeps the grant
      // decision out of their clock-gate enables.
      if (!hist_eligible) begin
        hist_wait <= 4'd0;
      end else if (hist_wait != 4'd15) begin
        hist_wait <= hist_wait + 4'd1;
      end
      if (!coef_eligible) begin
        coef_wait <= 4'd0;
      end else if (coef_wait != 4'd15) begin
        coef_wait <= coef_wait + 4'd1;
      end
    end
  end

endmodule
