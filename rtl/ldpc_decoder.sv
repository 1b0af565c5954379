module ldpc_decoder
  import ldpc_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  start_code,
  input  logic [3:0]  start_iter,
  input  logic        start_early,
  input  logic [8:0]  start_word,
  input  logic        start_lenerr,
  output logic        can_start,
  output logic        owns_memory,

  output logic        in0_ce,
  output logic [7:0]  in0_addr,
  input  logic [47:0] in0_rdata,
  output logic        in1_ce,
  output logic [7:0]  in1_addr,
  input  logic [47:0] in1_rdata,
  output logic        in_release,

  output logic        post0_ce,
  output logic        post0_we,
  output logic [7:0]  post0_addr,
  output logic [63:0] post0_wdata,
  input  logic [63:0] post0_rdata,
  output logic        post1_ce,
  output logic        post1_we,
  output logic [7:0]  post1_addr,
  output logic [63:0] post1_wdata,
  input  logic [63:0] post1_rdata,

  output logic        chk0_ce,
  output logic        chk0_we,
  output logic [7:0]  chk0_addr,
  output logic [63:0] chk0_wdata,
  input  logic [63:0] chk0_rdata,
  output logic        chk1_ce,
  output logic        chk1_we,
  output logic [7:0]  chk1_addr,
  output logic [63:0] chk1_wdata,
  input  logic [63:0] chk1_rdata,
  output logic        chk2_ce,
  output logic        chk2_we,
  output logic [7:0]  chk2_addr,
  output logic [31:0] chk2_wdata,
  input  logic [31:0] chk2_rdata,

  output logic        hd_valid,
  input  logic        hd_ready,
  output logic        hd_wide,
  output logic [31:0] hd_data,
  output logic        hd_last,
  output logic [7:0]  hd_status
);

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    DECODE,
    OUTPUT
  } state_t;

  typedef struct packed {
    logic       bank;
    logic [7:0] address;
    logic [2:0] rotation;
    logic [4:0] edge_index;
    logic       first;
    logic       last;
    logic [1:0] degree_class;
    logic       tag;
    logic       iteration_last;
    logic       first_iteration;
    logic [7:0] row;
    logic       final_write;
  } token_t;

  localparam int STAGES = 25;

  // update, report and write stages of each degree class (3, 6, 10, 18)
  localparam int UPDATE_STAGE [4] = '{8, 11, 15, 23};
  localparam int REPORT_STAGE [4] = '{9, 12, 16, 24};
  localparam int WRITE_STAGE [4] = '{10, 12, 16, 24};

  state_t state;
  logic [1:0] rate;
  logic [3:0] iteration_limit;
  logic       early_stop;
  logic       length_error;
  logic [8:0] first_word;
  logic       copy_start;
  logic       decode_begin;
  logic       output_begin;
  logic       stopping;

  // codeword control
  logic       copy_done;
  logic       copy_write_valid;
  logic       copy_write_bank;
  logic [7:0] copy_write_address;
  logic [63:0] copy_write_data;
  logic       output_read_valid;
  logic       output_read_bank;
  logic [7:0] output_read_address;
  logic       output_reads_done;
  logic       output_done;
  logic [7:0] status;

  // schedule
  logic       schedule_busy;
  logic       schedule_valid;
  token_t     schedule_token;
  logic       check_read;
  logic [7:0] check_address;

  // edge pipeline
  token_t     tokens [STAGES];
  logic [STAGES-1:0] valid;
  logic       pipeline_busy;
  logic [3:0] update_hit;
  logic [3:0] report_hit;
  logic [3:0] write_hit;
  logic [4:0] update_edge;
  token_t     report_token;
  token_t     write_token;
  logic       write_any;
  logic       report_any;
  logic [63:0] read_word;
  logic [63:0] rotated_read;
  logic [63:0] lane_posteriors;
  logic [63:0] lane_results;
  logic [63:0] rotated_write;

  // stopping rule
  logic       decision;
  logic [3:0] decision_delay;
  logic [3:0] decision_tag;
  logic [3:0] iterations_run;
  logic       clean;
  logic       kill;
  logic       kill_tag;

  // syndrome of the hard decisions
  logic                   flip_valid;
  logic [7:0]             flip_signs;
  logic [7:0]             flip_address;
  logic                   flip_bank;
  logic [2:0]             flip_rotation;
  logic [5:0]             flip_subcolumn;
  logic [3:0]             flip_word;
  logic [95:0]            flip_shifts;
  logic [11:0]            toggle_enable_next;
  logic [11:0][3:0]       toggle_group_next;
  logic [11:0][7:0]       toggle_signs_next;
  logic [11:0]            toggle_enable;
  logic [11:0][3:0]       toggle_group;
  logic [11:0][7:0]       toggle_signs;
  logic [11:0][15:0][7:0] toggle_word;
  logic [11:0][15:0][7:0] parity;
  logic                   parity_clear;
  logic                   syndrome_zero;

  // check messages
  logic [7:0][4:0]  old_offset1;
  logic [7:0][4:0]  old_offset2;
  logic [7:0][4:0]  old_index;
  logic [7:0][17:0] old_signs;
  logic [7:0][17:0] old_upper_signs;
  logic [17:0]      old_upper_mask;
  logic [7:0][4:0]  result_offset1;
  logic [7:0][4:0]  result_offset2;
  logic [7:0][4:0]  result_index;
  logic [7:0][17:0] result_signs;
  logic [159:0]     check_row_in;
  logic [159:0]     check_row_out;
  logic             pack_first;
  logic             pack_second;
  logic             pack_write;
  logic [1:0]       pack_class;
  logic             old_load;
  logic             old_upper_load;

  // memory requests
  logic         check_ce;
  logic         check_we;
  logic [7:0]   check_addr;
  logic [159:0] check_wdata;
  logic [63:0]  post_wdata;

  logic [7:0] lane_enable;

  // posterior requests
  logic       write_live;
  logic       read_live;

  function automatic logic killed(input logic live, input logic tag, input logic kill_now, input logic dead_tag);
    killed = ~live | (kill_now & (tag == dead_tag));
  endfunction

  // codeword sequence
  // lane_enable holds one copy of (state == DECODE) for each lane, so that each lane's
  // enable leaves a register of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane_enable <= '0;
      rate <= '0;
      iteration_limit <= 4'd1;
      early_stop <= 1'b0;
      length_error <= 1'b0;
      first_word <= '0;
      decode_begin <= 1'b0;
      output_begin <= 1'b0;
    end else begin
      decode_begin <= 1'b0;
      output_begin <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= COPY;
            rate <= start_code;
            iteration_limit <= start_iter;
            early_stop <= start_early;
            length_error <= start_lenerr;
            first_word <= start_word;
          end
        end
        COPY: begin
          if (copy_done) begin
            state <= DECODE;
            lane_enable <= '1;
            decode_begin <= 1'b1;
          end
        end
        DECODE: begin
          if (stopping & ~pipeline_busy & ~schedule_busy) begin
            state <= OUTPUT;
            lane_enable <= '0;
            output_begin <= 1'b1;
          end
        end
        default: begin
          if (output_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign can_start = state == IDLE;
  assign owns_memory = (state == COPY) | (state == DECODE) | ((state == OUTPUT) & ~output_reads_done);
  assign status = {length_error, clean, iterations_run, rate};
  assign hd_wide = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_start <= 1'b0;
    end else begin
      copy_start <= (state == IDLE) & start;
    end
  end

  ldpc_copy u_copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (copy_start),
    .rate          (rate),
    .first_word    (first_word),
    .in0_ce        (in0_ce),
    .in0_addr      (in0_addr),
    .in0_rdata     (in0_rdata),
    .in1_ce        (in1_ce),
    .in1_addr      (in1_addr),
    .in1_rdata     (in1_rdata),
    .in_release    (in_release),
    .write_valid   (copy_write_valid),
    .write_bank    (copy_write_bank),
    .write_address (copy_write_address),
    .write_data    (copy_write_data),
    .done          (copy_done)
  );

  ldpc_schedule u_schedule (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rate                 (rate),
    .iteration_limit      (iteration_limit),
    .begin_decode         (decode_begin),
    .stop                 (kill),
    .busy                 (schedule_busy),
    .read_valid           (schedule_valid),
    .read_bank            (schedule_token.bank),
    .read_address         (schedule_token.address),
    .read_rotation        (schedule_token.rotation),
    .read_edge            (schedule_token.edge_index),
    .read_first           (schedule_token.first),
    .read_last            (schedule_token.last),
    .read_class           (schedule_token.degree_class),
    .read_tag             (schedule_token.tag),
    .read_iteration_last  (schedule_token.iteration_last),
    .read_first_iteration (schedule_token.first_iteration),
    .read_row             (schedule_token.row),
    .read_final_write     (schedule_token.final_write),
    .check_read           (check_read),
    .check_address        (check_address)
  );

  ldpc_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (output_begin),
    .rate         (rate),
    .status       (status),
    .read_valid   (output_read_valid),
    .read_bank    (output_read_bank),
    .read_address (output_read_address),
    .post0_rdata  (post0_rdata),
    .post1_rdata  (post1_rdata),
    .hd_valid     (hd_valid),
    .hd_ready     (hd_ready),
    .hd_data      (hd_data),
    .hd_last      (hd_last),
    .hd_status    (hd_status),
    .reads_done   (output_reads_done),
    .done         (output_done)
  );

  // token pipeline, stage 0 is the cycle of the read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= ~killed(schedule_valid, schedule_token.tag, kill, kill_tag);
      for (int s = 1; s < STAGES; s++) begin
        valid[s] <= ~killed(valid[s - 1], tokens[s - 1].tag, kill, kill_tag)
                  & (s - 1 < WRITE_STAGE[tokens[s - 1].degree_class]);
      end
    end
  end

  always_ff @(posedge clk) begin
    tokens[0] <= schedule_token;
    for (int s = 1; s < STAGES; s++) begin
      tokens[s] <= tokens[s - 1];
    end
  end

  assign pipeline_busy = |valid;

  // the update stage select is taken one stage early, so that it leaves a register
  always_ff @(posedge clk) begin
    update_edge <= '0;
    for (int c = 0; c < 4; c++) begin
      update_hit[c] <= valid[UPDATE_STAGE[c] - 1] & (tokens[UPDATE_STAGE[c] - 1].degree_class == c[1:0]);
      if (valid[UPDATE_STAGE[c] - 1] & (tokens[UPDATE_STAGE[c] - 1].degree_class == c[1:0])) begin
        update_edge <= tokens[UPDATE_STAGE[c] - 1].edge_index;
      end
    end
  end

  always_comb begin
    report_token = '0;
    write_token = '0;
    for (int c = 0; c < 4; c++) begin
      report_hit[c] = valid[REPORT_STAGE[c]] & (tokens[REPORT_STAGE[c]].degree_class == c[1:0]);
      write_hit[c] = valid[WRITE_STAGE[c]] & (tokens[WRITE_STAGE[c]].degree_class == c[1:0]);
      if (report_hit[c]) begin
        report_token = report_token | tokens[REPORT_STAGE[c]];
      end
      if (write_hit[c]) begin
        write_token = write_token | tokens[WRITE_STAGE[c]];
      end
    end
    report_any = |report_hit;
    write_any = |write_hit;
  end

  // read rotation into the lanes
  assign read_word = tokens[2].bank ? post1_rdata : post0_rdata;

  ldpc_rotator #(.TOWARD_LANES(1'b1)) u_read_rotator (
    .data_in  (read_word),
    .amount   (tokens[2].rotation),
    .data_out (rotated_read)
  );

  always_ff @(posedge clk) begin
    lane_posteriors <= rotated_read;
  end

  // lanes
  assign check_row_in = {chk2_rdata, chk1_rdata, chk0_rdata};
  assign old_load = valid[2] & tokens[2].first;
  assign old_upper_load = valid[3] & tokens[3].first & ~tokens[3].first_iteration;

  check_codec u_codec (
    .unpack_class    (tokens[2].degree_class),
    .unpack_zero     (tokens[2].first_iteration),
    .row_in          (check_row_in),
    .old_offset1        (old_offset1),
    .old_offset2        (old_offset2),
    .old_index       (old_index),
    .old_signs       (old_signs),
    .old_upper_signs (old_upper_signs),
    .old_upper_mask  (old_upper_mask),
    .pack_class      (pack_class),
    .pack_second     (pack_second),
    .result_offset1     (result_offset1),
    .result_offset2     (result_offset2),
    .result_index    (result_index),
    .result_signs    (result_signs),
    .row_out         (check_row_out)
  );

  for (genvar l = 0; l < 8; l++) begin : g_lane
    ldpc_lane u_lane (
      .clk              (clk),
      .enable           (lane_enable[l]),
      .old_load         (old_load),
      .old_offset1         (old_offset1[l]),
      .old_offset2         (old_offset2[l]),
      .old_index        (old_index[l]),
      .old_signs        (old_signs[l]),
      .old_upper_load   (old_upper_load),
      .old_upper_signs  (old_upper_signs[l]),
      .old_upper_mask   (old_upper_mask),
      .subtract_edge    (tokens[3].edge_index),
      .posterior        (lane_posteriors[8 * l +: 8]),
      .minimum_first    (tokens[5].first),
      .minimum_last     (tokens[5].last & valid[5]),
      .minimum_edge     (tokens[5].edge_index),
      .update_tap       (update_hit),
      .update_edge      (update_edge),
      .write_odd        (write_hit[0]),
      .posterior_out    (lane_results[8 * l +: 8]),
      .result_offset1      (result_offset1[l]),
      .result_offset2      (result_offset2[l]),
      .result_index     (result_index[l]),
      .result_signs     (result_signs[l])
    );
  end

  ldpc_rotator #(.TOWARD_LANES(1'b0)) u_write_rotator (
    .data_in  (lane_results),
    .amount   (write_token.rotation),
    .data_out (rotated_write)
  );

  // syndrome of the hard decisions after each iteration
  // The last write of a sub-column in an iteration gives its final hard decisions, so each
  // such write flips the parity of every check that the eight variables meet, in all layers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= write_live & write_token.final_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      flip_signs[l] <= lane_results[8 * l + 7];
    end
    flip_address <= write_token.address;
    flip_bank <= write_token.bank;
    flip_rotation <= write_token.rotation;
  end

  always_comb begin
    case (rate)
      2'd0: begin
        flip_subcolumn = {1'b0, flip_address[7:3]};
        flip_word = {flip_address[2:0], 1'b0};
      end
      2'd1: begin
        flip_subcolumn = flip_address[7:2];
        flip_word = {1'b0, flip_address[1:0], 1'b0};
      end
      default: begin
        flip_subcolumn = flip_address[6:1];
        flip_word = {2'b0, flip_address[0], 1'b0};
      end
    endcase
    flip_word[0] = flip_bank ^ subcolumn_offset(rate, flip_subcolumn);
    flip_shifts = check_shifts(rate, flip_subcolumn);
  end

  // a check c of a layer is lane c / T of group c % T, and meets variable (c + shift) % S
  always_comb begin
    for (int layer = 0; layer < 12; layer++) begin
      logic [6:0]  shift;
      logic [3:0]  shift_low;
      logic [2:0]  shift_high;
      logic        borrow;
      logic [2:0]  amount;
      logic [15:0] doubled;

      shift = flip_shifts[8 * layer +: 7];
      case (rate)
        2'd0: begin
          shift_low = shift[3:0];
          shift_high = shift[6:4];
        end
        2'd1: begin
          shift_low = {1'b0, shift[2:0]};
          shift_high = shift[5:3];
        end
        default: begin
          shift_low = {2'b0, shift[1:0]};
          shift_high = shift[4:2];
        end
      endcase
      borrow = flip_word < shift_low;
      amount = flip_rotation - shift_high - {2'd0, borrow};
      doubled = {flip_signs, flip_signs} << amount;
      toggle_enable_next[layer] = flip_valid & flip_shifts[8 * layer + 7];
      toggle_group_next[layer] = (flip_word - shift_low) & (4'd15 >> rate);
      toggle_signs_next[layer] = doubled[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_enable <= '0;
    end else begin
      toggle_enable <= toggle_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    toggle_group <= toggle_group_next;
    toggle_signs <= toggle_signs_next;
  end

  // one enable a layer, so that each layer's parities share one clock gate
  always_comb begin
    for (int layer = 0; layer < 12; layer++) begin
      for (int group = 0; group < 16; group++) begin
        toggle_word[layer][group] = (toggle_group[layer] == group[3:0]) ? toggle_signs[layer] : 8'd0;
      end
    end
  end

  assign parity_clear = copy_start | decision_delay[2];

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < 12; layer++) begin
      if (parity_clear | toggle_enable[layer]) begin
        parity[layer] <= parity_clear ? '0 : parity[layer] ^ toggle_word[layer];
      end
    end
  end

  // stopping rule
  // The last write of an iteration reaches the parities three cycles after its report, and
  // the decision follows one cycle later. The schedule keeps the next iteration's first write
  // clear of it.
  assign decision = report_any & report_token.iteration_last;
  assign kill = decision_delay[3] & ((iterations_run + 4'd1 == iteration_limit) | (early_stop & syndrome_zero));
  assign kill_tag = ~decision_tag[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_delay <= '0;
    end else begin
      decision_delay <= {decision_delay[2:0], decision};
    end
  end

  always_ff @(posedge clk) begin
    decision_tag <= {decision_tag[2:0], report_token.tag};
    if (decision_delay[2]) begin
      syndrome_zero <= ~|parity;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iterations_run <= '0;
      clean <= 1'b0;
      stopping <= 1'b0;
    end else if (copy_start) begin
      iterations_run <= '0;
      clean <= 1'b0;
      stopping <= 1'b0;
    end else begin
      if (decision_delay[3]) begin
        iterations_run <= iterations_run + 4'd1;
        clean <= syndrome_zero;
      end
      if (kill) begin
        stopping <= 1'b1;
      end
    end
  end

  // check memory requests; a kill only drops the enables, so it stays off the data path
  assign pack_first = valid[7] & tokens[7].last;
  assign pack_second = ~pack_first & valid[8] & tokens[8].last & tokens[8].degree_class[1];
  assign pack_class = pack_first ? tokens[7].degree_class : tokens[8].degree_class;
  assign pack_write = (pack_first & ~killed(valid[7], tokens[7].tag, kill, kill_tag))
                    | (pack_second & ~killed(valid[8], tokens[8].tag, kill, kill_tag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ce <= 1'b0;
      check_we <= 1'b0;
    end else begin
      check_ce <= pack_write | (check_read & ~kill);
      check_we <= pack_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_first) begin
      check_addr <= tokens[7].row;
    end else if (pack_second) begin
      check_addr <= tokens[8].row + 8'd1;
    end else begin
      check_addr <= check_address;
    end
    check_wdata <= check_row_out;
  end

  assign chk0_ce = check_ce;
  assign chk0_we = check_we;
  assign chk0_addr = check_addr;
  assign chk0_wdata = check_wdata[63:0];
  assign chk1_ce = check_ce;
  assign chk1_we = check_we;
  assign chk1_addr = check_addr;
  assign chk1_wdata = check_wdata[127:64];
  assign chk2_ce = check_ce;
  assign chk2_we = check_we;
  assign chk2_addr = check_addr;
  assign chk2_wdata = check_wdata[159:128];

  // posterior requests; the tables keep a read off the bank written in the same cycle
  logic [1:0] request_ce;
  logic [1:0] request_we;
  logic [7:0] request_address [2];

  assign write_live = ~killed(write_any, write_token.tag, kill, kill_tag);
  assign read_live = ~killed(schedule_valid, schedule_token.tag, kill, kill_tag);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_any & (write_token.bank == b[0])) begin
        request_ce[b] = write_live;
        request_we[b] = 1'b1;
        request_address[b] = write_token.address;
      end else if (schedule_valid & (schedule_token.bank == b[0])) begin
        request_ce[b] = read_live;
        request_we[b] = 1'b0;
        request_address[b] = schedule_token.address;
      end else if (copy_write_valid & (copy_write_bank == b[0])) begin
        request_ce[b] = 1'b1;
        request_we[b] = 1'b1;
        request_address[b] = copy_write_address;
      end else begin
        request_ce[b] = output_read_valid & (output_read_bank == b[0]);
        request_we[b] = 1'b0;
        request_address[b] = output_read_address;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post0_ce <= 1'b0;
      post0_we <= 1'b0;
      post1_ce <= 1'b0;
      post1_we <= 1'b0;
    end else begin
      post0_ce <= request_ce[0];
      post0_we <= request_we[0];
      post1_ce <= request_ce[1];
      post1_we <= request_we[1];
    end
  end

  always_ff @(posedge clk) begin
    post0_addr <= request_address[0];
    post1_addr <= request_address[1];
    post_wdata <= (state == COPY) ? copy_write_data : rotated_write;
  end

  assign post0_wdata = post_wdata;
  assign post1_wdata = post_wdata;

endmodule
