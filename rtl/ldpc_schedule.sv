module ldpc_schedule
  import ldpc_tables_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] rate,
  input  logic [3:0] iteration_limit,
  input  logic       begin_decode,
  input  logic       stop,

  output logic       busy,
  output logic       read_valid,
  output logic       read_bank,
  output logic [7:0] read_address,
  output logic [2:0] read_rotation,
  output logic [4:0] read_edge,
  output logic       read_first,
  output logic       read_last,
  output logic [1:0] read_class,
  output logic       read_tag,
  output logic       read_iteration_last,
  output logic       read_first_iteration,
  output logic [7:0] read_row,
  output logic       read_final_write,
  output logic       check_read,
  output logic [7:0] check_address
);

  // issue counters
  logic                  active;
  logic [3:0]            layer;
  logic [3:0]            position;
  logic [4:0]            edge_count;
  logic [3:0]            iteration;
  logic [STALL_BITS-1:0] stall;

  logic [4:0] degree;
  logic [1:0] degree_class;
  logic [3:0] last_position;
  logic       issue;
  logic       group_done;
  logic       layer_done;
  logic       iteration_done;
  logic       limit_reached;
  logic [3:0] next_layer;

  // lookup stage
  logic        lookup_valid;
  logic [14:0] lookup_entry;
  logic [3:0]  lookup_group;
  logic [4:0]  lookup_edge;
  logic        lookup_first;
  logic        lookup_last;
  logic [1:0]  lookup_class;
  logic        lookup_tag;
  logic        lookup_iteration_last;
  logic        lookup_first_iteration;
  logic [7:0]  lookup_row;
  logic [4:0]  entry_index;
  logic [3:0]  group;
  logic [7:0]  group_row;

  // address stage
  logic [5:0] subcolumn;
  logic [6:0] shift;
  logic       offset;
  logic [6:0] place;
  logic [3:0] word;
  logic [2:0] slot;
  logic [7:0] address;
  logic       two_rows;

  function automatic logic [4:0] class_degree(input logic [1:0] code_rate, input logic [1:0] class_index);
    case (class_index)
      2'd0: class_degree = 5'd3;
      default: class_degree = (code_rate == 2'd0) ? 5'd6 : ((code_rate == 2'd1) ? 5'd10 : 5'd18);
    endcase
  endfunction

  assign degree_class = (layer < 4'd4) ? 2'd0 : rate + 2'd1;
  assign degree = class_degree(rate, degree_class);
  assign last_position = 4'd15 >> rate;

  assign issue = active & (stall == '0);
  assign group_done = edge_count == degree - 5'd1;
  assign layer_done = group_done & (position == last_position);
  assign iteration_done = layer_done & (layer == 4'd11);
  assign limit_reached = iteration + 4'd1 == iteration_limit;
  assign next_layer = (layer == 4'd11) ? 4'd0 : layer + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      layer <= '0;
      position <= '0;
      edge_count <= '0;
      iteration <= '0;
      stall <= '0;
    end else if (stop) begin
      active <= 1'b0;
    end else if (begin_decode) begin
      active <= 1'b1;
      layer <= '0;
      position <= '0;
      edge_count <= '0;
      iteration <= '0;
      stall <= layer_stall(rate, 4'd0);
    end else if (active) begin
      if (stall != '0) begin
        stall <= stall - 1'b1;
      end else if (group_done) begin
        edge_count <= '0;
        if (position == last_position) begin
          position <= '0;
          layer <= next_layer;
          stall <= layer_stall(rate, next_layer);
          if (iteration_done) begin
            iteration <= iteration + 4'd1;
            if (limit_reached) begin
              active <= 1'b0;
            end
          end
        end else begin
          position <= position + 4'd1;
        end
      end else begin
        edge_count <= edge_count + 5'd1;
      end
    end
  end

  assign busy = active | lookup_valid | read_valid;

  // table lookup
  assign entry_index = position[0] ? degree - 5'd1 - edge_count : edge_count;
  assign group = (first_group(rate, layer) + position) & last_position;
  assign group_row = row_base(rate, layer) + ((degree_class >= 2'd2) ? {3'd0, group, 1'b0} : {4'd0, group});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= issue & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    lookup_entry <= edge_entry(rate, layer, entry_index);
    lookup_group <= group;
    lookup_edge <= edge_count;
    lookup_first <= edge_count == 5'd0;
    lookup_last <= group_done;
    lookup_class <= degree_class;
    lookup_tag <= iteration[0];
    lookup_iteration_last <= iteration_done;
    lookup_first_iteration <= iteration == 4'd0;
    lookup_row <= group_row;
  end

  // word address, bank and rotation
  assign offset = lookup_entry[13];
  assign subcolumn = lookup_entry[12:7];
  assign shift = lookup_entry[6:0];
  assign place = (shift + {3'd0, lookup_group}) & (7'd127 >> rate);
  assign two_rows = lookup_class >= 2'd2;

  always_comb begin
    case (rate)
      2'd0: begin
        word = place[3:0];
        slot = place[6:4];
        address = {subcolumn[4:0], word[3:1]};
      end
      2'd1: begin
        word = {1'b0, place[2:0]};
        slot = place[5:3];
        address = {subcolumn[5:0], word[2:1]};
      end
      default: begin
        word = {2'b0, place[1:0]};
        slot = place[4:2];
        address = {1'b0, subcolumn[5:0], word[1]};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      check_read <= 1'b0;
    end else begin
      read_valid <= lookup_valid & ~stop;
      check_read <= lookup_valid & ~stop & ~lookup_first_iteration
                  & (lookup_first | (two_rows & (lookup_edge == 5'd1)));
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= word[0] ^ offset;
    read_address <= address;
    read_rotation <= slot;
    read_edge <= lookup_edge;
    read_first <= lookup_first;
    read_last <= lookup_last;
    read_class <= lookup_class;
    read_tag <= lookup_tag;
    read_iteration_last <= lookup_iteration_last;
    read_first_iteration <= lookup_first_iteration;
    read_row <= lookup_row;
    read_final_write <= lookup_entry[14];
    check_address <= lookup_first ? lookup_row : lookup_row + 8'd1;
  end

endmodule
