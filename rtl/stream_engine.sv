module stream_engine #(
  parameter int THREADS = 5
) (
  input  logic fab_clk,
  input  logic fab_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0] s_axis_tkeep,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0] m_axis_tkeep,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,

  input  logic core_clk,
  input  logic core_rst,

  output logic imem_write_valid,
  output logic [1:0] imem_write_slot,
  output logic [8:0] imem_write_packet,
  output logic [31:0] imem_write_word,

  output logic dmem_in_valid,
  output logic [9:0] dmem_in_word,
  output logic [31:0] dmem_in_wdata,
  input  logic dmem_in_accept,

  output logic dmem_rd_valid,
  output logic [9:0] dmem_rd_word,
  input  logic [31:0] dmem_rd_data,

  output logic ctrl_valid,
  output logic [$clog2(THREADS)-1:0] ctrl_thread,
  output logic [8:0] ctrl_pc,
  output logic ctrl_enable,

  input  logic [THREADS-1:0] thread_enable,
  input  logic [THREADS-1:0] thread_event,
  input  logic [THREADS-1:0][1:0] thread_cause,

  output logic msg_ready,
  input  logic msg_push,
  input  logic [$clog2(THREADS)-1:0] msg_thread,
  input  logic [11:0] msg_offset,
  input  logic [31:0] msg_data
);

  localparam int DEPTH = 8;
  localparam int LW = $clog2(DEPTH) + 1;

  // fabric reset pin register
  logic fab_rst_q;
  logic fab_reset;

  always_ff @(posedge fab_clk) begin
    fab_rst_q <= fab_rst_n;
  end

  assign fab_reset = !fab_rst_q;

  // reset handshake between the two sides
  logic fab_up;
  logic core_up;
  logic stream_reset;
  logic pointer_reset_q;
  logic core_reset_seen_q;
  logic running;

  sync_2ff u_fab_reset_sync (
    .clk(core_clk),
    .d(fab_rst_q),
    .q(fab_up)
  );

  assign stream_reset = !fab_up;

  sync_2ff u_core_ready_sync (
    .clk(fab_clk),
    .d(fab_up),
    .q(core_up)
  );

  // the fabric pointers clear one cycle after the other fabric flops, so the core side sees the
  // reset before it sees a pointer jump; this holds while core_clk is faster than fab_clk
  always_ff @(posedge fab_clk) begin
    pointer_reset_q <= fab_reset;
  end

  // the port opens only once the core side has been seen in reset and out of it again
  always_ff @(posedge fab_clk) begin
    if (!core_up)
      core_reset_seen_q <= 1'b1;
    else if (fab_reset)
      core_reset_seen_q <= 1'b0;
  end

  assign running = fab_rst_q && core_up && core_reset_seen_q;

  // inbound port
  logic tready_q;
  logic in_push;
  logic [LW-1:0] in_level;
  logic beat_available;
  logic [63:0] beat_data;
  logic beat_last;
  logic beat_pop;
  logic [7:0] unused_tkeep;

  assign unused_tkeep = s_axis_tkeep;
  assign s_axis_tready = tready_q && fab_rst_q;
  assign in_push = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge fab_clk) begin
    if (fab_reset)
      tready_q <= 1'b0;
    else
      tready_q <= running && (in_level + LW'(in_push)) < LW'(DEPTH);
  end

  async_fifo #(
    .WIDTH(65),
    .DEPTH(DEPTH)
  ) u_in_fifo (
    .wr_clk(fab_clk),
    .wr_rst(pointer_reset_q),
    .wr_push(in_push),
    .wr_data({s_axis_tlast, s_axis_tdata}),
    .wr_level(in_level),
    .rd_clk(core_clk),
    .rd_rst(stream_reset),
    .rd_pop(beat_pop),
    .rd_valid(beat_available),
    .rd_data({beat_last, beat_data})
  );

  // inbound parser
  logic reply_busy;
  logic null_owed;
  logic reply_start;
  logic reply_status;
  logic [9:0] reply_word;
  logic [10:0] reply_count;

  stream_parser #(
    .THREADS(THREADS)
  ) u_parser (
    .clk(core_clk),
    .core_rst(core_rst),
    .stream_reset(stream_reset),
    .beat_available(beat_available),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_pop(beat_pop),
    .imem_write_valid(imem_write_valid),
    .imem_write_slot(imem_write_slot),
    .imem_write_packet(imem_write_packet),
    .imem_write_word(imem_write_word),
    .dmem_in_valid(dmem_in_valid),
    .dmem_in_word(dmem_in_word),
    .dmem_in_wdata(dmem_in_wdata),
    .dmem_in_accept(dmem_in_accept),
    .ctrl_valid(ctrl_valid),
    .ctrl_thread(ctrl_thread),
    .ctrl_pc(ctrl_pc),
    .ctrl_enable(ctrl_enable),
    .reply_busy(reply_busy),
    .null_owed(null_owed),
    .reply_start(reply_start),
    .reply_status(reply_status),
    .reply_word(reply_word),
    .reply_count(reply_count)
  );

  // outbound packer
  logic [LW-1:0] out_level;
  logic out_push;
  logic [66:0] out_entry;

  stream_packer #(
    .THREADS(THREADS),
    .DEPTH(DEPTH)
  ) u_packer (
    .clk(core_clk),
    .core_rst(core_rst),
    .stream_reset(stream_reset),
    .out_level(out_level),
    .out_push(out_push),
    .out_entry(out_entry),
    .reply_start(reply_start),
    .reply_status(reply_status),
    .reply_word(reply_word),
    .reply_count(reply_count),
    .reply_busy(reply_busy),
    .null_owed(null_owed),
    .dmem_rd_valid(dmem_rd_valid),
    .dmem_rd_word(dmem_rd_word),
    .dmem_rd_data(dmem_rd_data),
    .thread_enable(thread_enable),
    .thread_event(thread_event),
    .thread_cause(thread_cause),
    .msg_ready(msg_ready),
    .msg_push(msg_push),
    .msg_thread(msg_thread),
    .msg_offset(msg_offset),
    .msg_data(msg_data)
  );

  logic out_available;
  logic [66:0] out_head;
  logic out_pop;
  logic m_valid_q;

  async_fifo #(
    .WIDTH(67),
    .DEPTH(DEPTH)
  ) u_out_fifo (
    .wr_clk(core_clk),
    .wr_rst(stream_reset),
    .wr_push(out_push),
    .wr_data(out_entry),
    .wr_level(out_level),
    .rd_clk(fab_clk),
    .rd_rst(pointer_reset_q),
    .rd_pop(out_pop),
    .rd_valid(out_available),
    .rd_data(out_head)
  );

  // outbound port registers, a pending beat holds through a core reset
  assign out_pop = running && out_available && (!m_valid_q || m_axis_tready);
  assign m_axis_tvalid = m_valid_q && fab_rst_q;

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      m_valid_q <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tkeep <= '0;
    end else if (out_pop) begin
      m_valid_q <= 1'b1;
      m_axis_tlast <= out_head[66];
      m_axis_tkeep <= {{4{out_head[65]}}, {4{out_head[64]}}};
    end else if (m_axis_tready) begin
      m_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (out_pop)
      m_axis_tdata <= out_head[63:0];
  end

endmodule
