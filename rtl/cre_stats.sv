// Quad statistics of one frame, accumulated by read-modify-write into the write bank.
module cre_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [10:0] x,
  input  logic [10:0] y,
  input  logic [63:0] quad,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        row_last,           // every row ends on a tile edge
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        frame_last,
  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  input  logic [1:0]  bayer_phase,
  input  logic        frame_start,
  input  logic        invalidate,
  input  logic        frame_abort,
  output logic        stats_idle,
  input  logic        recon_read,
  input  logic [8:0]  recon_address,
  output logic [63:0] recon_data,
  output logic        read_bank_valid,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  localparam logic [8:0] TILE_PARTIAL_BASE = 9'd340;
  localparam logic [8:0] CELL_FINISHED_BASE = 9'd320;
  localparam logic [8:0] CELL_PARTIAL_BASE = 9'd370;

  localparam logic [1:0] WRITE_TILE_PARTIAL = 2'd0;
  localparam logic [1:0] WRITE_TILE_FINISHED = 2'd1;
  localparam logic [1:0] WRITE_CELL_PARTIAL = 2'd2;
  localparam logic [1:0] WRITE_CELL_FINISHED = 2'd3;

  // VALID BITS
  logic       quad_valid;
  logic       tile_end_in;
  logic       input_valid;
  logic       sum_valid;
  logic       luma_valid;
  logic [2:0] log_busy;                   // mirrors the stages inside u_log2
  logic       log_valid;

  assign quad_valid = valid & y[0];
  assign tile_end_in = x[5:1] == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      sum_valid <= 1'b0;
      luma_valid <= 1'b0;
      log_busy <= 3'd0;
    end else begin
      input_valid <= quad_valid;
      sum_valid <= input_valid;
      luma_valid <= sum_valid;
      log_busy <= {log_busy[1:0], luma_valid};
    end
  end

  // CLOCK GATES
  logic pipe_clk;
  logic update_clk;
  logic busy;

  cre_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (quad_valid | input_valid | sum_valid | log_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  cre_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // INPUT REGISTERS
  logic [63:0] input_quad;
  logic        input_tile_start;
  logic        input_tile_end;

  always_ff @(posedge pipe_clk) begin
    input_quad <= quad;
    input_tile_start <= x[5:1] == 5'd0;
    input_tile_end <= tile_end_in;
  end

  // Held from the tile's last beat until its update has finished, which is
  // less than the 32 cycles to the next tile.
  logic [4:0] tile_column;
  logic [9:0] quad_row;
  logic       frame_final;

  always_ff @(posedge pipe_clk) begin
    if (quad_valid && tile_end_in) begin
      tile_column <= x[10:6];
      quad_row <= y[10:1];
      frame_final <= frame_last;
    end
  end

  // PAIR SUMS AND MINIMA
  logic [15:0] q00;
  logic [15:0] q01;
  logic [15:0] q10;
  logic [15:0] q11;

  assign q00 = input_quad[15:0];
  assign q01 = input_quad[31:16];
  assign q10 = input_quad[47:32];
  assign q11 = input_quad[63:48];

  logic [16:0] diagonal_sum;
  logic [16:0] cross_sum;
  logic [15:0] diagonal_min;
  logic [15:0] cross_min;
  logic        sum_tile_start;
  logic        sum_tile_end;

  always_ff @(posedge pipe_clk) begin
    diagonal_sum <= q00 + q11;
    cross_sum <= q01 + q10;
    diagonal_min <= (q00 < q11) ? q00 : q11;
    cross_min <= (q01 < q10) ? q01 : q10;
    sum_tile_start <= input_tile_start;
    sum_tile_end <= input_tile_end;
  end

  // LUMA AND DARK CHANNEL
  // Phases 1 and 2 hold red and blue on the cross diagonal (q01, q10), and
  // phases 0 and 3 on the main diagonal, so only their parity matters.
  logic        cross_red_blue;
  logic [17:0] quad_sum;
  logic [15:0] green;
  logic [15:0] red_blue_min;

  assign cross_red_blue = bayer_phase[0] ^ bayer_phase[1];
  assign quad_sum = diagonal_sum + cross_sum + 18'd2;
  assign green = cross_red_blue ? diagonal_sum[16:1] : cross_sum[16:1];
  assign red_blue_min = cross_red_blue ? cross_min : diagonal_min;

  logic [15:0] luma;
  logic [15:0] luma_dark;
  logic        luma_tile_start;
  logic        luma_tile_end;

  always_ff @(posedge pipe_clk) begin
    luma <= quad_sum[17:2];
    luma_dark <= (green < red_blue_min) ? green : red_blue_min;
    luma_tile_start <= sum_tile_start;
    luma_tile_end <= sum_tile_end;
  end

  // LOG2
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] log_value;                 // at most 32767
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] log_dark;
  logic        log_tile_start;
  logic        log_tile_end;

  cre_log2 #(
    .META_WIDTH (18)
  ) u_log2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (luma_valid),
    .value_in  (luma),
    .meta_in   ({luma_dark, luma_tile_start, luma_tile_end}),
    .valid_out (log_valid),
    .log_out   (log_value),
    .meta_out  ({log_dark, log_tile_start, log_tile_end})
  );

  // ROW ACCUMULATION
  logic [19:0] row_sum;
  logic [15:0] row_dark;
  logic [19:0] row_sum_base;

  assign row_sum_base = log_tile_start ? 20'd0 : row_sum;

  always_ff @(posedge pipe_clk) begin
    if (log_valid) begin
      row_sum <= row_sum_base + 20'(log_value[14:0]);
      if (log_tile_start || log_dark < row_dark) begin
        row_dark <= log_dark;
      end
    end
  end

  // UPDATE SEQUENCE
  // One update of 15 steps follows the last quad of a tile in each quad row.
  logic [3:0] step;
  logic       step_last;

  assign step_last = step == 4'd14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (log_valid && log_tile_end) begin
      busy <= 1'b1;
      step <= 4'd0;
    end else if (busy) begin
      busy <= !step_last;
      step <= step + 4'd1;
    end
  end

  // TILE AND CELL POSITION
  logic [4:0] tile_row;
  logic [2:0] cell_row;
  logic [2:0] cell_column;
  logic       tile_first_row;
  logic       tile_last_row;
  logic       tile_last_column;
  logic       tile_bottom_row;
  logic       cell_first_row;
  logic       cell_last_row;
  logic       cell_closed;

  assign tile_row = quad_row[9:5];
  assign cell_row = quad_row[9:7];
  assign cell_column = tile_column[4:2];
  assign tile_first_row = quad_row[4:0] == 5'd0;
  assign tile_last_row = quad_row[4:0] == 5'd31;
  assign tile_last_column = tile_column == frame_width[10:6] - 5'd1;
  assign tile_bottom_row = tile_row == frame_height[10:6] - 5'd1;
  assign cell_first_row = quad_row[6:5] == 2'd0;
  assign cell_last_row = quad_row[6:5] == 2'd3 || tile_bottom_row;
  assign cell_closed = tile_last_row && (tile_column[1:0] == 2'd3 || tile_last_column);

  // TILE AND CELL ARITHMETIC
  logic [63:0] bank_read_data;
  logic [19:0] event_sum;
  logic [15:0] event_dark;
  logic [24:0] tile_sum;
  logic [15:0] tile_dark;
  logic [14:0] tile_mean;
  logic [30:0] even_tile;
  logic [26:0] cell_row_sum;
  logic [28:0] cell_sum;
  logic [14:0] cell_mean;
  logic [14:0] even_cell;
  logic [40:0] read_word;
  logic [24:0] partial_sum;
  logic [15:0] partial_dark;
  logic [28:0] cell_partial;
  logic [25:0] tile_rounded;
  logic [29:0] cell_rounded;

  assign partial_sum = tile_first_row ? 25'd0 : read_word[24:0];
  assign partial_dark = read_word[40:25];
  assign cell_partial = cell_first_row ? 29'd0 : read_word[28:0];
  assign tile_rounded = tile_sum + 26'd512;

  // Half cells at the right and bottom edges hold half or a quarter of the quads.
  always_comb begin
    case ({tile_last_column & frame_width[7], tile_bottom_row & frame_height[7]})
      2'b00:   cell_rounded = (cell_sum + 30'd8192) >> 14;
      2'b11:   cell_rounded = (cell_sum + 30'd2048) >> 12;
      default: cell_rounded = (cell_sum + 30'd4096) >> 13;
    endcase
  end

  always_ff @(posedge update_clk) begin
    if (step == 4'd0) begin
      event_sum <= row_sum;
      event_dark <= row_dark;
    end
    if (step == 4'd3 || step == 4'd10) begin
      read_word <= bank_read_data[40:0];
    end
    if (step == 4'd4) begin
      tile_sum <= 25'(event_sum) + partial_sum;
      tile_dark <= (tile_first_row || event_dark < partial_dark) ? event_dark : partial_dark;
    end
    if (step == 4'd5 && tile_last_row) begin
      tile_mean <= tile_rounded[24:10];
      cell_row_sum <= (tile_column[1:0] == 2'd0 ? 27'd0 : cell_row_sum) + 27'(tile_sum);
    end
    if (step == 4'd6 && tile_last_row && !tile_column[0]) begin
      even_tile <= {tile_dark, tile_mean};
    end
    if (step == 4'd11 && cell_closed) begin
      cell_sum <= 29'(cell_row_sum) + cell_partial;
    end
    if (step == 4'd12 && cell_closed && cell_last_row) begin
      cell_mean <= cell_rounded[14:0];
    end
    if (step == 4'd13 && cell_closed && cell_last_row && !cell_column[0]) begin
      even_cell <= cell_mean;
    end
  end

  // BANK COMMANDS
  // Commands are registered, so a read issued at step k returns its word
  // in step k+3. The word is registered once more before use, because the
  // banks stand far from this logic.
  logic       command_next;
  logic       write_next;
  logic [8:0] address_next;
  logic [1:0] kind_next;

  always_comb begin
    command_next = 1'b0;
    write_next = 1'b0;
    address_next = TILE_PARTIAL_BASE + 9'(tile_column);
    kind_next = WRITE_TILE_PARTIAL;
    case (step)
      4'd0: begin
        command_next = busy && !tile_first_row;
      end
      4'd5: begin
        command_next = !tile_last_row;
        write_next = 1'b1;
      end
      4'd6: begin
        command_next = tile_last_row && tile_column[0];
        write_next = 1'b1;
        address_next = {tile_row, tile_column[4:1]};
        kind_next = WRITE_TILE_FINISHED;
      end
      4'd7: begin
        command_next = cell_closed && !cell_first_row;
        address_next = CELL_PARTIAL_BASE + 9'(cell_column);
      end
      4'd12: begin
        command_next = cell_closed && !cell_last_row;
        write_next = 1'b1;
        address_next = CELL_PARTIAL_BASE + 9'(cell_column);
        kind_next = WRITE_CELL_PARTIAL;
      end
      4'd13: begin
        command_next = cell_closed && cell_last_row && (cell_column[0] || tile_last_column);
        write_next = 1'b1;
        address_next = CELL_FINISHED_BASE + 9'({cell_row, cell_column[2:1]});
        kind_next = WRITE_CELL_FINISHED;
      end
      default: begin
      end
    endcase
  end

  logic       command;
  logic       command_write;
  logic [8:0] command_address;
  logic [1:0] command_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command <= command_next;
      command_write <= write_next;
    end
  end

  always_ff @(posedge update_clk) begin
    command_address <= address_next;
    command_kind <= kind_next;
  end

  logic [63:0] write_data;

  always_comb begin
    case (command_kind)
      WRITE_TILE_PARTIAL:  write_data = {23'd0, tile_dark, tile_sum};
      WRITE_TILE_FINISHED: write_data = {1'b0, tile_dark, tile_mean, 1'b0, even_tile};
      WRITE_CELL_PARTIAL:  write_data = {35'd0, cell_sum};
      default:             write_data = cell_column[0] ? {17'd0, cell_mean, 17'd0, even_cell}
                                                       : {49'd0, cell_mean};
    endcase
  end

  // BANK VALIDITY
  // A frame is armed by its first quad, not by its start pulse, so that the
  // last beats of a stopped frame cannot mark the new write bank valid.
  logic       write_bank;
  logic [1:0] bank_valid;
  logic       frame_started;
  logic       frame_armed;
  logic       frame_first_quad;
  logic       set_valid;

  assign frame_first_quad = quad_valid && y[10:1] == 10'd0 && x[10:1] == 10'd0;
  assign set_valid = busy && step_last && frame_final && frame_armed
                     && !frame_start && !frame_abort && !invalidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      bank_valid <= 2'b00;
      frame_started <= 1'b0;
      frame_armed <= 1'b0;
    end else begin
      if (frame_start) begin
        write_bank <= !write_bank;
      end

      // An early start of frame comes with frame_abort. The stopped frame's bank
      // may already be complete while the flush drains, and must not be read.
      if (invalidate || (frame_start && frame_abort)) begin
        bank_valid <= 2'b00;
      end else if (frame_start) begin
        bank_valid[!write_bank] <= 1'b0;
      end else if (set_valid) begin
        bank_valid[write_bank] <= 1'b1;
      end

      if (frame_start) begin
        frame_started <= 1'b1;
      end else if (frame_abort || frame_first_quad) begin
        frame_started <= 1'b0;
      end

      if (frame_start || frame_abort || invalidate || set_valid) begin
        frame_armed <= 1'b0;
      end else if (frame_started && frame_first_quad) begin
        frame_armed <= 1'b1;
      end
    end
  end

  assign read_bank_valid = bank_valid[!write_bank];
  assign stats_idle = !(input_valid || sum_valid || luma_valid || (|log_busy) || log_valid || busy);

  // BANKS
  logic [63:0] bank_0_data;
  logic [63:0] bank_1_data;
  logic        bank_0_write;
  logic        bank_1_write;

  assign bank_0_write = !write_bank;
  assign bank_1_write = write_bank;
  assign bank_read_data = write_bank ? bank_1_data : bank_0_data;
  assign recon_data = write_bank ? bank_0_data : bank_1_data;

  cre_sram_512x64 u_bank_0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (bank_0_write ? command : recon_read),
    .write_enable      (bank_0_write & command_write),
    .read_enable       (bank_0_write ? !command_write : recon_read),
    .address           (bank_0_write ? command_address : recon_address),
    .write_data        (write_data),
    .read_data         (bank_0_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0])
  );

  cre_sram_512x64 u_bank_1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (bank_1_write ? command : recon_read),
    .write_enable      (bank_1_write & command_write),
    .read_enable       (bank_1_write ? !command_write : recon_read),
    .address           (bank_1_write ? command_address : recon_address),
    .write_data        (write_data),
    .read_data         (bank_1_data),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1])
  );

endmodule
