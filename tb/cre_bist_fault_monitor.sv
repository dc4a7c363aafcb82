`timescale 1ns/1ps

module cre_bist_fault_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       bist_done,
  input logic [7:0] bist_fail,
  input logic       m_axis_tvalid,
  input logic       m_axis_tuser
);

  localparam int SRAMS = 8;

  // written by cre_sram_stuck_bit
  int   sram_instances[SRAMS] = '{default: 0};
  int   unknown_instances = 0;
  logic fault_held = 1'b0;      // the fault was on since the last bist_done

  int         selected = -1;
  logic [7:0] expected_flags;
  longint     edge_count = 0;
  logic       done_last = 1'b0;
  logic [7:0] fail_last = '0;
  int         runs = 0;            // BIST runs that raised bist_done
  int         failed_runs = 0;     // of them, run with the fault
  int         frames_after = 0;    // output frames since the last failed run
  int         failures = 0;
  logic       stopped = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("BIST FAULT FAIL edge %0d: %s", edge_count, message);
  endtask

  // INSTANCES
  // Each SRAM must be found exactly once, or the fault could land nowhere or twice.
  initial begin
    void'($value$plusargs("stuck_sram=%d", selected));
    @(posedge clk);
    for (int i = 0; i < SRAMS; i++) begin
      if (sram_instances[i] != 1) begin
        fail($sformatf("SRAM %0d found %0d times", i, sram_instances[i]));
      end
    end
    if (unknown_instances != 0) begin
      fail($sformatf("%0d SRAM macros without a number", unknown_instances));
    end
    if (selected >= SRAMS || selected < -1) begin
      fail($sformatf("stuck_sram=%0d is not an SRAM", selected));
    end
    if (failures != 0) begin
      $display("BIST FAULT MONITOR FAIL %0d failures", failures);
      stopped = 1'b1;
      $finish;
    end
  end

  // BIST OUTCOME
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      fault_held = 1'b0;
      done_last = 1'b0;
      fail_last = '0;
    end else begin
      if (m_axis_tvalid && m_axis_tuser) begin
        frames_after++;
      end
      if (bist_done && !done_last) begin
        runs++;
        expected_flags = fault_held && selected >= 0 ? 8'(1 << selected) : 8'd0;
        $display("BIST FAULT run %0d done at edge %0d: bist_fail %02h, fault %0d, expected %02h", runs,
                 edge_count, bist_fail, fault_held, expected_flags);
        if (bist_fail != expected_flags) begin
          fail($sformatf("BIST run %0d gives bist_fail %02h, expected %02h", runs, bist_fail,
                         expected_flags));
        end
        if (expected_flags != 8'd0) begin
          failed_runs++;
          frames_after = 0;
        end
        fault_held = 1'b0;
      end
      if (!bist_done && bist_fail != 8'd0) begin
        fail($sformatf("bist_fail %02h while bist_done is low", bist_fail));
      end
      if (bist_done && done_last && bist_fail != fail_last) begin
        fail($sformatf("bist_fail changed from %02h to %02h while bist_done stayed high", fail_last,
                       bist_fail));
      end
      done_last = bist_done;
      fail_last = bist_fail;
    end
  end

  // VERDICT
  final if (!stopped) begin
    if (failed_runs > 0 && frames_after == 0) begin
      fail("no output frame after the last failed BIST run");
    end
    if (fault_held) begin
      fail("the fault was on in a BIST run that never finished");
    end
    if (selected >= 0 && failed_runs == 0) begin
      fail("no BIST run had the fault");
    end
    if (failures == 0) begin
      $display("BIST FAULT MONITOR PASS %0d BIST runs, %0d with the fault", runs, failed_runs);
    end else begin
      $display("BIST FAULT MONITOR FAIL %0d failures", failures);
    end
  end

endmodule

bind cre cre_bist_fault_monitor u_bist_fault_monitor (.*);
