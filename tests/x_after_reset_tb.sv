`timescale 1ns/1ps

module x_after_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_DELAY = 3;           // cycles after reset asserts
  localparam int IDLE_CYCLES = 300;
  localparam int BLANKING = 16;
  localparam int WIDTH = 256;
  localparam int LINES = 8;
  localparam logic [31:0] CONFIG_KEY = 32'hC3E0_0A5F;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic        status_error;

  int cycle = 0;
  int output_beats = 0;
  int error_events = 0;
  logic checking = 1'b0;

  cre dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .status_error  (status_error)
  );

  always #4.165 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // CHECK
  task automatic check(input string name, input logic [7:0] value);
    if ($isunknown(value)) begin
      $display("X CHECK FAIL %s %0d", name, cycle);
      $finish;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("m_axis_tvalid", m_axis_tvalid);
      check("m_axis_tuser", m_axis_tuser);
      check("m_axis_tlast", m_axis_tlast);
      check("bist_done", bist_done);
      check("bist_fail", bist_fail);
      check("status_error", status_error);
      check("scan_out", scan_out);
      output_beats += m_axis_tvalid;
      error_events += status_error;
    end
  end

  // STIMULUS
  task automatic drive(input logic valid, input logic [31:0] data, input logic user, input logic last);
    s_axis_tvalid = valid;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    @(negedge clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 32'd0, 1'b0, 1'b0);
  endtask

  function automatic logic [15:0] register_value(input int index);
    case (index)
      0: return 16'(WIDTH);
      1: return 16'd256;
      2: return 16'd1;
      3: return 16'd64;
      4: return 16'd32;
      5: return 16'd32;
      6: return 16'd30720;
      7: return 16'd12288;
      8: return 16'd6144;
      default: return 16'd192;
    endcase
  endfunction

  task automatic configure();
    logic [15:0] sum;
    sum = '0;
    drive(1'b1, CONFIG_KEY, 1'b0, 1'b0);
    for (int index = 0; index < 10; index++) begin
      sum += register_value(index);
      drive(1'b1, {16'd0, register_value(index)}, 1'b0, 1'b0);
    end
    drive(1'b1, {~sum, sum}, 1'b0, 1'b1);
  endtask

  task automatic frame_start();
    for (int line = 0; line < LINES; line++) begin
      for (int column = 0; column < WIDTH / 2; column++) begin
        drive(1'b1, {16'(line * 1031 + column * 74 + 4133), 16'(line * 1031 + column * 74 + 4096)},
              line == 0 && column == 0, column == WIDTH / 2 - 1);
      end
      idle(BLANKING);
    end
  endtask

  // SEQUENCE
  initial begin
    idle(2);
    rst_n = 1'b0;
    idle(CHECK_DELAY);
    checking = 1'b1;
    idle(RESET_CYCLES - CHECK_DELAY);
    rst_n = 1'b1;
    idle(IDLE_CYCLES);
    configure();
    idle(BLANKING);
    frame_start();
    idle(IDLE_CYCLES);
    $display("X CHECK PASS %0d cycles, %0d output beats, %0d error events", cycle, output_beats, error_events);
    $finish;
  end

endmodule
