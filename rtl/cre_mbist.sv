// March C- over all eight SRAMs in parallel through their BIST ports.
module cre_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bist_start,
  input  logic       engine_idle,
  output logic       bist_busy,
  output logic       bist_enable,
  output logic       bist_mem_enable,
  output logic       bist_write_enable,
  output logic       bist_read_enable,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  output logic       bist_expect,
  output logic       bist_clear,
  input  logic [7:0] bist_fail_flags,
  output logic       bist_done,
  output logic [7:0] bist_fail,
  output logic       bist_invalidate
);

  // The wrappers register the bus once more and take two cycles to compare,
  // so the last fail flags settle three cycles after DRAIN.
  typedef enum logic [3:0] {
    IDLE,
    WAIT_IDLE,
    ENTER,                                  // A_BIST_EN high, no operation
    MARCH,
    LAST_OPERATION,
    LEAVE,                                  // A_BIST_EN high, no operation
    DRAIN,                                  // A_BIST_EN low, last compare
    DRAIN_BUS,                              // last compare in the wrapper's bus register
    DRAIN_COMPARE,                          // last byte mismatch flags registered
    FINISH
  } state_t;

  state_t state;

  // MARCH ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic [8:0] address;
  logic       second;                       // write after the read at this address
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       address_done;
  logic       element_done;
  logic       last_operation;
  logic [2:0] element_next;

  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign address_done = second || !(element_reads && element_writes);
  assign element_done = address_done && address == (element_down ? 9'd0 : 9'd511);
  assign last_operation = element_done && element == 3'd5;
  assign element_next = element + 3'd1;

  // CONTROL STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:           if (bist_start) state <= WAIT_IDLE;
        WAIT_IDLE:      if (engine_idle) state <= ENTER;
        ENTER:          state <= MARCH;
        MARCH:          if (last_operation) state <= LAST_OPERATION;
        LAST_OPERATION: state <= LEAVE;
        LEAVE:          state <= DRAIN;
        DRAIN:          state <= DRAIN_BUS;
        DRAIN_BUS:      state <= DRAIN_COMPARE;
        DRAIN_COMPARE:  state <= FINISH;
        default:        state <= IDLE;
      endcase
    end
  end

  // PORT OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 8'd0;
      bist_clear <= 1'b0;
      bist_invalidate <= 1'b0;
    end else begin
      bist_clear <= state == IDLE && bist_start;
      bist_invalidate <= state == WAIT_IDLE && engine_idle;
      if (state == IDLE && bist_start) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 8'd0;
      end else if (state == FINISH) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= bist_fail_flags;
      end
    end
  end

  // CLOCK GATE
  // Open during reset too, so that the March registers take their reset values.
  logic march_clk;

  cre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
    end else if (state == ENTER) begin
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
    end else if (state == MARCH) begin
      second <= !address_done;
      if (element_done) begin
        element <= element_next;
        address <= (element_next == 3'd3 || element_next == 3'd4) ? 9'd511 : 9'd0;
      end else if (address_done) begin
        address <= element_down ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  // BIST BUS
  // Bus outputs carry the operation one cycle after the sequence state. A
  // read drives its expected value on the data line, and the compare follows
  // two cycles later, when the wrapper's capture register holds the word.
  logic compare_delay;
  logic expect_delay;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_mem_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_address <= 9'd0;
      bist_data <= 1'b0;
      compare_delay <= 1'b0;
      expect_delay <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_enable <= state == ENTER || state == MARCH || state == LAST_OPERATION
                     || (state == WAIT_IDLE && engine_idle);
      bist_mem_enable <= state == MARCH;
      bist_write_enable <= state == MARCH && (second || !element_reads);
      bist_read_enable <= state == MARCH && !second && element_reads;
      bist_address <= address;
      bist_data <= (second || !element_reads) ? write_value : read_value;
      compare_delay <= bist_read_enable;
      expect_delay <= bist_data;
      bist_compare <= compare_delay;
      bist_expect <= expect_delay;
    end
  end

endmodule
