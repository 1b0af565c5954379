module turbo_window_buffer #(
  parameter int WIDTH = 29
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [1:0]       write_slot,
  input  logic [4:0]       write_position,
  input  logic [WIDTH-1:0] write_data,
  input  logic             a_rotate,
  input  logic [3:0]       a_select,
  input  logic             b_rotate,
  input  logic [3:0]       b_select,
  input  logic             short_window,
  input  logic [2:0][11:0] tap_select,
  output logic [WIDTH-1:0] a_tail,
  output logic [WIDTH-1:0] b_tail,
  output logic [WIDTH-1:0] tap
);

  // Window-local step r sits at position r + 18 - length. A read takes
  // position 17 and rotates the slot one place toward it.
  logic [WIDTH-1:0] entry [4][18];

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic rotate;
        rotate = (a_rotate && a_select[slot]) || (b_rotate && b_select[slot]);
        for (int position = 0; position < 18; position++) begin
          if (rotate) begin
            if (position == 0) begin
              entry[slot][position] <= entry[slot][17];
            end else if (position == 6 && slot == 1 && short_window) begin
              // the 12-step last window always lands in slot 1
              entry[slot][position] <= entry[slot][17];
            end else begin
              entry[slot][position] <= entry[slot][position - 1];
            end
          end else if (write && write_slot == 2'(slot) && write_position == 5'(position)) begin
            entry[slot][position] <= write_data;
          end
        end
      end
    end
  end

  // The selects arrive one-hot from registers, so each read is a flat AND-OR
  // rather than a decoder ahead of a multiplexer. The tap select comes in three copies,
  // each serving a third of the word.
  always_comb begin
    a_tail = '0;
    b_tail = '0;
    tap = '0;
    for (int slot = 0; slot < 4; slot++) begin
      a_tail = a_tail | (entry[slot][17] & {WIDTH{a_select[slot]}});
      b_tail = b_tail | (entry[slot][17] & {WIDTH{b_select[slot]}});
      for (int b = 0; b < WIDTH; b++) begin
        tap[b] = tap[b] | (entry[slot][13][b] & tap_select[b * 3 / WIDTH][3 * slot])
                        | (entry[slot][15][b] & tap_select[b * 3 / WIDTH][3 * slot + 1])
                        | (entry[slot][16][b] & tap_select[b * 3 / WIDTH][3 * slot + 2]);
      end
    end
  end

endmodule
