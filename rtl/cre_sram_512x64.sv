// Statistics and line-store SRAM with its read capture register and BIST comparator.
module cre_sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mem_enable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        read_sampled;
  logic        read_pending;
  logic        capture_clk;
  logic [63:0] macro_dout;

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_mem_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ TRACKING
  assign read_sampled = bist_enable ? (bist_mem_enable & bist_read_enable)
                                    : (mem_enable & read_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_sampled;
    end
  end

  // CAPTURE REGISTER
  // The gate replaces a load multiplexer, because A_DOUT arrives about 1 ns
  // before the capturing edge at the slow corner.
  cre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // BIST COMPARATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && (read_data != {64{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
