`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input  clk0,
  input  csb0,
  input  web0,
  input  [3:0] wmask0,
  input  [8:0] addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input  clk1,
  input  csb1,
  input  [8:0] addr1,
  output reg [31:0] dout1
);

  parameter real READ_DELAY = 3.0;
  parameter real HOLD_DELAY = 1.0;

  reg [31:0] mem [0:511];
  integer read_collisions = 0;
  integer write_collisions = 0;
  integer partial_collisions = 0;
  integer collisions = 0;
  integer lane;

  // port 0 as registered at its last edge, deselected before the first
  reg csb0_reg = 1'b1;
  reg web0_reg;
  reg [3:0] wmask0_reg;
  reg [8:0] addr0_reg;
  reg [31:0] din0_reg;
  realtime port0_edge = -1.0;

  // the write in force before that edge
  reg earlier_write = 1'b0;
  reg [3:0] earlier_write_mask;
  reg [8:0] earlier_write_address;
  realtime earlier_write_edge = -1.0;

  // port 1 as registered at its last edge, deselected before the first
  reg csb1_reg = 1'b1;
  reg [8:0] addr1_reg;
  realtime port1_edge = -1.0;

  // the read in force before that edge
  reg earlier_read = 1'b0;
  reg [8:0] earlier_read_address;
  realtime earlier_read_edge = -1.0;

  reg write_open;
  reg [3:0] write_mask;
  reg [8:0] write_address;
  realtime write_edge;
  reg read_open;
  reg [8:0] read_address;
  realtime read_edge;

  // inputs are taken at the rising edge, which also ends the access before it
  always @(posedge clk0) begin
    earlier_write <= csb0_reg === 1'b0 && web0_reg === 1'b0;
    earlier_write_mask <= wmask0_reg;
    earlier_write_address <= addr0_reg;
    earlier_write_edge <= port0_edge;
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    port0_edge <= $realtime;
    dout0 <= #(HOLD_DELAY) 32'bx;
  end

  always @(posedge clk1) begin
    earlier_read <= csb1_reg === 1'b0;
    earlier_read_address <= addr1_reg;
    earlier_read_edge <= port1_edge;
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    port1_edge <= $realtime;
    dout1 <= #(HOLD_DELAY) 32'bx;
  end

  // The write is judged against the port 1 read in force at its own edge. A read registered at an earlier
  // edge and not yet ended by a port 1 edge is a collision, and the output of that read goes unknown.
  // A read registered at the same edge is left to the port 1 side below.
  always @(negedge clk0) begin
    if (port1_edge <= port0_edge) begin
      read_open = csb1_reg === 1'b0;
      read_address = addr1_reg;
      read_edge = port1_edge;
    end else begin
      read_open = earlier_read;
      read_address = earlier_read_address;
      read_edge = earlier_read_edge;
    end

    if (csb0_reg === 1'b0 && web0_reg === 1'b0) begin
      if (read_open && read_address == addr0_reg && read_edge < port0_edge) begin
        write_collisions = write_collisions + 1;
        collisions = collisions + 1;
        $error("%m: write-after-read, port 0 write of word %0d at %0.1f ns meets the port 1 read registered at %0.1f ns, still in progress",
               addr0_reg, port0_edge, read_edge);
        dout1 <= #(READ_DELAY) 32'bx;
      end
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0_reg[lane] === 1'b1)
          mem[addr0_reg][8*lane +: 8] <= din0_reg[8*lane +: 8];
    end
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #(READ_DELAY) mem[addr0_reg];
  end

  // The read is judged against the port 0 write in force at its own edge. A write registered at the same
  // edge gives X as in the locked model. With all four mask bits set it is not flagged, because the RTL
  // forwards the whole written word. A masked write at the same edge is a collision, because the bytes it
  // leaves alone come from the array and no forwarding can supply them. A write registered at an earlier
  // edge and not yet ended by a port 0 edge is a collision whatever its mask.
  always @(negedge clk1) begin
    if (port0_edge <= port1_edge) begin
      write_open = csb0_reg === 1'b0 && web0_reg === 1'b0;
      write_mask = wmask0_reg;
      write_address = addr0_reg;
      write_edge = port0_edge;
    end else begin
      write_open = earlier_write;
      write_mask = earlier_write_mask;
      write_address = earlier_write_address;
      write_edge = earlier_write_edge;
    end

    if (csb1_reg === 1'b0) begin
      if (write_open && write_address == addr1_reg && write_edge < port1_edge) begin
        read_collisions = read_collisions + 1;
        collisions = collisions + 1;
        $error("%m: read-after-write, port 1 read of word %0d at %0.1f ns meets the port 0 write registered at %0.1f ns, still in progress",
               addr1_reg, port1_edge, write_edge);
        dout1 <= #(READ_DELAY) 32'bx;
      end else if (write_open && write_address == addr1_reg && write_edge == port1_edge) begin
        if (write_mask !== 4'hf) begin
          partial_collisions = partial_collisions + 1;
          collisions = collisions + 1;
          $error("%m: read-meets-partial-write, port 1 read of word %0d at %0.1f ns meets the port 0 write with mask %b registered at the same edge",
                 addr1_reg, port1_edge, write_mask);
        end
        dout1 <= #(READ_DELAY) 32'bx;
      end else
        dout1 <= #(READ_DELAY) mem[addr1_reg];
    end
  end

endmodule
