module ldpc_lane (
  input  logic        clk,
  input  logic        enable,

  input  logic        old_load,
  input  logic [4:0]  old_offset1,
  input  logic [4:0]  old_offset2,
  input  logic [4:0]  old_index,
  input  logic [17:0] old_signs,
  input  logic        old_upper_load,
  input  logic [17:0] old_upper_signs,
  input  logic [17:0] old_upper_mask,

  input  logic [4:0]  subtract_edge,
  input  logic [7:0]  posterior,

  input  logic        minimum_first,
  input  logic        minimum_last,
  input  logic [4:0]  minimum_edge,

  input  logic [3:0]  update_tap,
  input  logic [4:0]  update_edge,
  input  logic        write_odd,
  output logic [7:0]  posterior_out,

  output logic [4:0]  result_offset1,
  output logic [4:0]  result_offset2,
  output logic [4:0]  result_index,
  output logic [17:0] result_signs
);

  localparam int DELAY = 18;

  logic [4:0]  saved_offset1;
  logic [4:0]  saved_offset2;
  logic [4:0]  saved_index;
  logic [17:0] saved_signs;

  logic [4:0]  old_magnitude;
  logic        old_negative;
  logic [8:0]  posterior_wide;
  logic [8:0]  old_wide;
  logic [8:0]  subtract_q;

  logic [8:0]  q1;
  logic [8:0]  q1_abs;
  logic [4:0]  magnitude_next;

  logic [8:0]  q2;
  logic [4:0]  magnitude2;
  logic        negative2;

  logic [4:0]  min1;
  logic [4:0]  min2;
  logic [4:0]  min_index;
  logic        parity;
  logic [17:0] negatives;
  logic [4:0]  min1_next;
  logic [4:0]  min2_next;
  logic [4:0]  min_index_next;
  logic        parity_next;
  logic [17:0] negatives_next;
  logic        below1;
  logic        below2;

  logic        result_parity;

  logic [8:0]  delay_line [DELAY];
  logic [8:0]  update_q;
  logic [4:0]  new_magnitude;
  logic        new_negative;
  logic signed [9:0] sum;
  logic [7:0]  saturated;

  logic [7:0]  updated;
  logic [7:0]  updated_late;

  // old check message
  always_ff @(posedge clk) begin
    if (enable) begin
      if (old_load) begin
        saved_offset1 <= old_offset1;
        saved_offset2 <= old_offset2;
        saved_index <= old_index;
        saved_signs <= old_signs;
      end else if (old_upper_load) begin
        saved_signs <= (saved_signs & ~old_upper_mask) | (old_upper_signs & old_upper_mask);
      end
    end
  end

  // subtract
  always_comb begin
    old_magnitude = (subtract_edge == saved_index) ? saved_offset2 : saved_offset1;
    old_negative = saved_signs[subtract_edge];
    posterior_wide = {posterior[7], posterior};
    old_wide = {4'd0, old_magnitude};
    subtract_q = old_negative ? posterior_wide + old_wide : posterior_wide - old_wide;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      q1 <= subtract_q;
    end
  end

  // magnitude
  always_comb begin
    q1_abs = q1[8] ? -q1 : q1;
    magnitude_next = (q1_abs > 9'd31) ? 5'd31 : q1_abs[4:0];
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      q2 <= q1;
      magnitude2 <= magnitude_next;
      negative2 <= q1[8];
    end
  end

  // minimum loop, one edge a cycle
  always_comb begin
    below1 = magnitude2 < min1;
    below2 = magnitude2 < min2;
    if (minimum_first) begin
      min1_next = magnitude2;
      min2_next = 5'd31;
      min_index_next = minimum_edge;
      parity_next = negative2;
    end else begin
      min1_next = below1 ? magnitude2 : min1;
      min2_next = below1 ? min1 : (below2 ? magnitude2 : min2);
      min_index_next = below1 ? minimum_edge : min_index;
      parity_next = parity ^ negative2;
    end
    negatives_next = negatives;
    negatives_next[minimum_edge] = negative2;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      min1 <= min1_next;
      min2 <= min2_next;
      min_index <= min_index_next;
      parity <= parity_next;
      negatives <= negatives_next;
    end
  end

  // results keep the offset magnitudes, which are all that the check row needs
  always_ff @(posedge clk) begin
    if (enable && minimum_last) begin
      result_offset1 <= min1_next - {4'd0, min1_next != 5'd0};
      result_offset2 <= min2_next - {4'd0, min2_next != 5'd0};
      result_index <= min_index_next;
      result_parity <= parity_next;
      result_signs <= negatives_next ^ {18{parity_next}};
    end
  end

  // q store until the group's minimum is known
  always_ff @(posedge clk) begin
    if (enable) begin
      delay_line[0] <= q2;
      for (int i = 1; i < DELAY; i++) begin
        delay_line[i] <= delay_line[i - 1];
      end
    end
  end

  always_comb begin
    update_q = ({9{update_tap[0]}} & delay_line[2])
             | ({9{update_tap[1]}} & delay_line[5])
             | ({9{update_tap[2]}} & delay_line[9])
             | ({9{update_tap[3]}} & delay_line[17]);
  end

  // update
  always_comb begin
    new_magnitude = (update_edge == result_index) ? result_offset2 : result_offset1;
    new_negative = result_parity ^ update_q[8];
    if (new_negative) begin
      sum = {update_q[8], update_q} - {5'd0, new_magnitude};
    end else begin
      sum = {update_q[8], update_q} + {5'd0, new_magnitude};
    end
    if (sum > 10'sd127) begin
      saturated = 8'h7f;
    end else if (sum < -10'sd127) begin
      saturated = 8'h81;
    end else begin
      saturated = sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      updated <= saturated;
      updated_late <= updated;
    end
  end

  assign posterior_out = write_odd ? updated_late : updated;

endmodule
