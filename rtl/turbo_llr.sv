module turbo_llr (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic                    in_valid,
  input  logic [4:0]              in_entry,
  input  logic                    in_half,
  input  logic                    in_short,
  input  logic [15:0][8:0]        alpha,
  input  logic [15:0][8:0]        beta,
  input  logic signed [7:0]       systematic0,
  input  logic signed [7:0]       systematic1,
  input  logic signed [4:0]       parity0,
  input  logic signed [4:0]       parity1,
  input  logic signed [4:0]       channel0,
  input  logic signed [4:0]       channel1,
  input  logic                    interleaved,
  input  logic                    hard,
  output logic                    out_valid,
  output logic [4:0]              out_entry,
  output logic                    out_half,
  output logic                    out_short,
  output logic [7:0]              out_bank0,
  output logic [7:0]              out_bank1
);

  import turbo_trellis::*;

  typedef struct packed {
    logic [4:0]        entry;
    logic              half;
    logic              short;
    logic signed [7:0] systematic0;
    logic signed [7:0] systematic1;
    logic signed [4:0] channel0;
    logic signed [4:0] channel1;
  } side_t;

  // The stage registers are packed arrays rather than memories: synthesis maps a memory word
  // with a data multiplexer on its write enable, which carries the pass enable to every bit.
  typedef logic signed [9:0] half_t;
  typedef logic signed [10:0] level_t;

  // capture
  logic              capture_valid;
  side_t             capture_side;
  logic [15:0][8:0]  capture_alpha;
  logic [15:0][8:0]  capture_beta;
  logic signed [4:0] capture_parity0;
  logic signed [4:0] capture_parity1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (enable) begin
      capture_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      capture_alpha <= alpha;
      capture_beta <= beta;
      capture_parity0 <= parity0;
      capture_parity1 <= parity1;
      capture_side <= '{entry: in_entry, half: in_half, short: in_short,
                        systematic0: systematic0, systematic1: systematic1,
                        channel0: channel0, channel1: channel1};
    end
  end

  // normalize, half-step terms through each middle state
  logic                    norm_valid;
  side_t                   norm_side;
  logic signed [8:0]       relative_alpha [16];
  logic signed [8:0]       relative_beta [16];
  logic signed [7:0]       first [2][2];
  logic signed [7:0]       second [2][2];
  half_t [15:0][1:0]       into;
  half_t [15:0][1:0]       out_of;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [8:0] sum0;
        logic signed [8:0] sum1;
        sum0 = (u == 0 ? 9'(capture_side.systematic0) : 9'sd0) + (c == 0 ? 9'(capture_parity0) : 9'sd0);
        sum1 = (u == 0 ? 9'(capture_side.systematic1) : 9'sd0) + (c == 0 ? 9'(capture_parity1) : 9'sd0);
        first[u][c] = 8'(sum0 >>> 1);
        second[u][c] = 8'(sum1 >>> 1);
      end
    end
    for (int s = 0; s < 16; s++) begin
      relative_alpha[s] = capture_alpha[s] - capture_alpha[0];
      relative_beta[s] = capture_beta[s] - capture_beta[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else if (enable) begin
      norm_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && capture_valid) begin
      norm_side <= capture_side;
      for (int m = 0; m < 16; m++) begin
        for (int u = 0; u < 2; u++) begin
          logic [3:0] source;
          logic [3:0] target;
          source = middle_source(m, u);
          target = next_state(4'(m), 1'(u));
          into[m][u] <= 10'(relative_alpha[source]) + 10'(first[u][parity(source, 1'(u))]);
          out_of[m][u] <= 10'(relative_beta[target]) + 10'(second[u][parity(4'(m), 1'(u))]);
        end
      end
    end
  end

  // best through each middle state, first tree level
  logic                     tree1_valid;
  side_t                    tree1_side;
  level_t [3:0][7:0]        tree1;

  function automatic logic signed [10:0] larger(input logic signed [10:0] a, input logic signed [10:0] b);
    return (a >= b) ? a : b;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree1_valid <= 1'b0;
    end else if (enable) begin
      tree1_valid <= norm_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && norm_valid) begin
      logic signed [10:0] into_best [16];
      logic signed [10:0] out_of_best [16];
      logic signed [10:0] leaf [4][16];
      for (int m = 0; m < 16; m++) begin
        into_best[m] = larger(11'(into[m][0]), 11'(into[m][1]));
        out_of_best[m] = larger(11'(out_of[m][0]), 11'(out_of[m][1]));
        leaf[0][m] = 11'(into[m][0]) + out_of_best[m];
        leaf[1][m] = 11'(into[m][1]) + out_of_best[m];
        leaf[2][m] = into_best[m] + 11'(out_of[m][0]);
        leaf[3][m] = into_best[m] + 11'(out_of[m][1]);
      end
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 8; k++) begin
          tree1[t][k] <= larger(leaf[t][2 * k], leaf[t][2 * k + 1]);
        end
      end
      tree1_side <= norm_side;
    end
  end

  // tree levels two and three
  logic                         tree3_valid;
  side_t                        tree3_side;
  level_t [3:0][1:0]            tree3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree3_valid <= 1'b0;
    end else if (enable) begin
      tree3_valid <= tree1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && tree1_valid) begin
      for (int t = 0; t < 4; t++) begin
        for (int k = 0; k < 2; k++) begin
          tree3[t][k] <= larger(larger(tree1[t][4 * k], tree1[t][4 * k + 1]),
                                larger(tree1[t][4 * k + 2], tree1[t][4 * k + 3]));
        end
      end
      tree3_side <= tree1_side;
    end
  end

  // last level, bit LLRs, kept as 2 lambda - systematic and the sign of lambda
  logic              lambda_valid;
  side_t             lambda_side;
  logic              lambda0_sign;
  logic              lambda1_sign;
  logic signed [12:0] excess0;
  logic signed [12:0] excess1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_valid <= 1'b0;
    end else if (enable) begin
      lambda_valid <= tree3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && tree3_valid) begin
      logic signed [10:0] best [4];
      for (int t = 0; t < 4; t++) begin
        best[t] = larger(tree3[t][0], tree3[t][1]);
      end
      lambda0_sign <= best[0] < best[1];
      lambda1_sign <= best[2] < best[3];
      excess0 <= 13'(best[0]) * 13'sd2 - 13'(best[1]) * 13'sd2 - 13'(tree3_side.systematic0);
      excess1 <= 13'(best[2]) * 13'sd2 - 13'(best[3]) * 13'sd2 - 13'(tree3_side.systematic1);
      lambda_side <= tree3_side;
    end
  end

  // extrinsic, posterior, hard decision
  // 3 excess / 4 toward zero, saturated at 63; up to 85, 3 excess fits nine bits
  function automatic logic signed [6:0] extrinsic(input logic signed [12:0] excess);
    logic [8:0] scaled;
    logic [8:0] rounded;
    if (excess > 13'sd85) begin
      return 7'sd63;
    end
    if (excess < -13'sd85) begin
      return -7'sd63;
    end
    scaled = 9'(excess) * 9'd3;
    rounded = scaled + (excess[12] ? 9'd3 : 9'd0);
    return 7'(rounded >> 2);
  endfunction

  // at most 63 + 16, so the sum never saturates
  function automatic logic [7:0] posterior(input logic signed [4:0] channel, input logic signed [6:0] value);
    return 8'(channel) + 8'(value);
  endfunction

  logic signed [6:0] extrinsic0;
  logic signed [6:0] extrinsic1;
  logic [7:0]        value0;
  logic [7:0]        value1;

  always_comb begin
    extrinsic0 = extrinsic(excess0);
    extrinsic1 = extrinsic(excess1);
    if (hard) begin
      value0 = {7'd0, lambda0_sign};
      value1 = {7'd0, lambda1_sign};
    end else if (interleaved) begin
      value0 = 8'(extrinsic0);
      value1 = 8'(extrinsic1);
    end else begin
      value0 = posterior(lambda_side.channel0, extrinsic0);
      value1 = posterior(lambda_side.channel1, extrinsic1);
    end
  end

  // bit 0 of an interleaved step sits at an odd position, so it goes to bank 1
  assign out_valid = lambda_valid;
  assign out_entry = lambda_side.entry;
  assign out_half = lambda_side.half;
  assign out_short = lambda_side.short;
  assign out_bank0 = interleaved ? value1 : value0;
  assign out_bank1 = interleaved ? value0 : value1;

endmodule
