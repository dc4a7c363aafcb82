// Retinex contrast restoration engine
module cre (
  input  logic        clk,
  input  logic        rst_n,
  // PIXEL INPUT
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  // PIXEL OUTPUT
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic [7:0]  bist_fail,
  // STATUS
  output logic        status_error
);

  // RESET
  logic sync_rst_n;

  cre_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // SCAN
  // Chains are stitched in the flow, which connects scan_in and drives scan_out.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // INPUT
  logic         beat_valid;
  logic         beat_user;
  logic         beat_last;
  logic         beat_first;
  logic [9:0]   beat_index;
  logic         beat_key;
  logic [63:0]  word_data;
  logic         config_allowed;
  logic         config_commit;
  logic [100:0] config_values;
  logic         config_error;

  cre_input u_input (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .beat_valid     (beat_valid),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .beat_first     (beat_first),
    .beat_index     (beat_index),
    .beat_key       (beat_key),
    .word_data      (word_data),
    .config_allowed (config_allowed),
    .config_commit  (config_commit),
    .config_values  (config_values),
    .config_error   (config_error)
  );

  // CONFIGURATION
  logic        frame_start;
  logic        size_change;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [1:0]  bayer_phase;
  logic [7:0]  weight_fine;
  logic [7:0]  weight_tile;
  logic [7:0]  weight_cell;
  logic [14:0] target_level;
  logic [14:0] gain_high;
  logic [14:0] gain_low;
  logic [7:0]  haze_weight;

  cre_config u_config (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .commit       (config_commit),
    .values       (config_values),
    .apply        (frame_start),
    .size_change  (size_change),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .bayer_phase  (bayer_phase),
    .weight_fine  (weight_fine),
    .weight_tile  (weight_tile),
    .weight_cell  (weight_cell),
    .target_level (target_level),
    .gain_high    (gain_high),
    .gain_low     (gain_low),
    .haze_weight  (haze_weight)
  );

  // FRAME CONTROL
  logic        read_enable;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_select;
  logic [8:0]  write_address;
  logic        rotate_load;
  logic [48:0] rotate_select;
  logic        window_shift;
  logic        window_first;
  logic        window_tail;
  logic [10:0] window_y;
  logic        window_top;
  logic        window_bottom;
  logic        frame_abort;
  logic        frame_invalidate;
  logic        stats_idle;
  logic        bist_busy;
  logic        engine_idle;

  cre_frame_ctrl u_frame_ctrl (
    .clk            (clk),
    .rst_n          (sync_rst_n),
    .beat_valid     (beat_valid),
    .beat_user      (beat_user),
    .beat_last      (beat_last),
    .beat_first     (beat_first),
    .beat_index     (beat_index),
    .beat_key       (beat_key),
    .row_words      (frame_width[10:2]),
    .frame_height   (frame_height),
    .size_change    (size_change),
    .config_error   (config_error),
    .config_allowed (config_allowed),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .write_enable   (write_enable),
    .write_select   (write_select),
    .write_address  (write_address),
    .rotate_load    (rotate_load),
    .rotate_select  (rotate_select),
    .window_shift   (window_shift),
    .window_first   (window_first),
    .window_tail    (window_tail),
    .window_y       (window_y),
    .window_top     (window_top),
    .window_bottom  (window_bottom),
    .frame_start    (frame_start),
    .frame_abort    (frame_abort),
    .invalidate     (frame_invalidate),
    .stats_idle     (stats_idle),
    .bist_busy      (bist_busy),
    .engine_idle    (engine_idle),
    .status_error   (status_error)
  );

  // BIST BROADCAST
  logic       bist_enable;
  logic       bist_mem_enable;
  logic       bist_write_enable;
  logic       bist_read_enable;
  logic [8:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic       bist_clear;
  logic [5:0] line_fail;
  logic [1:0] bank_fail;
  logic       bist_invalidate;

  // LINE STORE
  logic [383:0] line_data;
  logic [63:0]  live_data;

  cre_line_store u_line_store (
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .scan_en           (scan_en),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .write_enable      (write_enable),
    .write_select      (write_select),
    .write_address     (write_address),
    .write_data        (word_data),
    .line_data         (line_data),
    .live_data         (live_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (line_fail)
  );

  // ROTATION
  logic [447:0] window_rows;

  cre_rotate u_rotate (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (rotate_load),
    .select    (rotate_select),
    .line_data (line_data),
    .live_data (live_data),
    .rows      (window_rows)
  );

  // WINDOW
  logic         win_valid;
  logic [10:0]  win_x;
  logic [10:0]  win_y;
  logic         win_row_first;
  logic         win_row_last;
  logic         win_frame_first;
  logic         slice_valid;
  logic [175:0] slice_sums;
  logic [71:0]  slice_luma;
  logic [63:0]  slice_quad;
  logic [10:0]  slice_x;
  logic [10:0]  slice_y;
  logic         slice_row_last;
  logic         slice_frame_first;
  logic         slice_frame_last;

  cre_window u_window (
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .scan_en           (scan_en),
    .rows              (window_rows),
    .shift             (window_shift),
    .shift_first       (window_first),
    .shift_tail        (window_tail),
    .row_y             (window_y),
    .row_top           (window_top),
    .row_bottom        (window_bottom),
    .win_valid         (win_valid),
    .win_x             (win_x),
    .win_y             (win_y),
    .win_row_first     (win_row_first),
    .win_row_last      (win_row_last),
    .win_frame_first   (win_frame_first),
    .slice_valid       (slice_valid),
    .slice_sums        (slice_sums),
    .slice_luma        (slice_luma),
    .slice_quad        (slice_quad),
    .slice_x           (slice_x),
    .slice_y           (slice_y),
    .slice_row_last    (slice_row_last),
    .slice_frame_first (slice_frame_first),
    .slice_frame_last  (slice_frame_last)
  );

  // FINE SCALE
  logic        fine_scale_valid;
  logic [31:0] luma;
  logic [31:0] fine;
  logic [31:0] center;
  logic [1:0]  fine_scale_flags;

  cre_fine_scale #(
    .META_WIDTH (2)
  ) u_fine_scale (
    .clk        (clk),
    .rst_n      (sync_rst_n),
    .scan_en    (scan_en),
    .valid_in   (slice_valid),
    .sums_in    (slice_sums),
    .luma_in    (slice_luma),
    .center_in  (slice_quad[63:32]),
    .meta_in    ({slice_frame_first, slice_row_last}),
    .valid_out  (fine_scale_valid),
    .luma_out   (luma),
    .fine_out   (fine),
    .center_out (center),
    .meta_out   (fine_scale_flags)
  );

  // LOG2 LANES
  // The luma lanes carry the raw centre pixels and the first fine lane carries the row flags.
  logic        log_valid;
  logic [31:0] luma_log;
  logic [31:0] fine_log;
  logic [31:0] log_center;
  logic [1:0]  log_flags;
  logic [2:0]  unused_log_valid;
  logic        unused_log_meta;

  cre_log2 #(
    .META_WIDTH (16)
  ) u_log2_luma_0 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .valid_in  (fine_scale_valid),
    .value_in  (luma[15:0]),
    .meta_in   (center[15:0]),
    .valid_out (log_valid),
    .log_out   (luma_log[15:0]),
    .meta_out  (log_center[15:0])
  );

  cre_log2 #(
    .META_WIDTH (16)
  ) u_log2_luma_1 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .valid_in  (fine_scale_valid),
    .value_in  (luma[31:16]),
    .meta_in   (center[31:16]),
    .valid_out (unused_log_valid[0]),
    .log_out   (luma_log[31:16]),
    .meta_out  (log_center[31:16])
  );

  cre_log2 #(
    .META_WIDTH (2)
  ) u_log2_fine_0 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .valid_in  (fine_scale_valid),
    .value_in  (fine[15:0]),
    .meta_in   (fine_scale_flags),
    .valid_out (unused_log_valid[1]),
    .log_out   (fine_log[15:0]),
    .meta_out  (log_flags)
  );

  cre_log2 #(
    .META_WIDTH (1)
  ) u_log2_fine_1 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .valid_in  (fine_scale_valid),
    .value_in  (fine[31:16]),
    .meta_in   (1'b0),
    .valid_out (unused_log_valid[2]),
    .log_out   (fine_log[31:16]),
    .meta_out  (unused_log_meta)
  );

  // STATISTICS
  logic        recon_read;
  logic [8:0]  recon_address;
  logic [63:0] recon_data;
  logic        read_bank_valid;

  cre_stats u_stats (
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .scan_en           (scan_en),
    .valid             (slice_valid),
    .x                 (slice_x),
    .y                 (slice_y),
    .quad              (slice_quad),
    .row_last          (slice_row_last),
    .frame_last        (slice_frame_last),
    .frame_width       (frame_width),
    .frame_height      (frame_height),
    .bayer_phase       (bayer_phase),
    .frame_start       (frame_start),
    .invalidate        (frame_invalidate | bist_invalidate),
    .frame_abort       (frame_abort),
    .stats_idle        (stats_idle),
    .recon_read        (recon_read),
    .recon_address     (recon_address),
    .recon_data        (recon_data),
    .read_bank_valid   (read_bank_valid),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bank_fail)
  );

  // RECONSTRUCTION
  logic [29:0] tile_log;
  logic [29:0] cell_log;
  logic [17:0] trans;
  logic        stats_valid;
  logic        unused_recon_valid;
  logic        unused_recon_meta;

  cre_recon #(
    .META_WIDTH (1)
  ) u_recon (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .valid_in     (win_valid),
    .x            (win_x),
    .y            (win_y),
    .row_first    (win_row_first),
    .row_last     (win_row_last),
    .frame_first  (win_frame_first),
    .meta_in      (1'b0),
    .frame_width  (frame_width),
    .frame_height (frame_height),
    .haze_weight  (haze_weight),
    .frame_start  (frame_start),
    .read         (recon_read),
    .address      (recon_address),
    .read_data    (recon_data),
    .bank_valid   (read_bank_valid),
    .valid_out    (unused_recon_valid),
    .tile_log     (tile_log),
    .cell_log     (cell_log),
    .trans        (trans),
    .stats_valid  (stats_valid),
    .meta_out     (unused_recon_meta)
  );

  // RESTORATION
  logic        restore_valid;
  logic [31:0] gain_log;
  logic [33:0] restore_meta;

  cre_restore #(
    .META_WIDTH (34)
  ) u_restore (
    .clk          (clk),
    .rst_n        (sync_rst_n),
    .scan_en      (scan_en),
    .valid_in     (log_valid),
    .center_log   (luma_log),
    .fine_log     (fine_log),
    .tile_log     (tile_log),
    .cell_log     (cell_log),
    .trans        (trans),
    .stats_valid  (stats_valid),
    .weight_fine  (weight_fine),
    .weight_tile  (weight_tile),
    .weight_cell  (weight_cell),
    .target_level (target_level),
    .gain_high    (gain_high),
    .gain_low     (gain_low),
    .meta_in      ({log_flags, log_center}),
    .valid_out    (restore_valid),
    .gain_log     (gain_log),
    .meta_out     (restore_meta)
  );

  // EXP2
  logic        exp2_valid;
  logic [33:0] mantissa;
  logic [9:0]  exponent;
  logic [33:0] exp2_meta;

  cre_exp2 #(
    .META_WIDTH (34)
  ) u_exp2 (
    .clk       (clk),
    .rst_n     (sync_rst_n),
    .scan_en   (scan_en),
    .valid_in  (restore_valid),
    .gain_log  (gain_log),
    .meta_in   (restore_meta),
    .valid_out (exp2_valid),
    .mantissa  (mantissa),
    .exponent  (exponent),
    .meta_out  (exp2_meta)
  );

  // GAIN AND OUTPUT REGISTERS
  cre_gain #(
    .META_WIDTH (2)
  ) u_gain (
    .clk        (clk),
    .rst_n      (sync_rst_n),
    .scan_en    (scan_en),
    .valid_in   (exp2_valid),
    .center     (exp2_meta[31:0]),
    .mantissa   (mantissa),
    .exponent   (exponent),
    .meta_in    (exp2_meta[33:32]),
    .valid_out  (m_axis_tvalid),
    .pixels_out (m_axis_tdata),
    .meta_out   ({m_axis_tuser, m_axis_tlast})
  );

  // BIST
  cre_mbist u_mbist (
    .clk               (clk),
    .rst_n             (sync_rst_n),
    .scan_en           (scan_en),
    .bist_start        (bist_start),
    .engine_idle       (engine_idle),
    .bist_busy         (bist_busy),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail_flags   ({bank_fail, line_fail}),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_invalidate   (bist_invalidate)
  );

endmodule
