// ----------------------------------------------------------------
// mbist_fault_tb.sv  MBIST over SPI against a faulty SRAM
// ----------------------------------------------------------------

`timescale 1ns/1ps

module mbist_fault_tb;
  import srm_tb_pkg::*;

  // SRAM wrappers of srm_core in FAIL bit order
  localparam string SRAM_NAMES [10] = '{"u_tx_ram0", "u_tx_ram1", "u_tx_ram2", "u_rx_ram0", "u_rx_ram1",
                                        "u_rx_ram2", "u_add_trace_ram", "u_drop_trace_ram",
                                        "u_add_count_ram", "u_drop_count_ram"};

  // March C- takes 10 passes of 512 addresses, about 43 us at 120 MHz
  localparam int      POLL_LIMIT  = 40;
  localparam realtime WATCHDOG_NS = 1.0e6;

  // ================================================================
  // Clocks
  // ================================================================

  logic core_clk = 1'b0;
  logic add_clk = 1'b0;
  logic mdm_clk = 1'b0;

  always #4.1665 core_clk = ~core_clk;
  always #6.43 add_clk = ~add_clk;
  always #10.0 mdm_clk = ~mdm_clk;

  // ================================================================
  // Chip with idle add bus and modem
  // ================================================================

  logic        rst_n = 1'b0;
  wire         drop_clk;
  wire  [7:0]  drop_data;
  wire         drop_j0;
  wire  [15:0] mdm_tx_data;
  wire         mdm_tx_sof;
  wire         mdm_tx_en;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;

  pullup (spi_miso);

  srm_chip u_chip (
    .add_clk     (add_clk),
    .add_data    (8'h00),
    .add_j0      (1'b0),
    .drop_clk    (drop_clk),
    .drop_data   (drop_data),
    .drop_j0     (drop_j0),
    .core_clk    (core_clk),
    .mdm_clk     (mdm_clk),
    .mdm_tx_data (mdm_tx_data),
    .mdm_tx_sof  (mdm_tx_sof),
    .mdm_tx_en   (mdm_tx_en),
    .mdm_rx_data (16'h0000),
    .mdm_rx_en   (1'b0),
    .mdm_profile (3'd7),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0)
  );

  spi_master u_spi (
    .sck  (spi_sck),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ================================================================
  // Register access
  // ================================================================

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    u_spi.transfer(1'b0, 1'b0, address, value, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    u_spi.transfer(1'b1, 1'b0, address, 32'h0, value);
  endtask

  // ================================================================
  // Run
  // ================================================================

  function automatic string fail_names(logic [9:0] bits);
    string names;
    names = "";
    for (int k = 0; k < 10; k++)
      if (bits[k])
        names = {names, (names == "") ? "" : " ", SRAM_NAMES[k]};
    return (names == "") ? "none" : names;
  endfunction

  task automatic finish_run();
    if (error_count == 0)
      $display("MBIST FAULT PASS");
    else
      $display("MBIST FAULT FAIL (%0d errors)", error_count);
    $finish;
  endtask

  initial begin
    string       expect_name;
    string       stuck_name;
    logic [9:0]  expected;
    logic [31:0] value;
    int          polls;

    // expected FAIL bit
    expected = 10'h000;
    if ($value$plusargs("expect_fail=%s", expect_name)) begin
      foreach (SRAM_NAMES[k])
        if (SRAM_NAMES[k] == expect_name)
          expected[k] = 1'b1;
      if (expected == 10'h000)
        tb_error($sformatf("no SRAM named %s", expect_name));
    end

    // reset, then MBIST with the datapath held in reset
    #200.0;
    rst_n = 1'b1;
    #500.0;
    reg_write(REG_CONTROL, 32'h4);
    reg_write(REG_MBIST, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_MBIST, value);
      polls++;
    end while (value[0] && polls < POLL_LIMIT);
    tb_note($sformatf("MBIST reads %08x after %0d polls", value, polls));

    // DONE and exactly the expected FAIL bits
    if (value[0] || !value[1] || value[2])
      tb_error($sformatf("MBIST not done: START %b DONE %b REFUSED %b", value[0], value[1], value[2]));
    else begin
      $display("FAIL bits %03x: %s", value[25:16], fail_names(value[25:16]));
      if (value[25:16] !== expected)
        tb_error($sformatf("FAIL bits %03x, expected %03x (%s)", value[25:16], expected, fail_names(expected)));
    end

    // the fault was placed in exactly the named SRAM
    if (!$value$plusargs("stuck_sram=%s", stuck_name))
      stuck_name = "";
    if (stuck_fault_pkg::injected != ((stuck_name == "") ? 0 : 1))
      tb_error($sformatf("stuck cell placed in %0d SRAMs", stuck_fault_pkg::injected));
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    tb_error("watchdog: the run did not finish");
    finish_run();
  end

endmodule
