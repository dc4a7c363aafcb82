// Weighted log ratios and gain limit of two pixels.
module cre_restore #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [31:0]           center_log,
  input  logic [31:0]           fine_log,
  input  logic [29:0]           tile_log,
  input  logic [29:0]           cell_log,
  input  logic [17:0]           trans,
  input  logic                  stats_valid,
  input  logic [7:0]            weight_fine,
  input  logic [7:0]            weight_tile,
  input  logic [7:0]            weight_cell,
  input  logic [14:0]           target_level,
  input  logic [14:0]           gain_high,
  input  logic [14:0]           gain_low,
  input  logic [META_WIDTH-1:0] meta_in,
  output logic                  valid_out,
  output logic [31:0]           gain_log,
  output logic [META_WIDTH-1:0] meta_out
);

  // VALID BITS
  logic ratio_valid;
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      ratio_valid <= valid_in;
      product_valid <= ratio_valid;
      sum_valid <= product_valid;
      valid_out <= sum_valid;
    end
  end

  // CLOCK GATE
  logic data_clk;

  cre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (valid_in | ratio_valid | product_valid | sum_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // META
  logic [META_WIDTH-1:0] ratio_meta;
  logic [META_WIDTH-1:0] product_meta;
  logic [META_WIDTH-1:0] sum_meta;

  always_ff @(posedge data_clk) begin
    ratio_meta <= meta_in;
    product_meta <= ratio_meta;
    sum_meta <= product_meta;
    meta_out <= sum_meta;
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // LOG RATIOS
    logic signed [15:0] center;
    logic signed [15:0] fine;
    logic        [14:0] tile_surround;
    logic        [14:0] cell_surround;
    logic        [8:0]  transmission;

    assign center = center_log[16*lane +: 16];
    assign fine = fine_log[16*lane +: 16];
    assign tile_surround = tile_log[15*lane +: 15];
    assign cell_surround = cell_log[15*lane +: 15];
    assign transmission = trans[9*lane +: 9];

    logic signed [15:0] ratio_fine;
    logic signed [15:0] ratio_tile;
    logic signed [15:0] ratio_cell;
    logic signed [15:0] ratio_offset;        // target_level - Lc
    logic        [8:0]  ratio_transmission;

    // Without valid statistics both surrounds equal Lc, so their ratios are
    // zero and the transmission is 1.0.
    always_ff @(posedge data_clk) begin
      ratio_fine <= center - fine;
      ratio_tile <= stats_valid ? center - signed'({1'b0, tile_surround}) : 16'sd0;
      ratio_cell <= stats_valid ? center - signed'({1'b0, cell_surround}) : 16'sd0;
      ratio_offset <= signed'({1'b0, target_level}) - center;
      ratio_transmission <= stats_valid ? transmission : 9'd256;
    end

    // WEIGHTED PRODUCTS
    logic [23:0] high_product;

    assign high_product = gain_high * ratio_transmission;

    logic signed [23:0] product_fine;
    logic signed [23:0] product_tile;
    logic signed [23:0] product_cell;
    logic signed [15:0] product_offset;
    logic        [14:0] product_high;        // (gain_high * T) >> 8

    always_ff @(posedge data_clk) begin
      product_fine <= signed'({1'b0, weight_fine}) * ratio_fine;
      product_tile <= signed'({1'b0, weight_tile}) * ratio_tile;
      product_cell <= signed'({1'b0, weight_cell}) * ratio_cell;
      product_offset <= ratio_offset;
      product_high <= 15'(high_product >> 8);
    end

    // SUM AND ROUNDING
    logic signed [25:0] weighted_sum;
    logic signed [18:0] weighted_shifted;

    assign weighted_sum = 26'(product_fine) + 26'(product_tile) + 26'(product_cell) + 26'sd64;
    assign weighted_shifted = 19'(weighted_sum >>> 7);

    logic signed [15:0] sum_restored;        // R
    logic signed [15:0] sum_offset;
    logic        [14:0] sum_high;

    always_ff @(posedge data_clk) begin
      if (weighted_shifted > 19'sd32767) begin
        sum_restored <= 16'sd32767;
      end else if (weighted_shifted < -19'sd32768) begin
        sum_restored <= -16'sd32768;
      end else begin
        sum_restored <= 16'(weighted_shifted);
      end
      sum_offset <= product_offset;
      sum_high <= product_high;
    end

    // GAIN LIMIT
    // R + target_level - Lc is clamped straight to the limits, because both
    // lie inside the 16-bit range and the saturation to 16 bits is then implied.
    logic signed [16:0] level;
    logic signed [16:0] limit_high;
    logic signed [16:0] limit_low;
    logic signed [15:0] gain_value;

    assign level = sum_restored + sum_offset;
    assign limit_high = signed'({2'b0, sum_high});
    assign limit_low = -signed'({2'b0, gain_low});

    always_ff @(posedge data_clk) begin
      if (level > limit_high) begin
        gain_value <= 16'(limit_high);
      end else if (level < limit_low) begin
        gain_value <= 16'(limit_low);
      end else begin
        gain_value <= 16'(level);
      end
    end

    assign gain_log[16*lane +: 16] = gain_value;

  end

endmodule
