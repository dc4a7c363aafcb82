// Frame and row sequencing, flush rows, line-store schedule and rotation selects
module cre_frame_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  // BEAT STREAM
  input  logic         beat_valid,
  input  logic         beat_user,
  input  logic         beat_last,
  input  logic         beat_first,
  input  logic [9:0]   beat_index,
  input  logic         beat_key,
  // CONFIGURATION
  input  logic [8:0]   row_words,        // W/4
  input  logic [10:0]  frame_height,
  input  logic         size_change,
  input  logic         config_error,
  output logic         config_allowed,
  // LINE STORE
  output logic         read_enable,
  output logic [8:0]   read_address,
  output logic         write_enable,
  output logic [5:0]   write_select,
  output logic [8:0]   write_address,
  // ROTATION AND WINDOW
  output logic         rotate_load,
  output logic [48:0]  rotate_select,    // seven sources for each window row
  output logic         window_shift,
  output logic         window_first,     // shift brings word 0 of a row
  output logic         window_tail,      // shift without a new word after the last one
  output logic [10:0]  window_y,
  output logic         window_top,
  output logic         window_bottom,
  // STATISTICS AND BIST
  output logic         frame_start,      // also loads the active configuration
  output logic         frame_abort,
  output logic         invalidate,
  input  logic         stats_idle,
  input  logic         bist_busy,
  output logic         engine_idle,
  output logic         status_error
);

  // Covers the 17 cycles from the window to the output register and the input stages of the
  // statistics, which take their quads from the window as well.
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  // ROW SOURCES
  // Window row r of output row y holds image row mirror(y-3+r). Source 6 is the live word and
  // sources 0 to 5 are the line SRAMs. below counts flush rows, so rows past H-1 mirror back.
  function automatic logic [48:0] row_sources(input logic       top,
                                              input logic [2:0] row_low,
                                              input logic [2:0] row_mod6,
                                              input logic [1:0] below);
    logic [48:0] select;
    logic [4:0]  index;
    logic        live;
    select = '0;
    for (int r = 0; r < 7; r++) begin
      if (below != 2'd0 && r >= 7 - int'(below)) begin
        index = 5'(row_mod6) + 5'd12 - 5'(2 * below) - 5'(r);
        live = 1'b0;
      end else if (top) begin
        index = (5'(r) + 5'(row_low) >= 5'd6) ? 5'(r) + 5'(row_low) - 5'd6 : 5'd6 - 5'(r) - 5'(row_low);
        live = index == 5'(row_low);
      end else begin
        index = 5'(row_mod6) + 5'(r);
        live = r == 6;
      end
      if (index >= 5'd12) begin
        index = index - 5'd12;
      end else if (index >= 5'd6) begin
        index = index - 5'd6;
      end
      if (live) begin
        select[r * 7 + 6] = 1'b1;
      end else begin
        select[r * 7 + int'(index)] = 1'b1;
      end
    end
    return select;
  endfunction

  // STATE
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_GAP,
    FLUSH_ROW,
    FLUSH_DRAIN
  } flush_state_t;

  flush_state_t flush_state;
  logic [9:0]   flush_count;       // idle cycles left, or the virtual beat
  logic [1:0]   flush_rows;        // flush rows started
  logic         frame_active;      // rows of the frame still expected
  logic         row_active;        // current line is a row of the frame
  logic         row_reads;         // current row has window output
  logic         row_final;         // current row is row H-1
  logic [10:0]  row_next;          // index of the next row, flush rows included
  logic [2:0]   row_next_mod6;
  logic [4:0]   drain_count;

  // WIDTH LIMITS
  logic [9:0] last_beat;
  logic [8:0] last_word;

  assign last_word = row_words - 9'd1;
  assign last_beat = {last_word, 1'b1};

  // LINE CLASSIFICATION
  logic line_start;
  logic sof_line;
  logic sof_accept;
  logic sof_refused;
  logic row_line;
  logic blank_line;
  logic flush_busy;
  logic early_sof;
  logic blank_error;
  logic row_beat;
  logic at_last_beat;
  logic line_error;
  logic row_done;
  logic frame_done;
  logic next_reads;

  assign line_start = beat_valid & beat_first;
  assign sof_line = line_start & beat_user;
  assign sof_accept = sof_line & ~bist_busy;
  assign sof_refused = sof_line & bist_busy;
  assign row_line = line_start & ~beat_user & frame_active;
  assign blank_line = line_start & ~beat_user & ~frame_active;
  assign flush_busy = flush_state != FLUSH_IDLE;
  assign early_sof = sof_accept & (frame_active | flush_busy);
  assign blank_error = blank_line & (bist_busy | ~beat_key);
  assign row_beat = beat_valid & (beat_first ? sof_accept | row_line : row_active);
  assign at_last_beat = beat_index == last_beat;
  assign line_error = row_beat & (beat_last ^ at_last_beat);
  assign row_done = row_beat & beat_last & at_last_beat;
  assign frame_done = row_done & row_final;
  assign next_reads = row_next >= 11'd3;

  assign config_allowed = frame_active | ~bist_busy;

  // FLUSH SEQUENCE
  logic flush_beat;
  logic flush_row_start;

  assign flush_beat = flush_state == FLUSH_ROW;
  assign flush_row_start = flush_beat & (flush_count == 10'd0) & ~sof_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_count <= '0;
      flush_rows <= '0;
    end else if (sof_accept) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (frame_done) begin
            flush_state <= FLUSH_GAP;
            flush_count <= 10'd7;
            flush_rows <= '0;
          end
        end
        FLUSH_GAP: begin
          if (flush_count != 10'd0) begin
            flush_count <= flush_count - 10'd1;
          end else if (flush_rows == 2'd3) begin
            flush_state <= FLUSH_DRAIN;
          end else begin
            flush_state <= FLUSH_ROW;
          end
        end
        FLUSH_ROW: begin
          if (flush_count == 10'd0) begin
            flush_rows <= flush_rows + 2'd1;
          end
          if (flush_count == last_beat) begin
            flush_state <= FLUSH_GAP;
            flush_count <= 10'd7;
          end else begin
            flush_count <= flush_count + 10'd1;
          end
        end
        default: begin
          // The flush ends only once the last statistics are written, so that a
          // start of frame before then counts as early and the bank stays not valid.
          if ((drain_count == 5'd0) && stats_idle) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // FRAME AND ROW STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      row_active <= 1'b0;
      row_reads <= 1'b0;
      row_final <= 1'b0;
      row_next <= '0;
      row_next_mod6 <= '0;
      write_select <= '0;
    end else begin
      // A start-of-frame line of one beat is also a short line, and its error
      // must end the frame that it starts.
      if (sof_accept && !line_error) begin
        frame_active <= 1'b1;
      end else if (frame_done || line_error || sof_refused) begin
        frame_active <= 1'b0;
      end
      if (beat_valid) begin
        row_active <= row_beat & ~beat_last & ~at_last_beat;
      end
      if (sof_accept) begin
        row_reads <= 1'b0;
        row_final <= 1'b0;
        row_next <= 11'd1;
        row_next_mod6 <= 3'd1;
        write_select <= 6'b000001;
      end else if (row_line || flush_row_start) begin
        row_reads <= next_reads;
        row_final <= row_next == frame_height - 11'd1;
        row_next <= row_next + 11'd1;
        row_next_mod6 <= (row_next_mod6 == 3'd5) ? 3'd0 : row_next_mod6 + 3'd1;
        write_select <= 6'b000001 << row_next_mod6;
      end
    end
  end

  // LINE-STORE SCHEDULE
  // All six SRAMs read word c in the cycle after beat 2c, and the row's own SRAM writes it one cycle later.
  logic live_read;
  logic flush_read;

  assign live_read = beat_valid & ~beat_index[0] & (beat_first ? row_line & next_reads : row_active & row_reads);
  assign flush_read = flush_beat & ~flush_count[0] & ~sof_accept;
  assign read_enable = live_read | flush_read;
  assign read_address = flush_beat ? flush_count[9:1] : beat_index[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= row_beat & ~beat_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (row_beat) begin
      write_address <= beat_index[9:1];
    end
  end

  // WORD EVENTS
  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_flush;
  logic arrive_first;
  logic arrive_last;
  logic tail_wait;
  logic row_complete;

  // A live row gets its tail only when tlast comes on the expected beat.
  assign row_complete = read_flush | (beat_valid & beat_last);

  // An accepted start of frame cancels a pending tail. Otherwise the last row of a cut flush would
  // reach the statistics as complete after their banks have swapped.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_flush <= 1'b0;
      rotate_load <= 1'b0;
      arrive_first <= 1'b0;
      arrive_last <= 1'b0;
      tail_wait <= 1'b0;
      window_tail <= 1'b0;
    end else begin
      read_valid <= read_enable;
      read_first <= read_address == 9'd0;
      read_last <= read_address == last_word;
      read_flush <= flush_read;
      rotate_load <= read_valid;
      arrive_first <= read_first;
      arrive_last <= read_valid & read_last & row_complete & ~sof_accept;
      tail_wait <= arrive_last & ~sof_accept;
      window_tail <= tail_wait & ~sof_accept;
    end
  end

  assign window_shift = rotate_load | window_tail;
  assign window_first = rotate_load & arrive_first;

  // WINDOW ROW
  logic window_load;

  assign window_load = (row_line & next_reads) | flush_row_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_select <= '0;
      window_y <= '0;
      window_top <= 1'b0;
      window_bottom <= 1'b0;
    end else if (window_load) begin
      rotate_select <= row_sources(row_next < 11'd6, row_next[2:0], row_next_mod6,
                                   flush_row_start ? flush_rows + 2'd1 : 2'd0);
      window_y <= row_next - 11'd3;
      window_top <= row_next == 11'd3;
      window_bottom <= flush_row_start & (flush_rows == 2'd2);
    end
  end

  // IDLE DETECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      engine_idle <= 1'b0;
    end else begin
      if (read_enable || window_shift) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end
      // An accepted start of frame clears idle at once, because a BIST request
      // sampled in the next cycle would otherwise start beside the frame.
      engine_idle <= ~frame_active & ~sof_accept & ~flush_busy & (drain_count == 5'd0) & stats_idle;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      invalidate <= 1'b0;
      frame_abort <= 1'b0;
      status_error <= 1'b0;
    end else begin
      frame_start <= sof_accept;
      invalidate <= sof_accept & size_change;
      frame_abort <= line_error | (sof_refused & frame_active) | early_sof;
      status_error <= line_error | early_sof | blank_error | sof_refused | config_error;
    end
  end

endmodule
