// Bilinear reconstruction of the previous frame's tile and cell grids at two pixels per cycle.
module cre_recon #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [10:0]           x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]           y,            // the fetch side counts its own rows
  input  logic                  row_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  row_first,
  input  logic                  frame_first,
  input  logic [META_WIDTH-1:0] meta_in,
  input  logic [10:0]           frame_width,
  input  logic [10:0]           frame_height,
  input  logic [7:0]            haze_weight,
  input  logic                  frame_start,
  output logic                  read,
  output logic [8:0]            address,
  input  logic [63:0]           read_data,
  input  logic                  bank_valid,
  output logic                  valid_out,
  output logic [29:0]           tile_log,
  output logic [29:0]           cell_log,
  output logic [17:0]           trans,
  output logic                  stats_valid,
  output logic [META_WIDTH-1:0] meta_out
);

  localparam logic [8:0] CELL_BASE = 9'd320;

  // Vertical interpolation runs once per row and grid column, ahead of the
  // beats, and queues the first column's value and then the step from each
  // column to the next. The beats then only add: value(x + 1) = value(x) + step,
  // with the step reloaded at each grid point and zero past the last one.

  // VALID BITS
  logic       input_valid;
  logic [3:0] flag_valid;                   // stages 1 to 4
  logic       state_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      flag_valid <= 4'd0;
      state_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      input_valid <= valid_in;
      flag_valid <= {flag_valid[2:0], input_valid};
      state_valid <= flag_valid[3];
      valid_out <= state_valid;
    end
  end

  // CLOCK GATES
  logic pipe_clk;
  logic fetch_clk;
  logic job_start;
  logic job_active;

  cre_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid_in | input_valid | (|flag_valid) | state_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  cre_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (job_start | job_active),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  // META DELAY
  logic [META_WIDTH-1:0] meta_delay [7];

  always_ff @(posedge pipe_clk) begin
    meta_delay[0] <= meta_in;
    for (int stage = 1; stage < 7; stage++) begin
      meta_delay[stage] <= meta_delay[stage-1];
    end
  end

  assign meta_out = meta_delay[6];

  // FRAME START
  // The fetch side restarts 32 cycles after the start pulse, when the beats
  // of a stopped frame have left the queues, and long before output row 0.
  logic       restart_wait;
  logic [4:0] restart_count;
  logic       restart;
  logic       frame_use;

  assign restart = restart_wait && restart_count == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_wait <= 1'b0;
      restart_count <= 5'd0;
      frame_use <= 1'b0;
    end else begin
      if (frame_start) begin
        restart_wait <= 1'b1;
        restart_count <= 5'd0;
      end else if (restart_wait) begin
        restart_wait <= !restart;
        restart_count <= restart_count + 5'd1;
      end
      if (restart) begin
        frame_use <= bank_valid;
      end
    end
  end

  // INPUT REGISTERS
  logic [10:0] input_x;
  logic        input_row_first;
  logic        input_frame_first;

  always_ff @(posedge pipe_clk) begin
    input_x <= x;
    input_row_first <= row_first;
    input_frame_first <= frame_first;
  end

  // GRID POINT FLAGS
  logic [4:0] tile_column_last;
  logic [2:0] cell_column_last;
  logic       row_use;
  logic       beat_use;

  assign tile_column_last = frame_width[10:6] - 5'd1;
  assign cell_column_last = 3'((frame_width - 11'd1) >> 8);
  assign beat_use = input_frame_first ? frame_use : row_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_use <= 1'b0;
    end else if (input_valid && input_frame_first) begin
      row_use <= frame_use;
    end
  end

  typedef struct packed {
    logic use_stats;
    logic row_start;
    logic tile_point;
    logic tile_pop;
    logic cell_point;
    logic cell_pop;
  } beat_flags_t;

  beat_flags_t flags_next;
  beat_flags_t flags [4];

  always_comb begin
    flags_next.use_stats = beat_use;
    flags_next.row_start = input_row_first;
    flags_next.tile_point = input_x[5:0] == 6'd32;
    flags_next.tile_pop = beat_use && input_x[5:0] == 6'd32 && input_x[10:6] < tile_column_last;
    flags_next.cell_point = input_x[7:0] == 8'd128;
    flags_next.cell_pop = beat_use && input_x[7:0] == 8'd128 && input_x[10:8] < cell_column_last;
  end

  always_ff @(posedge pipe_clk) begin
    flags[0] <= flags_next;
    for (int stage = 1; stage < 4; stage++) begin
      flags[stage] <= flags[stage-1];
    end
  end

  // STEP QUEUES
  logic              state_update;
  logic              tile_push;
  logic              cell_push;
  logic              tile_pop;
  logic              cell_pop;
  logic signed [21:0] tile_mean_entry [2];
  logic signed [15:0] tile_trans_entry [2];
  logic signed [23:0] cell_entry [2];
  logic              tile_write_slot;
  logic              tile_read_slot;
  logic [1:0]        tile_count;
  logic              cell_write_slot;
  logic              cell_read_slot;
  logic [1:0]        cell_count;
  logic signed [21:0] tile_mean_push;
  logic signed [15:0] tile_trans_push;
  logic signed [23:0] cell_value_push;

  assign state_update = flag_valid[3];
  assign tile_pop = state_update && (flags[3].row_start ? flags[3].use_stats : flags[3].tile_pop);
  assign cell_pop = state_update && (flags[3].row_start ? flags[3].use_stats : flags[3].cell_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_write_slot <= 1'b0;
      tile_read_slot <= 1'b0;
      tile_count <= 2'd0;
      cell_write_slot <= 1'b0;
      cell_read_slot <= 1'b0;
      cell_count <= 2'd0;
    end else if (restart) begin
      tile_write_slot <= 1'b0;
      tile_read_slot <= 1'b0;
      tile_count <= 2'd0;
      cell_write_slot <= 1'b0;
      cell_read_slot <= 1'b0;
      cell_count <= 2'd0;
    end else begin
      if (tile_push) begin
        tile_write_slot <= !tile_write_slot;
      end
      if (tile_pop) begin
        tile_read_slot <= !tile_read_slot;
      end
      tile_count <= tile_count + 2'(tile_push) - 2'(tile_pop);
      if (cell_push) begin
        cell_write_slot <= !cell_write_slot;
      end
      if (cell_pop) begin
        cell_read_slot <= !cell_read_slot;
      end
      cell_count <= cell_count + 2'(cell_push) - 2'(cell_pop);
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (tile_push) begin
      tile_mean_entry[tile_write_slot] <= tile_mean_push;
      tile_trans_entry[tile_write_slot] <= tile_trans_push;
    end
    if (cell_push) begin
      cell_entry[cell_write_slot] <= cell_value_push;
    end
  end

  logic signed [21:0] tile_mean_head;
  logic signed [15:0] tile_trans_head;
  logic signed [23:0] cell_head;

  assign tile_mean_head = tile_mean_entry[tile_read_slot];
  assign tile_trans_head = tile_trans_entry[tile_read_slot];
  assign cell_head = cell_entry[cell_read_slot];

  // HORIZONTAL INTERPOLATION
  // Sums carry the rounding offset p*p/2 from the row start on, so the
  // outputs are bit fields.
  logic        [26:0] tile_mean_sum;
  logic signed [21:0] tile_mean_step;
  logic        [20:0] tile_trans_sum;
  logic signed [15:0] tile_trans_step;
  logic        [30:0] cell_sum;
  logic signed [23:0] cell_step;
  logic               state_use;

  always_ff @(posedge pipe_clk) begin
    if (state_update) begin
      state_use <= flags[3].use_stats;
      if (flags[3].row_start) begin
        tile_mean_sum <= {tile_mean_head[20:0], 6'd0};
        tile_trans_sum <= {tile_trans_head[14:0], 6'd0};
        cell_sum <= {cell_head[22:0], 8'd0};
        tile_mean_step <= '0;
        tile_trans_step <= '0;
        cell_step <= '0;
      end else begin
        tile_mean_sum <= tile_mean_sum + 27'({{5{tile_mean_step[21]}}, tile_mean_step} <<< 1);
        tile_trans_sum <= tile_trans_sum + 21'({{5{tile_trans_step[15]}}, tile_trans_step} <<< 1);
        cell_sum <= cell_sum + 31'({{7{cell_step[23]}}, cell_step} <<< 1);
        if (flags[3].tile_point) begin
          tile_mean_step <= flags[3].tile_pop ? tile_mean_head : '0;
          tile_trans_step <= flags[3].tile_pop ? tile_trans_head : '0;
        end
        if (flags[3].cell_point) begin
          cell_step <= flags[3].cell_pop ? cell_head : '0;
        end
      end
    end
  end

  // OUTPUT REGISTERS
  logic [26:0] tile_mean_odd;
  logic [20:0] tile_trans_odd;
  logic [30:0] cell_odd;

  assign tile_mean_odd = tile_mean_sum + 27'(tile_mean_step);
  assign tile_trans_odd = tile_trans_sum + 21'(tile_trans_step);
  assign cell_odd = cell_sum + 31'(cell_step);

  always_ff @(posedge pipe_clk) begin
    tile_log <= {tile_mean_odd[26:12], tile_mean_sum[26:12]};
    trans <= {tile_trans_odd[20:12], tile_trans_sum[20:12]};
    cell_log <= {cell_odd[30:16], cell_sum[30:16]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_valid <= 1'b0;
    end else if (state_valid) begin
      stats_valid <= state_use;
    end
  end

  // FETCH ROWS
  logic [10:0] tile_row;
  logic [3:0]  tile_pair;
  logic        tile_done;
  logic [10:0] cell_row;
  logic [1:0]  cell_pair;
  logic        cell_done;
  logic [10:0] tile_offset;
  logic [10:0] cell_offset;
  logic [4:0]  tile_above;
  logic [4:0]  tile_below;
  logic [2:0]  cell_above;
  logic [2:0]  cell_below;
  logic [4:0]  tile_row_last;
  logic [2:0]  cell_row_last;
  logic [3:0]  tile_pair_last;
  logic [1:0]  cell_pair_last;
  logic        tile_job;
  logic        cell_job;

  assign tile_row_last = frame_height[10:6] - 5'd1;
  assign cell_row_last = 3'((frame_height - 11'd1) >> 8);
  assign tile_pair_last = frame_width[10:7] - 4'd1;
  assign cell_pair_last = 2'((frame_width - 11'd1) >> 9);

  assign tile_offset = tile_row - 11'd32;
  assign cell_offset = cell_row - 11'd128;
  assign tile_above = (tile_row < 11'd32) ? 5'd0 : tile_offset[10:6];
  assign tile_below = (tile_row < 11'd32 || tile_above == tile_row_last) ? tile_above : tile_above + 5'd1;
  assign cell_above = (cell_row < 11'd128) ? 3'd0 : cell_offset[10:8];
  assign cell_below = (cell_row < 11'd128 || cell_above == cell_row_last) ? cell_above : cell_above + 3'd1;

  assign tile_job = !tile_done && tile_count == 2'd0;
  assign cell_job = !cell_done && cell_count == 2'd0;
  assign job_start = !job_active && !restart && (tile_job || cell_job);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_row <= 11'd0;
      tile_pair <= 4'd0;
      tile_done <= 1'b1;
      cell_row <= 11'd0;
      cell_pair <= 2'd0;
      cell_done <= 1'b1;
    end else if (restart) begin
      tile_row <= 11'd0;
      tile_pair <= 4'd0;
      tile_done <= !bank_valid;
      cell_row <= 11'd0;
      cell_pair <= 2'd0;
      cell_done <= !bank_valid;
    end else if (job_start && tile_job) begin
      if (tile_pair == tile_pair_last) begin
        tile_pair <= 4'd0;
        tile_row <= tile_row + 11'd1;
        tile_done <= tile_row == frame_height - 11'd1;
      end else begin
        tile_pair <= tile_pair + 4'd1;
      end
    end else if (job_start) begin
      if (cell_pair == cell_pair_last) begin
        cell_pair <= 2'd0;
        cell_row <= cell_row + 11'd1;
        cell_done <= cell_row == frame_height - 11'd1;
      end else begin
        cell_pair <= cell_pair + 2'd1;
      end
    end
  end

  // FETCH JOB
  // A job reads the two words above and below the row for one pair of grid
  // columns and pushes one queue entry per column. Jobs run one at a time.
  logic [3:0] job_step;
  logic       job_cell;
  logic       job_first;
  logic       job_single;
  logic [7:0] job_weight;
  logic [8:0] job_address_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_step <= 4'd0;
      read <= 1'b0;
    end else if (restart) begin
      job_active <= 1'b0;
      job_step <= 4'd0;
      read <= 1'b0;
    end else if (job_start) begin
      job_active <= 1'b1;
      job_step <= 4'd0;
      read <= 1'b1;
    end else if (job_active) begin
      job_active <= job_step != 4'd9;
      job_step <= job_step + 4'd1;
      read <= job_step == 4'd0;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (job_start) begin
      job_cell <= !tile_job;
      if (tile_job) begin
        job_first <= tile_pair == 4'd0;
        job_single <= 1'b0;
        job_weight <= {2'b00, !tile_row[5], tile_row[4:0]};
        address <= {tile_above, tile_pair};
        job_address_below <= {tile_below, tile_pair};
      end else begin
        job_first <= cell_pair == 2'd0;
        job_single <= {cell_pair, 1'b1} > cell_column_last;
        job_weight <= {!cell_row[7], cell_row[6:0]};
        address <= CELL_BASE + 9'({cell_above, cell_pair});
        job_address_below <= CELL_BASE + 9'({cell_below, cell_pair});
      end
    end else if (job_step == 4'd0) begin
      address <= job_address_below;
    end
  end

  // VERTICAL INTERPOLATION
  // Word above in step 2, word below in step 3. Column 0 enters the field
  // select in step 3 and column 1 in step 4, then one stage a cycle.
  logic [61:0] word_above;                  // both tiles of the word, bits 63 and 31 dropped
  logic        select_odd;
  logic [14:0] select_mean_above;
  logic [14:0] select_mean_below;
  logic [15:0] select_dark_above;
  logic [15:0] select_dark_below;

  assign select_odd = job_step == 4'd4;

  always_ff @(posedge fetch_clk) begin
    if (job_step == 4'd2) begin
      word_above <= {read_data[62:32], read_data[30:0]};
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (select_odd) begin
      select_mean_above <= word_above[45:31];
      select_mean_below <= read_data[46:32];
      select_dark_above <= word_above[61:46];
      select_dark_below <= read_data[62:47];
    end else begin
      select_mean_above <= word_above[14:0];
      select_mean_below <= read_data[14:0];
      select_dark_above <= word_above[30:15];
      select_dark_below <= read_data[30:15];
    end
  end

  // Transmission from the dark minimum
  logic [23:0] haze_above;
  logic [23:0] haze_below;
  logic [14:0] trans_mean_above;
  logic [14:0] trans_mean_below;
  logic [8:0]  trans_above;
  logic [8:0]  trans_below;

  assign haze_above = haze_weight * select_dark_above;
  assign haze_below = haze_weight * select_dark_below;

  always_ff @(posedge fetch_clk) begin
    trans_mean_above <= select_mean_above;
    trans_mean_below <= select_mean_below;
    trans_above <= 9'd256 - 9'(haze_above[23:16]);
    trans_below <= 9'd256 - 9'(haze_below[23:16]);
  end

  // Differences
  logic        [14:0] difference_mean_base;
  logic signed [15:0] difference_mean;
  logic        [8:0]  difference_trans_base;
  logic signed [9:0]  difference_trans;

  always_ff @(posedge fetch_clk) begin
    difference_mean_base <= trans_mean_above;
    difference_mean <= $signed({1'b0, trans_mean_below}) - $signed({1'b0, trans_mean_above});
    difference_trans_base <= trans_above;
    difference_trans <= $signed({1'b0, trans_below}) - $signed({1'b0, trans_above});
  end

  // Products
  logic        [14:0] product_mean_base;
  logic signed [23:0] product_mean;
  logic        [8:0]  product_trans_base;
  logic signed [15:0] product_trans;

  always_ff @(posedge fetch_clk) begin
    product_mean_base <= difference_mean_base;
    product_mean <= 24'($signed({1'b0, job_weight}) * difference_mean);
    product_trans_base <= difference_trans_base;
    product_trans <= 16'($signed({1'b0, job_weight[5:0]}) * difference_trans);
  end

  // Column values
  logic signed [23:0] column_mean;
  logic signed [15:0] column_trans;

  always_ff @(posedge fetch_clk) begin
    column_mean <= $signed(job_cell ? {1'b0, product_mean_base, 8'd0} : {3'b000, product_mean_base, 6'd0})
                   + product_mean;
    column_trans <= $signed({1'b0, product_trans_base, 6'd0}) + product_trans;
  end

  // QUEUE ENTRIES
  // The first column of a row is pushed with the rounding offset added,
  // every other column as the step from its left neighbour.
  logic               push_first;
  logic signed [21:0] previous_mean;
  logic signed [15:0] previous_trans;
  logic signed [23:0] previous_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_first <= 1'b0;
      tile_push <= 1'b0;
      cell_push <= 1'b0;
    end else begin
      push_first <= job_active && job_first && job_step == 4'd7;
      tile_push <= job_active && !restart && !job_cell && (job_step == 4'd7 || job_step == 4'd8);
      cell_push <= job_active && !restart && job_cell && (job_step == 4'd7 || (job_step == 4'd8 && !job_single));
    end
  end

  assign tile_mean_push = column_mean[21:0] - (push_first ? -22'sd32 : previous_mean);
  assign tile_trans_push = column_trans - (push_first ? -16'sd32 : previous_trans);
  assign cell_value_push = column_mean - (push_first ? -24'sd128 : previous_cell);

  always_ff @(posedge fetch_clk) begin
    if (tile_push) begin
      previous_mean <= column_mean[21:0];
      previous_trans <= column_trans;
    end
    if (cell_push) begin
      previous_cell <= column_mean;
    end
  end

endmodule
