// Transmit port, acceptance, pairing and work queue

// A sample in the transmit port register is accepted in the following cycle unless the core
// still waits for its first branch-0 sample or the queue lacks room. Acceptance closes the
// pending cross parts that the sample ends (all of them at a new round, the branch's own
// otherwise), latches the item's fields, pairs the sample with its partner and releases close
// markers, cross parts in ascending branch order and the self part into the work queue, all
// at the next edge. Time-outs close a pending cross part 64 cycles after its acceptance edge.
// A queue entry names its branch and the item's parity, and the latched fields of a branch's
// two newest items sit in per-branch registers, so an entry is six bits wide. A cross value
// released while an older cross part of its branch still waits to read tap 0 is asked of the
// basis generator only once that part has left the lanes.

module pimc_tx_in #(
    parameter int ENTRY_BITS = 22
) (
    input  logic                  clk,
    input  logic                  rst_n,

    // transmit port
    input  logic                  tx_valid,
    input  logic [           2:0] tx_branch,
    input  logic [          15:0] tx_i,
    input  logic [          15:0] tx_q,

    // configuration
    input  logic [          23:0] cfg_partner,
    input  logic [           4:0] cfg_shift_cross,
    input  logic [           4:0] cfg_shift_out,
    input  logic [           7:0] commit_pulse,
    input  logic                  corr_active_set,

    // sample for the basis generator
    output logic                  sample_accept,
    output logic [           2:0] sample_branch,
    output logic [          15:0] sample_i,
    output logic [          15:0] sample_q,

    // work queue
    input  logic [           4:0] queue_read_pointer,
    input  logic                  queue_pop,
    input  logic [           7:0] branch_full,
    input  logic                  issue_part,
    input  logic                  issue_cross,
    input  logic [           7:0] stored_in_use,
    input  logic [           7:0] closing,
    input  logic [           2:0] issue_branch,
    input  logic [           7:0] tap_self_reader,
    input  logic [           7:0] tap_cross_reader,
    output logic [ENTRY_BITS-1:0] queue_head,
    output logic                  queue_ready,
    output logic [ENTRY_BITS-1:0] queue_front,
    output logic [ENTRY_BITS-1:0] queue_release,
    output logic                  queue_from_front,

    // acceptance
    output logic                  accept_valid,
    output logic [           2:0] accept_branch,
    output logic                  accept_set,
    output logic                  accept_corr_set,

    // cross requests and latched item fields
    output logic [           7:0] cross_request,
    output logic [           7:0] form_request,
    output logic [           7:0] close_request,
    output logic [          31:0] item_index,
    output logic [          23:0] item_partner,
    output logic [          39:0] item_shift_cross,

    // ready items, one edge after their ready edge
    output logic [           7:0] ready_valid,
    output logic [          15:0] ready_seq,
    output logic [          31:0] ready_index,
    output logic [          31:0] ready_fill,
    output logic [           7:0] ready_corr_set,

    // item closed by the acceptance that makes its branch's next item ready, at the same edge
    output logic [           7:0] ready_closed_valid,
    output logic [           1:0] ready_closed_seq,
    output logic [           3:0] ready_closed_index,
    output logic [           3:0] ready_closed_fill,
    output logic                  ready_closed_corr_set,

    // status and counting
    output logic [           7:0] coef_active_set,
    output logic [           7:0] coef_committed,
    output logic                  tx_ignored_pulse
);

  localparam logic [1:0] KIND_SELF = 2'd0;
  localparam logic [1:0] KIND_CROSS = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;

  // transmit port register
  logic        port_valid;
  logic [ 2:0] port_branch;
  logic [15:0] port_i;
  logic [15:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_branch <= 3'd0;
      port_i <= 16'd0;
      port_q <= 16'd0;
    end else begin
      port_valid <= tx_valid;
      port_branch <= tx_branch;
      port_i <= tx_i;
      port_q <= tx_q;
    end
  end

  // branch state
  logic       started;
  logic [7:0] present;
  logic [7:0] pending;
  logic [5:0] tick;
  logic [5:0] stamp[8];
  logic [3:0] count[8];
  logic [7:0] wrapped;
  logic [1:0] sequence_number[8];
  logic [7:0] active_set;
  logic [7:0] committed;

  // latched item fields of each branch's two newest items, by item parity
  logic [3:0] item_index_field[8][2];
  logic [3:0] item_fill_field[8][2];
  logic [1:0] item_set_field[8];
  logic [1:0] item_committed_field[8];
  logic [4:0] item_shift_field[8][2];
  logic [1:0] item_seq_field[8];

  // newest item of each branch
  logic [3:0] latched_index[8];
  logic [3:0] latched_fill[8];
  logic [4:0] latched_shift_cross[8];
  logic [2:0] latched_partner[8];
  logic [1:0] latched_seq[8];
  logic [7:0] latched_corr_set;

  // work queue entries: item parity, branch and kind
  logic [5:0] queue[16];

  // acceptance
  logic [2:0] branch;
  logic [7:0] branch_bit;
  logic       accept;
  logic       round_start;
  logic [7:0] timeout;
  logic [7:0] close;
  logic [7:0] pending_open;
  logic [7:0] present_now;
  logic [2:0] partner;
  logic       partner_now;
  logic       own_ready;
  logic [7:0] deferred;
  logic [7:0] cross_release;

  assign branch = port_branch;
  assign branch_bit = 8'd1 << branch;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      timeout[c] = pending[c] & (tick == stamp[c]);
    end
  end

  // Every item takes two queue entries in the end, so each acceptance reserves two and each
  // entry taken frees one, and a close marker always finds room.
  logic [4:0] reserved;
  logic [4:0] reserved_kept;
  logic [4:0] reserved_grown;
  logic [4:0] read_pointer_before;
  logic [4:0] queue_count;

  // Samples faster than the arrival rule are ignored and counted when they come right behind an
  // accepted sample, since the basis stages share their multipliers. They are also ignored while
  // a self part of the branch waits for a tap-0 value the sample would replace, while the
  // branch's own cross value or the rescue register of the basis generator is still unread,
  // while the branch still holds back a cross request, while its two newest items are both
  // unfinished, and when the sample would close a pending item whose branch still has an
  // earlier closed word on the way.
  logic [7:0] self_waiting;
  logic [7:0] cross_waiting;
  logic [7:0] self_queued;
  logic [7:0] cross_queued;
  logic [7:0] self_queued_before;
  logic [7:0] cross_queued_before;
  logic [7:0] held;

  always_comb begin
    self_queued = 8'd0;
    cross_queued = 8'd0;
    for (int q = 0; q < 16; q++) begin
      logic [3:0] age;
      age = 4'(q) - queue_read_pointer[3:0];
      if ({1'b0, age} < queue_count && queue[q][1:0] == KIND_SELF) begin
        self_queued[queue[q][4:2]] = 1'b1;
      end
      if ({1'b0, age} < queue_count && queue[q][1:0] == KIND_CROSS) begin
        cross_queued[queue[q][4:2]] = 1'b1;
      end
    end
  end

  // The queue scan is a cycle old and the release register reaches the queue one edge later, so
  // the parts released at the last two edges are added.
  logic [7:0] self_released_before;
  logic [7:0] cross_released_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      self_queued_before <= 8'd0;
      cross_queued_before <= 8'd0;
      self_released_before <= 8'd0;
      cross_released_before <= 8'd0;
    end else begin
      self_queued_before <= self_queued;
      cross_queued_before <= cross_queued;
      self_released_before <= accept_valid ? (8'd1 << accept_branch) : 8'd0;
      cross_released_before <= cross_request;
    end
  end

  assign self_waiting = self_queued_before | self_released_before | tap_self_reader
                      | ((issue_part && !issue_cross) ? (8'd1 << issue_branch) : 8'd0)
                      | (accept_valid ? (8'd1 << accept_branch) : 8'd0);
  assign cross_waiting = cross_queued_before | cross_released_before | tap_cross_reader
                       | ((issue_part && issue_cross) ? (8'd1 << issue_branch) : 8'd0) | cross_request;

  assign accept = port_valid & ~accept_valid & (started | (branch == 3'd0)) & ~branch_full[branch]
                & ~self_waiting[branch] & ~held[branch] & ~stored_in_use[branch]
                & ((((branch == 3'd0) ? pending : (pending & branch_bit)) & closing) == 8'd0)
                & (reserved <= 5'd14);
  assign round_start = accept & (branch == 3'd0);
  assign close = timeout | (round_start ? pending : 8'd0) | (accept ? (pending & branch_bit) : 8'd0);
  assign pending_open = pending & ~close;
  assign present_now = round_start ? 8'd0 : present;
  assign partner = cfg_partner[3*branch+:3];
  assign partner_now = (partner == branch) | ((branch != 3'd0) & present[partner]);
  assign own_ready = accept & partner_now;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      deferred[c] = accept & pending_open[c] & (latched_partner[c] == branch);
    end
  end

  assign cross_release = deferred | (own_ready ? branch_bit : 8'd0);

  // Held cross requests. The basis generator has one tap-0 cross register per branch, so a value
  // released must not land while an older cross part of the branch still reads it. The request
  // waits until the new part is at the queue front, which the basis generator keeps there, and
  // no cross part of the branch is left in the lanes. It is sent in a cycle without acceptance,
  // and the basis generator keeps the partner power taken at the release, whatever the partner
  // sends meanwhile.
  logic [7:0] hold_now;
  logic [7:0] send_held;
  logic [7:0] lanes_cross;
  logic [7:0] front_cross;

  assign hold_now = cross_release & cross_waiting;
  assign lanes_cross = tap_cross_reader | ((issue_part && issue_cross) ? (8'd1 << issue_branch) : 8'd0);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      front_cross[c] = queue_ready & (queue_head[1:0] == KIND_CROSS) & (queue_head[4:2] == 3'(c))
                     & (queue_head[ENTRY_BITS-1-:2] == latched_seq[c]);
    end
  end

  assign send_held = accept ? 8'd0 : (held & front_cross & ~lanes_cross);

  // fields of the accepted sample's item
  logic [3:0] new_index;
  logic [3:0] new_fill;
  logic       new_set;
  logic       new_committed;
  logic [1:0] new_seq;
  logic       new_corr_set;

  assign new_index = count[branch];
  assign new_fill = wrapped[branch] ? 4'd15 : count[branch];
  assign new_set = active_set[branch];
  assign new_committed = committed[branch];
  assign new_seq = sequence_number[branch];
  assign new_corr_set = corr_active_set;

  // Entries released at one edge wait a cycle in the release registers (close_request,
  // cross_request and accept_valid with their item parities) and then enter the queue in order:
  // close markers, cross parts, then the self part. While the queue is empty the sequencer takes
  // the first of them straight from the release registers.
  logic [7:0] close_parity;
  logic [7:0] cross_parity;
  logic       self_parity;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      close_parity[c] <= latched_seq[c][0];
      cross_parity[c] <= deferred[c] ? latched_seq[c][0] : new_seq[0];
    end
    self_parity <= new_seq[0];
  end

  logic [16:0] source_valid;
  logic [ 5:0] source_entry[17];
  logic [ 4:0] source_position[17];
  logic [ 4:0] release_count;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      source_valid[c] = close_request[c];
      source_entry[c] = {close_parity[c], 3'(c), KIND_CLOSE};
      source_valid[8+c] = cross_request[c];
      source_entry[8+c] = {cross_parity[c], 3'(c), KIND_CROSS};
    end
    source_valid[16] = accept_valid;
    source_entry[16] = {self_parity, accept_branch, KIND_SELF};
  end

  // places counted within the close and cross groups side by side, then offset
  logic [3:0] close_total;
  logic [3:0] cross_total;
  logic [3:0] close_place[8];
  logic [3:0] cross_place[8];

  always_comb begin
    close_total = 4'd0;
    cross_total = 4'd0;
    for (int c = 0; c < 8; c++) begin
      close_place[c] = close_total;
      cross_place[c] = cross_total;
      close_total = close_total + {3'd0, close_request[c]};
      cross_total = cross_total + {3'd0, cross_request[c]};
    end
    for (int c = 0; c < 8; c++) begin
      source_position[c] = {1'b0, close_place[c]};
      source_position[8+c] = {1'b0, close_total} + {1'b0, cross_place[c]};
    end
    source_position[16] = {1'b0, close_total} + {1'b0, cross_total};
    release_count = source_position[16] + {4'd0, accept_valid};
  end

  // Both reservation counts are ready before the late acceptance picks one.
  assign reserved_kept = reserved - {4'd0, queue_read_pointer != read_pointer_before};
  assign reserved_grown = reserved_kept + 5'd2;

  // work queue
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic       queue_hit[16];
  logic [5:0] queue_data[16];

  assign write_pointer_next = write_pointer + release_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer_before <= 5'd0;
      reserved <= 5'd0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer_before <= queue_read_pointer;
      reserved <= accept ? reserved_grown : reserved_kept;
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      queue_hit[q] = 1'b0;
      queue_data[q] = '0;
      for (int s = 0; s < 17; s++) begin
        if (source_valid[s] && (write_pointer[3:0] + source_position[s][3:0]) == 4'(q)) begin
          queue_hit[q] = 1'b1;
          queue_data[q] = queue_data[q] | source_entry[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (queue_hit[q]) begin
        queue[q] <= queue_data[q];
      end
    end
  end

  // The front entry and whether the queue holds any are registered for both read pointers of the
  // next cycle, and the sequencer's pop picks one at the edge. The front is registered with its
  // item's fields, which were latched at acceptance at least an edge earlier and stay until the
  // item is finished, so the sequencer's start path begins at a register. A front that is written
  // at this edge can only be the first released entry, since the queue is then empty, and that
  // one is already registered with its fields.
  logic [4:0]            read_pointer_step;
  logic [ENTRY_BITS-1:0] front_stay;
  logic [ENTRY_BITS-1:0] front_step;
  logic [ENTRY_BITS-1:0] front_head;
  logic [ENTRY_BITS-1:0] release_head;
  logic                  queue_filled;

  assign read_pointer_step = queue_read_pointer + 5'd1;

  function automatic logic [ENTRY_BITS-1:0] stored_entry(input logic [5:0] entry);
    logic [2:0] entry_branch;
    logic       entry_parity;
    entry_branch = entry[4:2];
    entry_parity = entry[5];
    return {item_seq_field[entry_branch][entry_parity], entry_parity,
            item_shift_field[entry_branch][entry_parity],
            item_committed_field[entry_branch][entry_parity],
            item_set_field[entry_branch][entry_parity],
            item_fill_field[entry_branch][entry_parity],
            item_index_field[entry_branch][entry_parity], entry[4:0]};
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_filled <= 1'b0;
    end else begin
      queue_filled <= write_pointer_next != (queue_pop ? read_pointer_step : queue_read_pointer);
    end
  end

  // The second released entry becomes the front when the sequencer takes the first from an
  // empty queue.
  logic [ENTRY_BITS-1:0] release_second;

  always_comb begin
    release_second = '0;
    for (int s = 0; s < 17; s++) begin
      if (source_valid[s] && source_position[s] == 5'd1) begin
        release_second = release_second | stored_entry(source_entry[s]);
      end
    end
  end

  assign front_stay = (queue_read_pointer == write_pointer) ? release_head
                                                             : stored_entry(queue[queue_read_pointer[3:0]]);
  assign front_step = (read_pointer_step == write_pointer) ? release_head
                    : (queue_read_pointer == write_pointer) ? release_second
                    : stored_entry(queue[read_pointer_step[3:0]]);

  always_ff @(posedge clk) begin
    front_head <= queue_pop ? front_step : front_stay;
  end

  // While the queue is empty the sequencer takes the first released entry. It is chosen with
  // its fields at the release edge, and a part of the accepted item takes the new fields. The
  // entry is prepared for both outcomes of the acceptance, which picks one at the end, since
  // the acceptance itself is a long path.
  logic [ENTRY_BITS-1:0] new_entry;
  logic [           7:0] close_if_accepted;
  logic [           7:0] deferred_if_accepted;
  logic [           7:0] cross_if_accepted;
  logic [ENTRY_BITS-1:0] release_if_accepted;
  logic [ENTRY_BITS-1:0] release_if_idle;
  logic                  release_any;

  assign new_entry = {new_seq[1], new_seq[0], cfg_shift_out, new_committed, new_set, new_fill,
                      new_index, branch, KIND_SELF};
  assign close_if_accepted = timeout | ((branch == 3'd0) ? pending : 8'd0) | (pending & branch_bit);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      deferred_if_accepted[c] = pending[c] & ~close_if_accepted[c] & (latched_partner[c] == branch);
    end
  end

  assign cross_if_accepted = deferred_if_accepted | (partner_now ? branch_bit : 8'd0);

  always_comb begin
    release_if_accepted = new_entry;
    for (int c = 7; c >= 0; c--) begin
      if (cross_if_accepted[c]) begin
        release_if_accepted = deferred_if_accepted[c] ? stored_entry({latched_seq[c][0], 3'(c), KIND_CROSS})
                                                      : {new_entry[ENTRY_BITS-1:2], KIND_CROSS};
      end
    end
    for (int c = 7; c >= 0; c--) begin
      if (close_if_accepted[c]) begin
        release_if_accepted = stored_entry({latched_seq[c][0], 3'(c), KIND_CLOSE});
      end
    end
  end

  always_comb begin
    release_if_idle = new_entry;
    for (int c = 7; c >= 0; c--) begin
      if (timeout[c]) begin
        release_if_idle = stored_entry({latched_seq[c][0], 3'(c), KIND_CLOSE});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_any <= 1'b0;
    end else begin
      release_any <= accept | (timeout != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    release_head <= accept ? release_if_accepted : release_if_idle;
  end

  assign queue_count = write_pointer - queue_read_pointer;
  assign queue_ready = queue_filled | release_any;
  assign queue_head = queue_filled ? front_head : release_head;
  assign queue_front = front_head;
  assign queue_release = release_head;
  assign queue_from_front = queue_filled;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic parity;
      parity = latched_seq[c][0];
      latched_index[c] = item_index_field[c][parity];
      latched_fill[c] = item_fill_field[c][parity];
    end
  end

  // branch state updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      present <= 8'd0;
      pending <= 8'd0;
      tick <= 6'd0;
      wrapped <= 8'd0;
      active_set <= 8'd0;
      committed <= 8'd0;
      for (int c = 0; c < 8; c++) begin
        stamp[c] <= 6'd0;
        count[c] <= 4'd0;
        sequence_number[c] <= 2'd0;
      end
    end else begin
      tick <= tick + 6'd1;
      active_set <= active_set ^ commit_pulse;
      committed <= committed | commit_pulse;
      present <= present_now | (accept ? branch_bit : 8'd0);
      pending <= (pending_open & ~deferred) | ((accept && !own_ready) ? branch_bit : 8'd0);
      if (accept) begin
        started <= 1'b1;
        stamp[branch] <= tick;
        count[branch] <= count[branch] + 4'd1;
        sequence_number[branch] <= sequence_number[branch] + 2'd1;
        if (count[branch] == 4'd15) begin
          wrapped[branch] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      item_index_field[branch][new_seq[0]] <= new_index;
      item_fill_field[branch][new_seq[0]] <= new_fill;
      item_set_field[branch][new_seq[0]] <= new_set;
      item_committed_field[branch][new_seq[0]] <= new_committed;
      item_shift_field[branch][new_seq[0]] <= cfg_shift_out;
      item_seq_field[branch][new_seq[0]] <= new_seq[1];
      latched_shift_cross[branch] <= cfg_shift_cross;
      latched_partner[branch] <= partner;
      latched_seq[branch] <= new_seq;
      latched_corr_set[branch] <= new_corr_set;
    end
  end

  // events of this acceptance, one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      cross_request <= 8'd0;
      form_request <= 8'd0;
      held <= 8'd0;
      close_request <= 8'd0;
      ready_valid <= 8'd0;
      ready_closed_valid <= 8'd0;
      tx_ignored_pulse <= 1'b0;
    end else begin
      accept_valid <= accept;
      cross_request <= cross_release;
      form_request <= (cross_release & ~hold_now) | send_held;
      held <= (held & ~send_held) | hold_now;
      close_request <= close;
      ready_valid <= close | cross_release;
      ready_closed_valid <= close & cross_release;
      tx_ignored_pulse <= port_valid & ~accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_branch <= branch;
    accept_set <= new_set;
    accept_corr_set <= new_corr_set;
    for (int c = 0; c < 8; c++) begin
      if (own_ready && branch == 3'(c)) begin
        ready_seq[2*c+:2] <= new_seq;
        ready_index[4*c+:4] <= new_index;
        ready_fill[4*c+:4] <= new_fill;
        ready_corr_set[c] <= new_corr_set;
      end else begin
        ready_seq[2*c+:2] <= latched_seq[c];
        ready_index[4*c+:4] <= latched_index[c];
        ready_fill[4*c+:4] <= latched_fill[c];
        ready_corr_set[c] <= latched_corr_set[c];
      end
    end
  end

  // A deferred release needs a pending item that this acceptance leaves open, so only the
  // accepting branch can both close an item and release a cross part.
  always_ff @(posedge clk) begin
    ready_closed_seq <= latched_seq[branch];
    ready_closed_index <= latched_index[branch];
    ready_closed_fill <= latched_fill[branch];
    ready_closed_corr_set <= latched_corr_set[branch];
  end

  // outputs
  assign sample_accept = accept;
  assign sample_branch = port_branch;
  assign sample_i = port_i;
  assign sample_q = port_q;
  assign coef_active_set = active_set;
  assign coef_committed = committed;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      item_index[4*c+:4] = latched_index[c];
      item_partner[3*c+:3] = latched_partner[c];
      item_shift_cross[5*c+:5] = latched_shift_cross[c];
    end
  end

endmodule
