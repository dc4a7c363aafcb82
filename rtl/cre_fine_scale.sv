// Centre luma and fine-scale surround of the two pixels of a beat.
module cre_fine_scale #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [175:0]          sums_in,       // vertical sums of slice columns 0..7
  input  logic [71:0]           luma_in,       // [1 2 1] sums of slice columns 2..5
  input  logic [31:0]           center_in,
  input  logic [META_WIDTH-1:0] meta_in,
  output logic                  valid_out,
  output logic [31:0]           luma_out,
  output logic [31:0]           fine_out,
  output logic [31:0]           center_out,
  output logic [META_WIDTH-1:0] meta_out
);

  // VALID BITS
  logic pair_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      pair_valid <= valid_in;
      valid_out <= pair_valid;
    end
  end

  // CLOCK GATE
  logic data_clk;

  cre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (valid_in | pair_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // META AND CENTRE SAMPLES
  logic [META_WIDTH-1:0] pair_meta;
  logic [31:0]           pair_center;

  always_ff @(posedge data_clk) begin
    pair_meta <= meta_in;
    meta_out <= pair_meta;
    pair_center <= center_in;
    center_out <= pair_center;
  end

  // SLICE COLUMNS
  logic [22:0] column_sum [8];
  logic [19:0] luma_column [2:5];

  for (genvar column = 0; column < 8; column++) begin : g_column
    assign column_sum[column] = 23'(sums_in[column * 22 +: 22]);
  end

  for (genvar column = 2; column < 6; column++) begin : g_luma_column
    assign luma_column[column] = 20'(luma_in[(column - 2) * 18 +: 18]);
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // HORIZONTAL PAIR SUMS
    // Columns pair up about the lane's centre column, so b7 needs three pair sums.
    logic [22:0] outer_pair;
    logic [22:0] middle_pair;
    logic [22:0] inner_pair;
    logic [21:0] centre_column;
    logic [19:0] luma_sum;

    always_ff @(posedge data_clk) begin
      outer_pair <= column_sum[lane] + column_sum[lane + 6];
      middle_pair <= column_sum[lane + 1] + column_sum[lane + 5];
      inner_pair <= column_sum[lane + 2] + column_sum[lane + 4];
      centre_column <= sums_in[(lane + 3) * 22 +: 22];
      luma_sum <= luma_column[lane + 2] + (luma_column[lane + 3] << 1) + luma_column[lane + 4];
    end

    // WEIGHTED SUM AND ROUNDING
    logic [27:0] outer_term;
    logic [27:0] middle_term;
    logic [27:0] inner_term;
    logic [27:0] centre_term;
    logic [27:0] fine_sum;
    logic [15:0] fine_value;
    logic [15:0] luma_value;

    assign outer_term = 28'(outer_pair);
    assign middle_term = 28'(middle_pair);
    assign inner_term = 28'(inner_pair);
    assign centre_term = 28'(centre_column);
    assign fine_sum = outer_term + (middle_term << 2) + (middle_term << 1)
                      + (inner_term << 4) - inner_term
                      + (centre_term << 4) + (centre_term << 2) + 28'd2048;

    always_ff @(posedge data_clk) begin
      fine_value <= 16'(fine_sum >> 12);
      luma_value <= 16'((luma_sum + 20'd8) >> 4);
    end

    assign fine_out[16*lane +: 16] = fine_value;
    assign luma_out[16*lane +: 16] = luma_value;

  end

endmodule
