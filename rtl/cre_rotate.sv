// Rotation network that fills the seven window rows from seven captured words
module cre_rotate (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [48:0]  select,       // row r takes source s when bit 7r+s is set
  input  logic [383:0] line_data,
  input  logic [63:0]  live_data,
  output logic [447:0] rows          // window row r at bits 64r+63:64r
);

  // SOURCES
  logic [447:0] sources;

  assign sources = {live_data, line_data};

  // ONE-HOT MULTIPLEXERS
  // The select is registered once per row, so this cycle holds only the AND-OR tree and the wire across the field.
  logic [447:0] rows_next;

  always_comb begin
    rows_next = '0;
    for (int r = 0; r < 7; r++) begin
      for (int s = 0; s < 7; s++) begin
        rows_next[r * 64 +: 64] = rows_next[r * 64 +: 64] | (sources[s * 64 +: 64] & {64{select[r * 7 + s]}});
      end
    end
  end

  // WINDOW ROW REGISTERS
  logic rows_clk;

  cre_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows <= rows_next;
  end

endmodule
