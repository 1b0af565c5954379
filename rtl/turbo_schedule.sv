module turbo_schedule (
  input  logic         clk,
  input  logic         rst_n,

  // dispatch
  input  logic         start,
  input  logic [3:0]   start_iter,
  input  logic [8:0]   start_word,
  input  logic         start_lenerr,
  output logic         can_start,
  output logic         owns_memory,

  // pass enable, one copy of busy for each group of SISO registers
  output logic         forward_enable,
  output logic         acquire_enable,
  output logic         backward_enable,
  output logic         recompute_enable,
  output logic         buffer_enable,
  output logic         llr_enable,
  output logic         output_enable,

  // input ring
  output logic         in0_ce,
  output logic [7:0]   in0_addr,
  input  logic [47:0]  in0_rdata,
  output logic         in1_ce,
  output logic [7:0]   in1_addr,
  input  logic [47:0]  in1_rdata,
  output logic         in_release,

  // posterior banks
  output logic         post0_ce,
  output logic         post0_we,
  output logic [7:0]   post0_addr,
  output logic [63:0]  post0_wdata,
  input  logic [63:0]  post0_rdata,
  output logic         post1_ce,
  output logic         post1_we,
  output logic [7:0]   post1_addr,
  output logic [63:0]  post1_wdata,
  input  logic [63:0]  post1_rdata,

  // check memories, one 160-bit row
  output logic         chk_ce,
  output logic         chk_we,
  output logic [7:0]   chk_addr,
  output logic [159:0] chk_wdata,
  input  logic [159:0] chk_rdata,

  // hard decisions
  output logic         hd_valid,
  input  logic         hd_ready,
  output logic [1:0]   hd_bits,
  output logic         hd_last,
  output logic [7:0]   hd_status,

  // interleaver
  output logic         forward_restart,
  output logic         forward_advance,
  input  logic [9:0]   forward_odd,
  input  logic [9:0]   forward_even,
  output logic         inverse_restart,
  output logic         inverse_advance,
  input  logic [9:0]   inverse_even,
  input  logic [9:0]   inverse_odd,

  // SISO
  output logic         interleaved,
  output logic         interleaved_next,
  output logic         hard,
  output logic         step_valid,
  output logic [28:0]  step_data,
  output logic [1:0]   step_slot,
  output logic [4:0]   step_position,
  output logic         step_keep,
  output logic         forward_start,
  input  logic [143:0] alpha_store,
  input  logic         alpha_store_valid,
  output logic         acquire_read,
  output logic [3:0]   acquire_select,
  output logic         acquire_init,
  output logic         acquire_terminated,
  output logic         acquire_last,
  output logic         backward_read,
  output logic [3:0]   backward_select,
  output logic         backward_init,
  output logic         backward_terminated,
  output logic         backward_step,
  output logic         backward_output,
  output logic [4:0]   backward_entry,
  output logic         backward_half,
  output logic [1:0]   backward_alpha_select,
  output logic         short_window,
  output logic         recompute_first,
  output logic         recompute_load,
  output logic         recompute_second,
  output logic [2:0][11:0] recompute_tap,
  output logic [143:0] alpha_load,

  // packer
  output logic         output_start,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_bank0,
  input  logic [63:0]  write_bank1,
  input  logic [5:0]   pack_window,
  input  logic [4:0]   pack_entry,
  input  logic         pack_reading,
  input  logic         pack_last,
  input  logic         pack_done,
  input  logic         pack_done_next
);

  localparam int STEPS = 894;
  localparam int OUTPUTS = 892;
  localparam int ROWS = 149;
  localparam int PACK_LEAD = 7;
  localparam logic [7:0] X_BASE = 8'd0;
  localparam logic [7:0] Y_BASE = 8'd112;
  localparam logic [7:0] HD_BASE = 8'd224;
  localparam logic [7:0] ALPHA_BASE = 8'd160;
  localparam logic [1:0] PHASE_ALPHA_READ = 2'd0;
  localparam logic [1:0] PHASE_ALPHA_WRITE = 2'd1;
  localparam logic [1:0] PHASE_CHANNEL = 2'd2;

  function automatic logic [4:0] window_length(input logic [5:0] window);
    return (window == 6'd49) ? 5'd12 : 5'd18;
  endfunction

  // codeword and pass state
  logic       busy;
  logic       busy_next;
  logic       begin_codeword;
  logic [3:0] pass;
  logic [3:0] pass_next;
  logic [3:0] last_pass;
  logic [3:0] last_pass_next;
  logic [8:0] first_word;
  logic [3:0] iterations;
  logic       length_error;
  logic       first_pass;
  logic       waiting;
  logic       waiting_next;
  logic       finishing;
  logic       finishing_next;
  logic       pass_end;
  logic       pass_start;
  logic       pass_start_next;
  logic       deinterleave_reading;
  logic       deinterleave_next;

  assign first_pass = pass == 4'd0;
  assign interleaved = pass[0];
  assign interleaved_next = pass_next[0];
  assign hard = pass == last_pass;
  assign finishing = busy && !waiting && !begin_codeword && pack_done;
  assign pass_end = finishing && pass == last_pass;
  assign can_start = !busy;
  assign owns_memory = busy || deinterleave_reading;

  // A pass starts in the cycle after the last word is packed. The first
  // interleaved pass also waits until the previous codeword's decisions are read.
  assign busy_next = start || (busy && !pass_end);

  always_comb begin
    pass_next = pass;
    last_pass_next = last_pass;
    waiting_next = waiting && deinterleave_reading;
    if (start) begin
      pass_next = '0;
      last_pass_next = 4'(5'(start_iter) * 5'd2 - 5'd1);
      waiting_next = 1'b0;
    end else if (finishing) begin
      waiting_next = waiting;
      if (pass != last_pass) begin
        pass_next = pass + 4'd1;
        waiting_next = (pass == 4'd0) && deinterleave_reading;
      end
    end
  end

  // The pass start is registered from the next state, because it clears the 144 forward
  // metrics, the packer and the schedule's counters: each of these takes its own copy
  // (forward_start, output_start, pass_start).
  assign finishing_next = busy_next && !waiting_next && !start && pack_done_next;
  assign pass_start_next = start
                        || (finishing_next && pass_next != last_pass_next && !(pass_next == 4'd0 && deinterleave_next))
                        || (waiting_next && !deinterleave_next);

  // Each group of SISO registers (the four ACS units, the window buffer, the LLR unit and
  // the packer) takes its own copy of busy as its enable, so that no enable net reaches more
  // than one group. The copies are separate registers because synthesis folds the bits of a
  // vector register that share one input.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      forward_enable <= 1'b0;
      acquire_enable <= 1'b0;
      backward_enable <= 1'b0;
      recompute_enable <= 1'b0;
      buffer_enable <= 1'b0;
      llr_enable <= 1'b0;
      output_enable <= 1'b0;
      begin_codeword <= 1'b0;
      pass <= '0;
      last_pass <= '0;
      waiting <= 1'b0;
      pass_start <= 1'b0;
      forward_start <= 1'b0;
      output_start <= 1'b0;
      first_word <= '0;
      iterations <= '0;
      length_error <= 1'b0;
    end else begin
      busy <= busy_next;
      forward_enable <= busy_next;
      acquire_enable <= busy_next;
      backward_enable <= busy_next;
      recompute_enable <= busy_next;
      buffer_enable <= busy_next;
      llr_enable <= busy_next;
      output_enable <= busy_next;
      begin_codeword <= start;
      pass <= pass_next;
      last_pass <= last_pass_next;
      waiting <= waiting_next;
      pass_start <= pass_start_next;
      forward_start <= pass_start_next;
      output_start <= pass_start_next;
      if (start) begin
        first_word <= start_word;
        iterations <= start_iter;
        length_error <= start_lenerr;
      end
    end
  end

  // Both generators restart while the last word of a pass is packed, unless
  // the deinterleave still walks the natural order.
  assign forward_restart = busy && pack_last;
  assign inverse_restart = busy && pack_last && !deinterleave_reading;

  // check memory slot phase
  logic [1:0] phase;
  logic [1:0] phase_next;

  assign phase_next = (phase == 2'd2) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // fetch counters
  logic        fetch_active;
  logic [9:0]  fetch_step;
  logic [5:0]  fetch_window;
  logic [4:0]  fetch_position;
  logic [1:0]  fetch_third;
  logic [2:0]  fetch_sixth;
  logic [7:0]  fetch_row;
  logic        fetch_needs_post;
  logic        fetch_slot_free;
  logic        fetch_channel_ready;
  logic        fetch_issue;
  logic        fetch_finished;

  // window progress of the other units
  logic [5:0]  written_windows;
  logic        written_now;
  logic [5:0]  written_now_window;
  logic        acquire_active;
  logic [5:0]  acquire_window;
  logic [5:0]  acquire_next;
  logic [4:0]  acquire_index;
  logic [4:0]  acquire_length;
  logic [5:0]  acquire_finished;
  logic        alpha_active;
  logic [5:0]  alpha_window;
  logic [5:0]  alpha_next;
  logic [1:0]  alpha_phase;
  logic [2:0]  alpha_group;
  logic [2:0]  alpha_groups;
  logic        backward_active;
  logic [5:0]  backward_window;
  logic [5:0]  backward_next;
  logic [4:0]  backward_index;
  logic [4:0]  backward_length;
  logic [5:0]  backward_finished;
  logic        backward_begin;

  logic        alpha_read;
  logic        alpha_write;
  logic        row_write;
  logic        row_read;
  logic        row_prefetched;

  assign acquire_finished = acquire_next - (acquire_active ? 6'd1 : 6'd0);
  assign backward_finished = backward_next - (backward_active ? 6'd1 : 6'd0);

  // row buffer, two channel rows of six steps
  logic [119:0] row_data [2];
  logic [1:0]   row_ready;
  logic [1:0]   row_requested;
  logic [1:0]   row_full;
  logic [7:0]   row_read_next;
  logic         row_reader;
  logic [7:0]   row_write_next;
  logic         row_arrive;
  logic         row_arrive_entry;
  logic [2:0]   row_pipe_valid;
  logic [2:0]   row_pipe_entry;

  assign fetch_needs_post = !first_pass && fetch_step < 10'(OUTPUTS);

  always_comb begin
    fetch_slot_free = 1'b1;
    if (fetch_window >= 6'd4) begin
      fetch_slot_free = (backward_finished > fetch_window - 6'd4)
                     || (backward_active && backward_window == fetch_window - 6'd4 && backward_index >= backward_length - 5'd4);
    end
  end

  always_comb begin
    fetch_channel_ready = 1'b1;
    if (!first_pass) begin
      fetch_channel_ready = row_ready[fetch_row[0]] || (row_arrive && row_arrive_entry == fetch_row[0]);
    end
  end

  assign fetch_issue = fetch_active && !waiting && fetch_slot_free && fetch_channel_ready
                    && !(fetch_needs_post && write_request);
  assign fetch_finished = !fetch_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_step <= '0;
      fetch_window <= '0;
      fetch_position <= '0;
      fetch_third <= '0;
      fetch_sixth <= '0;
      fetch_row <= '0;
    end else if (pass_start) begin
      fetch_active <= 1'b1;
      fetch_step <= '0;
      fetch_window <= '0;
      fetch_position <= '0;
      fetch_third <= '0;
      fetch_sixth <= '0;
      fetch_row <= '0;
    end else if (fetch_issue) begin
      fetch_step <= fetch_step + 10'd1;
      fetch_active <= fetch_step != 10'(STEPS - 1);
      if (fetch_position == window_length(fetch_window) - 5'd1) begin
        fetch_position <= '0;
        fetch_window <= fetch_window + 6'd1;
      end else begin
        fetch_position <= fetch_position + 5'd1;
      end
      fetch_third <= (fetch_third == 2'd2) ? 2'd0 : fetch_third + 2'd1;
      if (fetch_sixth == 3'd5) begin
        fetch_sixth <= '0;
        fetch_row <= fetch_row + 8'd1;
      end else begin
        fetch_sixth <= fetch_sixth + 3'd1;
      end
    end
  end

  assign forward_advance = fetch_issue && interleaved && fetch_needs_post;

  // fetch pipeline
  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic [4:0] position;
    logic       keep;
    logic       window_last;
    logic [5:0] window;
    logic [2:0] byte0;
    logic [2:0] byte1;
    logic       post;
    logic       ring_bank;
    logic       ring_upper;
    logic       ring_word;
    logic [1:0] ring_offset;
    logic       row_entry;
    logic [2:0] row_offset;
  } fetch_tag_t;

  fetch_tag_t fetch_tag;
  fetch_tag_t fetch_pipe1;
  fetch_tag_t fetch_pipe2;
  fetch_tag_t fetch_pipe3;
  logic [8:0] ring_index;
  logic [1:0] ring_offset;

  assign ring_index = first_word + 9'(fetch_step >> 1);

  // ring word w of a codeword fills word w mod 3 of channel row w / 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_offset <= '0;
    end else if (pass_start) begin
      ring_offset <= '0;
    end else if (fetch_issue && first_pass && !fetch_step[0]) begin
      ring_offset <= (ring_offset == 2'd2) ? 2'd0 : ring_offset + 2'd1;
    end
  end

  always_comb begin
    fetch_tag = '0;
    fetch_tag.valid = fetch_issue;
    fetch_tag.slot = fetch_window[1:0];
    fetch_tag.position = (fetch_window == 6'd49) ? fetch_position + 5'd6 : fetch_position;
    fetch_tag.keep = fetch_third == 2'd0;
    fetch_tag.window_last = fetch_position == window_length(fetch_window) - 5'd1;
    fetch_tag.window = fetch_window;
    fetch_tag.byte0 = interleaved ? forward_even[2:0] : inverse_even[2:0];
    fetch_tag.byte1 = interleaved ? forward_odd[2:0] : inverse_odd[2:0];
    fetch_tag.post = fetch_needs_post;
    fetch_tag.ring_bank = ring_index[0];
    fetch_tag.ring_upper = fetch_step[0];
    fetch_tag.ring_word = first_pass && !fetch_step[0];
    fetch_tag.ring_offset = ring_offset;
    fetch_tag.row_entry = fetch_row[0];
    fetch_tag.row_offset = fetch_sixth;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe1 <= '0;
      fetch_pipe2 <= '0;
      fetch_pipe3 <= '0;
    end else begin
      fetch_pipe1 <= fetch_tag;
      fetch_pipe2 <= fetch_pipe1;
      fetch_pipe3 <= fetch_pipe2;
    end
  end

  // read data is valid two cycles after the request, three after the decision
  // step data from the ring or a channel row, and the posterior entries
  logic [19:0]       beat;
  logic [47:0]       ring_data;
  logic signed [4:0] channel0;
  logic signed [4:0] channel1;
  logic signed [4:0] parity;
  logic signed [7:0] entry0;
  logic signed [7:0] entry1;
  logic [11:0]       field0;
  logic [11:0]       field1;

  assign ring_data = fetch_pipe3.ring_bank ? in1_rdata : in0_rdata;

  always_comb begin
    if (first_pass) begin
      beat = fetch_pipe3.ring_upper ? ring_data[39:20] : ring_data[19:0];
    end else begin
      beat = row_data[fetch_pipe3.row_entry][fetch_pipe3.row_offset * 20 +: 20];
    end
  end

  assign channel0 = beat[4:0];
  assign channel1 = beat[14:10];
  assign parity = interleaved ? beat[19:15] : beat[9:5];
  assign entry0 = post0_rdata[fetch_pipe3.byte0 * 8 +: 8];
  assign entry1 = post1_rdata[fetch_pipe3.byte1 * 8 +: 8];

  // Decoder 2 keeps X, and its bit 0 sits at an odd position, in bank 1.
  // Decoder 1 keeps Y and the channel value apart, because its extrinsic
  // output needs the channel value and Y never exceeds 7 bits.
  always_comb begin
    if (interleaved) begin
      field0 = {4'd0, fetch_pipe3.post ? entry1 : 8'sd0};
      field1 = {4'd0, fetch_pipe3.post ? entry0 : 8'sd0};
    end else begin
      field0 = {fetch_pipe3.post ? entry0[6:0] : 7'd0, channel0};
      field1 = {fetch_pipe3.post ? entry1[6:0] : 7'd0, channel1};
    end
  end

  logic step_window_last;
  logic [5:0] step_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= fetch_pipe3.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe3.valid) begin
      step_data <= {parity, field1, field0};
      step_slot <= fetch_pipe3.slot;
      step_position <= fetch_pipe3.position;
      step_keep <= fetch_pipe3.keep;
      step_window_last <= fetch_pipe3.window_last;
      step_window <= fetch_pipe3.window;
    end
  end

  assign written_now = step_valid && step_window_last;
  assign written_now_window = step_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_windows <= '0;
    end else if (pass_start) begin
      written_windows <= '0;
    end else if (written_now) begin
      written_windows <= written_windows + 6'd1;
    end
  end

  // acquisition of window w over window w + 1
  logic acquire_go;
  logic [5:0] acquire_target;

  assign acquire_target = acquire_next + 6'd1;

  always_comb begin
    acquire_go = busy && acquire_next <= 6'd48;
    if (acquire_active && acquire_index != acquire_length - 5'd1) begin
      acquire_go = 1'b0;
    end
    if (!(written_windows > acquire_target || (written_now && written_now_window == acquire_target))) begin
      acquire_go = 1'b0;
    end
    if (acquire_next != 6'd0 && alpha_next < acquire_next) begin
      acquire_go = 1'b0;
    end
    if (pass_start) begin
      acquire_go = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_active <= 1'b0;
      acquire_window <= '0;
      acquire_next <= '0;
      acquire_index <= '0;
      acquire_length <= 5'd18;
      acquire_select <= 4'b0010;
    end else if (pass_start) begin
      acquire_active <= 1'b0;
      acquire_next <= '0;
      acquire_index <= '0;
    end else if (acquire_go) begin
      acquire_active <= 1'b1;
      acquire_window <= acquire_next;
      acquire_select <= 4'b0001 << 2'(acquire_next + 6'd1);
      acquire_next <= acquire_next + 6'd1;
      acquire_index <= '0;
      acquire_length <= window_length(acquire_target);
    end else if (acquire_active) begin
      if (acquire_index == acquire_length - 5'd1) begin
        acquire_active <= 1'b0;
      end else begin
        acquire_index <= acquire_index + 5'd1;
      end
    end
  end

  assign acquire_read = acquire_active;
  assign acquire_init = acquire_active && acquire_index == 5'd0;
  assign acquire_terminated = acquire_window == 6'd48;
  assign acquire_last = acquire_index == acquire_length - 5'd1;

  // backward recursion of window w, metric rows and taps first
  logic backward_go;
  always_comb begin
    backward_go = busy && alpha_next <= 6'd49 && phase_next == PHASE_ALPHA_READ && !pass_start;
    if (alpha_next != 6'd49) begin
      if (!(acquire_finished > alpha_next
            || (acquire_active && acquire_window == alpha_next && acquire_index >= acquire_length - 5'd4))) begin
        backward_go = 1'b0;
      end
    end
    if (alpha_next != 6'd0) begin
      if (!(backward_finished >= alpha_next
            || (backward_active && backward_window == alpha_next - 6'd1 && backward_index >= backward_length - 5'd5))) begin
        backward_go = 1'b0;
      end
    end
    if (alpha_next >= 6'd2) begin
      if (!(pack_window > alpha_next - 6'd2
            || (pack_window == alpha_next - 6'd2 && pack_reading && pack_entry >= 5'(PACK_LEAD)))) begin
        backward_go = 1'b0;
      end
    end
    if (alpha_active && !(alpha_phase == 2'd2 && alpha_group == alpha_groups - 3'd1)) begin
      backward_go = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_active <= 1'b0;
      alpha_window <= '0;
      alpha_next <= '0;
      alpha_phase <= '0;
      alpha_group <= '0;
      alpha_groups <= 3'd6;
    end else if (pass_start) begin
      alpha_active <= 1'b0;
      alpha_next <= '0;
    end else if (backward_go) begin
      alpha_active <= 1'b1;
      alpha_window <= alpha_next;
      alpha_next <= alpha_next + 6'd1;
      alpha_phase <= '0;
      alpha_group <= '0;
      alpha_groups <= (alpha_next == 6'd49) ? 3'd4 : 3'd6;
    end else if (alpha_active) begin
      if (alpha_phase == 2'd2) begin
        alpha_phase <= '0;
        alpha_group <= alpha_group + 3'd1;
        if (alpha_group == alpha_groups - 3'd1) begin
          alpha_active <= 1'b0;
        end
      end else begin
        alpha_phase <= alpha_phase + 2'd1;
      end
    end
  end

  // taps decided a cycle ahead: the first tap selects across the whole recompute unit, so it
  // leaves a register of its own instead of sharing alpha_phase with the check requests, and
  // recompute_load is its copy for the 144-bit load of the recompute metric
  logic       tap_ahead;
  logic       tap_second;
  logic       recompute_top;
  logic [1:0] recompute_slot;

  assign tap_ahead = alpha_active && alpha_phase == 2'd1 && !pass_start;

  // The tap select is one-hot over slot and position (13, 15 and 16 of each slot). The
  // first tap of a group reads one place lower because the slot has not turned yet. Each
  // third of the tap word has its own copy of the select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recompute_first <= 1'b0;
      recompute_load <= 1'b0;
      recompute_top <= 1'b0;
      recompute_slot <= '0;
      recompute_tap <= '0;
      tap_second <= 1'b0;
    end else begin
      recompute_first <= tap_ahead;
      recompute_load <= tap_ahead;
      if (tap_ahead) begin
        recompute_top <= alpha_group == 3'd0;
        recompute_slot <= alpha_window[1:0];
      end
      for (int copy = 0; copy < 3; copy++) begin
        for (int slot = 0; slot < 4; slot++) begin
          recompute_tap[copy][3 * slot] <= tap_ahead && alpha_window[1:0] == 2'(slot) && alpha_group != 3'd0;
          recompute_tap[copy][3 * slot + 1] <= (tap_ahead && alpha_window[1:0] == 2'(slot) && alpha_group == 3'd0)
                                               || (recompute_first && recompute_slot == 2'(slot) && !recompute_top);
          recompute_tap[copy][3 * slot + 2] <= recompute_first && recompute_slot == 2'(slot) && recompute_top;
        end
      end
      tap_second <= recompute_first;
    end
  end

  assign recompute_second = tap_second;
  assign alpha_load = chk_rdata[143:0];

  // backward steps start with the fifth cycle of the alpha sequence
  logic [3:0]      begin_delay;
  logic [3:0][5:0] begin_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_delay <= '0;
      begin_window <= '0;
    end else if (pass_start) begin
      begin_delay <= '0;
    end else begin
      begin_delay <= {begin_delay[2:0], backward_go};
      begin_window <= {begin_window[2:0], alpha_next};
    end
  end

  assign backward_begin = begin_delay[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_active <= 1'b0;
      backward_window <= '0;
      backward_next <= '0;
      backward_index <= '0;
      backward_length <= 5'd18;
      backward_select <= 4'b0001;
    end else if (pass_start) begin
      backward_active <= 1'b0;
      backward_next <= '0;
      backward_index <= '0;
    end else if (backward_begin) begin
      backward_active <= 1'b1;
      backward_window <= begin_window[3];
      backward_select <= 4'b0001 << begin_window[3][1:0];
      backward_next <= begin_window[3] + 6'd1;
      backward_index <= '0;
      backward_length <= window_length(begin_window[3]);
    end else if (backward_active) begin
      if (backward_index == backward_length - 5'd1) begin
        backward_active <= 1'b0;
      end else begin
        backward_index <= backward_index + 5'd1;
      end
    end
  end

  logic [1:0] backward_third;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_third <= '0;
    end else if (backward_begin) begin
      backward_third <= '0;
    end else if (backward_active) begin
      backward_third <= (backward_third == 2'd2) ? 2'd0 : backward_third + 2'd1;
    end
  end

  assign backward_read = backward_active;
  assign backward_init = backward_active && backward_index == 5'd0;
  assign backward_terminated = backward_window == 6'd49;
  assign backward_step = backward_index != backward_length - 5'd1;
  assign backward_output = backward_window != 6'd49 || backward_index >= 5'd2;
  assign backward_entry = backward_length - 5'd1 - backward_index;
  assign backward_half = backward_window[0];
  assign backward_alpha_select = backward_third;
  assign short_window = (acquire_active && acquire_window == 6'd48) || (backward_active && backward_window == 6'd49);

  // forward metric rows, one per group of three steps
  logic       alpha_pending;
  logic [2:0] alpha_row_group;
  logic [1:0] alpha_row_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_row_group <= '0;
      alpha_row_slot <= '0;
    end else if (pass_start) begin
      alpha_row_group <= '0;
      alpha_row_slot <= '0;
    end else if (alpha_write) begin
      if (alpha_row_group == 3'd5) begin
        alpha_row_group <= '0;
        alpha_row_slot <= alpha_row_slot + 2'd1;
      end else begin
        alpha_row_group <= alpha_row_group + 3'd1;
      end
    end
  end

  // check memory requests for the next cycle
  logic [2:0] read_group;

  assign read_group = backward_go ? ((alpha_next == 6'd49) ? 3'd3 : 3'd5) : (alpha_groups - 3'd2 - alpha_group);
  assign alpha_read = backward_go || (alpha_active && alpha_phase == 2'd2 && alpha_group != alpha_groups - 3'd1);
  assign alpha_write = phase_next == PHASE_ALPHA_WRITE && (alpha_pending || alpha_store_valid);
  assign row_write = phase_next == PHASE_CHANNEL && first_pass && busy && row_full[row_write_next[0]];
  assign row_read = phase_next == PHASE_CHANNEL && row_reader && row_read_next < 8'(ROWS)
                 && !row_ready[row_read_next[0]] && !row_requested[row_read_next[0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_pending <= 1'b0;
    end else if (alpha_write) begin
      alpha_pending <= 1'b0;
    end else if (alpha_store_valid) begin
      alpha_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_ce <= 1'b0;
      chk_we <= 1'b0;
      chk_addr <= '0;
    end else begin
      chk_ce <= alpha_read || alpha_write || row_write || row_read;
      chk_we <= alpha_write || row_write;
      if (alpha_read) begin
        chk_addr <= ALPHA_BASE + 8'(backward_go ? alpha_next[1:0] : alpha_window[1:0]) * 8'd6 + 8'(read_group);
      end else if (alpha_write) begin
        chk_addr <= ALPHA_BASE + 8'(alpha_row_slot) * 8'd6 + 8'(alpha_row_group);
      end else if (row_write) begin
        chk_addr <= row_write_next;
      end else if (row_read) begin
        chk_addr <= row_read_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alpha_write) begin
      chk_wdata <= {16'd0, alpha_store};
    end else if (row_write) begin
      chk_wdata <= {40'd0, row_data[row_write_next[0]]};
    end
  end

  // channel rows, assembled from ring words in the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pipe_valid <= '0;
      row_pipe_entry <= '0;
    end else begin
      row_pipe_valid <= {row_pipe_valid[1:0], row_read};
      row_pipe_entry <= {row_pipe_entry[1:0], row_read_next[0]};
    end
  end

  assign row_arrive = row_pipe_valid[2];
  assign row_arrive_entry = row_pipe_entry[2];

  logic row_free;
  logic row_reader_begin;

  assign row_free = fetch_issue && !first_pass && (fetch_sixth == 3'd5);
  assign row_reader_begin = busy && !row_reader && fetch_finished && !row_prefetched && !hard
                         && !(first_pass && row_write_next != 8'(ROWS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ready <= '0;
      row_requested <= '0;
      row_full <= '0;
      row_read_next <= '0;
      row_reader <= 1'b0;
      row_write_next <= '0;
      row_prefetched <= 1'b0;
    end else if (begin_codeword) begin
      row_ready <= '0;
      row_requested <= '0;
      row_full <= '0;
      row_read_next <= '0;
      row_reader <= 1'b0;
      row_write_next <= '0;
      row_prefetched <= 1'b0;
    end else begin
      if (pass_start) begin
        row_prefetched <= 1'b0;
      end
      if (row_reader_begin) begin
        row_reader <= 1'b1;
        row_prefetched <= 1'b1;
      end
      if (row_read) begin
        row_requested[row_read_next[0]] <= 1'b1;
        row_read_next <= row_read_next + 8'd1;
        if (row_read_next == 8'(ROWS - 1)) begin
          row_reader <= 1'b0;
        end
      end
      if (row_arrive) begin
        row_requested[row_arrive_entry] <= 1'b0;
        row_ready[row_arrive_entry] <= 1'b1;
      end
      if (row_free) begin
        row_ready[fetch_row[0]] <= 1'b0;
        if (fetch_row == 8'(ROWS - 1)) begin
          row_read_next <= '0;
        end
      end
      if (fetch_pipe3.valid && fetch_pipe3.ring_word && fetch_pipe3.ring_offset == 2'd2) begin
        row_full[fetch_pipe3.row_entry] <= 1'b1;
      end
      if (row_write) begin
        row_full[row_write_next[0]] <= 1'b0;
        row_write_next <= row_write_next + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_arrive) begin
      row_data[row_arrive_entry] <= chk_rdata[119:0];
    end else if (fetch_pipe3.valid && fetch_pipe3.ring_word) begin
      // constant part-selects: a computed one reaches simulation from yosys as an
      // out-of-range select, which verilator reads as a whole
      for (int offset = 0; offset < 3; offset++) begin
        if (fetch_pipe3.ring_offset == 2'(offset)) begin
          row_data[fetch_pipe3.row_entry][40 * offset +: 40] <= ring_data[39:0];
        end
      end
    end
  end

  // input ring reads, one word per two steps, returned as read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in0_ce <= 1'b0;
      in1_ce <= 1'b0;
      in0_addr <= '0;
      in1_addr <= '0;
      in_release <= 1'b0;
    end else begin
      in0_ce <= fetch_issue && first_pass && !fetch_step[0] && !ring_index[0];
      in1_ce <= fetch_issue && first_pass && !fetch_step[0] && ring_index[0];
      in_release <= fetch_issue && first_pass && !fetch_step[0];
      if (fetch_issue && first_pass && !fetch_step[0]) begin
        in0_addr <= ring_index[8:1];
        in1_addr <= ring_index[8:1];
      end
    end
  end

  // deinterleave of the hard decisions, two bits a cycle
  logic       deinterleave_issue;
  logic [9:0] deinterleave_count;
  logic [2:0] hd_count;
  logic [1:0] hd_inflight;
  logic [7:0] deinterleave_status;

  typedef struct packed {
    logic       valid;
    logic [5:0] bit0;
    logic [5:0] bit1;
    logic       last;
  } hd_tag_t;

  hd_tag_t hd_pipe1;
  hd_tag_t hd_pipe2;
  hd_tag_t hd_pipe3;

  assign deinterleave_issue = deinterleave_reading && !write_request
                           && (3'(hd_count) + 3'(hd_inflight) < 3'd5);
  assign inverse_advance = deinterleave_issue || (fetch_issue && !interleaved && fetch_needs_post);

  assign deinterleave_next = pass_end
                          || (deinterleave_reading && !(deinterleave_issue && deinterleave_count == 10'(OUTPUTS - 1)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deinterleave_reading <= 1'b0;
      deinterleave_count <= '0;
      deinterleave_status <= '0;
    end else begin
      deinterleave_reading <= deinterleave_next;
      if (pass_end) begin
        deinterleave_count <= '0;
        deinterleave_status <= {length_error, 1'b0, iterations, 2'd3};
      end else if (deinterleave_issue) begin
        deinterleave_count <= deinterleave_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_pipe1 <= '0;
      hd_pipe2 <= '0;
      hd_pipe3 <= '0;
    end else begin
      hd_pipe1 <= '{valid: deinterleave_issue, bit0: inverse_even[5:0], bit1: inverse_odd[5:0],
                    last: deinterleave_count == 10'(OUTPUTS - 1)};
      hd_pipe2 <= hd_pipe1;
      hd_pipe3 <= hd_pipe2;
    end
  end

  always_comb begin
    hd_inflight = 2'(hd_pipe1.valid) + 2'(hd_pipe2.valid) + 2'(hd_pipe3.valid);
  end

  // output queue
  logic [2:0] hd_queue [5];
  logic [2:0] hd_head;
  logic [2:0] hd_tail;
  logic       hd_push;
  logic       hd_pop;

  assign hd_push = hd_pipe3.valid;
  assign hd_pop = hd_valid && hd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_head <= '0;
      hd_tail <= '0;
      hd_count <= '0;
    end else begin
      if (hd_push) begin
        hd_tail <= (hd_tail == 3'd4) ? 3'd0 : hd_tail + 3'd1;
      end
      if (hd_pop) begin
        hd_head <= (hd_head == 3'd4) ? 3'd0 : hd_head + 3'd1;
      end
      hd_count <= hd_count + 3'(hd_push) - 3'(hd_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (hd_push) begin
      hd_queue[hd_tail] <= {hd_pipe3.last, post1_rdata[hd_pipe3.bit1], post0_rdata[hd_pipe3.bit0]};
    end
  end

  assign hd_valid = hd_count != 3'd0;
  assign hd_bits = hd_queue[hd_head][1:0];
  assign hd_last = hd_valid && hd_queue[hd_head][2];
  assign hd_status = hd_last ? deinterleave_status : 8'd0;

  // posterior bank requests: packed writes first, then fetch, then deinterleave
  logic [7:0] read_word0;
  logic [7:0] read_word1;

  always_comb begin
    if (deinterleave_issue) begin
      read_word0 = HD_BASE + 8'(inverse_even[9:6]);
      read_word1 = HD_BASE + 8'(inverse_odd[9:6]);
    end else if (interleaved) begin
      read_word0 = X_BASE + 8'(forward_even[9:3]);
      read_word1 = X_BASE + 8'(forward_odd[9:3]);
    end else begin
      read_word0 = Y_BASE + 8'(inverse_even[9:3]);
      read_word1 = Y_BASE + 8'(inverse_odd[9:3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post0_ce <= 1'b0;
      post0_we <= 1'b0;
      post0_addr <= '0;
      post1_ce <= 1'b0;
      post1_we <= 1'b0;
      post1_addr <= '0;
    end else begin
      post0_ce <= write_request || (fetch_issue && fetch_needs_post) || deinterleave_issue;
      post1_ce <= write_request || (fetch_issue && fetch_needs_post) || deinterleave_issue;
      post0_we <= write_request;
      post1_we <= write_request;
      if (write_request) begin
        post0_addr <= write_address;
        post1_addr <= write_address;
      end else if ((fetch_issue && fetch_needs_post) || deinterleave_issue) begin
        post0_addr <= read_word0;
        post1_addr <= read_word1;
      end
    end
  end

  // the packer's word registers hold each word through its write cycle
  assign post0_wdata = write_bank0;
  assign post1_wdata = write_bank1;

endmodule
