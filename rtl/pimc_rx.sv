// Receive side. Each branch keeps its ready item and pairs a receive sample with it when the
// sample comes 0 to 55 cycles after the item's ready edge. Two entries per branch, in receive
// order, hold whatever waits: an estimate for its sample, a sample for its estimate, or a corrected
// sample for the output register. A finished sample that does not get the output register moves
// into its branch's final register, ahead of the entries, and the output register takes the oldest
// finished sample of the lowest branch that has one. Each corrected sample hands a pass to the
// correlator through a queue of 16.

module pimc_rx (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        rx_valid,
    input  logic [ 2:0] rx_branch,
    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    output logic        rxc_valid,
    output logic [ 2:0] rxc_branch,
    output logic [15:0] rxc_i,
    output logic [15:0] rxc_q,

    input  logic [ 7:0] ready_valid,
    input  logic [15:0] ready_seq,
    input  logic [31:0] ready_index,
    input  logic [31:0] ready_fill,
    input  logic [ 7:0] ready_corr_set,
    input  logic [ 7:0] ready_closed_valid,
    input  logic [ 1:0] ready_closed_seq,
    input  logic [ 3:0] ready_closed_index,
    input  logic [ 3:0] ready_closed_fill,
    input  logic        ready_closed_corr_set,

    input  logic        est_valid,
    input  logic [ 2:0] est_branch,
    input  logic [ 1:0] est_seq,
    input  logic [15:0] est_i,
    input  logic [15:0] est_q,

    output logic        pass_valid,
    output logic [ 2:0] pass_branch,
    output logic [ 3:0] pass_index,
    output logic [ 3:0] pass_fill,
    output logic        pass_set,
    output logic        pass_sign_i,
    output logic        pass_sign_q,
    output logic [ 3:0] item_end_count0,
    output logic [ 3:0] item_end_count1,

    output logic        rx_unmatched_pulse,
    output logic        rx_overrun_pulse,
    output logic [ 1:0] rx_overflow_count,
    output logic [ 3:0] est_expired_count
);

  localparam int Branches = 8;
  localparam logic [5:0] WindowLast = 6'd55;

  // what an entry keeps
  localparam logic [1:0] HoldEmpty = 2'd0;
  localparam logic [1:0] HoldEstimate = 2'd1;
  localparam logic [1:0] HoldRaw = 2'd2;
  localparam logic [1:0] HoldFinal = 2'd3;

  function automatic logic [15:0] subtract_saturate(input logic [15:0] minuend, input logic [15:0] subtrahend);
    logic [16:0] difference;
    difference = {minuend[15], minuend} - {subtrahend[15], subtrahend};
    if (difference[16] != difference[15]) begin
      return difference[16] ? 16'h8000 : 16'h7FFF;
    end
    return difference[15:0];
  endfunction

  function automatic logic [3:0] count_ones(input logic [Branches-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < Branches; b++) begin
      total = total + {3'd0, bits[b]};
    end
    return total;
  endfunction

  // Port and transfer registers

  // The receive port register takes the pins with no logic in front, for the west-edge budget.
  logic        rx_port_valid;
  logic [ 2:0] rx_port_branch;
  logic [31:0] rx_port_data;

  // One stage behind the port so that a sample and a ready pulse of the same edge meet.
  logic        rx_take_valid;
  logic [ 2:0] rx_take_branch;
  logic [ 7:0] rx_take_bits;
  logic [31:0] rx_take_data;

  logic        est_take_valid;
  logic [ 7:0] est_take_bits;
  logic [ 1:0] est_take_seq;
  logic [31:0] est_take_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_port_valid <= 1'b0;
      rx_port_branch <= '0;
      rx_port_data <= '0;
      rx_take_valid <= 1'b0;
      rx_take_branch <= '0;
      rx_take_bits <= '0;
      rx_take_data <= '0;
      est_take_valid <= 1'b0;
      est_take_bits <= '0;
      est_take_seq <= '0;
      est_take_data <= '0;
    end else begin
      rx_port_valid <= rx_valid;
      rx_port_branch <= rx_branch;
      rx_port_data <= {rx_q, rx_i};
      rx_take_valid <= rx_port_valid;
      rx_take_branch <= rx_port_branch;
      rx_take_bits <= 8'd1 << rx_port_branch;
      rx_take_data <= rx_port_data;
      est_take_valid <= est_valid;
      est_take_bits <= 8'd1 << est_branch;
      est_take_seq <= est_seq;
      est_take_data <= {est_q, est_i};
    end
  end

  // Per-branch state

  // Two item slots per branch, picked by bit 0 of the item's sequence number. A branch's items
  // become ready in sequence order, so the slot that the newest item did not take holds the one
  // before it, whose window can still be open when a transmit sample was missing.
  logic [Branches-1:0][1:0]       item_valid;
  logic [Branches-1:0][1:0]       item_paired;
  logic [Branches-1:0][1:0]       item_est_seen;
  logic [Branches-1:0][1:0][1:0]  item_seq;
  logic [Branches-1:0][1:0][3:0]  item_index;
  logic [Branches-1:0][1:0][3:0]  item_fill;
  logic [Branches-1:0][1:0]       item_set;
  logic [Branches-1:0][1:0][5:0]  item_age;
  // an item's last window cycle, flagged a cycle ahead to keep the age compare off the output path
  logic [Branches-1:0][1:0]       item_last;
  logic [Branches-1:0]            item_newest;

  // entry 0 is the older one, and entry 1 is taken only while entry 0 is
  logic [Branches-1:0][1:0][1:0]  hold_kind;
  logic [Branches-1:0][1:0][1:0]  hold_seq;
  logic [Branches-1:0][1:0][31:0] hold_data;

  // Estimates wait in item order, so the first waiting estimate is the only one a sample can use.
  logic [Branches-1:0]            has_estimate;
  logic [Branches-1:0]            estimate_second;
  logic [Branches-1:0][1:0]       estimate_seq;
  logic [Branches-1:0][1:0]       taken;

  always_comb begin
    for (int b = 0; b < Branches; b++) begin
      estimate_second[b] = hold_kind[b][0] != HoldEstimate;
      has_estimate[b] = hold_kind[b][0] == HoldEstimate || hold_kind[b][1] == HoldEstimate;
      estimate_seq[b] = hold_seq[b][estimate_second[b]];
      taken[b] = {1'b0, hold_kind[b][0] != HoldEmpty} + {1'b0, hold_kind[b][1] != HoldEmpty};
    end
  end

  // Shared subtractors

  // A sample meets the estimate waiting in its branch's entries, or one in the transfer register.
  // The branch comes decoded from the transfer register, so the entry's data is picked by an
  // AND-OR in front of the subtractors. Both differences are formed, because the choice between
  // them waits for the pairing.
  logic [Branches-1:0] rx_convert;
  logic                rx_hold_estimate;
  logic [31:0]         rx_hold_data;
  logic [31:0]         rx_hold_corrected;
  logic [31:0]         rx_now_corrected;
  logic [31:0]         rx_corrected;

  always_comb begin
    rx_hold_data = '0;
    for (int b = 0; b < Branches; b++) begin
      rx_hold_data = rx_hold_data | ({32{rx_take_bits[b]}} & hold_data[b][estimate_second[b]]);
    end
  end

  assign rx_hold_estimate = rx_convert != '0;
  assign rx_hold_corrected = {subtract_saturate(rx_take_data[31:16], rx_hold_data[31:16]),
                              subtract_saturate(rx_take_data[15:0], rx_hold_data[15:0])};
  assign rx_now_corrected = {subtract_saturate(rx_take_data[31:16], est_take_data[31:16]),
                             subtract_saturate(rx_take_data[15:0], est_take_data[15:0])};
  assign rx_corrected = rx_hold_estimate ? rx_hold_corrected : rx_now_corrected;

  // An estimate completes the raw sample of its item, in either entry. Both entries of the
  // estimate's branch are corrected, since the branch comes decoded from the transfer register,
  // and the match against the entries' labels picks a difference after the subtractors.
  logic [Branches-1:0][1:0] est_raws;
  logic [Branches-1:0]      est_raw_second;
  logic                     est_raw;
  logic [31:0]              est_first_data;
  logic [31:0]              est_second_data;
  logic [31:0]              est_first_corrected;
  logic [31:0]              est_second_corrected;
  logic [31:0]              est_corrected;

  always_comb begin
    est_first_data = '0;
    est_second_data = '0;
    for (int b = 0; b < Branches; b++) begin
      for (int e = 0; e < 2; e++) begin
        est_raws[b][e] = est_take_bits[b] && hold_kind[b][e] == HoldRaw && hold_seq[b][e] == est_take_seq;
      end
      est_raw_second[b] = !est_raws[b][0];
      est_first_data = est_first_data | ({32{est_take_bits[b]}} & hold_data[b][0]);
      est_second_data = est_second_data | ({32{est_take_bits[b]}} & hold_data[b][1]);
    end
  end

  assign est_raw = est_raws != '0;
  assign est_first_corrected = {subtract_saturate(est_first_data[31:16], est_take_data[31:16]),
                                subtract_saturate(est_first_data[15:0], est_take_data[15:0])};
  assign est_second_corrected = {subtract_saturate(est_second_data[31:16], est_take_data[31:16]),
                                 subtract_saturate(est_second_data[15:0], est_take_data[15:0])};
  assign est_corrected = (est_take_bits & est_raw_second) != '0 ? est_second_corrected : est_first_corrected;

  // One receive sample and one estimate come per cycle, so every entry is written from one of
  // two shared words.
  logic [Branches-1:0] rx_writes_corrected;
  logic [31:0]         rx_write_data;
  logic [31:0]         est_write_data;

  assign rx_write_data = rx_writes_corrected != '0 ? rx_corrected : rx_take_data;
  assign est_write_data = est_raw ? est_corrected : est_take_data;

  // Per-branch step

  logic [Branches-1:0][1:0]       next_item_valid;
  logic [Branches-1:0][1:0]       next_item_paired;
  logic [Branches-1:0][1:0]       next_item_est_seen;
  logic [Branches-1:0][1:0][5:0]  next_item_age;
  logic [Branches-1:0][1:0]       item_overwrite;
  logic [Branches-1:0][1:0]       entry_leaving;
  logic [Branches-1:0][1:0][1:0]  step_kind;
  logic [Branches-1:0][1:0][1:0]  step_seq;
  logic [Branches-1:0][1:0][31:0] step_data;
  logic [Branches-1:0][1:0]       step_write;
  logic [Branches-1:0][1:0]       step_expired;
  logic [Branches-1:0]            step_lost;
  logic [Branches-1:0]            step_lost_set;
  logic [Branches-1:0]            step_unmatched;
  logic [Branches-1:0]            step_overrun;
  logic [Branches-1:0]            step_rx_overflow;
  logic [Branches-1:0]            step_est_overflow;
  logic [Branches-1:0]            sample_pass;
  logic [Branches-1:0][8:0]       sample_pass_item;
  logic [Branches-1:0][8:0]       estimate_pass_item;
  logic [Branches-1:0]            hold_ready;
  logic [Branches-1:0]            take_corrected;
  logic [Branches-1:0]            take_raw;
  logic [Branches-1:0]            take_est_corrected;
  logic [Branches-1:0]            take_moved;

  for (genvar b = 0; b < Branches; b++) begin : g_branch
    logic       ready_hit;
    logic       ready_slot;
    logic       closed_hit;
    logic       older_open;
    logic [1:0] older_seq;
    logic [1:0] newer_seq;
    logic       older;
    logic       newer;
    logic [1:0] live;
    logic [1:0] open;
    logic [1:0] ending;
    logic       newer_open;
    logic       candidate;
    logic       match_new;
    logic       match_slot;
    logic [1:0] match_seq;
    logic       any_live;
    logic [1:0] label_match;
    logic       convertible;
    logic [1:0] leaving;
    logic [1:0] leave;
    logic [1:0] room;
    logic [1:0] count;
    logic       moved;
    logic       rx_arrival;
    logic       rx_hit;
    logic       matched;
    logic       matched_slot;
    logic       est_hit;
    logic       est_slot;
    logic       est_item;
    logic       est_now;
    logic       est_missed;
    logic       est_convert;
    logic       est_convert_entry;
    logic       est_wanted;
    logic       est_store;
    logic [1:0] est_place;
    logic       rx_store;
    logic [1:0] rx_kind;
    logic [1:0] base_kind0;
    logic [1:0] base_kind1;
    logic [1:0] base_seq0;
    logic [1:0] discard;

    assign ready_hit = ready_valid[b];
    assign ready_slot = ready_seq[2*b];
    // An acceptance that closes the branch's pending item and makes its new item ready at once
    // gives two items in one cycle, the closed one in the other slot.
    assign closed_hit = ready_closed_valid[b];
    assign rx_arrival = rx_take_valid && rx_take_bits[b];
    assign est_hit = est_take_valid && est_take_bits[b];

    // slot roles, with a new item taking the slot of the item two before it
    assign older = ready_hit ? !ready_slot : !item_newest[b];
    assign newer = !older;

    for (genvar s = 0; s < 2; s++) begin : g_slot
      assign item_overwrite[b][s] = (ready_hit && ready_slot == 1'(s)) || (closed_hit && ready_slot != 1'(s));
      assign live[s] = item_valid[b][s] && !item_overwrite[b][s];
      assign open[s] = live[s] && !item_paired[b][s];
      // an unpaired item that ends at this edge unless this cycle's sample takes it
      assign ending[s] = open[s] && item_last[b][s];
    end

    // A sample takes the older open item first, then the newer one, new items included.
    assign older_open = closed_hit || open[older];
    assign older_seq = closed_hit ? ready_closed_seq : item_seq[b][older];
    assign newer_open = ready_hit || open[newer];
    assign newer_seq = ready_hit ? ready_seq[2*b+:2] : item_seq[b][newer];
    assign candidate = older_open || newer_open;
    assign match_new = older_open ? closed_hit : ready_hit;
    assign match_slot = older_open ? older : newer;
    assign match_seq = older_open ? older_seq : newer_seq;
    assign any_live = ready_hit || live[0] || live[1];
    // A new item has no estimate yet, so only a sample that takes an existing item converts. The
    // labels are compared with the slots' own sequence numbers, ahead of the pairing.
    for (genvar s = 0; s < 2; s++) begin : g_label
      assign label_match[s] = item_seq[b][s] == estimate_seq[b];
    end
    assign convertible = has_estimate[b] && !closed_hit
                         && (open[older] ? label_match[older] : !ready_hit && open[newer] && label_match[newer]);

    // Estimates of items that end unpaired or are overwritten leave their entries, and the
    // younger entry moves up into a gap.
    for (genvar e = 0; e < 2; e++) begin : g_leave
      logic slot;
      assign slot = hold_seq[b][e][0];
      assign leaving[e] = hold_kind[b][e] == HoldEstimate
                          && ((item_overwrite[b][slot] && item_valid[b][slot] && !item_paired[b][slot])
                              || ending[slot]);
    end
    assign entry_leaving[b] = leaving;
    assign room = taken[b] - {1'b0, leaving[0]} - {1'b0, leaving[1]};
    assign step_rx_overflow[b] = rx_arrival && !convertible && room[1];
    assign rx_hit = rx_arrival && !step_rx_overflow[b];
    assign matched = rx_hit && candidate;
    assign matched_slot = matched && !match_new;
    assign step_unmatched[b] = rx_hit && !any_live;
    assign step_overrun[b] = rx_hit && !candidate && any_live;
    // a convertible sample never overflows and always has its item
    assign rx_convert[b] = rx_arrival && convertible;

    // An estimate converted in its item's last cycle stays.
    assign leave[0] = leaving[0] && !(rx_convert[b] && !estimate_second[b]);
    assign leave[1] = leaving[1] && !(rx_convert[b] && estimate_second[b]);
    assign moved = leave[0] && !leave[1] && hold_kind[b][1] != HoldEmpty;
    assign count = taken[b] - {1'b0, leave[0]} - {1'b0, leave[1]};

    for (genvar s = 0; s < 2; s++) begin : g_discard
      assign discard[s] = (item_overwrite[b][s] && item_valid[b][s] && !item_paired[b][s])
                          || (ending[s] && !(matched_slot && match_slot == 1'(s)));
    end
    assign step_expired[b] = discard;

    // estimate against its item
    assign est_slot = est_take_seq[0];
    assign est_item = live[est_slot] && item_seq[b][est_slot] == est_take_seq;
    assign est_convert = est_hit && est_raws[b] != '0;
    assign est_now = matched_slot && !rx_convert[b] && est_hit && est_take_seq == match_seq;
    assign est_missed = matched_slot && !rx_convert[b] && !est_now && item_est_seen[b][match_slot];
    assign est_wanted = est_hit && !est_convert && !est_now && est_item && !item_paired[b][est_slot]
                        && !ending[est_slot];
    assign rx_store = rx_hit && !rx_convert[b];
    assign est_place = count + {1'b0, rx_store};
    assign step_est_overflow[b] = est_wanted && est_place[1];
    assign est_store = est_wanted && !est_place[1];
    assign step_lost[b] = est_missed;
    assign step_lost_set[b] = item_set[b][match_slot];

    assign rx_kind = (matched && !est_now && !est_missed) ? HoldRaw : HoldFinal;
    assign rx_writes_corrected[b] = rx_convert[b] || est_now;

    // entries after the leaving estimates, before this cycle's writes
    assign base_kind0 = leave[0] ? (moved ? hold_kind[b][1] : HoldEmpty) : hold_kind[b][0];
    assign base_seq0 = moved ? hold_seq[b][1] : hold_seq[b][0];
    assign base_kind1 = (leave[0] || leave[1]) ? HoldEmpty : hold_kind[b][1];
    assign est_convert_entry = est_raw_second[b] && !moved;

    // step_data is the word written into an entry, and an entry keeps its word unless written
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic write_rx_corrected;
      logic write_rx;
      logic write_est_corrected;
      logic write_est;

      assign write_rx_corrected = rx_convert[b] && estimate_second[b] == 1'(e);
      assign write_rx = rx_store && count == 2'(e);
      assign write_est_corrected = est_convert && est_convert_entry == 1'(e);
      assign write_est = est_store && est_place == 2'(e);
      assign step_write[b][e] = write_rx_corrected || write_rx || write_est_corrected || write_est
                                || (e == 0 && moved);

      always_comb begin
        step_kind[b][e] = (e == 0) ? base_kind0 : base_kind1;
        step_seq[b][e] = (e == 0) ? base_seq0 : hold_seq[b][1];
        if (write_rx_corrected || write_est_corrected) begin
          step_kind[b][e] = HoldFinal;
        end else if (write_rx) begin
          step_kind[b][e] = rx_kind;
          step_seq[b][e] = match_seq;
        end else if (write_est) begin
          step_kind[b][e] = HoldEstimate;
          step_seq[b][e] = est_take_seq;
        end
      end

      if (e == 0) begin : g_first
        assign step_data[b][e] = (write_rx_corrected || write_rx) ? rx_write_data
                               : (write_est_corrected || write_est) ? est_write_data : hold_data[b][1];
      end else begin : g_second
        assign step_data[b][e] = (write_rx_corrected || write_rx) ? rx_write_data : est_write_data;
      end
    end

    // A pass carries the set, fill and index of the item whose estimate corrected the sample.
    assign sample_pass[b] = rx_convert[b] || (est_now && rx_store);
    assign sample_pass_item[b] = {item_set[b][match_slot], item_fill[b][match_slot], item_index[b][match_slot]};
    assign estimate_pass_item[b] = {item_set[b][est_slot], item_fill[b][est_slot], item_index[b][est_slot]};
    // The older entry ends the step final when it already was, when a final younger entry moves
    // up, when this cycle's sample or estimate completes it, or when a final sample is stored
    // into an empty branch: step_kind[b][0] == HoldFinal, written as one sum of its cases.
    assign hold_ready[b] = hold_kind[b][0] == HoldFinal
                           || (hold_kind[b][0] == HoldEstimate && hold_kind[b][1] == HoldFinal && leaving[0])
                           || (rx_convert[b] && !estimate_second[b])
                           || (est_convert && !est_convert_entry)
                           || (rx_store && count == 2'd0 && rx_kind == HoldFinal);

    // source of the older entry's step data, in the order of the step above
    assign take_corrected[b] = (rx_convert[b] && !estimate_second[b]) || (rx_store && rx_writes_corrected[b] && count == 2'd0);
    assign take_raw[b] = !take_corrected[b] && rx_store && count == 2'd0;
    assign take_est_corrected[b] = !take_corrected[b] && !take_raw[b] && est_convert && !est_convert_entry;
    assign take_moved[b] = !take_corrected[b] && !take_raw[b] && !take_est_corrected[b] && moved;

    // slot update
    for (genvar s = 0; s < 2; s++) begin : g_next
      assign next_item_valid[b][s] = item_overwrite[b][s] || (item_valid[b][s] && !item_last[b][s]);
      assign next_item_paired[b][s] = item_overwrite[b][s] ? (matched && match_new && match_slot == 1'(s))
                                      : item_paired[b][s] || (matched_slot && match_slot == 1'(s));
      assign next_item_est_seen[b][s] = !item_overwrite[b][s]
                                        && (item_est_seen[b][s] || (est_hit && est_item && est_slot == 1'(s)));
      assign next_item_age[b][s] = item_overwrite[b][s] ? 6'd1 : item_age[b][s] + 6'd1;
    end
  end

  // Output arbitration, lowest branch first

  // A branch's final register holds a finished sample older than its entries. The older entry
  // leaves whenever it ends the step finished while that register is empty or leaving, to the
  // output register or into the final register.
  logic [Branches-1:0]       final_valid;
  logic [Branches-1:0][31:0] final_data;
  logic [Branches-1:0]       eligible;
  logic [Branches-1:0]       shift;
  logic [Branches-1:0]       load_final;
  logic [Branches-1:0]       winner;
  logic [2:0]                winner_branch;

  assign eligible = final_valid | hold_ready;
  assign shift = hold_ready & (~final_valid | winner);
  assign load_final = shift & (final_valid | ~winner);

  always_comb begin
    winner = '0;
    winner_branch = '0;
    for (int b = Branches - 1; b >= 0; b--) begin
      if (eligible[b]) begin
        winner = '0;
        winner[b] = 1'b1;
        winner_branch = 3'(b);
      end
    end
  end

  // The output word comes from the winner's step sources and not from its step data. An entry that
  // was already final is the oldest such entry of the lowest branch holding one, and an entry that
  // moves up is the younger entry of the lowest branch whose older estimate leaves. Both words are
  // picked from the entries' registers alone, so the arbitration only chooses among five words, and
  // a final register's word, taken from the lowest branch holding one. With no winner the word
  // follows branch 0's sources.
  logic [Branches-1:0] static_ready;
  logic [Branches-1:0] move_ready;
  logic [Branches-1:0] first_static;
  logic [Branches-1:0] first_move;
  logic [Branches-1:0] first_final;
  logic [31:0]         final_out;
  logic                pick_final;
  logic [Branches-1:0] out_pick;
  logic [31:0]         static_data;
  logic [31:0]         move_data_out;
  logic                pick_corrected;
  logic                pick_raw;
  logic                pick_est_corrected;
  logic                pick_moved;
  logic                pick_static;
  logic [31:0]         winner_data;

  always_comb begin
    for (int b = 0; b < Branches; b++) begin
      static_ready[b] = hold_kind[b][0] == HoldFinal;
      move_ready[b] = hold_kind[b][0] == HoldEstimate && hold_kind[b][1] == HoldFinal && entry_leaving[b][0];
    end
    first_static = '0;
    first_move = '0;
    first_final = '0;
    for (int b = Branches - 1; b >= 0; b--) begin
      if (final_valid[b]) begin
        first_final = '0;
        first_final[b] = 1'b1;
      end
      if (static_ready[b]) begin
        first_static = '0;
        first_static[b] = 1'b1;
      end
      if (move_ready[b]) begin
        first_move = '0;
        first_move[b] = 1'b1;
      end
    end
    if (static_ready == '0) begin
      first_static[0] = 1'b1;
    end
    if (move_ready == '0) begin
      first_move[0] = 1'b1;
    end
    static_data = '0;
    move_data_out = '0;
    final_out = '0;
    for (int b = 0; b < Branches; b++) begin
      static_data = static_data | ({32{first_static[b]}} & hold_data[b][0]);
      move_data_out = move_data_out | ({32{first_move[b]}} & hold_data[b][1]);
      final_out = final_out | ({32{first_final[b]}} & final_data[b]);
    end
    pick_final = (winner & final_valid) != '0;
    out_pick = (winner & ~final_valid) | {{(Branches-1){1'b0}}, eligible == '0};
    pick_corrected = (out_pick & take_corrected) != '0;
    pick_raw = (out_pick & take_raw) != '0;
    pick_est_corrected = (out_pick & take_est_corrected) != '0;
    pick_moved = (out_pick & take_moved) != '0;
    pick_static = !pick_corrected && !pick_raw && !pick_est_corrected && !pick_moved && !pick_final;
    winner_data = ({32{pick_corrected}} & rx_corrected)
                | ({32{pick_raw}} & rx_take_data)
                | ({32{pick_est_corrected}} & est_corrected)
                | ({32{pick_moved}} & move_data_out)
                | ({32{pick_final}} & final_out)
                | ({32{pick_static}} & static_data);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxc_valid <= 1'b0;
      rxc_branch <= '0;
      rxc_i <= '0;
      rxc_q <= '0;
    end else begin
      rxc_valid <= eligible != '0;
      rxc_branch <= winner_branch;
      rxc_i <= winner_data[15:0];
      rxc_q <= winner_data[31:16];
    end
  end

  // State update

  // The entry that leaves makes room by moving the younger one up. The moved word is an AND-OR
  // of its own, because a mux shared with the younger entry's load keeps synthesis from giving
  // that entry an enable, and its 256 flops then take the clock in every cycle.
  logic [Branches-1:0][31:0] move_data;

  always_comb begin
    for (int b = 0; b < Branches; b++) begin
      move_data[b] = ({32{step_write[b][1]}} & step_data[b][1]) | ({32{!step_write[b][1]}} & hold_data[b][1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= '0;
      item_paired <= '0;
      item_est_seen <= '0;
      item_seq <= '0;
      item_index <= '0;
      item_fill <= '0;
      item_set <= '0;
      item_age <= '0;
      item_last <= '0;
      item_newest <= '0;
      hold_kind <= '0;
      hold_seq <= '0;
      hold_data <= '0;
    end else begin
      item_valid <= next_item_valid;
      item_paired <= next_item_paired;
      item_est_seen <= next_item_est_seen;
      for (int b = 0; b < Branches; b++) begin
        if (ready_valid[b]) begin
          item_newest[b] <= ready_seq[2*b];
        end
        for (int s = 0; s < 2; s++) begin
          if (ready_valid[b] && ready_seq[2*b] == 1'(s)) begin
            item_seq[b][s] <= ready_seq[2*b+:2];
            item_index[b][s] <= ready_index[4*b+:4];
            item_fill[b][s] <= ready_fill[4*b+:4];
            item_set[b][s] <= ready_corr_set[b];
          end else if (item_overwrite[b][s]) begin
            item_seq[b][s] <= ready_closed_seq;
            item_index[b][s] <= ready_closed_index;
            item_fill[b][s] <= ready_closed_fill;
            item_set[b][s] <= ready_closed_corr_set;
          end
          if (next_item_valid[b][s]) begin
            item_age[b][s] <= next_item_age[b][s];
          end
          item_last[b][s] <= next_item_valid[b][s] && next_item_age[b][s] == WindowLast;
        end
        if (shift[b]) begin
          hold_kind[b][0] <= step_kind[b][1];
          hold_kind[b][1] <= HoldEmpty;
        end else begin
          hold_kind[b][0] <= step_kind[b][0];
          hold_kind[b][1] <= step_kind[b][1];
        end
        if (shift[b] ? step_kind[b][1] != HoldEmpty : step_write[b][0]) begin
          hold_seq[b][0] <= shift[b] ? step_seq[b][1] : step_seq[b][0];
          hold_data[b][0] <= shift[b] ? move_data[b] : step_data[b][0];
        end
        if (step_write[b][1]) begin
          hold_seq[b][1] <= step_seq[b][1];
          hold_data[b][1] <= step_data[b][1];
        end
      end
    end
  end

  // final registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= '0;
    end else begin
      final_valid <= (final_valid & ~winner) | load_final;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < Branches; b++) begin
      if (load_final[b]) begin
        final_data[b] <= step_write[b][0] ? step_data[b][0] : hold_data[b][0];
      end
    end
  end

  // Passes and item ends

  // A cycle makes at most two passes, one for the receive sample and one for an estimate that
  // completes a waiting sample. A branch's estimates come in item order, so the two never belong
  // to one branch. Each pass adds one to the queue, and the sample it started from either made
  // the pass at once or waits raw in an entry until its estimate makes it. A cycle adds at most
  // one to the count of queued passes and raw samples, and only while the queue is empty, when
  // the count is the raw samples alone. A sample then stored or completed needs an entry, so at
  // least one of the 16 entries is not raw, and the count never passes 16.
  logic        sample_pass_valid;
  logic        estimate_pass_valid;
  logic [13:0] sample_pass_word;
  logic [13:0] estimate_pass_word;
  logic [13:0] pass_queue[16];
  logic [ 4:0] pass_write;
  logic [ 4:0] pass_read;
  logic [ 4:0] pass_second;
  logic        pass_queued;

  always_comb begin
    sample_pass_valid = (rx_take_bits & sample_pass) != '0;
    estimate_pass_valid = est_take_valid && est_raw;
    sample_pass_word = {9'd0, rx_corrected[31], rx_corrected[15], rx_take_branch};
    estimate_pass_word = {9'd0, est_corrected[31], est_corrected[15], 3'd0};
    for (int b = 0; b < Branches; b++) begin
      sample_pass_word = sample_pass_word | {{9{rx_take_bits[b]}} & sample_pass_item[b], 5'd0};
      estimate_pass_word = estimate_pass_word | {{9{est_take_bits[b]}} & estimate_pass_item[b], 2'd0, 3'(b) & {3{est_take_bits[b]}}};
    end
  end

  assign pass_second = pass_write + {4'd0, sample_pass_valid};
  assign pass_queued = pass_write != pass_read;

  always_ff @(posedge clk) begin
    if (sample_pass_valid) begin
      pass_queue[pass_write[3:0]] <= sample_pass_word;
    end
    if (estimate_pass_valid) begin
      pass_queue[pass_second[3:0]] <= estimate_pass_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_write <= '0;
      pass_read <= '0;
      pass_valid <= 1'b0;
      pass_branch <= '0;
      pass_index <= '0;
      pass_fill <= '0;
      pass_set <= 1'b0;
      pass_sign_i <= 1'b0;
      pass_sign_q <= 1'b0;
    end else begin
      pass_write <= pass_second + {4'd0, estimate_pass_valid};
      pass_read <= pass_read + {4'd0, pass_queued};
      pass_valid <= pass_queued;
      if (pass_queued) begin
        {pass_set, pass_fill, pass_index, pass_sign_q, pass_sign_i, pass_branch} <= pass_queue[pass_read[3:0]];
      end
    end
  end

  // Two items of one branch end in one cycle only when a closed and a new item overwrite both
  // slots, and only the accepting branch has that.
  logic [Branches-1:0] expired_any;
  logic [Branches-1:0] expired_both;
  logic [Branches-1:0] expired_set0;
  logic [Branches-1:0] expired_set1;
  logic [Branches-1:0] expired_both_set0;
  logic [Branches-1:0] expired_both_set1;

  always_comb begin
    for (int b = 0; b < Branches; b++) begin
      logic first;
      first = step_expired[b][0] ? item_set[b][0] : item_set[b][1];
      expired_any[b] = step_expired[b] != 2'b00;
      expired_both[b] = step_expired[b] == 2'b11;
      expired_set0[b] = expired_any[b] && !first;
      expired_set1[b] = expired_any[b] && first;
      expired_both_set0[b] = expired_both[b] && !item_set[b][1];
      expired_both_set1[b] = expired_both[b] && item_set[b][1];
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_unmatched_pulse <= 1'b0;
      rx_overrun_pulse <= 1'b0;
      rx_overflow_count <= '0;
      est_expired_count <= '0;
      item_end_count0 <= '0;
      item_end_count1 <= '0;
    end else begin
      rx_unmatched_pulse <= step_unmatched != '0;
      rx_overrun_pulse <= step_overrun != '0;
      rx_overflow_count <= {1'b0, step_rx_overflow != '0} + {1'b0, step_est_overflow != '0};
      est_expired_count <= count_ones(expired_any) + count_ones(expired_both);
      item_end_count0 <= count_ones(expired_set0) + count_ones(expired_both_set0) + count_ones(step_lost & ~step_lost_set);
      item_end_count1 <= count_ones(expired_set1) + count_ones(expired_both_set1) + count_ones(step_lost & step_lost_set);
    end
  end

endmodule
