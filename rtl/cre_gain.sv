// Gain applied to the two raw centre samples, rounded and saturated to 12 bits.
module cre_gain #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [31:0]           center,
  input  logic [33:0]           mantissa,
  input  logic [9:0]            exponent,
  input  logic [META_WIDTH-1:0] meta_in,
  output logic                  valid_out,
  output logic [23:0]           pixels_out,
  output logic [META_WIDTH-1:0] meta_out
);

  // VALID BITS
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      product_valid <= valid_in;
      sum_valid <= product_valid;
      valid_out <= sum_valid;
    end
  end

  // CLOCK GATES
  logic data_clk;
  logic output_clk;

  cre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (valid_in | product_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // The output register loads only with a valid beat, so the pixel port holds
  // the last beat between lines. The gate also opens during reset, because a
  // register on a stopped clock would otherwise never take its reset value.
  cre_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (sum_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // META
  logic [META_WIDTH-1:0] product_meta;
  logic [META_WIDTH-1:0] sum_meta;

  always_ff @(posedge data_clk) begin
    product_meta <= meta_in;
    sum_meta <= product_meta;
  end

  // The sideband carries the port flags, so it is cleared between beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_out <= '0;
    end else begin
      meta_out <= sum_valid ? sum_meta : '0;
    end
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // PARTIAL PRODUCTS
    logic [15:0] pixel;
    logic [16:0] gain_mantissa;
    logic [4:0]  gain_exponent;

    assign pixel = center[16*lane +: 16];
    assign gain_mantissa = mantissa[17*lane +: 17];
    assign gain_exponent = exponent[5*lane +: 5];

    logic [24:0] product_high;     // pixel * mantissa[16:8]
    logic [23:0] product_low;      // pixel * mantissa[7:0]
    logic [5:0]  product_shift;    // s - 1 = 18 - n, 3..34

    always_ff @(posedge data_clk) begin
      product_high <= pixel * gain_mantissa[16:8];
      product_low <= pixel * gain_mantissa[7:0];
      product_shift <= 6'd18 - {gain_exponent[4], gain_exponent};
    end

    // PRODUCT
    logic [32:0] sum_product;
    logic [5:0]  sum_shift;

    always_ff @(posedge data_clk) begin
      sum_product <= {product_high, 8'd0} + 33'(product_low);
      sum_shift <= product_shift;
    end

    // ROUNDING AND SATURATION
    // (p + 2^(s-1)) >> s is taken as ((p >> (s-1)) + 1) >> 1, which is the same
    // value and keeps the adder out of the shifter's path.
    logic [29:0] scaled;           // p >> (s-1)
    logic        saturated;
    logic [11:0] pixel_out;

    assign scaled = 30'(sum_product >> sum_shift);
    assign saturated = |scaled[29:13] | &scaled[12:1];

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_out <= 12'd0;
      end else begin
        pixel_out <= saturated ? 12'd4095 : scaled[12:1] + 12'(scaled[0]);
      end
    end

    assign pixels_out[12*lane +: 12] = pixel_out;

  end

endmodule
