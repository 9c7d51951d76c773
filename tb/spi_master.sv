// ----------------------------------------------------------------
// spi_master.sv  SPI mode 0 master for the register port
// ----------------------------------------------------------------

`timescale 1ns/1ps

module spi_master
  import srm_tb_pkg::*;
(
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  // Frame timing at the specification's limits: 50 ns high and low
  // times, 50 ns from spi_cs_n falling to the first rising spi_sck unless
  // a frame asks for less, 50 ns from the last rising spi_sck to spi_cs_n
  // rising, 100 ns between frames. The 16th rising spi_sck, which ends a command, comes
  // COMMAND_RISE after the frame starts, and the 56th, after which a
  // write takes effect, LAST_RISE after it.
  localparam realtime HALF         = 50.0;
  localparam realtime GAP          = 100.0;
  localparam realtime COMMAND_RISE = HALF + 15 * 2 * HALF;
  localparam realtime LAST_RISE    = HALF + 55 * 2 * HALF;

  bit     busy = 0;
  int     transfers = 0;
  realtime last_end = 0.0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // one frame of 56 bits; cs_n rises after bit `length` when it is shorter
  task automatic transfer(input bit read, input bit clear, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, input int length = 56, input realtime start = 0.0,
                          input realtime lead = HALF);
    logic [55:0] frame;
    while (busy)
      #(HALF);
    busy = 1;
    if (start > $realtime)
      #(start - $realtime);
    frame = {read, clear, 2'b00, address, 8'h00, write_data};
    read_data = '0;
    cs_n = 1'b0;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      mosi = frame[55 - bit_index];
      #(bit_index == 0 ? lead : HALF);
      sck = 1'b1;
      if (bit_index >= 24)
        read_data[55 - bit_index] = miso;
      else if (miso !== 1'b0)
        tb_error($sformatf("SPI: spi_miso is %b in bit %0d of the command phase", miso, bit_index));
      #(HALF);
      sck = 1'b0;
    end
    cs_n = 1'b1;
    mosi = 1'b0;
    #(GAP * 2 / 3);
    if (miso !== 1'b1)
      tb_error("SPI: spi_miso driven while spi_cs_n is high");
    #(GAP / 3);
    transfers++;
    last_end = $realtime;
    busy = 0;
  endtask

endmodule
