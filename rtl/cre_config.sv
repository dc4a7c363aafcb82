// Pending and active configuration registers
module cre_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // WRITE AND APPLY
  input  logic         commit,
  input  logic [100:0] values,
  input  logic         apply,
  output logic         size_change,      // pending frame size differs from the active one
  // ACTIVE SET
  output logic [10:0]  frame_width,
  output logic [10:0]  frame_height,
  output logic [1:0]   bayer_phase,
  output logic [7:0]   weight_fine,
  output logic [7:0]   weight_tile,
  output logic [7:0]   weight_cell,
  output logic [14:0]  target_level,
  output logic [14:0]  gain_high,
  output logic [14:0]  gain_low,
  output logic [7:0]   haze_weight
);

  // RESET VALUES
  localparam logic [100:0] RESET_VALUES = {8'd192, 15'd12288, 15'd12288, 15'd30720, 8'd42,
                                           8'd43, 8'd43, 2'd0, 11'd1280, 11'd1920};

  // PENDING SET
  // Both gates also open during reset. A simulator that sees no falling reset edge at time zero
  // then still applies the reset values at the first clock edge.
  logic         pending_clk;
  logic [100:0] pending;

  cre_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (commit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET_VALUES;
    end else begin
      pending <= values;
    end
  end

  // ACTIVE SET
  logic         active_clk;
  logic [100:0] active;

  cre_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= RESET_VALUES;
    end else begin
      active <= pending;
    end
  end

  assign size_change = pending[21:0] != active[21:0];

  assign frame_width = active[10:0];
  assign frame_height = active[21:11];
  assign bayer_phase = active[23:22];
  assign weight_fine = active[31:24];
  assign weight_tile = active[39:32];
  assign weight_cell = active[47:40];
  assign target_level = active[62:48];
  assign gain_high = active[77:63];
  assign gain_low = active[92:78];
  assign haze_weight = active[100:93];

endmodule
