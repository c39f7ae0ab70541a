module stream_packer #(
  parameter int THREADS = 5,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic core_rst,
  input  logic stream_reset,

  input  logic [$clog2(DEPTH):0] out_level,
  output logic out_push,
  output logic [66:0] out_entry,

  input  logic reply_start,
  input  logic reply_status,
  input  logic [9:0] reply_word,
  input  logic [10:0] reply_count,
  output logic reply_busy,
  output logic null_owed,

  output logic dmem_rd_valid,
  output logic [9:0] dmem_rd_word,
  input  logic [31:0] dmem_rd_data,

  input  logic [THREADS-1:0] thread_enable,
  input  logic [THREADS-1:0] thread_event,
  input  logic [THREADS-1:0][1:0] thread_cause,

  output logic msg_ready,
  input  logic msg_push,
  input  logic [$clog2(THREADS)-1:0] msg_thread,
  input  logic [11:0] msg_offset,
  input  logic [31:0] msg_data
);

  localparam int TW = $clog2(THREADS);
  localparam int LW = $clog2(DEPTH) + 1;
  localparam logic [3:0] REVISION = 4'd0;

  logic hold;
  logic room;

  assign hold = core_rst || stream_reset;
  assign room = out_level < LW'(DEPTH);

  // reply ownership
  logic owner_q;
  logic status_q;
  logic header_pending_q;
  logic reply_open_q;
  logic close_pending_q;
  logic reply_done;

  assign reply_busy = owner_q;
  assign null_owed = close_pending_q;

  // read engine
  logic [9:0] issue_word_q;
  logic [10:0] issue_remaining_q;
  logic issue_high_q;
  logic [1:0] inflight_q;
  logic beat_start;
  logic issue_high;
  logic issue_last;

  // a beat starts only when the fifo has room for it behind every beat in flight, so returning
  // data never waits
  assign issue_last = issue_remaining_q == 11'd1;
  assign beat_start = owner_q && !header_pending_q && !issue_high_q && issue_remaining_q != '0 && !hold
                      && (out_level + LW'(inflight_q)) < LW'(DEPTH);
  assign issue_high = issue_high_q && !hold;
  assign dmem_rd_valid = beat_start || issue_high;
  assign dmem_rd_word = issue_word_q;

  // read data returns two cycles after the request
  logic [1:0] tag_valid_q;
  logic [1:0] tag_high_q;
  logic [1:0] tag_last_q;
  logic [31:0] low_word_q;

  always_ff @(posedge clk) begin
    if (hold) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[0], dmem_rd_valid};
    end
    tag_high_q <= {tag_high_q[0], issue_high};
    tag_last_q <= {tag_last_q[0], issue_last};
  end

  always_ff @(posedge clk) begin
    if (tag_valid_q[1] && !tag_high_q[1])
      low_word_q <= dmem_rd_data;
  end

  // entry sources, at most one a cycle
  logic message_push;
  logic null_push;
  logic first_push;
  logic data_push;

  assign message_push = msg_push && msg_ready;
  assign null_push = close_pending_q && room && !hold;
  assign first_push = owner_q && header_pending_q && !close_pending_q && room && !hold;
  assign data_push = tag_valid_q[1] && (tag_high_q[1] || tag_last_q[1]) && !hold;
  assign out_push = message_push || null_push || first_push || data_push;
  assign reply_done = (first_push && (status_q || issue_remaining_q == '0)) || (data_push && tag_last_q[1]);

  // entry: tlast, upper and lower tkeep halves, tdata
  logic [63:0] message_beat;
  logic [63:0] status_beat;
  logic [63:0] header_beat;

  always_comb begin
    message_beat = '0;
    message_beat[63:60] = 4'd1;
    message_beat[56 +: TW] = msg_thread;
    message_beat[43:32] = msg_offset;
    message_beat[31:0] = msg_data;
  end

  // status is sampled in the cycle it enters the fifo
  always_comb begin
    status_beat = '0;
    status_beat[63:60] = 4'd3;
    status_beat[59:56] = REVISION;
    status_beat[35:32] = 4'(THREADS);
    for (int thread = 0; thread < THREADS; thread++) begin
      status_beat[thread] = thread_enable[thread];
      status_beat[8 + thread] = thread_event[thread];
      status_beat[40 + 2*thread +: 2] = thread_cause[thread];
    end
  end

  always_comb begin
    header_beat = '0;
    header_beat[63:60] = 4'd2;
    header_beat[42:32] = issue_remaining_q;
    header_beat[9:0] = issue_word_q;
  end

  always_comb begin
    if (data_push) begin
      if (tag_high_q[1])
        out_entry = {tag_last_q[1], 2'b11, dmem_rd_data, low_word_q};
      else
        out_entry = {tag_last_q[1], 2'b01, 32'd0, dmem_rd_data};
    end else if (null_push) begin
      out_entry = {1'b1, 2'b00, 64'd0};
    end else if (first_push && status_q) begin
      out_entry = {1'b1, 2'b11, status_beat};
    end else if (first_push) begin
      out_entry = {issue_remaining_q == '0, 2'b11, header_beat};
    end else begin
      out_entry = {1'b1, 2'b11, message_beat};
    end
  end

  // reply state
  always_ff @(posedge clk) begin
    if (hold)
      owner_q <= 1'b0;
    else if (reply_start)
      owner_q <= 1'b1;
    else if (reply_done)
      owner_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reply_start) begin
      status_q <= reply_status;
      header_pending_q <= 1'b1;
    end else if (first_push) begin
      header_pending_q <= 1'b0;
    end
  end

  // a reply cut by a core reset is closed with a null beat after the reset
  // The null beat also stands for a reply that owned the FIFO but had not written its header yet,
  // since the host has sent that command and waits for an answer to it.
  always_ff @(posedge clk) begin
    if (stream_reset) begin
      reply_open_q <= 1'b0;
      close_pending_q <= 1'b0;
    end else if (core_rst) begin
      reply_open_q <= 1'b0;
      close_pending_q <= close_pending_q || reply_open_q || owner_q;
    end else begin
      if (first_push && !reply_done)
        reply_open_q <= 1'b1;
      else if (reply_done)
        reply_open_q <= 1'b0;
      if (null_push)
        close_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_start) begin
      issue_word_q <= reply_word;
      issue_remaining_q <= reply_count;
    end else if (dmem_rd_valid) begin
      issue_word_q <= issue_word_q + 10'd1;
      issue_remaining_q <= issue_remaining_q - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold)
      issue_high_q <= 1'b0;
    else
      issue_high_q <= beat_start && !issue_last;
  end

  always_ff @(posedge clk) begin
    if (hold)
      inflight_q <= '0;
    else
      inflight_q <= inflight_q + 2'(beat_start) - 2'(data_push);
  end

  // message admission for the next cycle, from registers only
  logic [LW-1:0] level_next;

  assign level_next = out_level + LW'(out_push);

  always_ff @(posedge clk) begin
    msg_ready <= !hold
                 && !reply_start
                 && !(owner_q && !reply_done)
                 && !(close_pending_q && !null_push)
                 && level_next < LW'(DEPTH);
  end

endmodule
