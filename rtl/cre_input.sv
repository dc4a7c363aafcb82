// Pixel input registers, configuration line decoder and word assembly
module cre_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // PIXEL INPUT
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  // BEAT STREAM
  output logic         beat_valid,
  output logic         beat_user,
  output logic         beat_last,
  output logic         beat_first,      // beat opens a line
  output logic [9:0]   beat_index,      // position of the beat in its line
  output logic         beat_key,        // beat carries the configuration key
  output logic [63:0]  word_data,       // odd beat above the held even beat
  // CONFIGURATION LINE
  input  logic         config_allowed,
  output logic         config_commit,
  output logic [100:0] config_values,
  output logic         config_error
);

  localparam logic [31:0] CONFIG_KEY = 32'hC3E0_0A5F;

  // PORT REGISTERS
  logic [31:0] in_data;

  always_ff @(posedge clk) begin
    in_data <= s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_user <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  // LINE POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first <= 1'b1;
      beat_index <= '0;
    end else if (beat_valid) begin
      beat_first <= beat_last;
      beat_index <= beat_last ? 10'd0 : beat_index + 10'd1;
    end
  end

  assign beat_key = in_data == CONFIG_KEY;

  // WORD ASSEMBLY
  logic        even_clk;
  logic [31:0] even_data;

  cre_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (beat_valid & ~beat_index[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= in_data;
  end

  assign word_data = {in_data, even_data};

  // CONFIGURATION LINE CHECKS
  logic        config_line;      // line opened with the key
  logic        config_bad;       // a rule failed on an earlier beat
  logic [15:0] config_sum;
  logic        line_open;
  logic        line_config;
  logic        value_ok;
  logic        check_ok;
  logic        config_pass;

  assign line_open = beat_valid & beat_first & ~beat_user & beat_key & config_allowed;
  assign line_config = beat_first ? line_open : beat_valid & config_line;
  assign check_ok = in_data == {~config_sum, config_sum};
  assign config_pass = line_config & beat_last & (beat_index == 10'd11) & ~config_bad & check_ok;

  // The error is left unregistered so that it meets a line error of the same beat in one pulse.
  assign config_error = line_config & beat_last & ~config_pass;

  always_comb begin
    case (beat_index)
      10'd1:   value_ok = in_data[6:0] == 7'd0 && in_data[15:0] >= 16'd256 && in_data[15:0] <= 16'd1920;
      10'd2:   value_ok = in_data[6:0] == 7'd0 && in_data[15:0] >= 16'd256 && in_data[15:0] <= 16'd1280;
      10'd3:   value_ok = in_data[15:2] == 14'd0;
      10'd7:   value_ok = in_data[15] == 1'b0;
      10'd8:   value_ok = in_data[15] == 1'b0;
      10'd9:   value_ok = in_data[15] == 1'b0;
      default: value_ok = in_data[15:8] == 8'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_line <= 1'b0;
      config_bad <= 1'b0;
      config_sum <= '0;
      config_commit <= 1'b0;
    end else begin
      if (beat_valid) begin
        config_line <= line_config & ~beat_last;
      end
      if (line_config) begin
        if (beat_first) begin
          config_bad <= 1'b0;
          config_sum <= '0;
        end else if (beat_index <= 10'd10) begin
          config_bad <= config_bad | (in_data[31:16] != 16'd0) | ~value_ok;
          config_sum <= config_sum + in_data[15:0];
        end else if (!beat_last) begin
          config_bad <= 1'b1;
        end
      end
      config_commit <= config_pass;
    end
  end

  // CONFIGURATION STAGING
  // Values are held here until the line passes at its last beat, because a failed line writes nothing.
  logic        stage_clk;
  logic [10:0] stage_width;
  logic [10:0] stage_height;
  logic [1:0]  stage_bayer;
  logic [7:0]  stage_weight_fine;
  logic [7:0]  stage_weight_tile;
  logic [7:0]  stage_weight_cell;
  logic [14:0] stage_target;
  logic [14:0] stage_gain_high;
  logic [14:0] stage_gain_low;
  logic [7:0]  stage_haze;

  cre_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (line_config & ~beat_first & (beat_index <= 10'd10)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    case (beat_index)
      10'd1:   stage_width <= in_data[10:0];
      10'd2:   stage_height <= in_data[10:0];
      10'd3:   stage_bayer <= in_data[1:0];
      10'd4:   stage_weight_fine <= in_data[7:0];
      10'd5:   stage_weight_tile <= in_data[7:0];
      10'd6:   stage_weight_cell <= in_data[7:0];
      10'd7:   stage_target <= in_data[14:0];
      10'd8:   stage_gain_high <= in_data[14:0];
      10'd9:   stage_gain_low <= in_data[14:0];
      default: stage_haze <= in_data[7:0];
    endcase
  end

  assign config_values = {stage_haze, stage_gain_low, stage_gain_high, stage_target, stage_weight_cell,
                          stage_weight_tile, stage_weight_fine, stage_bayer, stage_height, stage_width};

endmodule
