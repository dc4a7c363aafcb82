// Base-2 exponential of two Q5.11 log gains as mantissa and exponent.
module cre_exp2 #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [31:0]           gain_log,
  input  logic [META_WIDTH-1:0] meta_in,
  output logic                  valid_out,
  output logic [33:0]           mantissa,
  output logic [9:0]            exponent,
  output logic [META_WIDTH-1:0] meta_out
);

  // round(32768 * 2^(k/64)), k = 0..64
  function automatic logic [16:0] exp2_entry(input int k);
    case (k)
      0: exp2_entry = 17'd32768;
      1: exp2_entry = 17'd33125;
      2: exp2_entry = 17'd33486;
      3: exp2_entry = 17'd33850;
      4: exp2_entry = 17'd34219;
      5: exp2_entry = 17'd34591;
      6: exp2_entry = 17'd34968;
      7: exp2_entry = 17'd35349;
      8: exp2_entry = 17'd35734;
      9: exp2_entry = 17'd36123;
      10: exp2_entry = 17'd36516;
      11: exp2_entry = 17'd36914;
      12: exp2_entry = 17'd37316;
      13: exp2_entry = 17'd37722;
      14: exp2_entry = 17'd38133;
      15: exp2_entry = 17'd38548;
      16: exp2_entry = 17'd38968;
      17: exp2_entry = 17'd39392;
      18: exp2_entry = 17'd39821;
      19: exp2_entry = 17'd40255;
      20: exp2_entry = 17'd40693;
      21: exp2_entry = 17'd41136;
      22: exp2_entry = 17'd41584;
      23: exp2_entry = 17'd42037;
      24: exp2_entry = 17'd42495;
      25: exp2_entry = 17'd42958;
      26: exp2_entry = 17'd43425;
      27: exp2_entry = 17'd43898;
      28: exp2_entry = 17'd44376;
      29: exp2_entry = 17'd44859;
      30: exp2_entry = 17'd45348;
      31: exp2_entry = 17'd45842;
      32: exp2_entry = 17'd46341;
      33: exp2_entry = 17'd46846;
      34: exp2_entry = 17'd47356;
      35: exp2_entry = 17'd47871;
      36: exp2_entry = 17'd48393;
      37: exp2_entry = 17'd48920;
      38: exp2_entry = 17'd49452;
      39: exp2_entry = 17'd49991;
      40: exp2_entry = 17'd50535;
      41: exp2_entry = 17'd51085;
      42: exp2_entry = 17'd51642;
      43: exp2_entry = 17'd52204;
      44: exp2_entry = 17'd52773;
      45: exp2_entry = 17'd53347;
      46: exp2_entry = 17'd53928;
      47: exp2_entry = 17'd54515;
      48: exp2_entry = 17'd55109;
      49: exp2_entry = 17'd55709;
      50: exp2_entry = 17'd56316;
      51: exp2_entry = 17'd56929;
      52: exp2_entry = 17'd57549;
      53: exp2_entry = 17'd58176;
      54: exp2_entry = 17'd58809;
      55: exp2_entry = 17'd59449;
      56: exp2_entry = 17'd60097;
      57: exp2_entry = 17'd60751;
      58: exp2_entry = 17'd61413;
      59: exp2_entry = 17'd62081;
      60: exp2_entry = 17'd62757;
      61: exp2_entry = 17'd63441;
      62: exp2_entry = 17'd64132;
      63: exp2_entry = 17'd64830;
      default: exp2_entry = 17'd65536;  // k = 64
    endcase
  endfunction

  // TABLES
  // Every base lies in [32768, 65536), so its bit 15 is 1. The table holds
  // bits 14:0 and the mantissa adds the leading one, so that no register
  // holds a bit that the table makes constant.
  logic [14:0] base_table [64];
  logic [9:0]  step_table [64];

  for (genvar k = 0; k < 64; k++) begin : g_table
    assign base_table[k] = 15'(exp2_entry(k));
    assign step_table[k] = 10'(exp2_entry(k + 1) - exp2_entry(k));
  end

  // VALID BITS
  logic lookup_valid;
  logic interpolate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      interpolate_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      lookup_valid <= valid_in;
      interpolate_valid <= lookup_valid;
      valid_out <= interpolate_valid;
    end
  end

  // CLOCK GATE
  logic data_clk;

  cre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (valid_in | lookup_valid | interpolate_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // META
  logic [META_WIDTH-1:0] lookup_meta;
  logic [META_WIDTH-1:0] interpolate_meta;

  always_ff @(posedge data_clk) begin
    lookup_meta <= meta_in;
    interpolate_meta <= lookup_meta;
    meta_out <= interpolate_meta;
  end

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // TABLE LOOKUP
    logic [15:0] gain;

    assign gain = gain_log[16*lane +: 16];

    logic [4:0]  lookup_exponent;
    logic [14:0] lookup_base;
    logic [9:0]  lookup_step;
    logic [4:0]  lookup_fraction;

    always_ff @(posedge data_clk) begin
      lookup_exponent <= gain[15:11];
      lookup_base <= base_table[gain[10:5]];
      lookup_step <= step_table[gain[10:5]];
      lookup_fraction <= gain[4:0];
    end

    // INTERPOLATION
    logic [14:0] step_product;

    assign step_product = lookup_step * lookup_fraction;

    logic [4:0]  interpolate_exponent;
    logic [14:0] interpolate_base;
    logic [9:0]  interpolate_offset;

    always_ff @(posedge data_clk) begin
      interpolate_exponent <= lookup_exponent;
      interpolate_base <= lookup_base;
      interpolate_offset <= 10'((step_product + 15'd16) >> 5);
    end

    // MANTISSA
    // M never exceeds 65514, so bit 16 is tied to zero.
    logic [15:0] mantissa_value;
    logic [4:0]  exponent_value;

    always_ff @(posedge data_clk) begin
      mantissa_value <= {1'b1, interpolate_base} + 16'(interpolate_offset);
      exponent_value <= interpolate_exponent;
    end

    assign mantissa[17*lane +: 17] = {1'b0, mantissa_value};
    assign exponent[5*lane +: 5] = exponent_value;

  end

endmodule
