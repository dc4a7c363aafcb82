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

  // BIST BUS REGISTER
  // The controller's bus is registered again beside each SRAM. The broadcast
  // across the field is then a path from register to register, and the 64
  // A_BIST_DIN pins are driven from a register in this channel. Every BIST
  // signal passes the same stage, so their order is unchanged.
  logic        bist_enable_q;
  logic        bist_mem_enable_q;
  logic        bist_write_enable_q;
  logic        bist_read_enable_q;
  logic [8:0]  bist_address_q;
  logic        bist_data_q;
  logic        bist_compare_q;
  logic        bist_expect_q;
  logic        bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_mem_enable_q <= 1'b0;
      bist_write_enable_q <= 1'b0;
      bist_read_enable_q <= 1'b0;
      bist_address_q <= 9'd0;
      bist_data_q <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_enable_q <= bist_enable;
      bist_mem_enable_q <= bist_mem_enable;
      bist_write_enable_q <= bist_write_enable;
      bist_read_enable_q <= bist_read_enable;
      bist_address_q <= bist_address;
      bist_data_q <= bist_data;
      bist_compare_q <= bist_compare;
      bist_expect_q <= bist_expect;
      bist_clear_q <= bist_clear;
    end
  end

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
    .A_BIST_EN   (bist_enable_q),
    .A_BIST_MEN  (bist_mem_enable_q),
    .A_BIST_WEN  (bist_write_enable_q),
    .A_BIST_REN  (bist_read_enable_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ TRACKING
  assign read_sampled = bist_enable_q ? (bist_mem_enable_q & bist_read_enable_q)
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
  // The captured word spans the macro's pin edge, so the compare is split in
  // two cycles: one mismatch bit for each byte, registered beside its capture
  // registers, and then their OR into the sticky fail flag.
  logic [7:0] bist_mismatch;
  logic       bist_check;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mismatch <= 8'd0;
      bist_check <= 1'b0;
    end else begin
      bist_check <= bist_compare_q;
      if (bist_compare_q) begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          bist_mismatch[byte_index] <= read_data[8*byte_index +: 8] != {8{bist_expect_q}};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bist_check && bist_mismatch != 8'd0) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
