// Six line SRAMs with their read and write schedule and the live word register
module cre_line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // SCHEDULE
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  input  logic         write_enable,
  input  logic [5:0]   write_select,
  input  logic [8:0]   write_address,
  input  logic [63:0]  write_data,
  // CAPTURED WORDS
  output logic [383:0] line_data,       // SRAM i at bits 64i+63:64i
  output logic [63:0]  live_data,
  // BIST
  input  logic         bist_enable,
  input  logic         bist_mem_enable,
  input  logic         bist_write_enable,
  input  logic         bist_read_enable,
  input  logic [8:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [5:0]   bist_fail
);

  // ACCESS CONTROL
  // Reads fall on the even beats and writes on the odd ones, so the two never meet in one cycle.
  logic [8:0] address;
  logic [5:0] line_write;
  logic [5:0] line_enable;

  assign address = write_enable ? write_address : read_address;
  assign line_write = write_select & {6{write_enable}};
  assign line_enable = line_write | {6{read_enable}};

  // LINE SRAMS
  cre_sram_512x64 u_line_0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (line_enable[0]),
    .write_enable      (line_write[0]),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (line_data[0*64 +: 64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0])
  );

  cre_sram_512x64 u_line_1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (line_enable[1]),
    .write_enable      (line_write[1]),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (line_data[1*64 +: 64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1])
  );

  cre_sram_512x64 u_line_2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (line_enable[2]),
    .write_enable      (line_write[2]),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (line_data[2*64 +: 64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[2])
  );

  cre_sram_512x64 u_line_3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (line_enable[3]),
    .write_enable      (line_write[3]),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (line_data[3*64 +: 64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3])
  );

  cre_sram_512x64 u_line_4 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (line_enable[4]),
    .write_enable      (line_write[4]),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (line_data[4*64 +: 64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[4])
  );

  cre_sram_512x64 u_line_5 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .mem_enable        (line_enable[5]),
    .write_enable      (line_write[5]),
    .read_enable       (read_enable),
    .address           (address),
    .write_data        (write_data),
    .read_data         (line_data[5*64 +: 64]),
    .bist_enable       (bist_enable),
    .bist_mem_enable   (bist_mem_enable),
    .bist_write_enable (bist_write_enable),
    .bist_read_enable  (bist_read_enable),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[5])
  );

  // LIVE WORD
  // The live word is registered at the capture edge so that all seven sources reach the rotation together.
  logic live_clk;

  cre_clock_gate u_live_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always_ff @(posedge live_clk) begin
    live_data <= write_data;
  end

endmodule
