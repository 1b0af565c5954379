module ldpc_copy
  import ldpc_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  rate,
  input  logic [8:0]  first_word,

  output logic        in0_ce,
  output logic [7:0]  in0_addr,
  input  logic [47:0] in0_rdata,
  output logic        in1_ce,
  output logic [7:0]  in1_addr,
  input  logic [47:0] in1_rdata,
  output logic        in_release,

  output logic        write_valid,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        done
);

  logic       busy;
  logic [5:0] transmitted;
  logic [6:0] clear_words;
  logic [3:0] last_word;

  // ring reads
  logic [5:0] fill_subcolumn;
  logic [3:0] fill_word;
  logic [8:0] ring_index;
  logic       fill_go;

  logic       request_valid;
  logic       request_bank;
  logic [3:0] request_word;
  logic       request_unit;
  logic       wait_valid;
  logic       wait_bank;
  logic [3:0] wait_word;
  logic       wait_unit;
  logic       land_valid;
  logic [1:0][0:0] land_bank;
  logic [3:0] land_word;

  // transpose buffer, two halves of 8 rows by 8 columns
  logic [4:0]  buffer [2][8][8];
  logic [1:0][47:0] land_data;
  logic [15:0] wait_rows;
  logic [15:0] land_rows;
  logic        land_quarter;
  logic [5:0]  land_subcolumn;

  // posterior writes
  logic [5:0] drain_subcolumn;
  logic [3:0] drain_word;
  logic       drain_go;
  logic       drain_half;
  logic [2:0] drain_column;
  logic [6:0] clear_count;
  logic       clear_go;
  logic [5:0] clear_subcolumn;
  logic [3:0] clear_word;
  logic [5:0] out_subcolumn;
  logic [3:0] out_word;

  always_comb begin
    case (rate)
      2'd0: begin
        transmitted = 6'd16;
        clear_words = 7'd64;
      end
      2'd1: begin
        transmitted = 6'd24;
        clear_words = 7'd32;
      end
      default: begin
        transmitted = 6'd40;
        clear_words = 7'd16;
      end
    endcase
  end

  assign last_word = 4'd15 >> rate;

  // the next sub-column may only land in a half whose words have all left
  always_comb begin
    if (rate == 2'd0) begin
      fill_go = busy & (fill_subcolumn != transmitted) & (drain_subcolumn >= fill_subcolumn);
    end else begin
      fill_go = busy & (fill_subcolumn != transmitted) & (drain_subcolumn + 6'd1 >= fill_subcolumn);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      fill_subcolumn <= '0;
      fill_word <= '0;
      ring_index <= '0;
    end else if (start) begin
      busy <= 1'b1;
      fill_subcolumn <= '0;
      fill_word <= '0;
      ring_index <= first_word;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (fill_go) begin
        ring_index <= ring_index + 9'd1;
        if (fill_word == last_word) begin
          fill_word <= '0;
          fill_subcolumn <= fill_subcolumn + 6'd1;
        end else begin
          fill_word <= fill_word + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in0_ce <= 1'b0;
      in1_ce <= 1'b0;
      request_valid <= 1'b0;
      wait_valid <= 1'b0;
      land_valid <= 1'b0;
      in_release <= 1'b0;
    end else begin
      in0_ce <= fill_go & ~ring_index[0];
      in1_ce <= fill_go & ring_index[0];
      request_valid <= fill_go;
      wait_valid <= request_valid;
      land_valid <= wait_valid;
      in_release <= land_valid;
    end
  end

  always_ff @(posedge clk) begin
    in0_addr <= ring_index[8:1];
    in1_addr <= ring_index[8:1];
    request_bank <= ring_index[0];
    request_word <= fill_word;
    request_unit <= fill_subcolumn[0];
    wait_bank <= request_bank;
    wait_word <= request_word;
    wait_unit <= request_unit;
    for (int h = 0; h < 2; h++) begin
      land_bank[h] <= wait_bank;
    end
    land_word <= wait_word;
  end

  // transpose; the rows to write are decoded a cycle ahead of the data
  always_comb begin
    wait_rows = '0;
    case (rate)
      2'd0: wait_rows[{wait_word[0], wait_word[3:1]}] = 1'b1;
      2'd1: wait_rows[{wait_unit, wait_word[2:0]}] = 1'b1;
      default: begin
        wait_rows[{wait_unit, wait_word[1:0], 1'b0}] = 1'b1;
        wait_rows[{wait_unit, wait_word[1:0], 1'b1}] = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    land_rows <= wait_valid ? wait_rows : 16'd0;
    land_quarter <= rate == 2'd2;
  end

  // Each half of the buffer selects the ring bank with its own copy of land_bank, which
  // would otherwise reach all 640 buffer registers.
  assign land_data[0] = land_bank[0] ? in1_rdata : in0_rdata;
  assign land_data[1] = land_bank[1] ? in1_rdata : in0_rdata;

  // at rate 4/5 a ring word fills two rows of four columns
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int r = 0; r < 8; r++) begin
        if (land_rows[8 * h + r]) begin
          for (int c = 0; c < 8; c++) begin
            if (land_quarter & r[0]) begin
              buffer[h][r][c] <= land_data[h][5 * ((c + 4) % 8) +: 5];
            end else begin
              buffer[h][r][c] <= land_data[h][5 * c +: 5];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_subcolumn <= '0;
    end else if (start) begin
      land_subcolumn <= '0;
    end else if (land_valid & (land_word == last_word)) begin
      land_subcolumn <= land_subcolumn + 6'd1;
    end
  end

  // drain and clear
  assign drain_go = busy & (drain_subcolumn != land_subcolumn);
  assign clear_go = busy & ~drain_go & (clear_count != clear_words);
  assign clear_word = clear_count[3:0] & last_word;

  always_comb begin
    case (rate)
      2'd0: clear_subcolumn = transmitted + {4'd0, clear_count[5:4]};
      2'd1: clear_subcolumn = transmitted + {4'd0, clear_count[4:3]};
      default: clear_subcolumn = transmitted + {4'd0, clear_count[3:2]};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_subcolumn <= '0;
      drain_word <= '0;
      clear_count <= '0;
      done <= 1'b0;
    end else if (start) begin
      drain_subcolumn <= '0;
      drain_word <= '0;
      clear_count <= '0;
      done <= 1'b0;
    end else begin
      if (drain_go) begin
        if (drain_word == last_word) begin
          drain_word <= '0;
          drain_subcolumn <= drain_subcolumn + 6'd1;
        end else begin
          drain_word <= drain_word + 4'd1;
        end
      end
      if (clear_go) begin
        clear_count <= clear_count + 7'd1;
      end
      done <= busy & ~done & (drain_subcolumn == transmitted) & (clear_count == clear_words);
    end
  end

  always_comb begin
    case (rate)
      2'd0: begin
        drain_half = drain_word[3];
        drain_column = drain_word[2:0];
      end
      2'd1: begin
        drain_half = drain_subcolumn[0];
        drain_column = drain_word[2:0];
      end
      default: begin
        drain_half = drain_subcolumn[0];
        drain_column = {1'b0, drain_word[1:0]};
      end
    endcase
  end

  assign out_subcolumn = drain_go ? drain_subcolumn : clear_subcolumn;
  assign out_word = drain_go ? drain_word : clear_word;

  always_comb begin
    write_valid = drain_go | clear_go;
    write_bank = out_word[0] ^ subcolumn_offset(rate, out_subcolumn);
    case (rate)
      2'd0: write_address = {out_subcolumn[4:0], out_word[3:1]};
      2'd1: write_address = {out_subcolumn, out_word[2:1]};
      default: write_address = {1'b0, out_subcolumn, out_word[1]};
    endcase
    for (int j = 0; j < 8; j++) begin
      if (drain_go) begin
        write_data[8 * j +: 8] = {{3{buffer[drain_half][j][drain_column][4]}}, buffer[drain_half][j][drain_column]};
      end else begin
        write_data[8 * j +: 8] = 8'd0;
      end
    end
  end

endmodule
