`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input  clk0,
  input  csb0,
  input  web0,
  input  [0:0] wmask0,
  input  [9:0] addr0,
  input  [7:0] din0,
  output reg [7:0] dout0,
  input  clk1,
  input  csb1,
  input  [9:0] addr1,
  output reg [7:0] dout1
);

  parameter real READ_DELAY = 3.0;
  parameter real HOLD_DELAY = 1.0;

  reg [7:0] mem [0:1023];
  integer collisions = 0;

  // port 0 as registered at its last edge
  reg csb0_reg;
  reg web0_reg;
  reg [0:0] wmask0_reg;
  reg [9:0] addr0_reg;
  reg [7:0] din0_reg;
  realtime port0_edge = -1.0;

  // the write in force before that edge
  reg earlier_write;
  reg [9:0] earlier_address;
  realtime earlier_edge = -1.0;

  reg csb1_reg;
  reg [9:0] addr1_reg;
  realtime port1_edge = -1.0;

  reg write_open;
  reg [9:0] write_address;
  realtime write_edge;

  // inputs are taken at the rising edge, which also ends the access before it
  always @(posedge clk0) begin
    earlier_write <= csb0_reg === 1'b0 && web0_reg === 1'b0;
    earlier_address <= addr0_reg;
    earlier_edge <= port0_edge;
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    port0_edge <= $realtime;
    dout0 <= #(HOLD_DELAY) 8'bx;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    port1_edge <= $realtime;
    dout1 <= #(HOLD_DELAY) 8'bx;
  end

  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0 && wmask0_reg[0] === 1'b1)
      mem[addr0_reg] <= din0_reg;
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #(READ_DELAY) mem[addr0_reg];
  end

  // The read is judged against the port 0 write in force at its own edge. A write registered at the same
  // edge gives X as in the locked model, without a flag, because the RTL forwards the written data in that
  // case. A write registered at an earlier edge and not yet ended by a port 0 edge is a collision.
  always @(negedge clk1) begin
    if (port0_edge <= port1_edge) begin
      write_open = csb0_reg === 1'b0 && web0_reg === 1'b0;
      write_address = addr0_reg;
      write_edge = port0_edge;
    end else begin
      write_open = earlier_write;
      write_address = earlier_address;
      write_edge = earlier_edge;
    end

    if (csb1_reg === 1'b0) begin
      if (write_open && write_address == addr1_reg && write_edge < port1_edge) begin
        collisions = collisions + 1;
        $error("%m: port 1 read of word %0d at %0.1f ns meets the port 0 write registered at %0.1f ns, still in progress",
               addr1_reg, port1_edge, write_edge);
        dout1 <= #(READ_DELAY) 8'bx;
      end else if (write_open && write_address == addr1_reg && write_edge == port1_edge)
        dout1 <= #(READ_DELAY) 8'bx;
      else
        dout1 <= #(READ_DELAY) mem[addr1_reg];
    end
  end

endmodule
