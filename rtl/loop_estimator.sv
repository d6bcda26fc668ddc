// LMS update of lanes 1 to 7 after a block end. At E5 the eight correlations are rounded into our own
// copy, with each lane's quadrant q taken from its coefficient. Lane k then enters the shared pipeline at
// E5+k: the error is formed and turned by q, the one complex multiply is compressed and added, shifted by
// the step, and the new coefficient is staged at E8+k. All lanes commit together at E16 and the lane
// columns load at E17. An override cancels the update of its lane, or of every lane for lane 0, when it
// comes between the block's first sample and the commit.
module loop_estimator (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [383:0] correlations,
  input  logic [191:0] coefficients,
  input  logic         update_start,
  input  logic [3:0]   round_shift,
  input  logic [3:0]   step_field,
  input  logic [11:0]  stall_threshold,

  input  logic         block_first,
  input  logic         block_last,
  input  logic [7:0]   override_now,
  input  logic [7:0]   override_strobe,

  output logic [7:1]   commit_load,
  output logic [167:0] commit_values,
  output logic [7:1]   stall_event
);

  // (acc + 2^(k-1)) >>> k as acc >>> k plus bit k-1. A block of L <= 2^k samples keeps |acc| within
  // 2^(k+10), so the result is within +/-1,024 and needs no saturation.
  function automatic logic [11:0] round_correlation(input logic [23:0] value, input logic [3:0] shift);
    return 12'($signed(value) >>> shift) + 12'(value[5'(shift) - 5'd1]);
  endfunction

  // q as {negative, imaginary}: the axis nearest the coefficient
  function automatic logic [1:0] quadrant(input logic [11:0] value_i, input logic [11:0] value_q);
    logic [11:0] magnitude_i;
    logic [11:0] magnitude_q;
    magnitude_i = value_i[11] ? -value_i : value_i;
    magnitude_q = value_q[11] ? -value_q : value_q;
    if (magnitude_i >= magnitude_q) begin
      return {value_i[11], 1'b0};
    end
    return {value_q[11], 1'b1};
  endfunction

  function automatic logic [11:0] saturate_coefficient(input logic [17:0] value);
    if (value[17:11] == 7'h00 || value[17:11] == 7'h7F) begin
      return value[11:0];
    end
    return value[17] ? 12'h800 : 12'h7FF;
  endfunction

  // sequence: 1 in the cycle after the copy is loaded, 11 in the cycle before the commit
  logic [3:0] sequence_count;
  logic       commit_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_count <= '0;
    end else if (update_start) begin
      sequence_count <= 4'd1;
    end else if (sequence_count == 4'd11) begin
      sequence_count <= '0;
    end else if (sequence_count != 4'd0) begin
      sequence_count <= sequence_count + 4'd1;
    end
  end

  assign commit_now = sequence_count == 4'd11;

  // the datapath is clocked from the copy load at E5 to the last staging at E15
  logic clk_update;
  logic update_active;

  assign update_active = update_start | (sequence_count != 4'd0 && sequence_count <= 4'd10);

  clock_gate u_gate_update (
    .clk      (clk),
    .enable   (update_active),
    .scan_en  (scan_en),
    .gated_clk(clk_update)
  );

  // Own copy of the rounded correlations. Lanes 1 to 7 shift down one place an edge, so the lane that
  // enters the pipeline is always in place 1.
  logic [11:0] reference_i;
  logic [11:0] reference_q;
  // Packed, so that synthesis keeps them as registers with the RTL's bit names rather than a memory.
  logic [7:1][11:0] copy_i;
  logic [7:1][11:0] copy_q;
  logic [7:1][1:0]  copy_quadrant;

  always_ff @(posedge clk_update) begin
    if (update_start) begin
      reference_i <= round_correlation(correlations[23:0], round_shift);
      reference_q <= round_correlation(correlations[47:24], round_shift);
    end
  end

  for (genvar lane = 1; lane <= 7; lane++) begin : g_copy
    always_ff @(posedge clk_update) begin
      if (update_start) begin
        copy_i[lane] <= round_correlation(correlations[48*lane +: 24], round_shift);
        copy_q[lane] <= round_correlation(correlations[48*lane+24 +: 24], round_shift);
        copy_quadrant[lane] <= quadrant(coefficients[24*lane +: 12], coefficients[24*lane+12 +: 12]);
      end else if (lane < 7) begin
        copy_i[lane] <= copy_i[lane+1];
        copy_q[lane] <= copy_q[lane+1];
        copy_quadrant[lane] <= copy_quadrant[lane+1];
      end
    end
  end

  // entry: a = q * (r0 - rk) as one subtraction per part, with the operands swapped by q
  logic        turn_imaginary;
  logic        turn_negative;
  logic [11:0] minuend_i;
  logic [11:0] subtrahend_i;
  logic [11:0] minuend_q;
  logic [11:0] subtrahend_q;
  logic [12:0] turned_next_i;
  logic [12:0] turned_next_q;
  logic [12:0] turned_i;
  logic [12:0] turned_q;
  logic [11:0] entry_i;
  logic [11:0] entry_q;

  assign turn_imaginary = copy_quadrant[1][0];
  assign turn_negative = copy_quadrant[1][1];

  always_comb begin
    logic [11:0] reference_x;
    logic [11:0] reference_y;
    logic [11:0] lane_x;
    logic [11:0] lane_y;
    reference_x = turn_imaginary ? reference_q : reference_i;
    reference_y = turn_imaginary ? reference_i : reference_q;
    lane_x = turn_imaginary ? copy_q[1] : copy_i[1];
    lane_y = turn_imaginary ? copy_i[1] : copy_q[1];
    minuend_i = (turn_negative ^ turn_imaginary) ? lane_x : reference_x;
    subtrahend_i = (turn_negative ^ turn_imaginary) ? reference_x : lane_x;
    minuend_q = turn_negative ? lane_y : reference_y;
    subtrahend_q = turn_negative ? reference_y : lane_y;
  end

  assign turned_next_i = 13'(signed'(minuend_i)) - 13'(signed'(subtrahend_i));
  assign turned_next_q = 13'(signed'(minuend_q)) - 13'(signed'(subtrahend_q));

  always_ff @(posedge clk_update) begin
    turned_i <= turned_next_i;
    turned_q <= turned_next_q;
    entry_i <= copy_i[1];
    entry_q <= copy_q[1];
  end

  // multiply stage 1: h = a * conj(rk) in carry-save form, and the error size against the threshold
  logic [24:0] product_sum_next_i;
  logic [24:0] product_carry_next_i;
  logic [24:0] product_sum_next_q;
  logic [24:0] product_carry_next_q;
  logic [24:0] product_sum_i;
  logic [24:0] product_carry_i;
  logic [24:0] product_sum_q;
  logic [24:0] product_carry_q;
  logic [12:0] magnitude_i;
  logic [12:0] magnitude_q;
  logic        error_large_next;
  logic        error_large_product;

  product_sum_compress #(
    .A_WIDTH (12),
    .B_WIDTH (13),
    .WIDTH   (25),
    .SUBTRACT(1'b0)
  ) u_product_i (
    .first_a (entry_i),
    .first_b (turned_i),
    .second_a(entry_q),
    .second_b(turned_q),
    .sum     (product_sum_next_i),
    .carry   (product_carry_next_i)
  );

  product_sum_compress #(
    .A_WIDTH (12),
    .B_WIDTH (13),
    .WIDTH   (25),
    .SUBTRACT(1'b1)
  ) u_product_q (
    .first_a (entry_i),
    .first_b (turned_q),
    .second_a(entry_q),
    .second_b(turned_i),
    .sum     (product_sum_next_q),
    .carry   (product_carry_next_q)
  );

  assign magnitude_i = turned_i[12] ? -turned_i : turned_i;
  assign magnitude_q = turned_q[12] ? -turned_q : turned_q;
  assign error_large_next = (magnitude_i >= 13'(stall_threshold)) | (magnitude_q >= 13'(stall_threshold));

  always_ff @(posedge clk_update) begin
    product_sum_i <= product_sum_next_i;
    product_carry_i <= product_carry_next_i;
    product_sum_q <= product_sum_next_q;
    product_carry_q <= product_carry_next_q;
    error_large_product <= error_large_next;
  end

  // multiply stage 2: add, then shift by s - 1 = 7 + step field; the coefficient of the lane joins here
  logic [24:0] product_i;
  logic [24:0] product_q;
  logic [17:0] step_half_i;
  logic [17:0] step_half_q;
  logic        error_large_step;
  logic [23:0] lane_coefficient;
  logic [23:0] selected_coefficient;

  assign product_i = product_sum_i + product_carry_i;
  assign product_q = product_sum_q + product_carry_q;

  // lane k is in multiply stage 1 while the sequence is k + 2
  always_comb begin
    selected_coefficient = '0;
    for (int lane = 1; lane <= 7; lane++) begin
      if (sequence_count == 4'(lane + 2)) begin
        selected_coefficient = coefficients[24*lane +: 24];
      end
    end
  end

  always_ff @(posedge clk_update) begin
    step_half_i <= 18'($signed(product_i) >>> (5'd7 + 5'(step_field)));
    step_half_q <= 18'($signed(product_q) >>> (5'd7 + 5'(step_field)));
    error_large_step <= error_large_product;
    lane_coefficient <= selected_coefficient;
  end

  // New coefficient: with v = h >>> (s-1), the step (h + 2^(s-1)) >>> s is (v >>> 1) plus bit 0 of v,
  // and it is zero when v is 0 or -1.
  logic [17:0] summed_i;
  logic [17:0] summed_q;
  logic [11:0] updated_i;
  logic [11:0] updated_q;
  logic        step_zero;
  logic        stall_next;

  assign summed_i = 18'(signed'(lane_coefficient[11:0])) + 18'(signed'(step_half_i[17:1])) + 18'(step_half_i[0]);
  assign summed_q = 18'(signed'(lane_coefficient[23:12])) + 18'(signed'(step_half_q[17:1])) + 18'(step_half_q[0]);
  assign updated_i = saturate_coefficient(summed_i);
  assign updated_q = saturate_coefficient(summed_q);
  assign step_zero = (step_half_i == '0 || step_half_i == '1) && (step_half_q == '0 || step_half_q == '1);
  assign stall_next = step_zero & error_large_step;

  // staging: results shift in at place 7 and lane k is in place k after the last one
  logic [7:1][23:0] staged_value;
  logic [7:1]       staged_stall;

  always_ff @(posedge clk_update) begin
    staged_value[7] <= {updated_q, updated_i};
    staged_stall[7] <= stall_next;
  end

  for (genvar lane = 1; lane < 7; lane++) begin : g_staging
    always_ff @(posedge clk_update) begin
      staged_value[lane] <= staged_value[lane+1];
      staged_stall[lane] <= staged_stall[lane+1];
    end
  end

  // Override priority. An override of lane 0 moves the reference and so counts for every lane.
  // block_first, block_last and override_strobe are each high in the cycle after their edge, so an
  // override at the block's first edge still counts for that block. override_now is the override being
  // written at the commit edge itself.
  logic [7:1] override_block;
  logic [7:1] override_update;
  logic [7:1] override_seen;
  logic [7:1] override_coming;
  logic [7:1] commit_mask;

  assign override_seen = override_strobe[7:1] | {7{override_strobe[0]}};
  assign override_coming = override_now[7:1] | {7{override_now[0]}};

  always_ff @(posedge clk) begin
    if (reset) begin
      override_block <= '0;
      override_update <= '0;
    end else begin
      override_block <= (block_first ? 7'd0 : override_block) | override_seen;
      override_update <= (block_last ? override_block : override_update) | override_seen;
    end
  end

  assign commit_mask = ~override_update & ~override_seen & ~override_coming;

  for (genvar lane = 1; lane <= 7; lane++) begin : g_commit
    assign stall_event[lane] = commit_now & commit_mask[lane] & staged_stall[lane];
    assign commit_values[24*(lane-1) +: 24] = staged_value[lane];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_load <= '0;
    end else begin
      commit_load <= {7{commit_now}} & commit_mask;
    end
  end

endmodule
