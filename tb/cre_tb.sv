`timescale 1ns/1ps

// Folder of the case files, from where the bench runs
`ifndef CASE_DIR
`define CASE_DIR "tests/cases/"
`endif

module cre_tb;

  localparam logic [31:0] FNV_BASIS       = 32'h811C9DC5;
  localparam logic [31:0] FNV_PRIME       = 32'h01000193;
  localparam logic [31:0] CONFIG_KEY      = 32'hC3E0_0A5F;
  localparam int          QUIET_END       = 300;       // idle output cycles that close a run
  localparam int          FAIL_LIMIT      = 30;        // failure lines printed before the run stops
  localparam int          BIST_OPERATIONS = 10 * 512;  // March C- accesses to each SRAM

  // CLOCK
  real  period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.33;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  longint edge_count = 0;  // index of the next rising edge

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // DUT
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [23:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic [7:0]  scan_out;
  logic        bist_start = 1'b0;
  logic        bist_done;
  logic [7:0]  bist_fail;
  logic        status_error;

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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .status_error  (status_error)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(input string message);
    if (failures >= FAIL_LIMIT) begin
      return;
    end
    failures++;
    $display("FAIL edge %0d: %s", edge_count, message);
    if (failures == FAIL_LIMIT) begin
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endtask

  // PIXEL PATTERN
  function automatic logic [31:0] hash(input logic [31:0] seed, input logic [31:0] y,
                                       input logic [31:0] x);
    logic [31:0] z;
    z = seed * 32'h9E3779B1 + y * 32'h85EBCA77 + x * 32'hC2B2AE3D;
    z = z ^ (z >> 15);
    z = z * 32'h2C1B3C6D;
    z = z ^ (z >> 12);
    z = z * 32'h297A2D39;
    z = z ^ (z >> 15);
    return z;
  endfunction

  function automatic logic [15:0] pattern_pixel(input int kind, input logic [31:0] seed,
                                                input int y, input int x);
    logic [31:0] z;
    logic [1:0]  band;
    logic [16:0] scale;
    logic [16:0] value;

    // coordinates
    if (kind == 1) begin
      return 16'((y % 64) * 1024 + (x % 1024));
    end

    // scene
    z = hash(seed, 32'(y), 32'(x));
    band = 2'((x / 64) + 3 * (y / 64) + int'(seed[1:0]));
    case (band)
      2'd0:    scale = 17'd1;
      2'd1:    scale = 17'd8;
      2'd2:    scale = 17'd64;
      default: scale = 17'd255;
    endcase
    value = (17'(z[15:8]) + 17'd1) * scale;
    if (z[7:0] == 8'd0) begin
      value = 17'd65535;
    end
    if (z[7:0] == 8'd1) begin
      value = 17'd0;
    end
    return value[15:0];
  endfunction

  // Each 64-pixel tile is lifted by its own offset of up to lift, so the dark
  // channel and the transmission vary from tile to tile.
  function automatic logic [15:0] lifted_pixel(input int kind, input logic [31:0] seed,
                                               input int lift, input int y, input int x);
    logic [31:0] offset;
    int          value;
    value = int'(pattern_pixel(kind, seed, y, x));
    if (lift > 0) begin
      offset = (hash(seed ^ 32'h0000_01F7, 32'(y / 64), 32'(x / 64)) >> 8) % 32'(lift + 1);
      value += int'(offset);
    end
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  function automatic logic [31:0] row_hash(input logic [31:0] h, input logic [11:0] p);
    return (h ^ {20'd0, p}) * FNV_PRIME;
  endfunction

  // EXPECTED OUTPUT
  int          expect_width[$];
  int          expect_height[$];
  int          expect_check[$];    // leading rows whose signatures must match
  int          expect_most[$];     // rows allowed in all, a cut row included
  int          expect_base[$];     // index of the frame's first signature
  int          expect_from[$];     // first row whose signature is compared
  logic [31:0] expect_signature[$];
  int          expect_pixel[longint];

  function automatic longint pixel_key(input int frame, input int y, input int x);
    return (longint'(frame) << 32) | (longint'(y) << 16) | longint'(x);
  endfunction

  task automatic load_expected(input string path);
    int          fd;
    int          count;
    string       word;
    string       rest;
    int          width, height, check, most;
    int          y, x, value;
    logic [31:0] signature;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
      end else if (word == "frame") begin
        count = $fscanf(fd, "%d %d %d %d", width, height, check, most);
        expect_width.push_back(width);
        expect_height.push_back(height);
        expect_check.push_back(check);
        expect_most.push_back(most);
        expect_base.push_back(expect_signature.size());
        expect_from.push_back(0);
        for (int i = 0; i < check; i++) begin
          count = $fscanf(fd, "%h", signature);
          expect_signature.push_back(signature);
        end
      end else if (word == "from") begin
        count = $fscanf(fd, "%d", y);
        expect_from[expect_from.size() - 1] = y;
      end else if (word == "pixel") begin
        count = $fscanf(fd, "%d %d %d", y, x, value);
        expect_pixel[pixel_key(expect_width.size() - 1, y, x)] = value;
      end else begin
        $display("BENCH FAIL unknown word %s in %s", word, path);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // OUTPUT CHECKER
  longint      line_edge[2048];     // edge that samples beat 0 of each line of the latest frame
  longint      frame_beats = 0;     // input beats of frames sent whole
  longint      output_pixels = 0;   // pixels of output frames received whole
  int          worst_latency = -1;
  int          frame_index = -1;    // expected frame being received
  logic        frame_open = 1'b0;
  int          row = 0;
  int          beat = 0;
  int          rows_done = 0;
  logic        row_cut = 1'b0;
  logic [31:0] signature = FNV_BASIS;
  longint      last_beat_edge = 0;

  task automatic close_frame();
    int rows;
    if (!frame_open) begin
      return;
    end
    rows = rows_done + (beat > 0 ? 1 : 0);
    if (rows_done < expect_check[frame_index]) begin
      fail($sformatf("output frame %0d ended after %0d whole rows, %0d expected",
                     frame_index, rows_done, expect_check[frame_index]));
    end
    if (rows > expect_most[frame_index]) begin
      fail($sformatf("output frame %0d has %0d rows, at most %0d allowed",
                     frame_index, rows, expect_most[frame_index]));
    end
    if (rows_done == expect_height[frame_index] && expect_check[frame_index] == rows_done) begin
      output_pixels += longint'(rows_done) * longint'(expect_width[frame_index]);
    end
    frame_open = 1'b0;
  endtask

  task automatic receive_beat();
    int          width;
    int          height;
    int          checked;
    int          latency;
    logic [11:0] pixel[2];

    // start of frame
    if (m_axis_tuser) begin
      close_frame();
      frame_index++;
      if (frame_index >= expect_width.size()) begin
        fail($sformatf("output frame %0d was not expected", frame_index));
        return;
      end
      frame_open = 1'b1;
      row = 0;
      beat = 0;
      rows_done = 0;
      row_cut = 1'b0;
      signature = FNV_BASIS;
    end else if (!frame_open) begin
      fail("output beat outside a frame");
      return;
    end

    width = expect_width[frame_index];
    height = expect_height[frame_index];
    checked = expect_check[frame_index];
    if (beat > 0 && last_beat_edge != edge_count - 1) begin
      row_cut = 1'b1;
      if (row < checked) begin
        fail($sformatf("output frame %0d row %0d has a gap before beat %0d", frame_index, row, beat));
      end
    end
    if (beat >= width / 2) begin
      fail($sformatf("output frame %0d row %0d is longer than %0d beats", frame_index, row, width / 2));
      return;
    end

    // signature and direct pixels
    pixel[0] = m_axis_tdata[11:0];
    pixel[1] = m_axis_tdata[23:12];
    for (int i = 0; i < 2; i++) begin
      longint key;
      signature = row_hash(signature, pixel[i]);
      key = pixel_key(frame_index, row, 2 * beat + i);
      if (expect_pixel.exists(key) && expect_pixel[key] != int'(pixel[i])) begin
        fail($sformatf("output frame %0d row %0d column %0d is %0d, expected %0d",
                       frame_index, row, 2 * beat + i, pixel[i], expect_pixel[key]));
      end
    end

    // latency from the read of the centre word
    if (row + 3 < height && row < checked) begin
      latency = int'(edge_count - 1 - (line_edge[row + 3] + longint'(2 * (beat / 2)) + 1));
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency != 21 + beat % 2) begin
        fail($sformatf("output frame %0d row %0d beat %0d left %0d cycles after its centre read, %0d expected",
                       frame_index, row, beat, latency, 21 + beat % 2));
      end
    end

    // end of row
    if (m_axis_tlast) begin
      if (beat != width / 2 - 1 && row < checked) begin
        fail($sformatf("output frame %0d row %0d has tlast on beat %0d", frame_index, row, beat));
      end
      if (row < checked && row >= expect_from[frame_index]
          && signature != expect_signature[expect_base[frame_index] + row]) begin
        fail($sformatf("output frame %0d row %0d signature %08h, expected %08h", frame_index, row,
                       signature, expect_signature[expect_base[frame_index] + row]));
      end
      if (!row_cut) begin
        rows_done++;
      end
      row++;
      beat = 0;
      row_cut = 1'b0;
      signature = FNV_BASIS;
      if (row > expect_most[frame_index]) begin
        fail($sformatf("output frame %0d has more than %0d rows", frame_index, expect_most[frame_index]));
      end
    end else begin
      if (beat == width / 2 - 1 && row < checked) begin
        fail($sformatf("output frame %0d row %0d has no tlast", frame_index, row));
      end
      beat++;
    end
  endtask

  // OUTPUT AND STATUS MONITOR
  int          error_pulses = 0;
  logic        reset_seen = 1'b0;    // nothing is judged before the first reset
  logic        bist_pending = 1'b0;  // request made, its bist_done not yet seen
  logic        bist_cleared = 1'b0;  // bist_done seen low since the request
  logic        bist_done_last = 1'b0;
  logic [7:0]  bist_fail_last = '0;
  longint      bist_request_edge = 0;
  logic [23:0] last_tdata = '0;
  int          release_edges = 0;    // edges sampled since rst_n rose

  always @(posedge clk) begin
    if (!reset_seen) begin
      last_tdata = m_axis_tdata;
    end else if (!rst_n) begin
      if (m_axis_tvalid || m_axis_tuser || m_axis_tlast || m_axis_tdata != '0) begin
        fail("pixel output not cleared in reset");
      end
      if (status_error || bist_done || bist_fail != '0) begin
        fail("status or BIST output not cleared in reset");
      end
      last_tdata = '0;
      bist_done_last = 1'b0;
      bist_fail_last = '0;
      release_edges = 0;
    end else begin

      // pixel output
      if (m_axis_tvalid) begin
        receive_beat();
        last_beat_edge = edge_count;
      end else if (m_axis_tdata != last_tdata) begin
        fail("m_axis_tdata changed while m_axis_tvalid was low");
      end
      last_tdata = m_axis_tdata;

      // status
      if (status_error) begin
        error_pulses++;
      end

      // BIST
      if (bist_pending && !bist_done) begin
        bist_cleared = 1'b1;
      end
      if (bist_done && !bist_done_last && !(bist_pending && bist_cleared)) begin
        fail("bist_done rose without a request");
      end
      if (!bist_done && bist_done_last && !bist_pending) begin
        fail("bist_done fell without a request");
      end
      if (bist_pending && bist_cleared && bist_done) begin
        bist_pending = 1'b0;
        if (edge_count - bist_request_edge < longint'(BIST_OPERATIONS)) begin
          fail($sformatf("bist_done %0d cycles after the request, March C- needs %0d",
                         edge_count - bist_request_edge, BIST_OPERATIONS));
        end
      end
      // The synchronizer holds the engine in reset for the first two edges after release.
      if (bist_start && release_edges >= 2) begin
        if (!bist_pending) begin
          bist_request_edge = edge_count;
        end
        bist_pending = 1'b1;
        bist_cleared = 1'b0;
      end
      release_edges++;
      bist_done_last = bist_done;
      if (bist_fail != '0 && bist_fail != bist_fail_last) begin
        fail($sformatf("bist_fail is %02h", bist_fail));
      end
      bist_fail_last = bist_fail;
    end
  end

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
    close_frame();
    bist_pending = 1'b0;
    bist_cleared = 1'b0;
  end

  // WATCHDOG
  longint watchdog_edges = 5000000;

  always @(posedge clk) begin
    if (edge_count > watchdog_edges) begin
      $display("BENCH FAIL watchdog after %0d cycles", edge_count);
      $finish;
    end
  end

  // INPUT DRIVER
  // Inputs change just after the falling edge, so the engine samples them at the next rising edge.
  int   reset_hold = 0;    // cycles until rst_n rises
  int   reset_arm = -1;    // cycles until a scheduled reset
  int   reset_length = 0;
  int   resets = 0;
  int   bist_arm = -1;     // cycles until a scheduled BIST request
  logic bist_next = 1'b0;
  logic noise = 1'b0;

  task automatic start_reset(input int cycles);
    rst_n = 1'b0;
    reset_hold = cycles + 1;
    resets++;
  endtask

  task automatic put(input logic valid, input logic [31:0] data, input logic user, input logic last);
    logic [31:0] junk;

    // scheduled events
    if (reset_arm >= 0) begin
      if (reset_arm == 0) begin
        start_reset(reset_length);
      end
      reset_arm--;
    end
    if (reset_hold > 0) begin
      if (reset_hold == 1) begin
        rst_n = 1'b1;
      end
      reset_hold--;
    end
    if (bist_arm >= 0) begin
      if (bist_arm == 0) begin
        bist_next = 1'b1;
      end
      bist_arm--;
    end
    bist_start = bist_next;
    bist_next = 1'b0;

    // beat
    if (!valid && noise) begin
      junk = hash(32'h5EED, 32'(edge_count), 32'd7);
      s_axis_tdata = junk;
      s_axis_tuser = junk[0];
      s_axis_tlast = junk[1];
    end else begin
      if (valid) begin
        s_axis_tdata = data;
      end
      s_axis_tuser = user;
      s_axis_tlast = last;
    end
    s_axis_tvalid = valid;
    @(negedge clk);
  endtask

  task automatic put_idle(input int cycles);
    repeat (cycles) begin
      put(1'b0, '0, 1'b0, 1'b0);
    end
  endtask

  // The reset starts at the current falling edge and the task returns so that the
  // next beat is sampled at the third rising edge after release. Junk beats carry
  // tuser and the key, so an accepted one would spoil the next line.
  task automatic drive_reset(input int cycles, input int junk);
    start_reset(cycles);
    repeat (cycles + 2) begin
      put(junk != 0, CONFIG_KEY, junk != 0, 1'b0);
    end
  endtask

  task automatic drive_frame(input int kind, input logic [31:0] seed, input int lift,
                             input int width, input int height, input int lines,
                             input int gap_min, input int gap_max, input int bad_line,
                             input int bad_beats);
    int          beats;
    int          gap;
    int          resets_before;
    logic [31:0] data;
    resets_before = resets;
    for (int y = 0; y < lines; y++) begin
      beats = y == bad_line ? bad_beats : width / 2;
      if (y < 2048) begin
        line_edge[y] = edge_count;
      end
      for (int b = 0; b < beats; b++) begin
        data = {lifted_pixel(kind, seed, lift, y, 2 * b + 1), lifted_pixel(kind, seed, lift, y, 2 * b)};
        put(1'b1, data, y == 0 && b == 0, b == beats - 1);
      end
      if (y == bad_line) begin
        return;
      end
      if (y < lines - 1) begin
        gap = gap_min;
        if (gap_max > gap_min) begin
          gap += int'(hash(seed ^ 32'h0000_06A9, 32'(y), 32'd1) % 32'(gap_max - gap_min + 1));
        end
        put_idle(gap);
      end
    end
    if (lines >= height && resets == resets_before) begin
      frame_beats += longint'(height) * longint'(width / 2);
    end
  endtask

  task automatic drive_line(input int fd, input int beats, input int user);
    logic [31:0] data;
    int          count;
    for (int b = 0; b < beats; b++) begin
      count = $fscanf(fd, "%h", data);
      put(1'b1, data, user != 0 && b == 0, b == beats - 1);
    end
  endtask

  task automatic wait_bist(input int limit);
    int waited = 0;
    while (bist_pending) begin
      if (waited == limit) begin
        fail($sformatf("bist_done not high %0d cycles after the request", limit));
        return;
      end
      put_idle(1);
      waited++;
    end
  endtask

  task automatic check_errors(input int low, input int high);
    if (error_pulses < low || error_pulses > high) begin
      fail($sformatf("%0d status_error pulses, %0d to %0d expected", error_pulses, low, high));
    end
    error_pulses = 0;
  endtask

  // Throughput is printed only by runs in which every frame is expected whole.
  function automatic logic whole_frames_only();
    foreach (expect_check[i]) begin
      if (expect_check[i] != expect_height[i] || expect_most[i] != expect_height[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic finish_run();
    while (edge_count - last_beat_edge < longint'(QUIET_END)) begin
      put_idle(1);
    end
    close_frame();
    if (frame_index + 1 != expect_width.size()) begin
      fail($sformatf("%0d output frames received, %0d expected", frame_index + 1, expect_width.size()));
    end
    check_errors(0, 0);
    if (frame_beats > 0 && whole_frames_only()) begin
      $display("FIGURE pixels_per_kcycle %0d", output_pixels * 1000 / frame_beats);
    end
    if (worst_latency >= 0) begin
      $display("FIGURE center_latency %0d", worst_latency);
    end
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // SCRIPT
  initial begin
    string test;
    string word;
    string rest;
    int    fd;
    int    count;
    int    args[10];
    logic  ended = 1'b0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    load_expected({`CASE_DIR, test, ".expect"});
    fd = $fopen({`CASE_DIR, test, ".events"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s%s.events", `CASE_DIR, test);
      $finish;
    end

    @(negedge clk);
    while (!ended && $fscanf(fd, "%s", word) == 1) begin
      if (word.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
      end else if (word == "watchdog") begin
        count = $fscanf(fd, "%d", args[0]);
        watchdog_edges = edge_count + longint'(args[0]);
      end else if (word == "reset") begin
        count = $fscanf(fd, "%d %d", args[0], args[1]);
        drive_reset(args[0], args[1]);
      end else if (word == "reset_at") begin
        count = $fscanf(fd, "%d %d", args[0], args[1]);
        reset_arm = args[0];
        reset_length = args[1];
      end else if (word == "idle") begin
        count = $fscanf(fd, "%d", args[0]);
        put_idle(args[0]);
      end else if (word == "noise") begin
        count = $fscanf(fd, "%d", args[0]);
        noise = args[0] != 0;
      end else if (word == "line") begin
        count = $fscanf(fd, "%d %d", args[0], args[1]);
        drive_line(fd, args[0], args[1]);
      end else if (word == "frame") begin
        count = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d", args[0], args[1], args[2], args[3],
                        args[4], args[5], args[6], args[7], args[8], args[9]);
        drive_frame(args[0], 32'(args[1]), args[2], args[3], args[4], args[5], args[6], args[7],
                    args[8], args[9]);
      end else if (word == "bist") begin
        bist_next = 1'b1;
        put_idle(1);
      end else if (word == "bist_at") begin
        count = $fscanf(fd, "%d", args[0]);
        bist_arm = args[0];
      end else if (word == "wait_bist") begin
        count = $fscanf(fd, "%d", args[0]);
        wait_bist(args[0]);
      end else if (word == "errors") begin
        count = $fscanf(fd, "%d %d", args[0], args[1]);
        check_errors(args[0], args[1]);
      end else if (word == "end") begin
        finish_run();
        ended = 1'b1;
      end else begin
        $display("BENCH FAIL unknown word %s in the events of %s", word, test);
        $finish;
      end
    end
    if (!ended) begin
      $display("BENCH FAIL events of %s have no end", test);
      $finish;
    end
  end

endmodule
