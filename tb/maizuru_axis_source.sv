`timescale 1ns / 1ps

module maizuru_axis_source (
  input  logic        clock,
  input  logic        reset_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);
  import maizuru_tb_pkg::*;

  typedef struct {
    bit [63:0] data;
    bit last;
  } entry_t;

  entry_t queue[$];
  random_source random = new(1);
  int gap_percent = 0;
  bit pause = 0;
  longint beats_sent = 0;
  longint packets_sent = 0;
  bit flushed = 0;

  // fab_clk edges of the beats that transfer while keep_times is set
  bit keep_times = 0;
  realtime moved_times[$];

  initial begin
    tdata = '0;
    tkeep = 8'hff;
    tvalid = 0;
    tlast = 0;
  end

  function void seed(longint value);
    random = new(value);
  endfunction

  function void push(bit [63:0] data, bit last);
    queue.push_back('{data, last});
  endfunction

  function void push_packet(bit [63:0] beats[$]);
    foreach (beats[index]) push(beats[index], index == beats.size() - 1);
  endfunction

  function bit idle();
    return queue.size() == 0 && !tvalid;
  endfunction

  // the hub restarts its packets when the fabric reset is applied
  function void flush();
    queue = {};
    flushed = 1;
  endfunction

  always @(posedge clock) begin
    bit moved;
    moved = tvalid && tready && reset_n;
    if (moved && !flushed) begin
      beats_sent++;
      if (tlast) packets_sent++;
      if (keep_times) moved_times.push_back($realtime);
      void'(queue.pop_front());
    end

    // a beat on offer stays until it moves, unless a flush replaced it
    if (tvalid && !moved && !flushed) begin
      tvalid <= 1;
    end else if (queue.size() > 0 && !pause && !random.chance(gap_percent)) begin
      tvalid <= 1;
      tdata <= queue[0].data;
      tlast <= queue[0].last;
      tkeep <= 8'(random.next());
    end else begin
      tvalid <= 0;
    end
    flushed = 0;
  end

endmodule
