// Two-word row history, edge mirroring and the beat slices of the 7x8 window
module cre_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // ROWS AND WORD EVENTS
  input  logic [447:0] rows,           // incoming word of each window row
  input  logic         shift,
  input  logic         shift_first,    // incoming word is word 0 of its row
  input  logic         shift_tail,     // no incoming word, last word of the row is centred
  input  logic [10:0]  row_y,
  input  logic         row_top,        // output row 0
  input  logic         row_bottom,     // output row H-1
  // SLICE
  output logic         win_valid,
  output logic [895:0] win_slice,      // row r, column k at bits 16(8r+k)+15:16(8r+k)
  output logic [10:0]  win_x,
  output logic [10:0]  win_y,
  output logic         win_row_first,
  output logic         win_row_last,
  output logic         win_frame_first,
  output logic         win_frame_last
);

  // HISTORY
  // Pixel 0 of the older word is never part of a slice, so only its pixels 1 to 3 are kept.
  logic         history_clk;
  logic [447:0] centre_words;
  logic [335:0] older_words;

  cre_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int r = 0; r < 7; r++) begin
      centre_words[r * 64 +: 64] <= rows[r * 64 +: 64];
      older_words[r * 48 +: 48] <= centre_words[r * 64 + 16 +: 48];
    end
  end

  // BEAT SEQUENCE
  logic       beat_early;      // first beat of a centred word
  logic       beat_late;       // second beat of a centred word
  logic       left_next;       // the next centred word is word 0
  logic       left_edge;
  logic       right_edge;
  logic [8:0] centre_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_early <= 1'b0;
      beat_late <= 1'b0;
      left_next <= 1'b0;
      left_edge <= 1'b0;
      right_edge <= 1'b0;
      centre_word <= '0;
    end else begin
      beat_early <= shift & ~shift_first;
      beat_late <= beat_early;
      if (shift) begin
        left_next <= shift_first;
        left_edge <= left_next;
        right_edge <= shift_tail;
        centre_word <= left_next ? 9'd0 : centre_word + 9'd1;
      end
    end
  end

  assign win_valid = beat_early | beat_late;
  assign win_x = {centre_word, beat_late, 1'b0};
  assign win_y = row_y;
  assign win_row_first = beat_early & left_edge;
  assign win_row_last = beat_late & right_edge;
  assign win_frame_first = win_row_first & row_top;
  assign win_frame_last = win_row_last & row_bottom;

  // SLICES
  // Columns left of the row mirror from word 0 and columns right of it from the last word.
  always_comb begin
    for (int r = 0; r < 7; r++) begin
      logic [15:0] centre [4];
      logic [15:0] older [3];       // pixels 1 to 3 of the older word
      logic [15:0] incoming [3];
      for (int i = 0; i < 4; i++) begin
        centre[i] = centre_words[r * 64 + i * 16 +: 16];
      end
      for (int i = 0; i < 3; i++) begin
        older[i] = older_words[r * 48 + i * 16 +: 16];
        incoming[i] = rows[r * 64 + i * 16 +: 16];
      end
      if (beat_late) begin
        win_slice[(r * 8 + 0) * 16 +: 16] = left_edge ? centre[1] : older[2];
        win_slice[(r * 8 + 1) * 16 +: 16] = centre[0];
        win_slice[(r * 8 + 2) * 16 +: 16] = centre[1];
        win_slice[(r * 8 + 3) * 16 +: 16] = centre[2];
        win_slice[(r * 8 + 4) * 16 +: 16] = centre[3];
        win_slice[(r * 8 + 5) * 16 +: 16] = right_edge ? centre[2] : incoming[0];
        win_slice[(r * 8 + 6) * 16 +: 16] = right_edge ? centre[1] : incoming[1];
        win_slice[(r * 8 + 7) * 16 +: 16] = right_edge ? centre[0] : incoming[2];
      end else begin
        win_slice[(r * 8 + 0) * 16 +: 16] = left_edge ? centre[3] : older[0];
        win_slice[(r * 8 + 1) * 16 +: 16] = left_edge ? centre[2] : older[1];
        win_slice[(r * 8 + 2) * 16 +: 16] = left_edge ? centre[1] : older[2];
        win_slice[(r * 8 + 3) * 16 +: 16] = centre[0];
        win_slice[(r * 8 + 4) * 16 +: 16] = centre[1];
        win_slice[(r * 8 + 5) * 16 +: 16] = centre[2];
        win_slice[(r * 8 + 6) * 16 +: 16] = centre[3];
        win_slice[(r * 8 + 7) * 16 +: 16] = right_edge ? centre[2] : incoming[0];
      end
    end
  end

endmodule
