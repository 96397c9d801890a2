// Basis generator: power, third and fifth order, cross values

// Each accepted sample runs through a five-stage pipeline (squares, power, power squared and
// x * p, third order and x * q, fifth order) whose results land in per-branch registers that
// feed tap 0 of the lanes and the self word. Cross values are formed from the stored sample of
// a branch and its partner's power, which the branch takes when its cross part is released, in
// ascending branch order, I then Q through one multiplier, and each formed or closed cross value
// pushes the branch's cross word into the write buffer.

module pimc_basis (
    input  logic         clk,
    input  logic         rst_n,

    // sample at the transmit port register
    input  logic         sample_accept,
    input  logic [  2:0] sample_branch,
    input  logic [ 15:0] sample_i,
    input  logic [ 15:0] sample_q,
    input  logic [  4:0] shift3,
    input  logic [  4:0] shift5,

    // cross requests, one edge after acceptance
    input  logic [  7:0] cross_request,
    input  logic [  7:0] form_request,
    input  logic [  7:0] close_request,
    input  logic         accept_valid,
    input  logic [  2:0] accept_branch,
    input  logic [ 31:0] item_index,
    input  logic [ 23:0] item_partner,
    input  logic [ 39:0] item_shift_cross,

    // per-branch values
    output logic [191:0] third_values,
    output logic [191:0] fifth_values,
    output logic [191:0] cross_values,

    // cross words
    output logic         push_valid,
    output logic [  2:0] push_branch,
    output logic [  3:0] push_index,
    output logic [ 47:0] push_data,
    output logic         cross_missed_pulse,

    // stored samples and powers that a waiting cross value still reads, and branches whose
    // closed word is still on its way
    output logic [  7:0] stored_in_use,
    output logic [  7:0] closing,
    output logic [  7:0] form_waiting,

    // older cross words of a branch not yet in the write buffer, for both candidates of the
    // work queue's head
    input  logic [  1:0][2:0] query_branch,
    input  logic [  1:0][3:0] query_index,
    output logic [  1:0]      query_pending
);

  // rshift(v, s) then sat_s(., 12), with the range check on the shifted value beside the
  // narrow increment: (t + 1) >>> 1 fits 12 bits exactly when -2^12 - 1 <= t <= 2^12 - 2.
  function automatic logic [11:0] round_saturate(input logic signed [32:0] value,
                                                 input logic [4:0] shift);
    logic signed [34:0] halved;
    halved = (35'(value) <<< 1) >>> shift;
    if (halved > 35'sd4094) begin
      return 12'h7FF;
    end else if (halved < -35'sd4097) begin
      return 12'h800;
    end
    return halved[12:1] + 12'(halved[0]);
  endfunction

  // Squares sum the symmetric partial products once, about half of a general multiplier. With
  // invert set the value squared is magnitude + 1, whose extra 2 * magnitude + 1 starts the sum.
  // A rounding constant can start the sum too, so no increment follows the square.
  function automatic logic [31:0] square(input logic [15:0] magnitude, input logic invert,
                                         input logic [31:0] start);
    logic [31:0] total;
    total = start + {15'd0, magnitude & {16{invert}}, invert};
    for (int i = 0; i < 16; i++) begin
      logic [31:0] row;
      row = '0;
      row[2*i] = magnitude[i];
      for (int j = i + 1; j < 16; j++) begin
        row[i+j+1] = magnitude[i] & magnitude[j];
      end
      total = total + row;
    end
    return total;
  endfunction

  // sat_u(v >> 16, 16) of a value that already holds the 2^15 of the rounding
  function automatic logic [15:0] round_power(input logic [32:0] value);
    return value[32] ? 16'hFFFF : value[31:16];
  endfunction

  // stage 1: squares
  logic               stage1_valid;
  logic [        2:0] stage1_branch;
  logic signed [15:0] stage1_i;
  logic signed [15:0] stage1_q;
  logic [        4:0] stage1_shift3;
  logic [        4:0] stage1_shift5;
  logic [       31:0] square_i;
  logic [       31:0] square_q;
  logic [       15:0] magnitude_i;
  logic [       15:0] magnitude_q;

  // A negative sample is inverted and not negated, and the square adds the missing one, so no
  // carry chain sits in front of the partial products.
  assign magnitude_i = sample_i ^ {16{sample_i[15]}};
  assign magnitude_q = sample_q ^ {16{sample_q[15]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_accept;
    end
  end

  always_ff @(posedge clk) begin
    stage1_branch <= sample_branch;
    stage1_i <= sample_i;
    stage1_q <= sample_q;
    stage1_shift3 <= shift3;
    stage1_shift5 <= shift5;
    square_i <= square(magnitude_i, sample_i[15], 32'd32768);
    square_q <= square(magnitude_q, sample_q[15], 32'd0);
  end

  // stage 2: power
  logic               stage2_valid;
  logic [        2:0] stage2_branch;
  logic signed [15:0] stage2_i;
  logic signed [15:0] stage2_q;
  logic [        4:0] stage2_shift3;
  logic [        4:0] stage2_shift5;
  logic [       15:0] power;
  logic [       15:0] power_next;

  assign power_next = round_power({1'b0, square_i} + {1'b0, square_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_branch <= stage1_branch;
    stage2_i <= stage1_i;
    stage2_q <= stage1_q;
    stage2_shift3 <= stage1_shift3;
    stage2_shift5 <= stage1_shift5;
    power <= power_next;
  end

  // Stages 3 and 4 share one pair of multipliers and one rounding pair: x * p for the sample in
  // stage 3, else x * q for the sample in stage 4. Samples at least two cycles apart never need
  // both in one cycle, and the transmit input ignores a sample right behind another. The
  // multiplier operands are chosen a stage early, from the valid flag that stage 3 will have.
  logic               stage3_valid;
  logic [        2:0] stage3_branch;
  logic [        4:0] stage3_shift5;
  logic               product_fifth;
  logic               product_valid;
  logic [        2:0] product_branch;
  logic [        4:0] product_shift;
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic [       15:0] factor_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      product_valid <= stage2_valid | stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_branch <= stage2_branch;
    stage3_shift5 <= stage2_shift5;
    factor_i <= stage1_valid ? stage1_i : stage2_i;
    factor_q <= stage1_valid ? stage1_q : stage2_q;
    factor_power <= stage1_valid ? power_next : round_power({1'b0, square(power, 1'b0, 32'd32768)});
    product_fifth <= ~stage2_valid;
    product_branch <= stage2_valid ? stage2_branch : stage3_branch;
    product_shift <= stage2_valid ? stage2_shift3 : stage3_shift5;
    product_i <= factor_i * $signed({1'b0, factor_power});
    product_q <= factor_q * $signed({1'b0, factor_power});
  end

  // third and fifth order
  logic [23:0] third[8];
  logic [23:0] fifth[8];
  logic [23:0] rounded_product;

  assign rounded_product = {round_saturate(product_q, product_shift), round_saturate(product_i, product_shift)};

  always_ff @(posedge clk) begin
    if (product_valid && !product_fifth) begin
      third[product_branch] <= rounded_product;
    end
    if (product_valid && product_fifth) begin
      fifth[product_branch] <= rounded_product;
    end
  end

  // stored samples and powers for the cross values
  logic [31:0] stored_sample[8];
  logic [15:0] stored_power[8];

  always_ff @(posedge clk) begin
    if (sample_accept) begin
      stored_sample[sample_branch] <= {sample_q, sample_i};
    end
    if (stage1_valid) begin
      stored_power[stage1_branch] <= power_next;
    end
  end

  // Partner powers. Several cross values can wait for the one multiplier while the partner's next
  // sample replaces its stored power, so each branch takes the power it needs one edge after its
  // acceptance (its partner's stored power, or its own from the pipeline) and again at a release
  // by its partner's sample (the power leaving the pipeline), held back or not. A held request
  // keeps that power until it is sent, also when the partner's next sample comes first.
  logic [ 2:0] own_partner;
  logic [15:0] own_power;
  logic [15:0] form_power[8];
  logic [ 7:0] awaiting;

  assign own_partner = item_partner[3*accept_branch+:3];
  assign own_power = (stage1_valid && stage1_branch == own_partner) ? power_next : stored_power[own_partner];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (accept_valid && accept_branch == 3'(b)) begin
        form_power[b] <= own_power;
      end else if (accept_valid && cross_request[b]) begin
        form_power[b] <= power_next;
      end
    end
  end

  // Cross values are formed with one multiplier, I in one cycle and Q in the next, from operands
  // chosen a cycle ahead. A request counts from the cycle it is registered.
  logic [ 7:0] form_pending;
  logic [ 7:0] form_candidates;
  logic [ 7:0] form_select;
  logic [ 2:0] form_lowest;
  logic        form_load;

  assign form_candidates = form_pending | form_request;

  always_comb begin
    form_select = 8'd0;
    form_lowest = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (form_candidates[b]) begin
        form_select = 8'd1 << b;
        form_lowest = 3'(b);
      end
    end
  end

  // operands
  logic        operand_valid;
  logic        operand_second;
  logic [ 2:0] operand_branch;
  logic [15:0] operand_q;
  logic [15:0] operand_factor;
  logic [15:0] operand_power;
  logic [ 3:0] operand_index;
  logic [ 4:0] operand_shift;

  // a request loaded in the cycle it is registered takes the power that is being stored
  logic [15:0] lowest_power;

  assign lowest_power = !(accept_valid && form_request[form_lowest]) ? form_power[form_lowest]
                      : (form_lowest == accept_branch) ? own_power : power_next;

  // Rescue register. A sample whose branch's own cross value is still unloaded replaces the
  // stored sample and latched fields that value reads, so the value moves here with its operands
  // at the acceptance edge and is loaded next, ahead of every request. It is free again within
  // two cycles, before the next sample the arrival rule allows.
  logic        rescue_valid;
  logic [ 2:0] rescue_branch;
  logic [31:0] rescue_sample;
  logic [15:0] rescue_power;
  logic [ 3:0] rescue_index;
  logic [ 4:0] rescue_shift;
  logic [ 7:0] rescue_take;
  logic [ 7:0] rescue_bit;
  logic [15:0] accepted_power;
  logic [ 7:0] form_unread;

  assign form_unread = form_candidates & ~((form_load && !rescue_valid) ? form_select : 8'd0);

  assign rescue_take = sample_accept ? (form_unread & (8'd1 << sample_branch)) : 8'd0;
  assign rescue_bit = rescue_valid ? (8'd1 << rescue_branch) : 8'd0;
  assign accepted_power = !(accept_valid && form_request[sample_branch]) ? form_power[sample_branch]
                        : (sample_branch == accept_branch) ? own_power : power_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rescue_valid <= 1'b0;
    end else begin
      rescue_valid <= (rescue_take != 8'd0) | (rescue_valid & ~form_load);
    end
  end

  always_ff @(posedge clk) begin
    if (rescue_take != 8'd0) begin
      rescue_branch <= sample_branch;
      rescue_sample <= stored_sample[sample_branch];
      rescue_power <= accepted_power;
      rescue_index <= item_index[4*sample_branch+:4];
      rescue_shift <= item_shift_cross[5*sample_branch+:5];
    end
  end

  assign form_load = ((form_candidates != 8'd0) | rescue_valid) & (~operand_valid | operand_second);
  assign form_waiting = form_candidates | rescue_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_pending <= 8'd0;
      operand_valid <= 1'b0;
      operand_second <= 1'b0;
    end else begin
      form_pending <= form_candidates & ~((form_load && !rescue_valid) ? form_select : 8'd0) & ~rescue_take;
      operand_valid <= form_load | (operand_valid & ~operand_second);
      operand_second <= operand_valid & ~operand_second & ~form_load;
    end
  end

  always_ff @(posedge clk) begin
    if (form_load && rescue_valid) begin
      operand_branch <= rescue_branch;
      operand_q <= rescue_sample[31:16];
      operand_power <= rescue_power;
      operand_index <= rescue_index;
      operand_shift <= rescue_shift;
    end else if (form_load) begin
      operand_branch <= form_lowest;
      operand_q <= stored_sample[form_lowest][31:16];
      operand_power <= lowest_power;
      operand_index <= item_index[4*form_lowest+:4];
      operand_shift <= item_shift_cross[5*form_lowest+:5];
    end
  end

  // The multiplier's sample part is registered already chosen: Q in the second cycle, else I of
  // the value being loaded. In any other cycle the product is not used.
  always_ff @(posedge clk) begin
    operand_factor <= (operand_valid & ~operand_second & ~form_load) ? operand_q
                    : rescue_valid ? rescue_sample[15:0] : stored_sample[form_lowest][15:0];
  end

  // a second value to rescue makes the sample wait
  assign stored_in_use = rescue_valid ? form_unread : 8'd0;

  // Branches whose newest item has a cross part but no request yet. Such a part is kept at the
  // queue front as if an older word were on its way, so that it cannot pass its request.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaiting <= 8'd0;
    end else begin
      awaiting <= (awaiting & ~form_request)
                | ((accept_valid && !form_request[accept_branch]) ? (8'd1 << accept_branch) : 8'd0);
    end
  end

  // cross product
  logic               cross_valid;
  logic               cross_second;
  logic [        2:0] cross_branch;
  logic [        3:0] cross_index;
  logic [        4:0] cross_shift;
  logic signed [32:0] cross_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_second <= 1'b0;
    end else begin
      cross_valid <= operand_valid;
      cross_second <= operand_second;
    end
  end

  always_ff @(posedge clk) begin
    cross_branch <= operand_branch;
    cross_index <= operand_index;
    cross_shift <= operand_shift;
    cross_product <= $signed(operand_factor) * $signed({1'b0, operand_power});
  end

  // I part waits for the Q part
  logic [11:0] cross_part;
  logic [11:0] cross_low;
  logic [23:0] cross_value;
  logic        cross_done;

  assign cross_part = round_saturate(cross_product, cross_shift);
  assign cross_value = {cross_part, cross_low};
  assign cross_done = cross_valid & cross_second;

  always_ff @(posedge clk) begin
    if (cross_valid && !cross_second) begin
      cross_low <= cross_part;
    end
  end

  // Closing marks the branch's last cross value as zero and keeps the closed word's low half
  // until a push slot, and leaves the tap-0 register alone for any cross part still reading it.
  // The low half is the value of the item before, which can still be on its way through the
  // multiplier when a new round or the branch's own sample closes the item. The close then
  // waits for that value, recognised by its index, and takes it as it lands.
  logic [23:0] cross_tap[8];
  logic [ 7:0] closed_last;
  logic [ 7:0] close_pending;
  logic [ 7:0] close_deferred;
  logic [ 7:0] close_now;
  logic [ 7:0] close_landed;
  logic [ 7:0] value_in_flight;
  logic [23:0] close_previous[8];
  logic [ 3:0] close_index[8];
  logic [ 7:0] close_select;
  logic [ 2:0] close_branch;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      value_in_flight[b] = form_pending[b] | rescue_bit[b] | (operand_valid && operand_branch == 3'(b))
                         | (cross_valid && !cross_second && cross_branch == 3'(b));
      close_landed[b] = close_deferred[b] && cross_done && cross_branch == 3'(b)
                      && cross_index == close_index[b] - 4'd1;
    end
  end

  assign close_now = (close_request & ~value_in_flight) | close_landed;

  always_comb begin
    close_select = 8'd0;
    close_branch = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (close_pending[b]) begin
        close_select = 8'd1 << b;
        close_branch = 3'(b);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 8'd0;
      close_deferred <= 8'd0;
      closed_last <= 8'd0;
      for (int b = 0; b < 8; b++) begin
        cross_tap[b] <= 24'd0;
      end
    end else begin
      close_pending <= (close_pending & ~(cross_done ? 8'd0 : close_select)) | close_now;
      close_deferred <= (close_deferred & ~close_landed) | (close_request & value_in_flight);
      if (cross_done) begin
        cross_tap[cross_branch] <= cross_value;
      end
      closed_last <= (closed_last & ~(cross_done ? (8'd1 << cross_branch) : 8'd0)) | close_now;
    end
  end

  // a value landing at the close's own edge is taken as it lands
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (close_landed[b] || (close_request[b] && cross_done && cross_branch == 3'(b))) begin
        close_previous[b] <= cross_value;
      end else if (close_request[b]) begin
        close_previous[b] <= closed_last[b] ? 24'd0 : cross_tap[b];
      end
      if (close_request[b]) begin
        close_index[b] <= item_index[4*b+:4] - {3'd0, accept_valid && accept_branch == 3'(b)};
      end
    end
  end

  // cross word pushes, formed values first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      cross_missed_pulse <= 1'b0;
    end else begin
      push_valid <= cross_done | (close_pending != 8'd0);
      cross_missed_pulse <= ~cross_done & (close_pending != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (cross_done) begin
      push_branch <= cross_branch;
      push_index <= cross_index;
      push_data <= {cross_value, closed_last[cross_branch] ? 24'd0 : cross_tap[cross_branch]};
    end else begin
      push_branch <= close_branch;
      push_index <= close_index[close_branch];
      push_data <= {24'd0, close_previous[close_branch]};
    end
  end

  assign closing = close_pending | close_deferred | close_request;

  for (genvar q = 0; q < 2; q++) begin : g_query
    logic [2:0] branch;
    logic [3:0] index;

    assign branch = query_branch[q];
    assign index = query_index[q];
    assign query_pending[q] = close_pending[branch] | close_deferred[branch]
                            | (rescue_valid & (rescue_branch == branch) & (rescue_index != index))
                            | (awaiting[branch] & ~form_request[branch] & (item_index[4*branch+:4] == index))
                            | (cross_valid & (cross_branch == branch) & (cross_index != index))
                            | (operand_valid & (operand_branch == branch) & (operand_index != index))
                            | (push_valid & (push_branch == branch) & (push_index != index));
  end

  // outputs
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      third_values[24*b+:24] = third[b];
      fifth_values[24*b+:24] = fifth[b];
      cross_values[24*b+:24] = cross_tap[b];
    end
  end

endmodule
