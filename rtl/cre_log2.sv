// Base-2 logarithm of an unsigned 16-bit value in Q5.11.
module cre_log2 #(
  parameter int META_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid_in,
  input  logic [15:0]           value_in,
  input  logic [META_WIDTH-1:0] meta_in,
  output logic                  valid_out,
  output logic [15:0]           log_out,
  output logic [META_WIDTH-1:0] meta_out
);

  // round(2048 * log2(1 + n/64)), n = 0..64
  function automatic logic [11:0] log2_entry(input int n);
    case (n)
      0: log2_entry = 12'd0;
      1: log2_entry = 12'd46;
      2: log2_entry = 12'd91;
      3: log2_entry = 12'd135;
      4: log2_entry = 12'd179;
      5: log2_entry = 12'd222;
      6: log2_entry = 12'd265;
      7: log2_entry = 12'd307;
      8: log2_entry = 12'd348;
      9: log2_entry = 12'd389;
      10: log2_entry = 12'd429;
      11: log2_entry = 12'd469;
      12: log2_entry = 12'd508;
      13: log2_entry = 12'd546;
      14: log2_entry = 12'd585;
      15: log2_entry = 12'd622;
      16: log2_entry = 12'd659;
      17: log2_entry = 12'd696;
      18: log2_entry = 12'd732;
      19: log2_entry = 12'd768;
      20: log2_entry = 12'd803;
      21: log2_entry = 12'd838;
      22: log2_entry = 12'd873;
      23: log2_entry = 12'd907;
      24: log2_entry = 12'd941;
      25: log2_entry = 12'd974;
      26: log2_entry = 12'd1007;
      27: log2_entry = 12'd1040;
      28: log2_entry = 12'd1072;
      29: log2_entry = 12'd1104;
      30: log2_entry = 12'd1136;
      31: log2_entry = 12'd1167;
      32: log2_entry = 12'd1198;
      33: log2_entry = 12'd1229;
      34: log2_entry = 12'd1259;
      35: log2_entry = 12'd1289;
      36: log2_entry = 12'd1319;
      37: log2_entry = 12'd1348;
      38: log2_entry = 12'd1377;
      39: log2_entry = 12'd1406;
      40: log2_entry = 12'd1435;
      41: log2_entry = 12'd1463;
      42: log2_entry = 12'd1491;
      43: log2_entry = 12'd1519;
      44: log2_entry = 12'd1546;
      45: log2_entry = 12'd1573;
      46: log2_entry = 12'd1600;
      47: log2_entry = 12'd1627;
      48: log2_entry = 12'd1653;
      49: log2_entry = 12'd1680;
      50: log2_entry = 12'd1706;
      51: log2_entry = 12'd1732;
      52: log2_entry = 12'd1757;
      53: log2_entry = 12'd1783;
      54: log2_entry = 12'd1808;
      55: log2_entry = 12'd1833;
      56: log2_entry = 12'd1857;
      57: log2_entry = 12'd1882;
      58: log2_entry = 12'd1906;
      59: log2_entry = 12'd1930;
      60: log2_entry = 12'd1954;
      61: log2_entry = 12'd1978;
      62: log2_entry = 12'd2001;
      63: log2_entry = 12'd2025;
      default: log2_entry = 12'd2048;  // n = 64
    endcase
  endfunction

  // VALID BITS
  logic normalize_valid;
  logic lookup_valid;
  logic interpolate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_valid <= 1'b0;
      lookup_valid <= 1'b0;
      interpolate_valid <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      normalize_valid <= valid_in;
      lookup_valid <= normalize_valid;
      interpolate_valid <= lookup_valid;
      valid_out <= interpolate_valid;
    end
  end

  // CLOCK GATE
  logic data_clk;

  cre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (valid_in | normalize_valid | lookup_valid | interpolate_valid),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  // LEADING ONE AND NORMALIZE
  // Zero needs no case of its own, because it normalizes to k = 0 and m = 0
  // exactly as one does.
  logic [3:0] leading_one;

  always_comb begin
    leading_one = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (value_in[position]) leading_one = 4'(position);
    end
  end

  logic [3:0]              normalize_exponent;
  logic [14:0]             normalize_mantissa;
  logic [META_WIDTH-1:0]   normalize_meta;

  always_ff @(posedge data_clk) begin
    normalize_exponent <= leading_one;
    normalize_mantissa <= 15'(value_in << (4'd15 - leading_one));
    normalize_meta <= meta_in;
  end

  // TABLE LOOKUP
  logic [10:0] base_table [64];   // below 2048 for n = 0..63
  logic [5:0]  step_table [64];
  logic [5:0]  table_index;

  for (genvar n = 0; n < 64; n++) begin : g_table
    assign base_table[n] = 11'(log2_entry(n));
    assign step_table[n] = 6'(log2_entry(n + 1) - log2_entry(n));
  end

  assign table_index = normalize_mantissa[14:9];

  logic [3:0]            lookup_exponent;
  logic [10:0]           lookup_base;
  logic [5:0]            lookup_step;
  logic [8:0]            lookup_fraction;
  logic [META_WIDTH-1:0] lookup_meta;

  always_ff @(posedge data_clk) begin
    lookup_exponent <= normalize_exponent;
    lookup_base <= base_table[table_index];
    lookup_step <= step_table[table_index];
    lookup_fraction <= normalize_mantissa[8:0];
    lookup_meta <= normalize_meta;
  end

  // INTERPOLATION
  logic [14:0] step_product;

  assign step_product = lookup_step * lookup_fraction;

  logic [3:0]            interpolate_exponent;
  logic [10:0]           interpolate_base;
  logic [5:0]            interpolate_offset;
  logic [META_WIDTH-1:0] interpolate_meta;

  always_ff @(posedge data_clk) begin
    interpolate_exponent <= lookup_exponent;
    interpolate_base <= lookup_base;
    interpolate_offset <= 6'((step_product + 15'd256) >> 9);
    interpolate_meta <= lookup_meta;
  end

  // SUM AND CLAMP
  logic [15:0] log_sum;

  assign log_sum = {interpolate_exponent, interpolate_base} + 16'(interpolate_offset);

  always_ff @(posedge data_clk) begin
    log_out <= log_sum[15] ? 16'd32767 : log_sum;
    meta_out <= interpolate_meta;
  end

endmodule
