// ----------------------------------------------------------------
// sram_stuck_models.sv  SRAM macros with one stuck-at cell
// ----------------------------------------------------------------

`timescale 1ns/1ps

package stuck_fault_pkg;

  int injected = 0;

endpackage

// ================================================================
// Macro with a selectable stuck cell
// ================================================================
// The instance whose SRAM wrapper is named by +stuck_sram carries the
// fault given by +stuck_address, +stuck_bit and +stuck_value. Every
// other instance behaves as the kit's functional model, which it
// contains.

module stuck_sram #(
  parameter ADDRESS_BITS = 9
) (
  input                     A_CLK,
  input                     A_MEN,
  input                     A_WEN,
  input                     A_REN,
  input  [ADDRESS_BITS-1:0] A_ADDR,
  input  [31:0]             A_DIN,
  input                     A_DLY,
  output [31:0]             A_DOUT,
  input  [31:0]             A_BM,
  input                     A_BIST_CLK,
  input                     A_BIST_EN,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input  [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  [31:0]             A_BIST_DIN,
  input  [31:0]             A_BIST_BM
);
  import stuck_fault_pkg::*;

  logic [31:0]             stuck_mask = 32'd0;
  logic [31:0]             stuck_word = 32'd0;
  logic [ADDRESS_BITS-1:0] stuck_address = '0;

  // Fault selection
  initial begin
    string name;
    string suffix;
    string path;
    int    address;
    int    bit_index;
    int    value;

    path = $sformatf("%m");
    if ($value$plusargs("stuck_sram=%s", name)) begin
      suffix = {".", name, ".u_macro.u_stuck"};
      if (path.len() > suffix.len() && path.substr(path.len() - suffix.len(), path.len() - 1) == suffix) begin
        address = 0;
        bit_index = 0;
        value = 0;
        void'($value$plusargs("stuck_address=%d", address));
        void'($value$plusargs("stuck_bit=%d", bit_index));
        void'($value$plusargs("stuck_value=%d", value));
        stuck_address = address[ADDRESS_BITS-1:0];
        stuck_mask = 32'd1 << bit_index;
        stuck_word = value ? stuck_mask : 32'd0;
        injected++;
        $display("NOTE  %t: stuck-at-%0d cell at address %0d bit %0d of %s", $realtime, value, address, bit_index,
                 path);
      end
    end
  end

  // Stuck cell
  // The cell takes its stuck value on every write, so it reads that
  // value from the first write on. March C- writes every cell first.
  wire [31:0] din      = (A_ADDR == stuck_address) ? (A_DIN & ~stuck_mask) | stuck_word : A_DIN;
  wire [31:0] bist_din = (A_BIST_ADDR == stuck_address) ? (A_BIST_DIN & ~stuck_mask) | stuck_word : A_BIST_DIN;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (ADDRESS_BITS)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (din),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule

// ================================================================
// Macros of the chip
// ================================================================

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  stuck_sram #(
    .ADDRESS_BITS (9)
  ) u_stuck (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  stuck_sram #(
    .ADDRESS_BITS (8)
  ) u_stuck (.*);

endmodule
