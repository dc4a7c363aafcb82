// Column sums of each word, their two-word history, edge mirroring and the beat slices
module cre_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // ROWS AND WORD EVENTS
  input  logic [447:0] rows,              // incoming word of each window row
  input  logic         shift,
  input  logic         shift_first,       // incoming word is word 0 of its row
  input  logic         shift_tail,        // no incoming word, last word of the row is centred
  input  logic [10:0]  row_y,
  input  logic         row_top,           // output row 0
  input  logic         row_bottom,        // output row H-1
  // BEAT POSITION
  output logic         win_valid,
  output logic [10:0]  win_x,
  output logic [10:0]  win_y,
  output logic         win_row_first,
  output logic         win_row_last,
  output logic         win_frame_first,
  // SLICE, ONE CYCLE AFTER THE BEAT POSITION
  output logic         slice_valid,
  output logic [175:0] slice_sums,        // vertical sum of column k (0..7) at bits 22k+21:22k
  output logic [71:0]  slice_luma,        // [1 2 1] sum of column k+2 (k = 0..3) at bits 18k+17:18k
  output logic [63:0]  slice_quad,        // {P(y,x+1), P(y,x), P(y-1,x+1), P(y-1,x)}
  output logic [10:0]  slice_x,
  output logic [10:0]  slice_y,
  output logic         slice_row_last,
  output logic         slice_frame_first,
  output logic         slice_frame_last
);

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

  logic win_frame_last;

  assign win_valid = beat_early | beat_late;
  assign win_x = {centre_word, beat_late, 1'b0};
  assign win_y = row_y;
  assign win_row_first = beat_early & left_edge;
  assign win_row_last = beat_late & right_edge;
  assign win_frame_first = win_row_first & row_top;
  assign win_frame_last = win_row_last & row_bottom;

  // SLICE SEQUENCE
  // The column sources of a slice are decoded one cycle early, so each select
  // register drives a few columns and the slice is a single AND-OR level.
  logic       sum_load;                // column sums of the incoming word are registered
  logic       slice_early;
  logic       slice_late;
  logic       early_older;
  logic       early_left_mirror;
  logic       late_older;
  logic       late_left_mirror;
  logic       early_incoming;
  logic       early_right_mirror;
  logic       late_incoming;
  logic       late_right_mirror;
  logic [8:0] slice_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
      slice_early <= 1'b0;
      slice_late <= 1'b0;
      early_older <= 1'b0;
      early_left_mirror <= 1'b0;
      late_older <= 1'b0;
      late_left_mirror <= 1'b0;
      early_incoming <= 1'b0;
      early_right_mirror <= 1'b0;
      late_incoming <= 1'b0;
      late_right_mirror <= 1'b0;
      slice_word <= '0;
      slice_y <= '0;
      slice_frame_first <= 1'b0;
      slice_frame_last <= 1'b0;
    end else begin
      sum_load <= shift;
      slice_early <= beat_early;
      slice_late <= beat_late;
      early_older <= beat_early & ~left_edge;
      early_left_mirror <= beat_early & left_edge;
      late_older <= beat_late & ~left_edge;
      late_left_mirror <= beat_late & left_edge;
      early_incoming <= beat_early & ~right_edge;
      early_right_mirror <= beat_early & right_edge;
      late_incoming <= beat_late & ~right_edge;
      late_right_mirror <= beat_late & right_edge;
      slice_word <= centre_word;
      slice_y <= row_y;
      slice_frame_first <= win_frame_first;
      slice_frame_last <= win_frame_last;
    end
  end

  assign slice_valid = slice_early | slice_late;
  assign slice_x = {slice_word, slice_late, 1'b0};
  assign slice_row_last = late_right_mirror;

  // COLUMN SUMS OF THE INCOMING WORD
  // The weights 1, 6, 15, 20, 15, 6, 1 are written as shifted terms of single
  // pixels, so that each sum maps to one carry-save tree.
  logic [21:0] word_sum [4];
  logic [17:0] word_luma [4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [21:0] pixel [7];

    for (genvar row = 0; row < 7; row++) begin : g_row
      assign pixel[row] = 22'(rows[row * 64 + column * 16 +: 16]);
    end

    assign word_sum[column] = pixel[0] + (pixel[1] << 2) + (pixel[1] << 1) + (pixel[2] << 4) - pixel[2]
                              + (pixel[3] << 4) + (pixel[3] << 2) + (pixel[4] << 4) - pixel[4]
                              + (pixel[5] << 2) + (pixel[5] << 1) + pixel[6];
    assign word_luma[column] = 18'(pixel[2] + (pixel[3] << 1) + pixel[4]);
  end

  // COLUMN SUM HISTORY
  // The incoming word's sums are registered one cycle after its shift, so the
  // incoming, centre and older words of a beat all come from registers.
  logic        sum_clk;
  logic [21:0] incoming_sum [4];
  logic [21:0] centre_sum [4];
  logic [21:0] older_sum [1:3];     // column 0 of the older word is never in a slice
  logic [17:0] incoming_luma [4];
  logic [17:0] centre_luma [4];
  logic [17:0] older_luma;          // column 3 of the older word

  cre_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int i = 0; i < 4; i++) begin
      incoming_sum[i] <= word_sum[i];
      centre_sum[i] <= incoming_sum[i];
      incoming_luma[i] <= word_luma[i];
      centre_luma[i] <= incoming_luma[i];
    end
    for (int i = 1; i < 4; i++) begin
      older_sum[i] <= centre_sum[i];
    end
    older_luma <= centre_luma[3];
  end

  // CENTRE PIXELS
  // Rows 2 and 3 of the centred word are kept for the statistics quad and the
  // centre samples, and the beat's pair is registered with the beat position.
  logic         row_clk;
  logic         quad_clk;
  logic [127:0] centre_rows;         // row 2 in bits 63:0, row 3 in bits 127:64

  cre_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  cre_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (win_valid),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge row_clk) begin
    centre_rows <= rows[128 +: 128];
  end

  always_ff @(posedge quad_clk) begin
    slice_quad[31:0] <= beat_late ? centre_rows[32 +: 32] : centre_rows[0 +: 32];
    slice_quad[63:32] <= beat_late ? centre_rows[96 +: 32] : centre_rows[64 +: 32];
  end

  // SLICES
  // Columns left of the row mirror from word 0 and columns right of it from the last word.
  logic [21:0] sum_column [8];
  logic [17:0] luma_column [2:5];

  assign sum_column[0] = ({22{early_older}} & older_sum[1]) | ({22{early_left_mirror}} & centre_sum[3])
                         | ({22{late_older}} & older_sum[3]) | ({22{late_left_mirror}} & centre_sum[1]);
  assign sum_column[1] = ({22{early_older}} & older_sum[2]) | ({22{early_left_mirror}} & centre_sum[2])
                         | ({22{slice_late}} & centre_sum[0]);
  assign sum_column[2] = early_older ? older_sum[3] : centre_sum[1];
  assign sum_column[3] = slice_late ? centre_sum[2] : centre_sum[0];
  assign sum_column[4] = slice_late ? centre_sum[3] : centre_sum[1];
  assign sum_column[5] = late_incoming ? incoming_sum[0] : centre_sum[2];
  assign sum_column[6] = ({22{slice_early}} & centre_sum[3]) | ({22{late_incoming}} & incoming_sum[1])
                         | ({22{late_right_mirror}} & centre_sum[1]);
  assign sum_column[7] = ({22{early_incoming}} & incoming_sum[0]) | ({22{early_right_mirror}} & centre_sum[2])
                         | ({22{late_incoming}} & incoming_sum[2]) | ({22{late_right_mirror}} & centre_sum[0]);

  assign luma_column[2] = early_older ? older_luma : centre_luma[1];
  assign luma_column[3] = slice_late ? centre_luma[2] : centre_luma[0];
  assign luma_column[4] = slice_late ? centre_luma[3] : centre_luma[1];
  assign luma_column[5] = late_incoming ? incoming_luma[0] : centre_luma[2];

  for (genvar column = 0; column < 8; column++) begin : g_slice
    assign slice_sums[column * 22 +: 22] = sum_column[column];
  end

  for (genvar column = 2; column < 6; column++) begin : g_luma_slice
    assign slice_luma[(column - 2) * 18 +: 18] = luma_column[column];
  end

endmodule
