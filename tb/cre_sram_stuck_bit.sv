`timescale 1ns/1ps

module cre_sram_stuck_bit (
  input logic A_BIST_EN
);

  int          sram = -1;         // this macro's SRAM number, from its path
  int          selected = -1;     // +stuck_sram
  int          bit_index = 0;     // +stuck_bit
  int          value = 1;         // +stuck_value
  logic [31:0] passes = '1;       // +stuck_passes, hex, bit 0 for the first BIST run
  int          pass = 0;
  logic        hold = 1'b0;
  string       path;

  // SRAM NUMBER
  // Line SRAM k is u_line_k (or u_line[k]) and statistics bank k is u_bank_k,
  // SRAM 6 + k. The path is hierarchical in RTL and an escaped flat name in a
  // netlist, so only the name and the number after it are read.
  function automatic int number_after(string text, string name);
    int found = -1;
    for (int i = 0; i + name.len() + 1 < text.len(); i++) begin
      int digits = 0;
      int number = 0;
      int next = i + name.len() + 1;
      if (text.substr(i, i + name.len() - 1) != name) continue;
      if (text[i + name.len()] != "_" && text[i + name.len()] != "[") continue;
      while (next < text.len() && text[next] >= "0" && text[next] <= "9") begin
        number = number * 10 + int'(text[next]) - int'("0");
        digits++;
        next++;
      end
      if (digits == 0) continue;
      if (next < text.len() && text[next] != "." && text[next] != "]" && text[next] != "_") continue;
      if (found >= 0) return -2;
      found = number;
    end
    return found;
  endfunction

  function automatic int sram_number(string text);
    int line = number_after(text, "u_line");
    int bank = number_after(text, "u_bank");
    if (line < -1 || bank < -1 || (line >= 0 && bank >= 0)) return -1;
    if (line >= 0 && line < 6) return line;
    if (bank >= 0 && bank < 2) return 6 + bank;
    return -1;
  endfunction

  // REGISTRATION
  initial begin
    path = $sformatf("%m");
    sram = sram_number(path);
    if (sram >= 0) begin
      cre.u_bist_fault_monitor.sram_instances[sram]++;
    end else begin
      cre.u_bist_fault_monitor.unknown_instances++;
      $display("STUCK BIT no SRAM number in %s", path);
    end
    if ($value$plusargs("stuck_sram=%d", selected) && sram == selected) begin
      void'($value$plusargs("stuck_bit=%d", bit_index));
      void'($value$plusargs("stuck_value=%d", value));
      void'($value$plusargs("stuck_passes=%h", passes));
      $display("STUCK BIT sram %0d bit %0d value %0d passes %08h on %s", sram, bit_index, value,
               passes, path);
    end
  end

  // FAULT WINDOW
  // The fault is on only while A_BIST_EN is high, so the March reads see it
  // and no functional read does, and every frame is checked as usual.
  always @(posedge A_BIST_EN) begin
    if (sram >= 0 && sram == selected) begin
      pass++;
      if (pass <= 32 && passes[pass - 1]) begin
        hold = 1'b1;
        cre.u_bist_fault_monitor.fault_held = 1'b1;
        $display("STUCK BIT held at %0t for BIST run %0d", $time, pass);
      end
    end
  end

  always @(negedge A_BIST_EN) begin
    if (hold) begin
      hold = 1'b0;
      $display("STUCK BIT released at %0t", $time);
    end
  end

  // FORCE
  // A value written into the model's array would be overwritten by the
  // first March element, so the read data are forced at the macro's output.
  // A force takes a constant bit select, hence one block for each bit.
  for (genvar b = 0; b < 64; b++) begin : g_bit
    always @(hold) begin
      if (b == bit_index) begin
        if (hold) begin
          force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[b] = value[0];
        end else begin
          release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[b];
        end
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist cre_sram_stuck_bit u_stuck_bit (.*);
