// Centre luma and fine-scale surround of the two pixels of a beat.
module cre_fine_scale #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [895:0]          window_in,
  input  logic [META_WIDTH-1:0] meta_in,
  output logic                  valid_out,
  output logic [31:0]           luma_out,
  output logic [31:0]           fine_out,
  output logic [31:0]           center_out,
  output logic [META_WIDTH-1:0] meta_out
);

  // VALID BITS
  logic vertical_valid;
  logic horizontal_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
      horizontal_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      vertical_valid <= valid_in;
      horizontal_valid <= vertical_valid;
      valid_out <= horizontal_valid;
    end
  end

  // CLOCK GATE
  logic data_clk;

  cre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (valid_in | vertical_valid | horizontal_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // META
  logic [META_WIDTH-1:0] vertical_meta;
  logic [META_WIDTH-1:0] horizontal_meta;

  always_ff @(posedge data_clk) begin
    vertical_meta <= meta_in;
    horizontal_meta <= vertical_meta;
    meta_out <= horizontal_meta;
  end

  // VERTICAL SUMS
  // The binomial weights 1, 6, 15, 20, 15, 6, 1 are written as shifted terms,
  // so that each sum maps to a single carry-save tree.
  logic [21:0] vertical_sum [8];         // columns 0..7
  logic [17:0] luma_vertical_sum [2:5];  // 3-tap sums, columns 2..5

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [21:0] pixel [7];

    for (genvar row = 0; row < 7; row++) begin : g_row
      assign pixel[row] = 22'(window_in[(row*8+column)*16 +: 16]);
    end

    always_ff @(posedge data_clk) begin
      vertical_sum[column] <= pixel[0] + (pixel[1] << 2) + (pixel[1] << 1) + (pixel[2] << 4) - pixel[2]
                              + (pixel[3] << 4) + (pixel[3] << 2) + (pixel[4] << 4) - pixel[4]
                              + (pixel[5] << 2) + (pixel[5] << 1) + pixel[6];
    end

    if (column >= 2 && column <= 5) begin : g_luma
      always_ff @(posedge data_clk) begin
        luma_vertical_sum[column] <= 18'(pixel[2] + (pixel[3] << 1) + pixel[4]);
      end
    end
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // CENTRE SAMPLE
    logic [15:0] vertical_center;
    logic [15:0] horizontal_center;

    always_ff @(posedge data_clk) begin
      vertical_center <= window_in[(3*8+3+lane)*16 +: 16];
      horizontal_center <= vertical_center;
    end

    // HORIZONTAL SUMS
    logic [27:0] column_sum [7];
    logic [19:0] luma_column_sum [3];
    logic [27:0] fine_sum;
    logic [19:0] luma_sum;

    for (genvar tap = 0; tap < 7; tap++) begin : g_tap
      assign column_sum[tap] = 28'(vertical_sum[lane+tap]);
    end

    for (genvar tap = 0; tap < 3; tap++) begin : g_luma_tap
      assign luma_column_sum[tap] = 20'(luma_vertical_sum[lane+2+tap]);
    end

    always_ff @(posedge data_clk) begin
      fine_sum <= column_sum[0] + (column_sum[1] << 2) + (column_sum[1] << 1) + (column_sum[2] << 4) - column_sum[2]
                  + (column_sum[3] << 4) + (column_sum[3] << 2) + (column_sum[4] << 4) - column_sum[4]
                  + (column_sum[5] << 2) + (column_sum[5] << 1) + column_sum[6];
      luma_sum <= luma_column_sum[0] + (luma_column_sum[1] << 1) + luma_column_sum[2];
    end

    // ROUNDING
    logic [15:0] fine_value;
    logic [15:0] luma_value;
    logic [15:0] center_value;

    always_ff @(posedge data_clk) begin
      fine_value <= 16'((fine_sum + 28'd2048) >> 12);
      luma_value <= 16'((luma_sum + 20'd8) >> 4);
      center_value <= horizontal_center;
    end

    assign fine_out[16*lane +: 16] = fine_value;
    assign luma_out[16*lane +: 16] = luma_value;
    assign center_out[16*lane +: 16] = center_value;

  end

endmodule
