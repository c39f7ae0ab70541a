`timescale 1ns / 1ps

module maizuru_tb #(
  parameter int THREADS = 6
);
  import maizuru_model_pkg::*;
  import maizuru_asm_pkg::*;
  import maizuru_tb_pkg::*;

  localparam real FAB_PERIOD_NS = 20.0;
  localparam int DUMP_PC = 480;
  localparam int INIT_PC = 464;
  localparam int INIT_WORD = 112;
  localparam int SHARED_WORD = 128;
  localparam int PRIVATE_WORD = 256;
  localparam int MESSAGE_LIMIT_AHEAD_OF_REPLY = 64;

  real core_period_ns = 12.0;
  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic scan_en = 0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  // thread_event is widened to eight bits, and the bits at and above THREADS read zero
  wire [MAX_THREADS-1:0] thread_event;

  assign thread_event[MAX_THREADS-1:THREADS] = '0;

  logic [63:0] s_axis_tdata;
  logic [7:0] s_axis_tkeep;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;

  // A netlist has no parameters, and sign-off runs the bench on the design as built, so only the
  // thread-count builds pass THREADS down.
`ifdef BENCH_SETS_THREADS
  maizuru_dsp #(
    .THREADS(THREADS)
  ) dut (
`else
  maizuru_dsp dut (
`endif
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .thread_event(thread_event[THREADS-1:0]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  maizuru_axis_source u_source (
    .clock(fab_clk),
    .reset_n(fab_rst_n),
    .tdata(s_axis_tdata),
    .tkeep(s_axis_tkeep),
    .tvalid(s_axis_tvalid),
    .tlast(s_axis_tlast),
    .tready(s_axis_tready)
  );

  maizuru_axis_sink u_sink (
    .clock(fab_clk),
    .reset_n(fab_rst_n),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  maizuru_axis_checker #(.NAME("s_axis"), .DUT_DRIVES_VALID(0)) u_inbound_check (
    .clock(fab_clk),
    .reset_n(fab_rst_n),
    .tdata(s_axis_tdata),
    .tkeep(s_axis_tkeep),
    .tvalid(s_axis_tvalid),
    .tlast(s_axis_tlast),
    .tready(s_axis_tready)
  );

  maizuru_axis_checker #(.NAME("m_axis"), .DUT_DRIVES_VALID(1)) u_outbound_check (
    .clock(fab_clk),
    .reset_n(fab_rst_n),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  maizuru_model model;
  random_source random;
  string test_name = "random";
  int seed = 1;
  int threads = THREADS;
  int revision = 0;
  int errors = 0;
  bit finishing = 0;

  bit [31:0] image[PACKETS][3];
  int cursor = 0;

  // clocks, the fabric clock offset so that no edges of the two coincide
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.0;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit [7:0] thread_mask();
    return 8'((1 << threads) - 1);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endfunction

  // core-side watch of events, and of thread_event in the core reset
  longint core_cycle = 0;
  int core_low_edges = 0;
  int event_rises[MAX_THREADS];
  longint event_cycle[MAX_THREADS];
  bit event_level[MAX_THREADS];

  // stops are taken in one pipeline stage, so every rise keeps the thread's place in the rotation
  longint release_cycle = -1;
  int rotation_offset = -1;

  // core_clk edges and the cycles that they start, counted from the reset, while keep_edges is set
  bit keep_edges = 0;
  realtime edge_times[$];
  longint edge_cycles[$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_low_edges >= 2 && (thread_event & thread_mask()) !== '0)
      fail($sformatf("thread_event %b in the core reset", thread_event & thread_mask()));
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (!core_rst_n) begin
      release_cycle = -1;
      rotation_offset = -1;
    end else if (release_cycle < 0) begin
      release_cycle = core_cycle;
    end
    if (keep_edges && release_cycle >= 0) begin
      edge_times.push_back($realtime);
      edge_cycles.push_back(core_cycle - release_cycle);
    end
    for (int thread = 0; thread < MAX_THREADS; thread++) begin
      bit level;
      level = thread < threads && thread_event[thread] === 1'b1;
      if (level && !event_level[thread]) begin
        int offset;
        event_rises[thread]++;
        event_cycle[thread] = core_cycle;
        offset = int'((core_cycle - release_cycle - thread) % threads);
        if (offset < 0) offset += threads;
        if (model != null && release_cycle >= 0) begin
          if (rotation_offset < 0) rotation_offset = offset;
          else if (offset != rotation_offset)
            fail($sformatf("thread %0d stopped in cycle %0d after the reset, out of its place in the rotation", thread,
                           core_cycle - release_cycle));
        end
      end
      event_level[thread] = level;
    end
    if (model != null && scan_out !== 4'b0) fail($sformatf("scan_out %b with scan_en low", scan_out));
  end

  // scan_in moves at random, which must not matter while scan_en is low
  random_source scan_random = new(7);

  always @(posedge core_clk) scan_in <= 4'(scan_random.next());

  // fabric-side watch: ports stay low while the fabric reset is applied, and s_axis_tready rises within six
  // fab_clk cycles of the first edge that samples fab_rst_n high; a core reset does not hold the ports
  bit port_reset_hold = 0;
  int port_release_edges = -1;

  always @(posedge fab_clk) begin
    if (port_reset_hold && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b while the fabric reset was applied", s_axis_tready, m_axis_tvalid));
    if (port_release_edges >= 1) begin
      if (s_axis_tready === 1'b1) begin
        port_release_edges = -1;
      end else if (port_release_edges >= 7) begin
        fail("s_axis_tready did not rise within six fab_clk cycles of the reset");
        port_release_edges = -1;
      end
    end
    if (port_release_edges >= 0) port_release_edges++;
    if (!fab_rst_n) begin
      port_reset_hold = 1;
      port_release_edges = -1;
    end else if (port_reset_hold) begin
      port_reset_hold = 0;
      port_release_edges = 0;
    end
  end

  // waiting
  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_source_idle(int limit = 200000);
    int waited = 0;
    while (!u_source.idle()) begin
      @(posedge fab_clk);
      if (++waited > limit) begin
        fail("inbound beats not taken");
        return;
      end
    end
  endtask

  task automatic wait_replies(int count, int limit = 200000);
    int waited = 0;
    while (u_sink.replies.size() < count) begin
      @(posedge fab_clk);
      if (++waited > limit) begin
        fail($sformatf("%0d replies expected, %0d received", count, u_sink.replies.size()));
        return;
      end
    end
  endtask

  task automatic wait_rises(int expected[MAX_THREADS], bit [7:0] mask, int limit = 200000);
    int waited = 0;
    bit done;
    do begin
      done = 1;
      for (int thread = 0; thread < threads; thread++)
        if (mask[thread] && event_rises[thread] < expected[thread]) done = 0;
      if (!done) begin
        @(posedge core_clk);
        if (++waited > limit) begin
          fail($sformatf("no stop of threads %b", mask));
          return;
        end
      end
    end while (!done);
  endtask

  task automatic wait_messages(int thread, int count, int limit = 200000);
    int waited = 0;
    while (u_sink.messages[thread].size() < count) begin
      @(posedge fab_clk);
      if (++waited > limit) begin
        fail($sformatf("thread %0d: %0d messages expected, %0d received", thread, count,
                       u_sink.messages[thread].size()));
        return;
      end
    end
  endtask

  // host commands, which send() also applies to the model, expecting its reply
  reply_record expected[$];

  task automatic send(bit [63:0] beats[$]);
    beat_t reply[$];
    u_source.push_packet(beats);
    model.command(beats, reply);
    if (reply.size() > 0) expected.push_back(reply_from_beats(reply));
  endtask

  task automatic send_unchecked(bit [63:0] beats[$]);
    u_source.push_packet(beats);
  endtask

  function automatic void compare_reply(reply_record got, reply_record want, string what);
    int shown = 0;
    if (got.abandoned || got.closed_by_null) begin
      fail($sformatf("%s: reply %h cut short", what, got.header));
      return;
    end
    if (got.header !== want.header) begin
      fail($sformatf("%s: reply header %h, expected %h", what, got.header, want.header));
      return;
    end
    if (got.words.size() != want.words.size()) begin
      fail($sformatf("%s: %0d reply words, expected %0d", what, got.words.size(), want.words.size()));
      return;
    end
    foreach (want.words[index]) begin
      if (got.words[index] !== want.words[index]) begin
        if (shown < 4)
          fail($sformatf("%s: word %0d of reply %h is %h, expected %h", what, index, want.header,
                         got.words[index], want.words[index]));
        shown++;
      end
    end
  endfunction

  task automatic check_replies(string what = "reply");
    while (expected.size() > 0) begin
      reply_record want;
      reply_record got;
      wait_replies(1);
      if (u_sink.replies.size() == 0) return;
      want = expected.pop_front();
      got = u_sink.replies.pop_front();
      compare_reply(got, want, what);
    end
  endtask

  task automatic take_reply(output reply_record reply, input int limit = 200000);
    wait_replies(1, limit);
    reply = (u_sink.replies.size() > 0) ? u_sink.replies.pop_front() : null;
  endtask

  task automatic check_status(string what = "status");
    bit [63:0] beats[$];
    status_packet(beats);
    send(beats);
    check_replies(what);
  endtask

  task automatic read_status(output bit [63:0] status);
    bit [63:0] beats[$];
    reply_record reply;
    status_packet(beats);
    send_unchecked(beats);
    take_reply(reply);
    status = (reply != null) ? reply.header : '0;
    if (reply != null && reply.kind != PACKET_STATUS_REPLY) fail($sformatf("status read gave %h", reply.header));
  endtask

  task automatic write_data(int start, bit [31:0] words[$]);
    bit [63:0] beats[$];
    bit [31:0] part[$];
    for (int first = 0; first < words.size(); first += 1024) begin
      part = {};
      for (int index = first; index < words.size() && index < first + 1024; index++) part.push_back(words[index]);
      write_packet(beats, 1, (start + first) % DATA_WORDS, part);
      send(beats);
    end
  endtask

  task automatic read_check(int start, int count, string what = "read");
    bit [63:0] beats[$];
    read_packet(beats, start, count);
    send(beats);
    check_replies(what);
  endtask

  task automatic status_request();
    bit [63:0] beats[$];
    status_packet(beats);
    send(beats);
  endtask

  task automatic read_request(int start, int count);
    bit [63:0] beats[$];
    read_packet(beats, start, count);
    send(beats);
  endtask

  task automatic thread_control(int thread, int pc, bit enable);
    bit [63:0] beats[$];
    thread_packet(beats, thread, pc, enable);
    send(beats);
  endtask

  // message checks against the model, one thread at a time
  task automatic check_messages(int thread, string what = "message");
    int count;
    count = model.messages[thread].size();
    wait_messages(thread, count);
    for (int index = 0; index < count && u_sink.messages[thread].size() > 0; index++) begin
      message_t want;
      received_t got;
      want = model.messages[thread].pop_front();
      got = u_sink.messages[thread].pop_front();
      if (got.beat !== message_beat(want))
        fail($sformatf("%s: thread %0d message %0d is %h, expected %h", what, thread, index, got.beat,
                       message_beat(want)));
    end
    model.messages[thread] = {};
    if (u_sink.messages[thread].size() > 0)
      fail($sformatf("%s: thread %0d sent %0d messages more than expected", what, thread,
                     u_sink.messages[thread].size()));
  endtask

  // programs
  function automatic void put(int pc, bit [31:0] mac, bit [31:0] alu, bit [31:0] memory);
    image[pc % PACKETS][0] = mac;
    image[pc % PACKETS][1] = alu;
    image[pc % PACKETS][2] = memory;
  endfunction

  function automatic void emit(bit [31:0] mac, bit [31:0] alu, bit [31:0] memory);
    put(cursor, mac, alu, memory);
    cursor = (cursor + 1) % PACKETS;
  endfunction

  function automatic void emit_set(int rd, bit [31:0] value);
    bit [31:0] upper;
    bit [31:0] lower;
    if ($signed(value) >= -2048 && $signed(value) < 2048) begin
      emit(nop(), addi(rd, 0, value), nop());
      return;
    end
    upper = (value + 32'h800) >> 12;
    lower = value - (upper << 12);
    emit(nop(), lui(rd, upper), nop());
    if (lower != 0) emit(nop(), addi(rd, rd, lower), nop());
  endfunction

  task automatic download(int first, int count);
    bit [31:0] words[$];
    bit [63:0] beats[$];
    for (int start = 0; start < count; start += 341) begin
      words = {};
      for (int packet = start; packet < count && packet < start + 341; packet++)
        for (int slot = 0; slot < 3; slot++) words.push_back(image[(first + packet) % PACKETS][slot]);
      write_packet(beats, 0, (first + start) % PACKETS, words);
      send(beats);
    end
  endtask

  // registers x1 to x15 go out as messages at 0x804 to 0x83c, then ECALL
  function automatic void put_dump_routine();
    for (int register_index = 1; register_index < 16; register_index++)
      put(DUMP_PC + register_index - 1, nop(), nop(), sw(register_index, 0, window(4 * register_index)));
    put(DUMP_PC + 15, nop(), ecall(), nop());
  endfunction

  task automatic dump_threads(bit [7:0] mask);
    int expected_rises[MAX_THREADS];
    for (int thread = 0; thread < threads; thread++) begin
      expected_rises[thread] = event_rises[thread] + 1;
      if (mask[thread]) begin
        thread_control(thread, DUMP_PC, 1);
        void'(model.run(thread));
      end
    end
    wait_rises(expected_rises, mask);
    for (int thread = 0; thread < threads; thread++)
      if (mask[thread]) check_messages(thread, "register dump");
  endtask

  // dump of a thread whose registers the model does not know
  task automatic collect_dump(int thread, output bit [31:0] values[16]);
    int expected_rises[MAX_THREADS];
    values = '{default: '0};
    expected_rises = event_rises;
    expected_rises[thread]++;
    thread_control(thread, DUMP_PC, 1);
    model.thread_control(thread, DUMP_PC, 0);
    model.stopped[thread] = 1;
    model.cause[thread] = CAUSE_ECALL;
    wait_rises(expected_rises, 8'(1 << thread));
    wait_messages(thread, 15);
    for (int index = 1; index < 16 && u_sink.messages[thread].size() > 0; index++) begin
      received_t got;
      got = u_sink.messages[thread].pop_front();
      if (got.address != 12'h800 + 12'(4 * index))
        fail($sformatf("thread %0d dump message %0d has address %h", thread, index, got.address));
      values[index] = got.value;
    end
  endtask


  function automatic void model_stopped(int thread, cause_t cause);
    model.enable[thread] = 0;
    model.stopped[thread] = 1;
    model.cause[thread] = cause;
  endfunction

  // resets
  task automatic startup();
    bit [63:0] beats[$];
    bit [63:0] want;
    int reported;
    reply_record reply;

    // a status read is offered while both resets are applied
    status_packet(beats);
    u_source.push_packet(beats);
    fab_cycles(12);
    @(posedge core_clk);
    core_rst_n <= 1;
    fab_cycles(random.range(0, 10));
    @(posedge fab_clk);
    fab_rst_n <= 1;

    take_reply(reply, 2000);
    if (reply == null) begin
      fail("no status reply after the resets");
      finish_bench();
      return;
    end
    reported = int'(reply.header[35:32]);
    revision = int'(reply.header[59:56]);
    $display("status %h: THREADS %0d, revision %0d", reply.header, reported, revision);

    // every check below is built for the expected count, so a wrong count ends the run here
    if (reported != threads) begin
      fail($sformatf("status gives THREADS %0d, expected %0d", reported, threads));
      finish_bench();
      return;
    end
    if (revision > 1) fail($sformatf("revision %0d", revision));
    model = new(threads, revision);
    want = {PACKET_STATUS_REPLY, model.status_word()[59:0]};
    if (reply.header !== want) fail($sformatf("status after the resets %h, expected %h", reply.header, want));
    foreach (image[packet, slot]) image[packet][slot] = nop();
    put_dump_routine();
    fill_data_memory();
    initialize_registers();
  endtask

  // no test reads a word that the bench has not written
  task automatic fill_data_memory();
    bit [31:0] words[$];
    for (int index = 0; index < DATA_WORDS; index++) words.push_back(random.next());
    write_data(0, words);
  endtask

  // every thread loads x1 to x15 once, so that no register is unknown to the model
  task automatic initialize_registers();
    bit [31:0] words[$];
    int pcs[MAX_THREADS];
    for (int index = 0; index < 16; index++) words.push_back(random_register_value());
    write_data(INIT_WORD, words);
    for (int index = 1; index < 16; index++) put(INIT_PC + index - 1, nop(), nop(), lw(index, 0, 4 * (INIT_WORD + index)));
    put(INIT_PC + 15, nop(), ecall(), nop());
    download(INIT_PC, 32);
    for (int thread = 0; thread < threads; thread++) pcs[thread] = INIT_PC;
    start_threads_checked(pcs, thread_mask());
    check_status("status after the register load");
  endtask

  // phase origin of measured starts: both clocks and the thread rotation repeat with this period
  longint align_origin_ps = -1;

  function automatic longint greatest_divisor(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  task automatic align_start();
    longint core_ps;
    longint fab_ps;
    longint period_ps;
    core_ps = longint'(core_period_ns * 1000.0);
    fab_ps = longint'(FAB_PERIOD_NS * 1000.0);
    period_ps = threads * core_ps;
    period_ps = period_ps / greatest_divisor(period_ps, fab_ps) * fab_ps;
    @(posedge fab_clk);
    if (align_origin_ps < 0) align_origin_ps = now_ps();
    while ((now_ps() - align_origin_ps) % period_ps != 0) @(posedge fab_clk);

    // clear of the edge, so that the first beat goes out at the next edge in every simulator
    #1.0;
  endtask

  // random programs
  function automatic bit [31:0] random_register_value();
    case (random.range(0, 7))
      0: return 32'(random.range(-16, 16));
      1: return {random.chance(50) ? 16'h8000 : 16'h7fff, 16'(random.next())};
      2: return {16'(random.next()), random.chance(50) ? 16'h8000 : 16'h7fff};
      3: return random.chance(50) ? 32'h8000_0000 : 32'h7fff_ffff;
      default: return random.next();
    endcase
  endfunction

  function automatic int private_byte(int thread);
    return 4 * (PRIVATE_WORD + 128 * thread);
  endfunction

  function automatic bit [31:0] random_mac();
    int rd;
    int rs1;
    int rs2;
    rd = random.range(0, 14);
    rs1 = random.range(0, 15);
    rs2 = random.range(0, 15);
    case (random.range(0, 9))
      0: return nop();
      1: return mul(rd, rs1, rs2);
      2: return mulh(rd, rs1, rs2);
      3: return mulhsu(rd, rs1, rs2);
      4: return mulhu(rd, rs1, rs2);
      default: return packed_mac(PACKED_OPERATIONS[random.range(0, 11)], rd, rs1, rs2);
    endcase
  endfunction

  function automatic int random_immediate();
    case (random.range(0, 3))
      0: return random.range(-2048, 2047);
      1: return random.range(-8, 8);
      2: return random.chance(50) ? 2047 : -2048;
      default: return random.range(0, 31);
    endcase
  endfunction

  function automatic bit [31:0] random_alu();
    int rd;
    int rs1;
    int rs2;
    rd = random.range(0, 14);
    rs1 = random.range(0, 15);
    rs2 = random.range(0, 15);
    case (random.range(0, 22))
      0: return lui(rd, random.next());
      1: return auipc(rd, random.next());
      2: return fence();
      3: return nop();
      4: return add(rd, rs1, rs2);
      5: return sub(rd, rs1, rs2);
      6: return sll(rd, rs1, rs2);
      7: return slt(rd, rs1, rs2);
      8: return sltu(rd, rs1, rs2);
      9: return xor_register(rd, rs1, rs2);
      10: return srl(rd, rs1, rs2);
      11: return sra(rd, rs1, rs2);
      12: return or_register(rd, rs1, rs2);
      13: return and_register(rd, rs1, rs2);
      14: return addi(rd, rs1, random_immediate());
      15: return slti(rd, rs1, random_immediate());
      16: return sltiu(rd, rs1, random_immediate());
      17: return xori(rd, rs1, random_immediate());
      18: return ori(rd, rs1, random_immediate());
      19: return andi(rd, rs1, random_immediate());
      20: return slli(rd, rs1, random.range(0, 31));
      21: return srli(rd, rs1, random.range(0, 31));
      default: return srai(rd, rs1, random.range(0, 31));
    endcase
  endfunction

  // loads and stores stay in the thread's own region (x15) or read the shared words (x0)
  function automatic bit [31:0] random_memory();
    int rd;
    int rs2;
    int offset;
    int size;
    rd = random.range(0, 14);
    rs2 = random.range(0, 15);
    offset = random.range(-256, 255);
    case (random.range(0, 19))
      0, 1, 2: return nop();
      3, 4, 5, 6, 7: return load(3'(random.chance(50) ? random.range(0, 2) : random.range(4, 5)), rd, 15, offset);
      8, 9, 10: return load(3'(random.range(0, 2)), rd, 0, random.range(0, 1023));
      11, 12, 13, 14: return store(3'(random.range(0, 2)), rs2, 15, offset);
      15, 16: begin
        size = random.range(0, 2);
        return store(3'(size), rs2, 0, window(random.range(0, 2047)));
      end
      17: return lw(rd, 0, window(random.range(0, 2047)));
      default: return load(3'(random.range(0, 2)), 0, 15, offset);
    endcase
  endfunction

  function automatic bit [31:0] random_illegal(int slot);
    case (slot)
      0: case (random.range(0, 6))
        0: return add(1, 2, 3);
        1: return r_type(7'b0000001, 2, 1, 3'b100, 5, 7'b0110011);
        2: return packed_mac(7'b0011111, 1, 2, 3);
        3: return mul(17, 1, 2);
        4: return lw(1, 0, 0);
        5: return ecall();
        default: return addi(0, 0, 1);
      endcase
      1: case (random.range(0, 7))
        0: return mul(1, 2, 3);
        1: return lw(1, 0, 0);
        2: return sw(1, 0, 0);
        3: return 32'h3050_1073;
        4: return add(16, 1, 2);
        5: return add(1, 20, 2);
        6: return beq(1, 31, 8);
        default: return 32'h0000_0000;
      endcase
      default: case (random.range(0, 6))
        0: return addi(1, 0, 1);
        1: return ecall();
        2: return load(3'b011, 1, 0, 0);
        3: return load(3'b110, 1, 0, 0);
        4: return store(3'b011, 1, 0, 0);
        5: return sw(17, 0, 0);
        default: return lw(1, 18, 0);
      endcase
    endcase
  endfunction

  function automatic bit writes_register(bit [31:0] word, int register_index);
    return word[6:0] != 7'b0100011 && word[11:7] == 5'(register_index);
  endfunction

  function automatic int forward_target(int pc, int last, bit indirect[PACKETS]);
    int target;
    for (int attempt = 0; attempt < 8; attempt++) begin
      target = pc + random.range(1, 4);
      if (target <= last && !indirect[target]) return target;
    end
    return -1;
  endfunction

  // prologue loads x1 to x15 from the thread's table, the body only jumps forward
  function automatic void random_program(int thread, int first, int size);
    bit indirect[PACKETS];
    int last;
    int pc;
    last = first + size - 1;
    for (int index = 1; index < 16; index++) put(first + index - 1, nop(), nop(), lw(index, 0, 4 * (16 * thread + index)));
    pc = first + 15;
    foreach (indirect[packet]) indirect[packet] = 0;
    for (int packet = pc; packet + 3 < last; packet++) begin
      if (random.chance(5)) begin
        indirect[packet + 1] = 1;
        packet += 2;
      end
    end

    while (pc < last) begin
      bit [31:0] words[3];
      int choice;
      int target;
      words[0] = random_mac();
      words[1] = random_alu();
      words[2] = random_memory();
      if (indirect[pc + 1]) begin
        // AUIPC into x14, then JALR through it
        while (writes_register(words[0], 14)) words[0] = random_mac();
        while (writes_register(words[2], 14)) words[2] = random_memory();
        put(pc, words[0], auipc(14, random.next()), words[2]);
        target = -1;
        for (int attempt = 0; attempt < 8 && target < 0; attempt++) begin
          target = pc + random.range(2, 4);
          if (target > last || indirect[target]) target = -1;
        end
        if (target < 0) target = pc + 2;
        put(pc + 1, random_mac(), jalr(random.range(0, 13), 14, 4 * (target - pc) + random.range(0, 3)), random_memory());
        pc += 2;
        continue;
      end
      choice = random.range(0, 99);
      if (choice < 14) begin
        target = forward_target(pc, last, indirect);
        if (target >= 0) begin
          case (random.range(0, 5))
            0: words[1] = beq(random.range(0, 15), random.range(0, 15), 4 * (target - pc));
            1: words[1] = bne(random.range(0, 15), random.range(0, 15), 4 * (target - pc));
            2: words[1] = blt(random.range(0, 15), random.range(0, 15), 4 * (target - pc));
            3: words[1] = bge(random.range(0, 15), random.range(0, 15), 4 * (target - pc));
            4: words[1] = bltu(random.range(0, 15), random.range(0, 15), 4 * (target - pc));
            default: words[1] = bgeu(random.range(0, 15), random.range(0, 15), 4 * (target - pc));
          endcase
        end
      end else if (choice < 18) begin
        target = forward_target(pc, last, indirect);
        if (target >= 0) words[1] = jal(random.range(0, 13), 4 * (target - pc));
      end else if (choice < 19) begin
        words[1] = random.chance(50) ? ecall() : ebreak();
      end
      if (random.chance(1)) begin
        int slot;
        slot = random.range(0, 2);
        words[slot] = random_illegal(slot);
      end
      put(pc, words[0], words[1], words[2]);
      pc++;
    end
    put(last, random_mac(), random.chance(70) ? ecall() : ebreak(), random_memory());
  endfunction

  task automatic start_threads_checked(int pcs[MAX_THREADS], bit [7:0] mask);
    int expected_rises[MAX_THREADS];
    int order[$];
    for (int thread = 0; thread < threads; thread++) begin
      expected_rises[thread] = event_rises[thread] + 1;
      if (mask[thread]) order.push_back(thread);
    end
    for (int index = order.size() - 1; index > 0; index--) begin
      int other;
      int keep;
      other = random.range(0, index);
      keep = order[index];
      order[index] = order[other];
      order[other] = keep;
    end
    foreach (order[index]) begin
      thread_control(order[index], pcs[order[index]], 1);
      if (!model.run(order[index])) fail($sformatf("model of thread %0d did not stop", order[index]));
    end
    wait_rises(expected_rises, mask);
    for (int thread = 0; thread < threads; thread++)
      if (mask[thread] && event_rises[thread] != expected_rises[thread])
        fail($sformatf("thread %0d raised thread_event %0d times", thread, event_rises[thread] - expected_rises[thread] + 1));
  endtask

  task automatic random_round(int round);
    bit [31:0] words[$];
    int pcs[MAX_THREADS];
    int region;
    $display("random round %0d", round);
    for (int index = 0; index < DATA_WORDS; index++) words.push_back(random_register_value());
    for (int thread = 0; thread < threads; thread++) begin
      bit [31:0] base;
      base = random.next();
      words[16 * thread + 15] = {base[31:13], 1'b0, 12'(private_byte(thread) + 256)};
    end
    u_source.gap_percent = random.range(0, 60);
    u_sink.ready_percent = random.range(20, 100);
    write_data(0, words);

    region = DUMP_PC / threads;
    for (int thread = 0; thread < threads; thread++) begin
      pcs[thread] = thread * region;
      random_program(thread, pcs[thread], random.range(region / 2, region));
    end
    download(0, DUMP_PC + 16);

    start_threads_checked(pcs, thread_mask());
    for (int thread = 0; thread < threads; thread++) check_messages(thread, "program message");
    check_status("status after the programs");
    dump_threads(thread_mask());
    check_status("status after the dumps");
    read_check(0, DATA_WORDS, "data memory after the programs");
  endtask

  task automatic test_random();
    int rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    for (int round = 0; round < rounds && errors == 0; round++) random_round(round);
  endtask

  // stops, causes, write priority and control flow; every thread runs each case
  int case_start[$];
  string case_name[$];
  bit case_dump[$];

  // every case ends in a stop, so the packet after it must never run
  function automatic void begin_case(string name, bit dump = 0);
    if (case_start.size() > 2) emit(nop(), ecall(), sw(0, 0, window(32'h7fc)));
    case_start.push_back(cursor);
    case_name.push_back(name);
    case_dump.push_back(dump);
  endfunction

  function automatic void build_control_cases();
    int target;
    int jump;
    case_start = {};
    case_name = {};
    case_dump = {};

    // a call from packet 6 returns to packet 7
    put(1, nop(), jalr(0, 1, 0), nop());
    put(3, nop(), addi(1, 0, 0), nop());
    put(4, nop(), auipc(2, 1), nop());
    put(5, nop(), nop(), nop());
    put(6, nop(), jal(1, 4 * (1 - 6)), nop());
    put(7, nop(), ecall(), sw(1, 0, window(32'h20)));
    case_start.push_back(3);
    case_name.push_back("call from packet 6 returns to packet 7");
    case_dump.push_back(1);

    // fall through from packet 511 to packet 0
    put(509, nop(), addi(4, 0, 44), nop());
    put(510, nop(), jal(3, 4), nop());
    put(511, nop(), auipc(5, 0), nop());
    put(0, nop(), ecall(), sw(4, 0, window(32'h24)));
    case_start.push_back(509);
    case_name.push_back("packet counter wraps at 512");
    case_dump.push_back(1);

    cursor = 8;
    begin_case("ECALL completes the other slots", 1);
    emit_set(1, 5);
    emit_set(2, 32'h0003_0004);
    emit_set(3, 32'h0002_0001);
    emit(kmada(1, 2, 3), ecall(), sw(1, 0, window(32'h10)));

    begin_case("EBREAK completes the other slots", 1);
    emit(mul(4, 2, 3), ebreak(), lw(5, 0, 4 * SHARED_WORD));

    begin_case("illegal slot 0 completes slots 1 and 2", 1);
    emit(add(6, 2, 3), addi(7, 0, 77), sw(7, 0, window(32'h14)));

    begin_case("illegal slot 1 completes slots 0 and 2", 1);
    emit(mul(8, 2, 3), mul(9, 2, 3), lw(10, 0, 4 * SHARED_WORD + 4));

    begin_case("illegal slot 2 completes slots 0 and 1", 1);
    emit(mulhu(11, 2, 3), addi(12, 0, 12), addi(13, 0, 13));

    begin_case("illegal slot 0 leaves the jump's link and takes no jump", 1);
    emit(add(1, 2, 3), jal(9, 64), nop());

    begin_case("x16 as MUL rd");
    emit(mul(17, 2, 3), addi(4, 0, 4), nop());
    begin_case("x19 as MUL rs2");
    emit(mul(1, 2, 19), nop(), nop());
    begin_case("x18 as KMADA rd");
    emit(kmada(18, 1, 2), nop(), nop());
    begin_case("x20 as ADD rs1");
    emit(nop(), add(1, 20, 2), nop());
    begin_case("x24 as BEQ rs1");
    emit(nop(), beq(24, 0, 8), nop());
    begin_case("x21 as LUI rd");
    emit(nop(), lui(21, 5), nop());
    begin_case("x31 as SW rs2");
    emit(nop(), nop(), sw(31, 0, 0));
    begin_case("x16 as LW rd");
    emit(nop(), nop(), lw(16, 0, 0));
    begin_case("x17 as LW rs1");
    emit(nop(), nop(), lw(1, 17, 0));

    begin_case("illegal slot 0 wins over EBREAK");
    emit(add(1, 2, 3), ebreak(), nop());
    begin_case("illegal slot 2 wins over ECALL");
    emit(nop(), ecall(), addi(1, 0, 1));
    begin_case("ECALL in slot 0");
    emit(ecall(), nop(), nop());
    begin_case("EBREAK in slot 2");
    emit(nop(), nop(), ebreak());
    begin_case("FENCE in slot 0");
    emit(fence(), nop(), nop());
    begin_case("ADDI x0, x0, 1 in slot 0");
    emit(addi(0, 0, 1), nop(), nop());
    begin_case("ADDI x0, x0, 1 in slot 2");
    emit(nop(), nop(), addi(0, 0, 1));
    begin_case("LW in slot 0");
    emit(lw(1, 0, 0), nop(), nop());
    begin_case("DIV in slot 0");
    emit(r_type(7'b0000001, 2, 1, 3'b100, 5, 7'b0110011), nop(), nop());
    begin_case("unknown packed funct7");
    emit(packed_mac(7'b0011111, 1, 2, 3), nop(), nop());
    begin_case("packed opcode with funct3 000");
    emit(r_type(KMDA, 2, 1, 3'b000, 5, 7'b1110111), nop(), nop());
    begin_case("zero word in slot 0");
    emit(32'h0000_0000, nop(), nop());
    begin_case("MUL in slot 1");
    emit(nop(), mul(1, 2, 3), nop());
    begin_case("CSRRW in slot 1");
    emit(nop(), 32'h3050_1073, nop());
    begin_case("compressed encoding in slot 1");
    emit(nop(), 32'h0000_0001, nop());
    begin_case("all ones in slot 1");
    emit(nop(), 32'hffff_ffff, nop());
    begin_case("SLLI with a sixth shift bit");
    emit(nop(), i_type(32'h020 | 3, 1, 3'b001, 2, 7'b0010011), nop());
    begin_case("SRAI with a wrong funct7");
    emit(nop(), i_type(32'h200 | 3, 1, 3'b101, 2, 7'b0010011), nop());
    begin_case("branch funct3 010");
    emit(nop(), b_type(8, 1, 2, 3'b010), nop());
    begin_case("JALR funct3 001");
    emit(nop(), i_type(0, 1, 3'b001, 2, 7'b1100111), nop());
    begin_case("FENCE.I");
    emit(nop(), i_type(0, 0, 3'b001, 0, 7'b0001111), nop());
    begin_case("SW in slot 1");
    emit(nop(), sw(1, 0, 0), nop());
    begin_case("load funct3 011");
    emit(nop(), nop(), load(3'b011, 1, 0, 0));
    begin_case("load funct3 110");
    emit(nop(), nop(), load(3'b110, 1, 0, 0));
    begin_case("store funct3 011");
    emit(nop(), nop(), store(3'b011, 1, 0, 0));
    begin_case("ADD in slot 2");
    emit(nop(), nop(), add(1, 2, 3));
    begin_case("plain EBREAK");
    emit(nop(), ebreak(), nop());

    // fields that an operation does not use may name any register
    begin_case("unused fields above x15 are legal", 1);
    emit(nop(), lui(5, 32'h000f8), nop());
    emit(nop(), addi(6, 1, 32'h7f0), nop());
    emit(nop(), fence(), nop());
    emit(nop(), i_type(0, 31, 3'b000, 31, 7'b0001111), nop());
    emit(nop(), addi(0, 0, 1), nop());
    emit(nop(), srai(7, 2, 31), nop());
    emit(nop(), jal(8, 32'h000f_8004), nop());
    emit(nop(), auipc(9, 32'h000f8), nop());
    emit(nop(), ecall(), nop());

    begin_case("same register written by two or three slots", 1);
    emit_set(2, 32'h0001_0002);
    emit_set(3, 32'h0003_0004);
    emit(mul(5, 2, 3), addi(5, 0, 55), lw(5, 0, 4 * SHARED_WORD + 8));
    emit(mul(6, 2, 3), addi(6, 0, 66), nop());
    emit(mul(7, 2, 3), nop(), lw(7, 0, window(0)));
    emit(kmada(8, 2, 3), jal(8, 4), nop());
    emit(mul(0, 2, 3), addi(0, 0, 5), lw(0, 0, 4 * SHARED_WORD));
    emit(nop(), add(9, 0, 0), nop());
    emit(nop(), addi(10, 0, 1), lw(10, 0, window(4)));
    emit(kmda(11, 2, 3), nop(), nop());
    emit(mulh(12, 2, 3), nop(), lhu(12, 0, 4 * SHARED_WORD + 2));
    emit(nop(), jal(0, 4), nop());
    emit(nop(), ecall(), nop());

    begin_case("branches, signed and unsigned", 1);
    emit_set(1, 32'hffff_ffff);
    emit_set(2, 1);
    emit_set(3, 32'hffff_ffff);
    emit_set(10, 0);
    emit_set(11, 0);
    for (int check = 0; check < 18; check++) begin
      int left;
      int right;
      bit [31:0] word;
      left = (check % 3 == 0) ? 1 : (check % 3 == 1) ? 1 : 2;
      right = (check % 3 == 0) ? 2 : (check % 3 == 1) ? 3 : 1;
      case (check / 3)
        0: word = beq(left, right, 8);
        1: word = bne(left, right, 8);
        2: word = blt(left, right, 8);
        3: word = bge(left, right, 8);
        4: word = bltu(left, right, 8);
        default: word = bgeu(left, right, 8);
      endcase
      emit(nop(), word, nop());
      if (check < 11) emit(nop(), ori(10, 10, 1 << check), nop());
      else emit(nop(), ori(11, 11, 1 << (check - 11)), nop());
    end
    emit(nop(), blt(2, 1, -8), nop());
    emit(nop(), ecall(), nop());

    // JALR ignores target bits 1:0 and those above bit 10
    begin_case("JALR target bits", 1);
    target = cursor + 4;
    emit_set(7, 32'h1234_5000 + 4 * target);
    jump = cursor;
    emit(nop(), jalr(6, 7, 3), nop());
    emit(nop(), ebreak(), nop());
    emit(nop(), ebreak(), nop());
    if (cursor < target) emit(nop(), ebreak(), nop());
    emit(nop(), ecall(), sw(6, 0, window(32'h28)));

    begin_case("loads of every width, aligned by ignoring low bits", 1);
    emit(nop(), nop(), lb(1, 0, 4 * SHARED_WORD + 3));
    emit(nop(), nop(), lbu(2, 0, 4 * SHARED_WORD + 5));
    emit(nop(), nop(), lh(3, 0, 4 * SHARED_WORD + 7));
    emit(nop(), nop(), lhu(4, 0, 4 * SHARED_WORD + 9));
    emit(nop(), nop(), lw(5, 0, 4 * SHARED_WORD + 15));
    emit(nop(), lui(6, 32'h5a5a5), nop());
    emit(nop(), nop(), lw(7, 6, 4 * SHARED_WORD));
    emit(nop(), nop(), lw(8, 0, window(16)));
    emit(nop(), nop(), lb(9, 0, window(17)));
    emit(nop(), ecall(), nop());
  endfunction

  task automatic run_control_cases();
    bit [7:0] all;
    int pcs[MAX_THREADS];
    all = thread_mask();
    foreach (case_start[index]) begin
      for (int thread = 0; thread < threads; thread++) pcs[thread] = case_start[index];
      start_threads_checked(pcs, all);
      for (int thread = 0; thread < threads; thread++) check_messages(thread, case_name[index]);
      check_status(case_name[index]);
      if ((thread_event & all) !== all) fail($sformatf("%s: thread_event %b fell without a command", case_name[index],
                                                       thread_event & all));
      if (case_dump[index]) dump_threads(all);
    end
  endtask

  // one-packet loops that count in x1 and send the count in every packet
  localparam int LOOP_A = 496;
  localparam int LOOP_B = 497;
  localparam int LOOP_C = 498;
  localparam int LOOP_SETUP = 500;

  // redirect targets: two loops of two packets and one of three, sending once a loop
  localparam int REDIRECT_A = 503;
  localparam int REDIRECT_B = 505;
  localparam int REDIRECT_C = 507;

  function automatic void put_message_loops();
    put(LOOP_A, kmada(1, 3, 3), jal(0, 0), sw(1, 0, window(32'h100)));
    put(LOOP_B, kmada(1, 3, 3), jal(0, 0), sw(1, 0, window(32'h104)));
    put(LOOP_C, kmada(1, 3, 3), nop(), sw(1, 0, window(32'h108)));
    put(LOOP_C + 1, nop(), jal(0, -4), nop());
    put(LOOP_SETUP, nop(), addi(1, 0, 0), nop());
    put(LOOP_SETUP + 1, nop(), addi(3, 0, 1), nop());
    put(LOOP_SETUP + 2, nop(), jal(0, 4 * (LOOP_A - LOOP_SETUP - 2)), nop());
  endfunction

  function automatic int loop_pc(bit [11:0] address);
    case (address)
      12'h900: return LOOP_A;
      12'h904: return LOOP_B;
      12'h908: return LOOP_C;
      12'h90c: return REDIRECT_A;
      12'h910: return REDIRECT_B;
      12'h914: return REDIRECT_C;
      default: return -1;
    endcase
  endfunction

  function automatic void put_redirect_loops();
    put(REDIRECT_A, kmada(1, 3, 3), nop(), sw(1, 0, window(32'h10c)));
    put(REDIRECT_A + 1, nop(), jal(0, -4), nop());
    put(REDIRECT_B, kmada(1, 3, 3), nop(), sw(1, 0, window(32'h110)));
    put(REDIRECT_B + 1, nop(), jal(0, -4), nop());
    put(REDIRECT_C, kmada(1, 3, 3), nop(), sw(1, 0, window(32'h114)));
    put(REDIRECT_C + 1, nop(), nop(), nop());
    put(REDIRECT_C + 2, nop(), jal(0, -8), nop());
  endfunction

  function automatic int redirect_loop(int pc);
    if (pc >= REDIRECT_C) return REDIRECT_C;
    if (pc >= REDIRECT_B) return REDIRECT_B;
    return REDIRECT_A;
  endfunction

  // loop messages of one thread: each count is one above the last, except across a fabric reset
  bit [31:0] loop_next[MAX_THREADS];
  int loop_epoch[MAX_THREADS];
  int loop_last_pc[MAX_THREADS];

  function automatic void loop_begin(int thread);
    loop_next[thread] = 0;
    loop_epoch[thread] = u_sink.epoch;
    loop_last_pc[thread] = -1;
  endfunction

  function automatic void loop_take(int thread, received_t got);
    if (loop_pc(got.address) < 0) begin
      fail($sformatf("thread %0d message %h:%h outside its loop", thread, got.address, got.value));
      return;
    end
    if (got.epoch == loop_epoch[thread] && got.value !== loop_next[thread])
      fail($sformatf("thread %0d loop message %0d, expected %0d", thread, got.value, loop_next[thread]));
    if (got.epoch != loop_epoch[thread] && got.value < loop_next[thread])
      fail($sformatf("thread %0d loop message %0d after the fabric reset, earlier %0d", thread, got.value,
                     loop_next[thread]));
    loop_next[thread] = got.value + 1;
    loop_epoch[thread] = got.epoch;
    loop_last_pc[thread] = loop_pc(got.address);
  endfunction

  function automatic void loop_drain(int thread);
    while (u_sink.messages[thread].size() > 0) loop_take(thread, u_sink.messages[thread].pop_front());
  endfunction

  function automatic void loop_drain_all();
    for (int thread = 0; thread < threads; thread++) loop_drain(thread);
  endfunction

  // message loop with the count in x2, sent from packet 2 to window byte 0
  localparam int NUMBERED_PC = 440;

  function automatic void put_numbered_loop();
    put(NUMBERED_PC, nop(), lui(1, 1), nop());
    put(NUMBERED_PC + 1, nop(), addi(2, 0, 0), nop());
    put(NUMBERED_PC + 2, nop(), addi(2, 2, 1), sw(2, 1, 0));
    put(NUMBERED_PC + 3, nop(), jal(0, -4), nop());
  endfunction

  bit [31:0] numbered_next[MAX_THREADS];
  int numbered_epoch[MAX_THREADS];
  int numbered_gaps[MAX_THREADS];

  function automatic void numbered_begin(int thread);
    numbered_next[thread] = 0;
    numbered_epoch[thread] = u_sink.epoch;
    numbered_gaps[thread] = 0;
  endfunction

  // numbers never repeat, and only the first message after a fabric reset may skip some
  function automatic void numbered_take(int thread, received_t got);
    if (got.address != 12'h000) fail($sformatf("thread %0d message %h:%h outside its loop", thread, got.address, got.value));
    if (got.value !== numbered_next[thread]) begin
      if (got.epoch == numbered_epoch[thread] || got.value < numbered_next[thread])
        fail($sformatf("thread %0d sent number %0d, expected %0d", thread, got.value, numbered_next[thread]));
      else
        numbered_gaps[thread]++;
    end
    numbered_next[thread] = got.value + 1;
    numbered_epoch[thread] = got.epoch;
  endfunction

  function automatic void numbered_drain(int thread);
    while (u_sink.messages[thread].size() > 0) numbered_take(thread, u_sink.messages[thread].pop_front());
  endfunction

  // starts or stops the loop; the model knows only the enable, because it cannot run a loop without end
  task automatic numbered_control(int thread, bit enable);
    bit [63:0] beats[$];
    if (enable) numbered_begin(thread);
    thread_packet(beats, thread, NUMBERED_PC, enable);
    send_unchecked(beats);
    model.thread_control(thread, NUMBERED_PC, enable);
  endtask

  // x2 of a stopped loop is one above the last number sent
  task automatic numbered_check_count(int thread, string what);
    bit [31:0] values[16];
    numbered_drain(thread);
    collect_dump(thread, values);
    if (values[2] !== numbered_next[thread])
      fail($sformatf("%s: thread %0d stopped with x2 %0d, last number sent %0d", what, thread, values[2],
                     numbered_next[thread] - 1));
  endtask

  task automatic start_loops(bit [7:0] mask);
    for (int thread = 0; thread < threads; thread++) begin
      if (mask[thread]) begin
        loop_begin(thread);
        thread_control(thread, LOOP_SETUP, 1);
      end
    end
  endtask

  // stops the loops and checks that x1 is one above the last count sent
  task automatic stop_loops(bit [7:0] mask);
    bit [31:0] values[16];
    for (int thread = 0; thread < threads; thread++) if (mask[thread]) thread_control(thread, LOOP_A, 0);
    wait_source_idle();
    fab_cycles(200);
    loop_drain_all();
    for (int thread = 0; thread < threads; thread++) begin
      if (!mask[thread]) continue;
      collect_dump(thread, values);
      if (values[1] !== loop_next[thread] || values[3] !== 1)
        fail($sformatf("thread %0d stopped with x1 %0d x3 %0d, last count sent %0d", thread, values[1], values[3],
                       loop_next[thread] - 1));
    end
  endtask

  // a thread-control command squashes every packet fetched before it
  task automatic redirect_section();
    int history[MAX_THREADS][$];
    int before_rises[MAX_THREADS];
    int targets[5];
    bit [63:0] beats[$];
    targets = '{REDIRECT_A, REDIRECT_B, REDIRECT_C, REDIRECT_A + 1, REDIRECT_C + 1};
    put_message_loops();
    put_redirect_loops();
    put(LOOP_SETUP + 2, nop(), jal(0, 4 * (REDIRECT_A - LOOP_SETUP - 2)), nop());
    download(LOOP_A, 14);
    before_rises = event_rises;
    u_sink.ready_percent = 60;
    start_loops(thread_mask());
    wait_source_idle();
    fab_cycles(50);
    for (int thread = 0; thread < threads; thread++) history[thread] = {REDIRECT_A};

    for (int step = 0; step < 60; step++) begin
      int thread;
      int target;
      bit enable;
      thread = random.range(0, threads - 1);
      target = targets[random.range(0, 4)];
      enable = random.chance(88);
      thread_packet(beats, thread, target, enable);
      send_unchecked(beats);
      history[thread].push_back(enable ? redirect_loop(target) : -1);
      if (random.chance(10)) u_sink.ready_percent = random.chance(50) ? 0 : 100;
      else u_sink.ready_percent = random.range(30, 100);
      fab_cycles(random.range(0, 50));
      if (step % 8 == 0) loop_drain_all();
    end

    // a last redirect to every thread, then time to send under it
    u_sink.ready_percent = 100;
    for (int thread = 0; thread < threads; thread++) begin
      int target;
      target = targets[random.range(0, 4)];
      thread_packet(beats, thread, target, 1);
      send_unchecked(beats);
      history[thread].push_back(redirect_loop(target));
    end
    wait_source_idle();
    fab_cycles(300);

    // messages follow the order of the commands
    for (int thread = 0; thread < threads; thread++) begin
      int segment;
      segment = 0;
      while (u_sink.messages[thread].size() > 0) begin
        received_t got;
        got = u_sink.messages[thread][0];
        while (segment < history[thread].size() && history[thread][segment] != loop_pc(got.address)) segment++;
        if (segment == history[thread].size()) begin
          fail($sformatf("thread %0d message %h:%0d from a loop it had left", thread, got.address, got.value));
          break;
        end
        loop_take(thread, u_sink.messages[thread].pop_front());
      end
      if (loop_last_pc[thread] != history[thread][$])
        fail($sformatf("thread %0d last sent from packet %0d, redirected to %0d", thread, loop_last_pc[thread],
                       history[thread][$]));
    end
    stop_loops(thread_mask());
    put(LOOP_SETUP + 2, nop(), jal(0, 4 * (LOOP_A - LOOP_SETUP - 2)), nop());
    download(LOOP_SETUP + 2, 1);
    foreach (before_rises[thread])
      if (thread < threads && event_rises[thread] != before_rises[thread] + 1)
        fail($sformatf("thread %0d raised thread_event while redirected", thread));
  endtask

  // inbound command decoding
  task automatic command_section();
    bit [63:0] beats[$];
    bit [31:0] words[$];
    int expected_rises[MAX_THREADS];

    // writes ended early by tlast, of count 0, and with words past the count
    words = {random.next(), random.next(), random.next(), random.next()};
    write_packet(beats, 1, 700, words);
    beats[0][42:32] = 10;
    send(beats);
    words = {random.next(), random.next()};
    write_packet(beats, 1, 712, words);
    beats[0][42:32] = 0;
    send(beats);
    words = {random.next(), random.next(), random.next(), random.next()};
    write_packet(beats, 1, 716, words);
    beats[0][42:32] = 3;
    send(beats);
    words = {random.next(), random.next(), random.next(), random.next(), random.next()};
    write_data(1022, words);
    read_check(698, 24, "write ended by tlast or count");
    read_check(1020, 8, "read across the top of the data memory");
    read_check(5, 0, "read of no words");
    read_check(7, 1, "read of one word");
    read_check(700, 3, "read of three words");

    // beats after a single-beat command are ignored up to tlast
    read_packet(beats, 700, 4);
    beats.push_back(header(COMMAND_STATUS, 0, 0, 0, 0, 0));
    beats.push_back(header(COMMAND_READ, 0, 0, 0, 2, 0));
    send(beats);
    status_packet(beats);
    beats.push_back(header(COMMAND_READ, 0, 0, 0, 2, 0));
    send(beats);
    check_replies("command with beats after its header");

    // unknown commands are discarded up to tlast
    foreach (words[index]) begin
      bit [3:0] code;
      code = (index == 0) ? 4'd0 : (index == 1) ? 4'd5 : (index == 2) ? 4'd15 : 4'(random.range(5, 15));
      beats = {header(code, 0, 0, 1, 2, 8)};
      beats.push_back(header(COMMAND_STATUS, 0, 0, 0, 0, 0));
      beats.push_back(header(COMMAND_THREAD, 0, 0, 1, 0, 0));
      send(beats);
    end

    // a thread number at or above THREADS is discarded, and start bit 9 is ignored
    expected_rises = event_rises;
    for (int thread = threads; thread < MAX_THREADS; thread++) begin
      thread_packet(beats, thread, DUMP_PC + 15, 1);
      send(beats);
    end
    put(20, nop(), ecall(), nop());
    download(20, 1);
    thread_packet(beats, 0, 20 | 32'h200, 1);
    beats.push_back(header(COMMAND_THREAD, 0, 1, 1, 0, 20));
    send(beats);
    void'(model.run(0));
    expected_rises[0]++;
    wait_rises(expected_rises, 8'h01);
    check_status("status after discarded commands");
    fab_cycles(50);
    for (int thread = 0; thread < threads; thread++)
      if (event_rises[thread] != expected_rises[thread]) fail($sformatf("thread %0d started by a discarded beat", thread));
  endtask

  // thread-control commands at ten offsets from the thread's slot, to threads 1 to THREADS - 1 and then 0
  localparam int OFFSET_MAX_COMMANDS = 10 * MAX_THREADS;

  int offset_between[OFFSET_MAX_COMMANDS];
  longint offset_header[OFFSET_MAX_COMMANDS];
  bit offset_port_pace[OFFSET_MAX_COMMANDS];
  bit offset_judged[OFFSET_MAX_COMMANDS];
  longint offset_crossings[OFFSET_MAX_COMMANDS][$];
  longint loaded_crossings[OFFSET_MAX_COMMANDS][$];
  bit loaded[OFFSET_MAX_COMMANDS];

  function automatic int offset_commands();
    return 10 * threads;
  endfunction

  function automatic int offset_thread(int command);
    return (command / 10 + 1) % threads;
  endfunction

  // thread 0 counts the slots, and thread 1 does while thread 0 is moved
  function automatic int offset_counter(int command);
    return (offset_thread(command) == 0) ? 1 : 0;
  endfunction

  function automatic int offset_words(int command);
    return 60 + command % 10;
  endfunction

  // the counting thread's start, the moved thread's start, the write header, its data beats and the
  // moving command
  function automatic int offset_beats(int command);
    return 4 + (offset_words(command) + 1) / 2;
  endfunction

  // a beat crosses in the cycle that starts at the second core_clk edge after its fab_clk edge
  function automatic longint crossing_cycle(realtime moved);
    int later;
    later = 0;
    foreach (edge_times[index]) begin
      if (edge_times[index] > moved) later++;
      if (later == 2) return edge_cycles[index];
    end
    return -1;
  endfunction

  // The parser takes one header or word a cycle, each no earlier than its beat crosses. The header behind
  // the write may go in the cycle of the last word, but not in the cycle in which the last beat crosses.
  function automatic void predict_header(longint crossings[$], int words, output longint header_cycle,
                                         output bit port_pace);
    longint taken;
    int last_beat;
    taken = crossings[0];
    for (int index = 1; index < 3; index++) taken = (crossings[index] > taken + 1) ? crossings[index] : taken + 1;
    for (int index = 0; index < words; index++) begin
      taken++;
      if (index % 2 == 0 && crossings[3 + index / 2] > taken) taken = crossings[3 + index / 2];
    end
    last_beat = 3 + (words - 1) / 2;
    header_cycle = (crossings[last_beat + 1] > taken) ? crossings[last_beat + 1] : taken;
    if (header_cycle == crossings[last_beat]) header_cycle++;
    port_pace = header_cycle == crossings[last_beat + 1] && taken <= crossings[last_beat] + 1;
  endfunction

  // the counting thread sends once between the last kept packet and the new one, and once more for every
  // fetch of the thread in the five cycles up to the command's, because the command squashes each of them
  function automatic int expected_between(longint cycle, int thread);
    int fetches;
    fetches = 0;
    for (longint fetch = cycle - 4; fetch <= cycle; fetch++)
      if (fetch % threads == thread) fetches++;
    return 1 + fetches;
  endfunction

  function automatic void split_words(string line, ref string words[$]);
    int first;
    words = {};
    first = -1;
    for (int index = 0; index <= line.len(); index++) begin
      bit blank;
      blank = index == line.len() || line.getc(index) inside {" ", "\t", "\n", "\r"};
      if (blank && first >= 0) begin
        words.push_back(line.substr(first, index - 1));
        first = -1;
      end else if (!blank && first < 0) begin
        first = index;
      end
    end
  endfunction

  function automatic bit is_number(string word, bit fraction);
    int points;
    points = 0;
    if (word.len() == 0) return 0;
    for (int index = 0; index < word.len(); index++) begin
      if (fraction && word.getc(index) == ".") points++;
      else if (!(word.getc(index) inside {["0":"9"]})) return 0;
    end
    return points <= 1;
  endfunction

  // One line a command: command, thread, offset, beats, then the cycle in which each beat crosses, counted
  // from the first beat's. A file written at another core period carries that period's crossings.
  task automatic read_offset_crossings(string file_name);
    int file;
    int line_number;
    string line;
    string words[$];
    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("offset crossings: cannot read %s", file_name));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      int command;
      bit parsed;
      longint crossings[$];
      line_number++;
      split_words(line, words);
      parsed = words.size() >= 4;
      foreach (words[index]) if (!is_number(words[index], 0)) parsed = 0;
      command = parsed ? words[0].atoi() : -1;
      if (command < 0 || command >= offset_commands() || loaded[command]) parsed = 0;
      if (parsed && (words[1].atoi() != offset_thread(command) || words[2].atoi() != command % 10
                     || words[3].atoi() != offset_beats(command) || words.size() != 4 + offset_beats(command)))
        parsed = 0;
      if (!parsed) begin
        fail($sformatf("offset crossings: %s line %0d cannot be parsed", file_name, line_number));
        continue;
      end
      crossings = {};
      for (int index = 4; index < words.size(); index++) crossings.push_back(words[index].atoi());
      loaded[command] = 1;
      loaded_crossings[command] = crossings;
    end
    $fclose(file);
    for (int command = 0; command < offset_commands(); command++)
      if (!loaded[command]) fail($sformatf("offset crossings: %s has no line for command %0d", file_name, command));
  endtask

  // sign-off does not let the bench write files, so the crossings go to the log for make to collect
  function automatic void print_offset_crossings();
    for (int command = 0; command < offset_commands(); command++) begin
      string line;
      line = $sformatf("CROSSINGS %0d %0d %0d %0d", command, offset_thread(command), command % 10,
                       offset_crossings[command].size());
      foreach (offset_crossings[command][index]) line = {line, $sformatf(" %0d", offset_crossings[command][index])};
      $display("%s", line);
    end
  endfunction

  // the cycle in which the parser takes the moving command's header, from the iteration's handshakes
  task automatic judge_offset_timing(int command, realtime moved[$]);
    longint crossings[$];
    longint relative[$];
    if (moved.size() != offset_beats(command)) begin
      fail($sformatf("offset command %0d: %0d beats moved, %0d sent", command, moved.size(), offset_beats(command)));
      return;
    end
    foreach (moved[index]) begin
      crossings.push_back(crossing_cycle(moved[index]));
      if (crossings[index] < 0) begin
        fail($sformatf("offset command %0d: no core cycle recorded for the crossing of beat %0d", command, index));
        return;
      end
      relative.push_back(crossings[index] - crossings[0]);
    end
    offset_crossings[command] = relative;
    if (loaded[command]) foreach (loaded_crossings[command][index])
      crossings[index] = crossings[0] + loaded_crossings[command][index];
    predict_header(crossings, offset_words(command), offset_header[command], offset_port_pace[command]);
    offset_judged[command] = 1;
  endtask

  // a thread-control command to a running thread, at every offset from its slot
  task automatic control_offset_section();
    bit [63:0] beats[$];
    bit [31:0] words[$];
    int expected_rises[MAX_THREADS];
    int miscount;
    string file_name;
    int fitting[$];
    int latency;
    bit [7:0] reached;
    string list;
    string fits_list;
    $display("thread-control commands at every offset from the thread's slot");
    miscount = -1;
    void'($value$plusargs("offset_miscount=%d", miscount));
    loaded = '{default: 0};
    if ($value$plusargs("offset_crossings_in=%s", file_name)) read_offset_crossings(file_name);
    put_message_loops();
    put(10, nop(), nop(), sw(5, 0, window(32'h50)));
    put(11, nop(), jal(0, -4), sw(6, 0, window(32'h50)));
    put(12, nop(), addi(5, 0, 10), nop());
    put(13, nop(), addi(6, 0, 11), nop());
    put(14, nop(), addi(7, 0, 32'h20), nop());
    put(15, nop(), jal(0, 4 * (10 - 15)), nop());
    put(20, nop(), ebreak(), sw(7, 0, window(32'h50)));
    download(10, 11);
    download(LOOP_A, 7);
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;

    // the write ahead of the command sets the command's cycle
    for (int command = 0; command < offset_commands(); command++) begin
      int thread;
      int counter;
      int offset;
      longint last_loop_order;
      longint final_order;
      int finals;
      int between;
      bit [31:0] next_value;
      realtime moved[$];
      thread = offset_thread(command);
      counter = offset_counter(command);
      offset = command % 10;
      offset_judged[command] = 0;
      expected_rises = event_rises;
      expected_rises[thread]++;
      wait_source_idle();
      fab_cycles(20);
      align_start();
      edge_times = {};
      edge_cycles = {};
      keep_edges = 1;
      u_source.moved_times = {};
      u_source.keep_times = 1;
      loop_begin(counter);
      thread_packet(beats, counter, LOOP_SETUP, 1);
      send_unchecked(beats);
      thread_packet(beats, thread, 12, 1);
      send_unchecked(beats);
      words = {};
      for (int index = 0; index < offset_words(command); index++) words.push_back(random.next());
      write_packet(beats, 1, 600, words);
      send(beats);
      thread_packet(beats, thread, 20, 1);
      send_unchecked(beats);
      wait_rises(expected_rises, 8'(1 << thread), 5000);
      u_source.keep_times = 0;
      moved = u_source.moved_times;
      thread_packet(beats, counter, LOOP_A, 0);
      send_unchecked(beats);
      if (event_rises[thread] < expected_rises[thread]) begin
        thread_packet(beats, thread, 20, 0);
        send_unchecked(beats);
      end
      wait_source_idle();
      fab_cycles(100);
      keep_edges = 0;

      finals = 0;
      last_loop_order = -1;
      final_order = -1;
      next_value = 10;
      foreach (u_sink.messages[thread][index]) begin
        received_t got;
        got = u_sink.messages[thread][index];
        if (got.address != 12'h850)
          fail($sformatf("thread %0d message %h:%h from no packet of its program", thread, got.address, got.value));
        if (got.value == 32'h20) begin
          finals++;
          final_order = got.order;
        end else if (finals > 0) begin
          fail($sformatf("offset %0d: thread %0d sent %0d after its 0x20 message", offset, thread, got.value));
        end else begin
          if (got.value != next_value)
            fail($sformatf("offset %0d: thread %0d sent %0d, expected %0d", offset, thread, got.value, next_value));
          next_value = (got.value == 10) ? 11 : 10;
          last_loop_order = got.order;
        end
      end
      if (finals != 1) fail($sformatf("offset %0d: thread %0d sent %0d messages 0x20", offset, thread, finals));
      if (last_loop_order < 0)
        fail($sformatf("offset %0d: thread %0d sent no loop message before the command", offset, thread));
      between = 0;
      foreach (u_sink.messages[counter][index])
        if (u_sink.messages[counter][index].order > last_loop_order && u_sink.messages[counter][index].order < final_order)
          between++;
      offset_between[command] = between + (command == miscount ? 1 : 0);
      judge_offset_timing(command, moved);
      if (finals != 1 || last_loop_order < 0) offset_judged[command] = 0;
      u_sink.messages[thread] = {};
      loop_drain(counter);
      model.thread_control(counter, LOOP_A, 0);
      if (event_rises[thread] < expected_rises[thread]) begin
        fail($sformatf("offset %0d: thread %0d did not stop at packet 20", offset, thread));
        model.thread_control(thread, 20, 0);
      end else begin
        model_stopped(thread, CAUSE_EBREAK);
      end
      check_status($sformatf("status after the command to thread %0d at offset %0d", thread, offset));
    end
    if (miscount >= 0) $display("offset_miscount: command %0d counted one message more", miscount);
    if ($test$plusargs("offset_crossings_print")) print_offset_crossings();

    // one latency of the command, the same for every command, must give every count
    for (int candidate = 0; candidate <= 1; candidate++) begin
      bit fits;
      fits = offset_judged.sum() with (int'(item)) > 0;
      foreach (offset_judged[command])
        if (offset_judged[command] && offset_between[command] !=
            expected_between(offset_header[command] + 1 + candidate, offset_thread(command)))
          fits = 0;
      if (fits) fitting.push_back(candidate);
    end
    latency = (fitting.size() > 0) ? fitting[0] : 0;

    reached = 0;
    foreach (offset_judged[command]) begin
      longint cycle;
      int position;
      string pace;
      if (!offset_judged[command]) continue;
      cycle = offset_header[command] + 1 + latency;
      position = int'((cycle - offset_thread(command)) % threads);
      reached[position] = 1;
      pace = offset_port_pace[command] ? "port" : "parser";
      $display("OFFSET thread=%0d offset=%0d words=%0d between=%0d expected=%0d cycle=%0d position=%0d pace=%s",
               offset_thread(command), command % 10, offset_words(command), offset_between[command],
               expected_between(cycle, offset_thread(command)), cycle, position, pace);
    end
    list = "";
    for (int position = 0; position < threads; position++)
      if (reached[position]) list = {list, (list.len() > 0) ? "," : "", $sformatf("%0d", position)};
    fits_list = "none";
    if (fitting.size() > 0) fits_list = $sformatf("%0d", fitting[0]);
    if (fitting.size() > 1) fits_list = {fits_list, $sformatf(",%0d", fitting[1])};
    $display("OFFSET latency=%s positions=%s commands=%0d", fits_list, list, offset_commands());

    if (fitting.size() == 0) begin
      string misses[2];
      for (int candidate = 0; candidate <= 1; candidate++) begin
        misses[candidate] = "";
        foreach (offset_judged[command])
          if (offset_judged[command] && offset_between[command] !=
              expected_between(offset_header[command] + 1 + candidate, offset_thread(command)))
            misses[candidate] = {misses[candidate], (misses[candidate].len() > 0) ? "," : "", $sformatf("%0d", command)};
      end
      fail($sformatf("thread-control counts fit no latency: commands %s miss at latency 0, %s at latency 1",
                     misses[0], misses[1]));
    end
    if (reached != thread_mask())
      fail($sformatf("thread-control commands reached positions %s of 0 to %0d", list, threads - 1));
  endtask

  task automatic test_control();

    // +offsets_only runs the offset section alone after the start-up
    if ($test$plusargs("offsets_only")) begin
      control_offset_section();
      return;
    end
    u_source.gap_percent = 20;
    u_sink.ready_percent = 70;
    begin
      bit [31:0] words[$];
      for (int index = 0; index < 64; index++) words.push_back(random_register_value());
      write_data(SHARED_WORD, words);
    end
    build_control_cases();
    if (cursor > 200) fail($sformatf("control cases reach packet %0d", cursor));
    download(0, 200);
    download(DUMP_PC, 16);
    download(509, 4);
    run_control_cases();
    command_section();
    redirect_section();
    control_offset_section();
  endtask

  // multiply-accumulate: known answers for the model, then corner tables on every thread
  localparam int A_WORD = SHARED_WORD;
  localparam int B_WORD = SHARED_WORD + 8;
  localparam int ACCUMULATOR_WORD = SHARED_WORD + 16;

  function automatic bit [31:0] mac_operation(int index, int rd, int rs1, int rs2);
    case (index)
      12: return mul(rd, rs1, rs2);
      13: return mulh(rd, rs1, rs2);
      14: return mulhsu(rd, rs1, rs2);
      15: return mulhu(rd, rs1, rs2);
      default: return packed_mac(PACKED_OPERATIONS[index], rd, rs1, rs2);
    endcase
  endfunction

  task automatic known_answer(int operation, bit [31:0] a, bit [31:0] b, bit [31:0] accumulator, bit [31:0] result);
    maizuru_model scratch;
    scratch = new(1, 0);
    scratch.registers[0][1] = a;
    scratch.registers[0][2] = b;
    scratch.registers[0][3] = accumulator;
    scratch.imem[0][0] = mac_operation(operation, 3, 1, 2);
    scratch.thread_control(0, 0, 1);
    void'(scratch.step(0));
    if (scratch.registers[0][3] !== result)
      fail($sformatf("model: operation %0d of %h, %h, %h gives %h, expected %h", operation, a, b, accumulator,
                     scratch.registers[0][3], result));
  endtask

  task automatic known_answers();
    known_answer(0, 32'h8000_8000, 32'h8000_8000, 0, 32'h7fff_ffff);
    known_answer(0, 32'h7fff_7fff, 32'h7fff_7fff, 0, 32'h7ffe_0002);
    known_answer(1, 32'h8000_7fff, 32'h8000_7fff, 0, 32'h8001_0000);
    known_answer(2, 32'h0001_0001, 32'h0001_0001, 32'h7fff_ffff, 32'h7fff_ffff);
    known_answer(2, 32'h8000_8000, 32'h8000_8000, 32'h8000_0000, 32'h0000_0000);
    known_answer(3, 32'h0002_0003, 32'h0004_0005, 100, 122);
    known_answer(4, 32'h0001_0001, 32'h0001_0001, 32'h8000_0000, 32'h8000_0000);
    known_answer(4, 32'h0002_0003, 32'h0004_0005, 100, 77);
    known_answer(4, 32'h8000_8000, 32'h8000_8000, 32'h7fff_ffff, 32'hffff_ffff);
    known_answer(5, 32'h8000_7fff, 32'h7fff_8000, 32'h8000_0000, 32'h8000_0000);
    known_answer(5, 32'h0002_0003, 32'h0004_0005, 100, 78);
    known_answer(5, 32'h8000_7fff, 32'h8000_7fff, 32'h7fff_ffff, 32'h7fff_ffff);
    known_answer(6, 32'h0002_0003, 32'h0004_0005, 0, 32'hffff_fff9);
    known_answer(7, 32'h0002_0003, 32'h0004_0005, 0, 7);
    known_answer(8, 32'h0002_0003, 32'h0004_0005, 0, 32'hffff_fffe);
    known_answer(9, 32'h0002_0003, 32'h0004_0005, 32'h1234_5678, 32'hffff_fff9);
    known_answer(9, 32'h8000_8000, 32'h8000_7fff, 0, 32'h7fff_8000);
    known_answer(10, 32'h0002_0003, 32'h0004_0005, 0, 7);
    known_answer(11, 32'h0002_0003, 32'h0004_0005, 0, 32'hffff_fffe);
    known_answer(12, 32'h8000_0000, 32'hffff_ffff, 0, 32'h8000_0000);
    known_answer(13, 32'h8000_0000, 32'hffff_ffff, 0, 32'h0000_0000);
    known_answer(14, 32'h8000_0000, 32'hffff_ffff, 0, 32'h8000_0000);
    known_answer(15, 32'hffff_ffff, 32'hffff_ffff, 0, 32'hffff_fffe);
    known_answer(13, 32'hffff_ffff, 32'hffff_ffff, 0, 32'h0000_0000);
    known_answer(14, 32'hffff_ffff, 32'hffff_ffff, 0, 32'hffff_ffff);
  endtask

  // each table entry: rd = operation(rd table, a table, b table), stored to the thread's region
  function automatic void mac_program(int thread, int first, bit [31:0] operation);
    int outer;
    int inner;
    cursor = first;
    emit_set(10, 4 * A_WORD - 4);
    emit_set(13, 4 * ACCUMULATOR_WORD - 4);
    emit_set(8, 4 * A_WORD + 28);
    emit_set(14, 4 * B_WORD + 32);
    emit_set(12, private_byte(thread) - 4);
    outer = cursor;
    emit(nop(), addi(10, 10, 4), lw(1, 10, 4));
    emit(nop(), addi(13, 13, 4), lw(4, 13, 4));
    emit(nop(), addi(11, 0, 4 * B_WORD), nop());
    inner = cursor;
    emit(nop(), addi(3, 4, 0), lw(2, 11, 0));
    emit(operation, addi(11, 11, 4), nop());
    emit(nop(), addi(12, 12, 4), sw(3, 12, 4));
    emit(nop(), bne(11, 14, 4 * (inner - cursor)), nop());
    emit(nop(), bne(10, 8, 4 * (outer - cursor)), nop());
    emit(nop(), ecall(), nop());
  endfunction

  localparam int SUBTRACT_WORD = 160;
  localparam int SUBTRACT_RESULT_WORD = 210;

  // operands a, b, rd and the result of rd - a.H1 * b.H1 - a.H0 * b.H0 (KMSDA) or
  // rd - a.H1 * b.H0 - a.H0 * b.H1 (KMSXDA), clamped to the signed 32-bit range
  task automatic subtract_saturation_section();
    bit [31:0] table_words[$];
    bit [63:0] beats[$];
    bit [31:0] cases[15][5];
    int pcs[MAX_THREADS];
    reply_record reply;
    $display("KMSDA and KMSXDA at the saturation limits");
    cases = '{
      '{4, 32'h0001_0001, 32'h0001_0001, 32'h8000_0000, 32'h8000_0000},
      '{4, 32'h8000_8000, 32'h7fff_7fff, 32'h7fff_ffff, 32'h7fff_ffff},
      '{4, 32'h8000_8000, 32'h8000_8000, 32'h0000_0000, 32'h8000_0000},
      '{4, 32'h8000_8000, 32'h8000_8000, 32'hffff_ffff, 32'h8000_0000},
      '{4, 32'h8000_8000, 32'h8000_8000, 32'h7fff_ffff, 32'hffff_ffff},
      '{4, 32'h8000_8000, 32'h7fff_7fff, 32'h8000_0000, 32'hffff_0000},
      '{4, 32'h8000_8000, 32'h8000_8000, 32'h0000_0001, 32'h8000_0001},
      '{4, 32'h7fff_8000, 32'h8000_8000, 32'h8000_0000, 32'h8000_0000},
      '{5, 32'h8000_7fff, 32'h8000_7fff, 32'h8000_0000, 32'hffff_0000},
      '{5, 32'h8000_7fff, 32'h8000_7fff, 32'h7fff_ffff, 32'h7fff_ffff},
      '{5, 32'h8000_8000, 32'h8000_8000, 32'hffff_ffff, 32'h8000_0000},
      '{5, 32'h8000_8000, 32'h8000_8000, 32'h0000_0000, 32'h8000_0000},
      '{5, 32'h0001_0000, 32'h0000_0001, 32'h8000_0000, 32'h8000_0000},
      '{5, 32'h7fff_0001, 32'h0001_8000, 32'h7fff_ffff, 32'h7fff_ffff},
      '{5, 32'h8000_0000, 32'h0000_8000, 32'hffff_ffff, 32'hbfff_ffff}};
    foreach (cases[index]) begin
      known_answer(int'(cases[index][0]), cases[index][1], cases[index][2], cases[index][3], cases[index][4]);
      table_words.push_back(cases[index][1]);
      table_words.push_back(cases[index][2]);
      table_words.push_back(cases[index][3]);
    end
    write_data(SUBTRACT_WORD, table_words);
    cursor = 0;
    foreach (cases[index]) begin
      emit(nop(), nop(), lw(1, 0, 4 * (SUBTRACT_WORD + 3 * index)));
      emit(nop(), nop(), lw(2, 0, 4 * (SUBTRACT_WORD + 3 * index + 1)));
      emit(nop(), nop(), lw(3, 0, 4 * (SUBTRACT_WORD + 3 * index + 2)));
      emit(mac_operation(int'(cases[index][0]), 3, 1, 2), nop(), nop());
      emit(nop(), nop(), sw(3, 0, 4 * (SUBTRACT_RESULT_WORD + index)));
    end
    emit(nop(), ecall(), nop());
    download(0, cursor);
    pcs[0] = 0;
    start_threads_checked(pcs, 8'h01);
    read_packet(beats, SUBTRACT_RESULT_WORD, 15);
    send_unchecked(beats);
    take_reply(reply);
    if (reply == null || reply.words.size() != 15) begin
      fail("no complete read of the KMSDA and KMSXDA results");
      return;
    end
    foreach (cases[index])
      if (reply.words[index] !== cases[index][4])
        fail($sformatf("%s of %h, %h with rd %h gives %h, expected %h", cases[index][0] == 4 ? "KMSDA" : "KMSXDA",
                       cases[index][1], cases[index][2], cases[index][3], reply.words[index], cases[index][4]));
  endtask

  task automatic test_mac();
    bit [31:0] corners[16];
    bit [31:0] accumulators[8];
    int passes;
    known_answers();
    subtract_saturation_section();
    corners = '{32'h8000_8000, 32'h7fff_7fff, 32'h8000_7fff, 32'h7fff_8000, 32'hffff_ffff, 32'h0001_0001,
                32'h8000_0000, 32'h7fff_ffff, 32'h0000_0000, 32'h8000_ffff, 32'hffff_8000, 32'h0001_7fff,
                32'h5555_5555, 32'haaaa_aaaa, 32'h0000_0001, 32'h1234_5678};
    accumulators = '{32'h7fff_ffff, 32'h8000_0000, 32'h0000_0000, 32'hffff_ffff, 32'h7fff_fffe, 32'h8000_0001,
                     32'h4000_0000, 32'hc000_0000};
    u_source.gap_percent = 10;
    u_sink.ready_percent = 80;
    passes = (16 + threads - 1) / threads;
    for (int pass = 0; pass < passes && errors == 0; pass++) begin
      bit [31:0] table_words[$];
      int pcs[MAX_THREADS];
      $display("multiply pass %0d", pass);
      table_words = {};
      for (int index = 0; index < 8; index++)
        table_words.push_back((pass % 2 == 0 || index < 6) ? corners[index] : corners[8 + random.range(0, 7)]);
      for (int index = 0; index < 8; index++)
        table_words.push_back((index < 7) ? corners[(index + pass) % 8] : random.next());
      for (int index = 0; index < 8; index++) table_words.push_back(accumulators[(index + 3 * pass) % 8]);
      write_data(A_WORD, table_words);
      for (int thread = 0; thread < threads; thread++) begin
        int operation;
        operation = (pass * threads + thread) % 16;
        pcs[thread] = 40 * thread;
        mac_program(thread, pcs[thread], mac_operation(operation, 3, 1, 2));
      end
      download(0, 40 * threads);
      start_threads_checked(pcs, thread_mask());
      check_status("status after the multiply tables");
      for (int thread = 0; thread < threads; thread++)
        read_check(private_byte(thread) / 4, 64, $sformatf("multiply results of thread %0d", thread));
    end

    // random operands through every operation
    for (int thread = 0; thread < threads; thread++) begin
      bit [31:0] words[$];
      words = {};
      for (int index = 0; index < 16; index++) words.push_back(random_register_value());
      write_data(16 * thread, words);
    end
    begin
      int pcs[MAX_THREADS];
      for (int thread = 0; thread < threads; thread++) begin
        pcs[thread] = 60 * thread;
        for (int index = 1; index < 16; index++)
          put(pcs[thread] + index - 1, nop(), nop(), lw(index, 0, 4 * (16 * thread + index)));
        for (int index = 0; index < 40; index++)
          put(pcs[thread] + 15 + index, mac_operation(random.range(0, 15), random.range(1, 14), random.range(1, 15),
                                                      random.range(1, 15)), nop(), nop());
        put(pcs[thread] + 55, kmada(1, 1, 1), ecall(), nop());
      end
      download(0, 60 * threads);
      start_threads_checked(pcs, thread_mask());
      dump_threads(thread_mask());
    end
  endtask

  // data-memory port 0 and the instruction write against fetch
  localparam int FLAG_WORD = 250;
  localparam int LANE_WORD = 240;

  function automatic int count_bits(bit [7:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 8; index++) count += value[index];
    return count;
  endfunction

  // threads poll a flag with a load in every packet and count down x1
  function automatic void put_poll_loop(int first);
    put(first, kmada(1, 3, 4), bne(5, 0, 12), lw(5, 0, 4 * FLAG_WORD));
    put(first + 1, nop(), bne(1, 0, -4), lw(6, 0, 4 * FLAG_WORD));
    put(first + 2, nop(), ecall(), nop());
    put(first + 3, nop(), ebreak(), nop());
  endfunction

  function automatic void put_poll_setup(int first, int loop, int count);
    cursor = first;
    emit_set(1, count);
    emit_set(3, 1);
    emit_set(4, 32'h0000_ffff);
    emit_set(5, 0);
    emit(nop(), jal(0, 4 * (loop - cursor)), nop());
  endfunction

  task automatic poll_section();
    bit [63:0] status;
    bit [31:0] values[16];
    int pcs[MAX_THREADS];
    int expected_rises[MAX_THREADS];
    longint reply_cycle;
    $display("polling threads against an inbound flag write");
    write_data(FLAG_WORD, {32'h0});
    put_poll_loop(0);
    for (int thread = 0; thread < threads; thread++) begin
      pcs[thread] = 8 + 10 * thread;
      put_poll_setup(pcs[thread], 0, (thread == 0) ? 120 : 400 + 10 * thread);
    end
    download(0, 8 + 10 * threads);
    u_sink.ready_percent = 100;
    expected_rises = event_rises;
    for (int thread = 0; thread < threads; thread++) begin
      thread_control(thread, pcs[thread], 1);
      expected_rises[thread]++;
    end
    wait_source_idle();
    fab_cycles(60);

    // the flag write, and a status read behind it
    write_data(FLAG_WORD, {32'h1});
    read_status(status);
    reply_cycle = core_cycle;
    if (revision == 0) begin
      if (!status[8] || status[41:40] != CAUSE_ECALL)
        fail($sformatf("A0: status %h came back before thread 0 ended its loop", status));
      if (status[23:16] != 0) fail($sformatf("A0: status %h has replay flags", status));
    end else begin
      if (count_bits(status[23:16]) != 1) fail($sformatf("A1: status %h should carry one replay flag", status));
    end
    wait_rises(expected_rises, thread_mask());
    if (revision == 0 && event_cycle[0] > reply_cycle)
      fail("A0: thread 0 stopped after the status reply");

    for (int thread = 0; thread < threads; thread++) begin
      cause_t want;
      want = (revision == 0 && thread == 0) ? CAUSE_ECALL : CAUSE_EBREAK;
      model_stopped(thread, want);
    end
    check_status("status after the polling threads stopped");
    for (int thread = 0; thread < threads; thread++) begin
      collect_dump(thread, values);
      if (revision == 0 && thread == 0 && values[1] != 0) fail($sformatf("A0: thread 0 ended with count %0d", values[1]));
      if ((revision == 1 || thread > 0) && values[1] == 0)
        fail($sformatf("thread %0d counted to zero although the flag was written", thread));
    end
  endtask

  // with one slot idle, four threads contend for port 0 during a long inbound write
  task automatic four_contending_section();
    bit [63:0] status;
    bit [31:0] words[$];
    int pcs[MAX_THREADS];
    int expected_rises[MAX_THREADS];
    if (threads < 5) begin
      $display("SKIP four polling threads against a long inbound write: no idle slot at THREADS %0d", threads);
      return;
    end
    $display("four polling threads against a long inbound write");
    write_data(FLAG_WORD, {32'h0});
    for (int thread = 0; thread < 4; thread++) begin
      pcs[thread] = 8 + 10 * thread;
      put_poll_setup(pcs[thread], 0, 300);
    end
    download(0, 48);
    expected_rises = event_rises;
    for (int thread = 0; thread < 4; thread++) begin
      thread_control(thread, pcs[thread], 1);
      expected_rises[thread]++;
    end
    wait_source_idle();
    fab_cycles(40);
    for (int index = 0; index < 128; index++) words.push_back(random.next());
    write_data(600, words);
    read_status(status);
    if (revision == 0) begin
      if (status[3:0] != 4'hf || status[11:8] != 0)
        fail($sformatf("A0: write through the idle slot waited for a stop, status %h", status));
    end else begin
      if (count_bits(status[23:16]) != 1) fail($sformatf("A1: status %h should carry one replay flag", status));
    end
    wait_rises(expected_rises, 8'h0f);
    for (int thread = 0; thread < 4; thread++) model_stopped(thread, CAUSE_ECALL);
    check_status("status after the four polling threads");
    read_check(600, 128, "long write against four polling threads");
  endtask

  // stores hit the word that outbound reads are reading
  task automatic lane_section();
    bit [31:0] previous;
    bit [31:0] previous_full;
    bit [31:0] word;
    int pcs[MAX_THREADS];
    int expected_rises[MAX_THREADS];
    int writers;
    int reads;
    bit [7:0] mask;
    localparam int COUNT = 300;
    $display("stores against outbound reads of the same word");
    writers = (threads < 5) ? threads : 5;
    if (writers < 5) $display("SKIP whole-word store of a fifth thread: THREADS %0d", threads);
    write_data(LANE_WORD, {32'h0, 32'h0});
    for (int thread = 0; thread < writers; thread++) begin
      int loop;
      pcs[thread] = 100 + 10 * thread;
      cursor = pcs[thread];
      emit_set(1, 0);
      emit_set(3, 1);
      emit_set(7, COUNT);
      loop = cursor;
      if (thread < 4) emit(kmada(1, 3, 3), bne(1, 7, 0), sb(1, 0, 4 * LANE_WORD + thread));
      else emit(kmada(1, 3, 3), bne(1, 7, 0), sw(1, 0, 4 * LANE_WORD + 4));
      emit(nop(), ecall(), nop());
    end
    download(100, 10 * writers);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    expected_rises = event_rises;
    mask = 0;
    for (int thread = 0; thread < writers; thread++) begin
      thread_control(thread, pcs[thread], 1);
      void'(model.run(thread));
      expected_rises[thread]++;
      mask[thread] = 1;
    end

    // every read returns one state that the stores left, and states never go back
    previous = 0;
    previous_full = 0;
    reads = 0;
    while (event_rises[0] < expected_rises[0] && reads < 400) begin
      bit [63:0] beats[$];
      reply_record reply;
      read_packet(beats, LANE_WORD, 2);
      send_unchecked(beats);
      take_reply(reply);
      if (reply == null || reply.words.size() != 2) break;
      reads++;
      word = reply.words[0];
      for (int lane = 0; lane < 4 && lane < writers; lane++) begin
        bit [7:0] step;
        step = word[8 * lane +: 8] - previous[8 * lane +: 8];
        if ($isunknown(word[8 * lane +: 8]) || step >= 8'd128)
          fail($sformatf("read of the stored word gave %h after %h", word, previous));
      end
      if (writers > 4 && ($isunknown(reply.words[1]) || reply.words[1] > COUNT || reply.words[1] < previous_full))
        fail($sformatf("read of the stored word gave %h after %h", reply.words[1], previous_full));
      previous = word;
      previous_full = reply.words[1];
    end
    wait_rises(expected_rises, mask);
    if (reads < 20) fail($sformatf("only %0d reads met the stores", reads));
    check_status("status after the stores");
    read_check(LANE_WORD, 2, "stored word after the stores");
  endtask

  // commands run in order: a read held by a full fifo still returns the data from before a later write
  task automatic order_section();
    bit [31:0] words[$];
    $display("read held by the outbound stream, then a write of the same words");
    u_sink.force_low = 1;
    read_request(300, 64);
    for (int index = 0; index < 64; index++) words.push_back(random.next());
    write_data(300, words);
    fab_cycles(400);
    u_sink.force_low = 0;
    check_replies("read ahead of a write of the same words");
    read_check(300, 64, "words after the write");
  endtask

  // a packet rewritten while every thread fetches it
  task automatic fetch_section();
    bit [63:0] beats[$];
    bit [63:0] status;
    bit [31:0] values[16];
    int expected_rises[MAX_THREADS];
    localparam int LOOP = 200;
    $display("instruction write against the fetch of the same packet");
    put(LOOP, kmada(1, 3, 3), jal(0, 0), nop());
    put(LOOP + 1, nop(), ecall(), sw(1, 0, window(32'h30)));
    put(LOOP + 2, nop(), addi(1, 0, 0), nop());
    put(LOOP + 3, nop(), addi(3, 0, 1), nop());
    put(LOOP + 4, nop(), jal(0, -16), nop());
    download(LOOP, 5);
    expected_rises = event_rises;
    for (int thread = 0; thread < threads; thread++) begin
      thread_control(thread, LOOP + 2, 1);
      expected_rises[thread]++;
    end
    wait_source_idle();
    fab_cycles(40);
    put(LOOP, nop(), jal(0, 4), nop());
    download(LOOP, 1);
    read_status(status);
    wait_rises(expected_rises, thread_mask());
    for (int thread = 0; thread < threads; thread++) begin
      received_t got;
      model_stopped(thread, CAUSE_ECALL);
      wait_messages(thread, 1);
      if (u_sink.messages[thread].size() == 0) continue;
      got = u_sink.messages[thread].pop_front();
      collect_dump(thread, values);
      if (got.address != 12'h830 || got.value !== values[1])
        fail($sformatf("thread %0d left the rewritten loop with message %h:%h and x1 %h", thread, got.address,
                       got.value, values[1]));
    end
    check_status("status after the rewritten loop");
  endtask

  task automatic window_section();
    bit [31:0] words[$];
    bit [63:0] status;
    bit [7:0] half;
    $display("message-window loads and message stores against an inbound write");
    put(210, nop(), jal(0, 0), lw(5, 0, window(8)));
    put_message_loops();
    download(210, 1);
    download(LOOP_A, 7);
    half = 0;
    for (int thread = 0; thread < threads; thread++) half[thread] = thread % 2;
    start_loops(half);
    for (int thread = 0; thread < threads; thread++) if (!half[thread]) thread_control(thread, 210, 1);
    wait_source_idle();
    fab_cycles(40);
    for (int index = 0; index < 256; index++) words.push_back(random.next());
    write_data(256, words);
    read_status(status);
    if (status[7:0] != thread_mask() || status[15:8] != 0)
      fail($sformatf("status %h after a write among window accesses", status));
    stop_loops(half);
    for (int thread = 0; thread < threads; thread++) if (!half[thread]) thread_control(thread, 210, 0);
    read_check(256, 256, "write among window accesses");
  endtask

  // loads in every slot of every thread against outbound reads of the same words
  task automatic load_read_section();
    bit [31:0] words[$];
    bit [63:0] beats[$];
    $display("loads against outbound reads of the same words");
    words = {random.next(), random.next()};
    write_data(LANE_WORD, words);
    put(220, nop(), jal(0, 0), lw(5, 0, 4 * LANE_WORD));
    put(221, nop(), jal(0, 0), lbu(6, 0, 4 * LANE_WORD + 5));
    download(220, 2);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    for (int thread = 0; thread < threads; thread++) begin
      thread_packet(beats, thread, 220 + thread % 2, 1);
      send_unchecked(beats);
      model.thread_control(thread, 220 + thread % 2, 1);
    end
    wait_source_idle();
    fab_cycles(20);
    for (int read = 0; read < 40; read++) read_check(LANE_WORD, 2, "read of words that every slot loads");
    for (int thread = 0; thread < threads; thread++) begin
      thread_packet(beats, thread, 220, 0);
      send_unchecked(beats);
      model.thread_control(thread, 220, 0);
      model.registers[thread][5] = words[0];
      model.registers[thread][6] = {24'b0, words[1][15:8]};
    end
    wait_source_idle();
    fab_cycles(20);
    check_status("status after the loads against reads");
  endtask

  task automatic test_port0();
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    window_section();
    poll_section();
    four_contending_section();
    lane_section();
    order_section();
    fetch_section();
    load_read_section();
  endtask

  // revision A1 replay rule, where an A0 build runs the same programs and must show no flags
  localparam int REPLAY_WORD = 600;

  task automatic start_pollers(bit [7:0] mask, int count, inout int expected_rises[MAX_THREADS]);
    int pcs[MAX_THREADS];
    write_data(FLAG_WORD, {32'h0});
    put_poll_loop(0);
    for (int thread = 0; thread < threads; thread++) begin
      pcs[thread] = 8 + 10 * thread;
      put_poll_setup(pcs[thread], 0, count);
    end
    download(0, 8 + 10 * threads);
    for (int thread = 0; thread < threads; thread++) begin
      if (!mask[thread]) continue;
      thread_control(thread, pcs[thread], 1);
      expected_rises[thread]++;
    end
    wait_source_idle();
    fab_cycles(40);
  endtask

  function automatic void random_words(int count, ref bit [31:0] words[$]);
    words = {};
    for (int index = 0; index < count; index++) words.push_back(random.next());
  endfunction

  // every third slot is idle, so a run of losses never reaches three and no packet is squashed
  task automatic replay_gap_section();
    bit [63:0] status;
    bit [31:0] words[$];
    bit [7:0] mask;
    int expected_rises[MAX_THREADS];
    $display("polling threads with an idle slot after every two");
    mask = (threads == 4) ? 8'h03 : (threads == 5) ? 8'h0b : 8'h1b;
    expected_rises = event_rises;
    start_pollers(mask, 400, expected_rises);
    random_words(256, words);
    write_data(REPLAY_WORD, words);
    read_status(status);
    if (status[23:16] != 0) fail($sformatf("idle slot after two losses: status %h has replay flags", status));
    wait_rises(expected_rises, mask);
    for (int thread = 0; thread < threads; thread++)
      if (mask[thread]) model_stopped(thread, CAUSE_ECALL);
    check_status("status after the polling threads with idle slots");
    read_check(REPLAY_WORD, 256, "write between polling threads with idle slots");
  endtask

  // Threads 0 to 3 poll, so in A1 thread 3 holds the fourth contested cycle of every run and waits one
  // rotation for each word that its slot gives the write.
  task automatic replay_four_section();
    localparam int LENGTH = 384;
    bit [63:0] status;
    bit [31:0] words[$];
    bit [7:0] want;
    int expected_rises[MAX_THREADS];
    longint lag;
    longint lead;
    longint expected_lag;
    if (threads < 5) begin
      $display("SKIP four polling threads with the fourth held for a write: no idle slot at THREADS %0d", threads);
      return;
    end
    $display("four polling threads, the fourth held for the length of a write");
    expected_rises = event_rises;
    start_pollers(8'h0f, 400, expected_rises);
    random_words(LENGTH, words);
    write_data(REPLAY_WORD, words);
    read_status(status);
    want = (revision == 1) ? 8'h08 : 8'h00;
    if (status[23:16] != want)
      fail($sformatf("four polling threads: status %h, replay flags %h expected", status, want));
    wait_rises(expected_rises, 8'h0f);

    // lags in rotations, where thread 3 may start one rotation after thread 2
    lag = (event_cycle[3] - event_cycle[2]) / threads;
    lead = (event_cycle[2] - event_cycle[0]) / threads;
    expected_lag = (revision == 1) ? LENGTH / (threads - 3) : 0;
    $display("thread 3 stopped %0d rotations after thread 2, %0d expected", lag, expected_lag);
    if (lag < expected_lag - 3 || lag > expected_lag + 3)
      fail($sformatf("thread 3 stopped %0d rotations after thread 2, expected %0d", lag, expected_lag));
    if (lead < -1 || lead > 3) fail($sformatf("thread 2 stopped %0d rotations after thread 0", lead));

    for (int thread = 0; thread < 4; thread++) model_stopped(thread, CAUSE_ECALL);
    check_status("status after the four polling threads");
    read_check(REPLAY_WORD, LENGTH, "write against four polling threads");
  endtask

  // A1 rule against a data-memory write that starts with the parser idle. Each word waits from its
  // earliest cycle, loses every cycle in which a polling thread's load is in EX1, and wins at an idle
  // slot or in the fourth cycle, where the load's packet is squashed.
  function automatic bit [7:0] predict_replay_flags(longint crossings[$], int words, bit [7:0] pollers);
    bit [7:0] flags;
    longint cycle;
    flags = 0;
    cycle = crossings[0];
    for (int index = 0; index < words; index++) begin
      int lost;
      cycle++;
      if (index % 2 == 0 && crossings[1 + index / 2] > cycle) cycle = crossings[1 + index / 2];
      lost = 0;
      while (pollers[int'((cycle - 4) % threads)]) begin
        if (lost == 3) begin
          flags[int'((cycle - 4) % threads)] = 1;
          break;
        end
        lost++;
        cycle++;
      end
    end
    return flags;
  endfunction

  // Thread 0 is idle and the others poll, so in A1 thread 4 takes the squashes, and thread 5 one more when
  // the write starts to wait in thread 2's slot. The reply that returns the flags clears them, and so does a
  // core reset.
  task automatic replay_clear_section();
    bit [63:0] status;
    bit [31:0] words[$];
    bit [7:0] want;
    realtime moved[$];
    int expected_rises[MAX_THREADS];
    $display("replay flag set, returned, cleared, and cleared by a core reset");
    expected_rises = event_rises;
    start_pollers(thread_mask() & ~8'h01, 4000, expected_rises);
    if (threads < 5) $display("three polling threads and an idle slot at THREADS %0d: no replay flag expected", threads);

    random_words(64, words);
    edge_times = {};
    edge_cycles = {};
    keep_edges = 1;
    u_source.moved_times = {};
    u_source.keep_times = 1;
    write_data(REPLAY_WORD, words);
    read_check(REPLAY_WORD, 64, "write beside an idle slot");
    u_source.keep_times = 0;
    keep_edges = 0;
    want = 0;
    if (revision == 1) begin
      longint crossings[$];
      bit crossed;
      moved = u_source.moved_times;
      crossed = moved.size() >= 33;
      for (int index = 0; index < 33 && crossed; index++) begin
        crossings.push_back(crossing_cycle(moved[index]));
        if (crossings[index] < 0) crossed = 0;
      end
      if (!crossed) fail("replay: no core cycle recorded for the crossing of the write's beats");
      else want = predict_replay_flags(crossings, 64, thread_mask() & ~8'h01);
    end
    $display("replay flags %h expected from the crossings of the write", want);
    read_status(status);
    if (status[23:16] != want)
      fail($sformatf("idle slot and four losses: status %h, replay flags %h expected", status, want));
    read_status(status);
    if (status[23:16] != 0)
      fail($sformatf("status %h: replay flags not cleared by the reply that returned them", status));

    random_words(64, words);
    write_data(REPLAY_WORD + 64, words);
    read_check(REPLAY_WORD + 64, 64, "second write beside an idle slot");
    @(posedge core_clk);
    core_rst_n <= 0;
    core_cycles(random.range(8, 16));
    release_core_reset_with_status();
    check_replies("status after a core reset with a replay flag set");
  endtask

  task automatic test_replay();
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    replay_gap_section();
    replay_four_section();
    replay_clear_section();
  endtask

  // outbound fifo: reply ownership, message squash and replay
  bit toggling = 0;

  task automatic toggle_ready(int low_percent);
    toggling = 1;
    fork
      begin
        while (toggling) begin
          u_sink.force_low = random.chance(low_percent);
          fab_cycles(u_sink.force_low ? random.range(20, 400) : random.range(10, 200));
        end
        u_sink.force_low = 0;
      end
    join_none
  endtask

  task automatic stop_toggling();
    toggling = 0;
    u_sink.force_low = 0;
    fab_cycles(410);
  endtask

  // One entry frees in a full fifo while a status read arrives. The read is offered from four
  // fab_clk cycles before the m_axis_tready pulse to five after it, at three phases of the core clock.
  task automatic reply_against_message_section();
    bit [63:0] beats[$];
    reply_record reply;
    $display("status reads against a message store for one free entry");
    put_numbered_loop();
    download(NUMBERED_PC, 4);
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    u_sink.force_low = 1;
    numbered_control(0, 1);
    for (int trial = 0; trial < 30; trial++) begin
      int offset;
      offset = trial % 10 - 4;
      u_sink.force_low = 1;
      wait_source_idle();
      fab_cycles(120);
      align_start();
      repeat (trial / 10) begin
        @(posedge fab_clk);
        #1.0;
      end

      // tready is high for the one cycle after edge 6, so one beat moves at edge 7
      for (int edge_index = 0; edge_index < 12; edge_index++) begin
        if (edge_index == 5) u_sink.force_low = 0;
        if (edge_index == 6) u_sink.force_low = 1;
        if (edge_index == 5 + offset) begin
          status_packet(beats);
          u_source.push_packet(beats);
        end
        @(posedge fab_clk);
        #1.0;
      end
      fab_cycles(20);
      u_sink.force_low = 0;
      take_reply(reply, 5000);
      if (reply != null && reply.header !== {PACKET_STATUS_REPLY, model.status_word()[59:0]})
        fail($sformatf("read offered %0d cycles from the pulse: reply %h, expected a status reply %h", offset,
                       reply.header, {PACKET_STATUS_REPLY, model.status_word()[59:0]}));
      fab_cycles(40);
      if (u_sink.replies.size() != 0) fail($sformatf("%0d replies more than one status read", u_sink.replies.size()));
      u_sink.replies = {};
      numbered_drain(0);
    end
    u_sink.force_low = 0;
    numbered_control(0, 0);
    wait_source_idle();
    fab_cycles(60);
    numbered_check_count(0, "loop against status reads");
  endtask

  // a message store behind fifty status reads waits while the replies own the fifo, and goes out after them
  task automatic message_behind_replies_section();
    bit [63:0] beats[$];
    int expected_rises[MAX_THREADS];
    received_t message;
    bit was_stopped;
    $display("a message store behind fifty status reads");
    put(444, nop(), addi(4, 0, 32'h2a), nop());
    put(445, nop(), ecall(), sw(4, 0, window(32'h44)));
    download(444, 2);
    wait_source_idle();
    u_sink.ready_percent = 50;
    u_source.gap_percent = 0;
    expected_rises = event_rises;
    expected_rises[2]++;
    thread_packet(beats, 2, 444, 1);
    send_unchecked(beats);
    status_packet(beats);
    for (int index = 0; index < 50; index++) send_unchecked(beats);
    wait_replies(50);
    wait_rises(expected_rises, 8'h04);
    wait_messages(2, 1);
    u_sink.ready_percent = 100;
    fab_cycles(60);
    if (u_sink.messages[2].size() != 1) begin
      fail($sformatf("thread 2 sent %0d messages, expected one", u_sink.messages[2].size()));
      u_sink.messages[2] = {};
      u_sink.replies = {};
      return;
    end
    message = u_sink.messages[2].pop_front();
    if (message.address != 12'h844 || message.value != 32'h2a)
      fail($sformatf("thread 2 sent %h:%h", message.address, message.value));
    if (u_sink.replies.size() != 50) fail($sformatf("%0d status replies, expected 50", u_sink.replies.size()));

    // thread 2 runs until its message enters the fifo, and has stopped in every reply sampled after that
    model_stopped(2, CAUSE_ECALL);
    was_stopped = 0;
    foreach (u_sink.replies[index]) begin
      reply_record got;
      bit [63:0] want;
      bit stopped;
      got = u_sink.replies[index];
      stopped = got.header[10];
      want = {PACKET_STATUS_REPLY, model.status_word()[59:0]};
      if (!stopped) begin
        want[2] = 1;
        want[10] = 0;
        want[45:44] = CAUSE_NONE;
      end
      if (got.kind != PACKET_STATUS_REPLY || got.header !== want)
        fail($sformatf("status reply %0d of the burst is %h, expected %h", index, got.header, want));
      if (was_stopped && !stopped) fail($sformatf("status reply %0d shows thread 2 running again", index));
      if (stopped && got.messages_before <= message.order)
        fail($sformatf("status reply %0d shows thread 2 stopped before its message went out", index));
      if (stopped && !was_stopped) $display("thread 2 stopped after %0d of the 50 status replies", index);
      was_stopped = stopped;
    end
    u_sink.replies = {};
  endtask

  task automatic test_outbound();
    bit [31:0] words[$];
    bit [31:0] values[16];
    bit [7:0] loops;
    int expected_rises[MAX_THREADS];
    reply_record reply;
    for (int index = 0; index < 256; index++) words.push_back(random.next());
    write_data(0, words);
    put_message_loops();
    download(LOOP_A, 7);
    download(DUMP_PC, 16);
    loops = thread_mask();

    // replies among messages, with long stretches of m_axis_tready low
    $display("replies among messages");
    u_sink.ready_percent = 60;
    u_source.gap_percent = 30;
    start_loops(loops);
    toggle_ready(30);
    for (int step = 0; step < 40; step++) begin
      read_request(random.range(0, 200), random.chance(20) ? random.range(0, 40) : 16);
      fab_cycles(random.range(0, 40));
      if (step % 4 == 0) loop_drain_all();
    end
    check_replies("read among messages");
    stop_toggling();
    loop_drain_all();

    // replies while the fifo has room: one thread sends once in three packets, the others wait
    $display("replies against messages with room in the fifo");
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
    put_redirect_loops();
    download(REDIRECT_A, 7);
    for (int thread = 1; thread < threads; thread++) thread_control(thread, LOOP_A, 0);
    thread_control(0, REDIRECT_C, 1);
    for (int step = 0; step < 12; step++) begin
      read_request(random.range(0, 100), random.range(60, 150));
      fab_cycles(random.range(0, 60));
    end
    check_replies("read among messages with room in the fifo");
    for (int thread = 0; thread < threads; thread++) thread_control(thread, LOOP_A, 1);
    wait_source_idle();
    fab_cycles(100);
    loop_drain_all();

    // a status read behind a full fifo is not starved by messages
    $display("status reads against threads that send in every packet");
    for (int attempt = 0; attempt < 5; attempt++) begin
      bit [63:0] beats[$];
      longint sent_before;
      longint messages_at_command;
      u_sink.force_low = 1;
      fab_cycles(150);
      sent_before = u_source.packets_sent;
      status_packet(beats);
      send_unchecked(beats);
      while (u_source.packets_sent == sent_before) @(posedge fab_clk);
      messages_at_command = u_sink.message_total;
      fab_cycles(60);
      u_sink.ready_percent = 20 + 20 * attempt;
      u_sink.force_low = 0;
      take_reply(reply, 20000);
      if (reply == null) continue;
      if (reply.kind != PACKET_STATUS_REPLY || reply.header[7:0] != thread_mask())
        fail($sformatf("status read among messages gave %h", reply.header));
      if (reply.messages_before - messages_at_command > MESSAGE_LIMIT_AHEAD_OF_REPLY)
        fail($sformatf("%0d messages went ahead of a status reply", reply.messages_before - messages_at_command));
      loop_drain_all();
    end

    // a long stretch with m_axis_tready low, then everything drains
    u_sink.ready_percent = 100;
    u_sink.force_low = 1;
    fab_cycles(600);
    u_sink.force_low = 0;
    fab_cycles(200);
    stop_loops(loops);

    // {MAC, EBREAK, message store} squashed while the fifo is full, then taken once
    $display("stopping packet with a message store against a full fifo");
    put(505, nop(), addi(2, 0, 0), nop());
    put(506, nop(), addi(3, 0, 1), nop());
    put(507, kmada(2, 3, 3), ebreak(), sw(2, 0, window(32'h40)));
    download(505, 3);
    loops = thread_mask() & ~8'h01;
    u_sink.force_low = 1;
    start_loops(loops);
    wait_source_idle();
    fab_cycles(100);
    expected_rises = event_rises;
    thread_control(0, 505, 1);
    wait_source_idle();
    fab_cycles(200);
    if (event_rises[0] != expected_rises[0] || thread_event[0] !== 1'b0)
      fail("the stopping packet stopped its thread while its message store was squashed");

    // the other senders stop first, because nothing orders threads that meet a full fifo
    for (int thread = 1; thread < threads; thread++) thread_control(thread, LOOP_A, 0);
    wait_source_idle();
    fab_cycles(20);
    u_sink.force_low = 0;
    expected_rises[0]++;
    wait_rises(expected_rises, 8'h01);
    model_stopped(0, CAUSE_EBREAK);
    wait_messages(0, 1);
    if (u_sink.messages[0].size() > 0) begin
      received_t got;
      got = u_sink.messages[0].pop_front();
      if (got.address != 12'h840 || got.value != 0) fail($sformatf("stopping packet sent %h:%h", got.address, got.value));
    end
    collect_dump(0, values);
    if (values[2] != 1) fail($sformatf("the squashed packet accumulated %0d times", values[2]));
    stop_loops(loops);

    reply_against_message_section();
    message_behind_replies_section();

    // replies follow their commands
    $display("replies in command order");
    read_request(10, 5);
    status_request();
    read_request(20, 0);
    read_request(30, 301);
    status_request();
    check_replies("replies in command order");
    check_status("status after the outbound cases");
  endtask

  // a thread with known registers, stopped by EBREAK before a reset
  function automatic void put_known_program(int first);
    cursor = first;
    for (int index = 1; index < 16; index++) emit_set(index, random_register_value());
    for (int index = 0; index < 6; index++) emit(random_mac(), random_alu(), nop());
    emit(nop(), ebreak(), nop());
  endfunction

  task automatic check_partial_read(reply_record reply, int start, string what);
    if (reply == null) return;
    if (reply.kind != PACKET_READ_REPLY) begin
      fail($sformatf("%s: packet %h where a read reply was expected", what, reply.header));
      return;
    end
    foreach (reply.words[index])
      if (reply.words[index] !== model.dmem[(start + index) % DATA_WORDS])
        fail($sformatf("%s: word %0d is %h, expected %h", what, index, reply.words[index],
                       model.dmem[(start + index) % DATA_WORDS]));
  endtask

  // each word holds either its old or its new value; the model takes what was found
  task automatic check_old_or_new(int start, bit [31:0] old_words[$], bit [31:0] new_words[$], string what);
    bit [63:0] beats[$];
    reply_record reply;
    int written;
    read_packet(beats, start, old_words.size());
    send_unchecked(beats);
    take_reply(reply);
    if (reply == null || reply.words.size() != old_words.size()) begin
      fail($sformatf("%s: no complete read reply", what));
      return;
    end
    written = 0;
    foreach (old_words[index]) begin
      if (reply.words[index] === new_words[index]) written++;
      else if (reply.words[index] !== old_words[index])
        fail($sformatf("%s: word %0d is %h, neither %h nor %h", what, index, reply.words[index], old_words[index],
                       new_words[index]));
      model.dmem[(start + index) % DATA_WORDS] = reply.words[index];
    end
    $display("%s: %0d of %0d words written", what, written, old_words.size());
  endtask

  task automatic release_core_reset_with_status();
    bit [63:0] beats[$];
    core_rst_n <= 1;
    model.core_reset();
    status_packet(beats);
    send(beats);
  endtask

  // a read owns a full fifo before its header went in; the null beat stands for the whole reply
  task automatic unstarted_reply_section();
    bit [63:0] beats[$];
    reply_record reply;
    longint nulls_before;
    $display("core reset while a read owns a full fifo");
    put_numbered_loop();
    download(NUMBERED_PC, 4);
    wait_source_idle();
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    u_sink.force_low = 1;
    numbered_control(0, 1);
    wait_source_idle();
    fab_cycles(150);
    numbered_control(0, 0);
    read_packet(beats, 0, 2);
    send_unchecked(beats);
    wait_source_idle();
    fab_cycles(4);
    core_cycles(20);
    nulls_before = u_sink.null_beats;
    @(posedge core_clk);
    core_rst_n <= 0;
    u_sink.null_allowance = 1;
    core_cycles(8);
    release_core_reset_with_status();
    fab_cycles(10);
    u_sink.force_low = 0;
    take_reply(reply);
    if (reply != null && (!reply.closed_by_null || reply.kind != 0))
      fail($sformatf("read owning the fifo at the core reset gave %h, closed by a null beat %b", reply.header,
                     reply.closed_by_null));
    check_replies("status read after the null beat");
    fab_cycles(50);
    if (reply != null && reply.messages_before != u_sink.message_total)
      fail($sformatf("%0d messages after the null beat", u_sink.message_total - reply.messages_before));
    if (u_sink.replies.size() != 0) fail($sformatf("%0d replies after the status reply", u_sink.replies.size()));
    if (u_sink.null_beats != nulls_before + 1) fail($sformatf("%0d null beats", u_sink.null_beats - nulls_before));
    u_sink.null_allowance = 0;
    numbered_check_count(0, "loop stopped ahead of the core reset");
  endtask

  // m_axis_tvalid and the payload hold through a core reset while m_axis_tready is low
  bit held_watch = 0;
  bit [63:0] held_data;

  always @(posedge fab_clk) begin
    if (held_watch && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data))
      fail($sformatf("m_axis_tvalid %b tdata %h moved during the core reset, %h was on offer", m_axis_tvalid,
                     m_axis_tdata, held_data));
  end

  // With a sender, the reply fills the fifo and a thread starts sending before m_axis_tready rises,
  // so its messages must wait behind the null beat.
  task automatic held_beat_section(int count, bit whole, bit sender);
    bit [63:0] beats[$];
    reply_record reply;
    longint nulls_before;
    longint messages_before;
    if (whole) $display("core reset with a whole read reply in the fifo");
    else if (sender) $display("core reset with a read reply filling the fifo, then a sending thread");
    else $display("core reset with part of a read reply in the fifo");
    wait_source_idle();
    u_sink.ready_percent = 100;
    u_sink.force_low = 1;
    fab_cycles(5);
    read_packet(beats, 64, count);
    send_unchecked(beats);
    while (m_axis_tvalid !== 1'b1) @(posedge fab_clk);
    if (whole || sender) fab_cycles(100);
    #1.0;
    held_data = m_axis_tdata;
    if (held_data[63:60] != PACKET_READ_REPLY) fail($sformatf("%h on m_axis where the read header was expected", held_data));
    held_watch = 1;
    nulls_before = u_sink.null_beats;
    u_sink.null_allowance = 1;
    @(posedge core_clk);
    core_rst_n <= 0;
    core_cycles(8);
    core_rst_n <= 1;
    model.core_reset();
    messages_before = u_sink.message_total;
    if (sender) begin
      numbered_control(0, 1);
      wait_source_idle();
      fab_cycles(40);
    end
    fab_cycles(5);
    held_watch = 0;
    u_sink.force_low = 0;
    take_reply(reply);
    if (reply != null) begin
      if (reply.header !== held_data) fail($sformatf("reply %h, expected the header %h", reply.header, held_data));
      if (whole && (reply.closed_by_null || reply.words.size() != count))
        fail($sformatf("whole reply in the fifo: %0d words, closed by a null beat %b", reply.words.size(), reply.closed_by_null));
      if (!whole && (!reply.closed_by_null || reply.words.size() >= count))
        fail($sformatf("part of the reply in the fifo: %0d words, closed by a null beat %b", reply.words.size(),
                       reply.closed_by_null));
      if (reply.messages_before != messages_before)
        fail($sformatf("%0d messages went ahead of the null beat", reply.messages_before - messages_before));
      check_partial_read(reply, 64, "read reply held through the core reset");
    end
    if (sender) begin
      fab_cycles(40);
      numbered_control(0, 0);
      wait_source_idle();
      fab_cycles(60);
      numbered_check_count(0, "loop behind the null beat");
    end
    fab_cycles(50);
    if (u_sink.replies.size() != 0) fail($sformatf("%0d replies more after the held reply", u_sink.replies.size()));
    if (u_sink.null_beats != nulls_before + (whole ? 0 : 1))
      fail($sformatf("%0d null beats after the held reply", u_sink.null_beats - nulls_before));
    u_sink.null_allowance = 0;
  endtask

  // Beats offered during a core reset enter the inbound fifo, and s_axis_tready falls only when it
  // is full. The rest of the write that the reset cut is discarded, and the status reads run after it.
  task automatic inbound_during_reset_section();
    bit [63:0] beats[$];
    bit [63:0] write_beats[$];
    bit [63:0] taken[$];
    bit [31:0] words[$];
    beat_t reply[$];
    longint accepted_before;
    int accepted;
    int low_edges;
    $display("inbound beats offered during a core reset");
    wait_source_idle();
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    words = {random.next(), random.next(), random.next(), random.next()};
    write_packet(write_beats, 1, 0, words);
    u_source.push(write_beats[0], 0);
    u_source.push(write_beats[1], 0);
    taken = {write_beats[0], write_beats[1]};
    model.command(taken, reply);
    wait_source_idle();
    fab_cycles(30);
    @(posedge core_clk);
    core_rst_n <= 0;
    core_cycles(2);
    accepted_before = u_source.beats_sent;
    u_source.push(write_beats[2], 1);
    status_packet(beats);
    for (int index = 0; index < 10; index++) u_source.push_packet(beats);

    low_edges = 0;
    for (int edge_index = 0; edge_index < 100 && low_edges < 10; edge_index++) begin
      @(posedge fab_clk);
      #1.0;
      accepted = int'(u_source.beats_sent - accepted_before);
      if (accepted > 8) fail($sformatf("%0d beats accepted into an inbound fifo of eight during the core reset", accepted));
      if (s_axis_tready === 1'b0) begin
        if (accepted < 8) fail($sformatf("s_axis_tready fell with %0d beats in the inbound fifo", accepted));
        low_edges++;
      end else if (low_edges > 0) begin
        fail("s_axis_tready rose again during the core reset");
      end
    end
    if (low_edges == 0) fail("s_axis_tready did not fall during the core reset");
    @(posedge core_clk);
    core_rst_n <= 1;
    model.core_reset();
    for (int index = 0; index < 10; index++) begin
      reply = {};
      model.command(beats, reply);
      expected.push_back(reply_from_beats(reply));
    end
    check_replies("status read offered during the core reset");
    read_check(0, 4, "write cut by the core reset");
  endtask

  task automatic test_core_reset();
    bit [31:0] words[$];
    bit [31:0] values[16];
    bit [63:0] beats[$];
    bit [7:0] loops;
    int known;
    int expected_rises[MAX_THREADS];
    reply_record reply;
    for (int index = 0; index < DATA_WORDS; index++) words.push_back(random.next());
    write_data(0, words);
    put_message_loops();
    download(LOOP_A, 7);
    download(DUMP_PC, 16);
    known = threads - 1;
    put_known_program(300);
    download(300, cursor - 300);
    loops = thread_mask() & ~8'(1 << known);

    u_sink.ready_percent = 70;
    u_source.gap_percent = 20;
    start_loops(loops);
    expected_rises = event_rises;
    expected_rises[known]++;
    thread_control(known, 300, 1);
    void'(model.run(known));
    wait_rises(expected_rises, 8'(1 << known));
    fab_cycles(100);
    loop_drain_all();

    // a read reply held by m_axis_tready is cut by the reset and closed by a null beat
    $display("core reset under a held read reply");
    u_sink.ready_percent = 100;
    read_packet(beats, 0, DATA_WORDS);
    send_unchecked(beats);
    while (!u_sink.in_reply) @(posedge fab_clk);
    u_sink.force_low = 1;
    fab_cycles(100);
    @(posedge core_clk);
    core_rst_n <= 0;
    u_sink.null_allowance++;
    core_cycles(random.range(8, 24));
    release_core_reset_with_status();
    fab_cycles(60);
    u_sink.force_low = 0;
    u_sink.ready_percent = 100;
    take_reply(reply);
    if (reply != null) begin
      if (!reply.closed_by_null || reply.words.size() >= DATA_WORDS)
        fail($sformatf("read reply cut by the core reset: %0d words, closed by a null beat %b", reply.words.size(),
                       reply.closed_by_null));
      check_partial_read(reply, 0, "read reply cut by the core reset");
    end
    check_replies("first command after the core reset");
    loop_drain_all();
    for (int thread = 0; thread < threads; thread++) begin
      if (!loops[thread]) continue;
      collect_dump(thread, values);
      if (values[1] !== loop_next[thread] || values[3] !== 1)
        fail($sformatf("thread %0d kept x1 %0d x3 %0d through the core reset, last count sent %0d", thread, values[1],
                       values[3], loop_next[thread] - 1));
    end
    dump_threads(8'(1 << known));
    check_status("status after the dumps");

    // a write interrupted in the parser, whose remaining beats are discarded up to its tlast
    $display("core reset in the middle of an inbound write");
    start_loops(loops);
    u_sink.ready_percent = 70;
    u_source.gap_percent = 0;
    fab_cycles(50);
    words = {};
    for (int index = 0; index < 64; index++) words.push_back(random.next());
    write_packet(beats, 1, 512, words);
    beats[30] = header(COMMAND_STATUS, 0, 0, 0, 0, 0);
    beats[31] = header(COMMAND_THREAD, 0, 0, 1, 0, DUMP_PC + 15);
    beats[32] = header(COMMAND_READ, 0, 0, 0, 1, 0);
    for (int index = 0; index < 30; index++) u_source.push(beats[index], 0);
    for (int index = 0; index < 58; index++) model.dmem[512 + index] = words[index];
    wait_source_idle();
    fab_cycles(100);
    expected_rises = event_rises;
    @(posedge core_clk);
    core_rst_n <= 0;
    core_cycles(2);
    for (int index = 30; index < 33; index++) u_source.push(beats[index], index == 32);
    core_cycles(random.range(8, 20));
    wait_source_idle(200);
    release_core_reset_with_status();
    check_replies("first command after the core reset");
    fab_cycles(200);
    if (u_sink.replies.size() != 0) fail("a discarded beat of the interrupted packet was executed");
    for (int thread = 0; thread < threads; thread++)
      if (event_rises[thread] != expected_rises[thread]) fail($sformatf("thread %0d stopped after the core reset", thread));
    read_check(512, 64, "write interrupted by the core reset");
    loop_drain_all();
    for (int thread = 0; thread < threads; thread++) begin
      if (!loops[thread]) continue;
      collect_dump(thread, values);
      if ((values[1] !== loop_next[thread] && values[1] !== loop_next[thread] - 1) || values[3] !== 1)
        fail($sformatf("thread %0d kept x1 %0d x3 %0d through the core reset, last count sent %0d", thread, values[1],
                       values[3], loop_next[thread] - 1));
      if (values[1] !== loop_next[thread])
        $display("NOTE thread %0d: the packet in flight at the core reset sent its message without its count", thread);
    end

    // commands of every kind with random stalls, and a reset at a random point
    $display("core reset in random traffic");
    random_reset_traffic();
    unstarted_reply_section();
    held_beat_section(16, 0, 0);
    held_beat_section(16, 1, 0);
    held_beat_section(40, 0, 1);
    inbound_during_reset_section();
    check_status("status after the core resets");
  endtask

  task automatic random_reset_traffic();
    bit [31:0] old_words[$];
    bit [31:0] new_words[$];
    bit [63:0] beats[$];
    bit [3:0] kinds[$];
    int reset_at;
    int scratch;
    int requests;
    start_loops(thread_mask());
    u_sink.ready_percent = 50;
    u_source.gap_percent = 30;
    scratch = 768;
    reset_at = random.range(10, 30);
    requests = 0;
    for (int step = 0; step < 40; step++) begin
      int choice;
      choice = random.range(0, 9);
      if (choice < 4) begin
        read_packet(beats, random.range(0, 240), random.range(1, 16));
        kinds.push_back(PACKET_READ_REPLY);
      end else if (choice < 6) begin
        status_packet(beats);
        kinds.push_back(PACKET_STATUS_REPLY);
      end else begin
        bit [31:0] words[$];
        words = {};
        for (int index = random.range(1, 8); index > 0; index--) begin
          words.push_back(random.next());
          old_words.push_back(model.dmem[scratch + new_words.size()]);
          new_words.push_back(words[$]);
        end
        write_packet(beats, 1, scratch + new_words.size() - words.size(), words);
      end
      send_unchecked(beats);
      wait_source_idle();
      fab_cycles(random.range(0, 30));
      if (step == reset_at) begin
        @(posedge core_clk);
        core_rst_n <= 0;
        u_sink.null_allowance++;
        core_cycles(random.range(8, 30));
        core_rst_n <= 1;
        model.core_reset();
        status_packet(beats);
        send_unchecked(beats);
        kinds.push_back(PACKET_STATUS_REPLY);
        wait_source_idle();
      end
    end
    fab_cycles(400);
    loop_drain_all();

    // replies come in command order, with one cut or lost at the reset
    begin
      int skipped;
      int request;
      skipped = 0;
      request = 0;
      while (u_sink.replies.size() > 0) begin
        reply_record got;
        got = u_sink.replies.pop_front();

        // a null beat alone stands for the reply of the next command
        if (got.closed_by_null && got.kind == 0) begin
          skipped++;
          request++;
          continue;
        end
        while (request < kinds.size() && kinds[request] != got.kind) begin
          request++;
          skipped++;
        end
        if (request == kinds.size()) begin
          fail($sformatf("reply %h matches no command", got.header));
          break;
        end
        if (got.closed_by_null) skipped++;
        if (got.kind == PACKET_READ_REPLY) begin
          bit [31:0] start;
          start = got.header[9:0];
          foreach (got.words[index])
            if (got.words[index] !== model.dmem[start + index])
              fail($sformatf("read around the core reset: word %0d of %h is %h", index, got.header, got.words[index]));
        end
        request++;
      end
      if (skipped + kinds.size() - request > 1)
        fail($sformatf("%0d of %0d replies missing around the core reset", skipped + kinds.size() - request, kinds.size()));
    end
    check_old_or_new(768, old_words, new_words, "writes around the core reset");
    check_status("status after the random traffic");
  endtask

  // fabric reset: the hub restarts its packets, threads run on
  reply_record replies_before_reset[$];

  task automatic begin_fab_reset();
    @(posedge fab_clk);
    fab_rst_n <= 0;
    @(posedge fab_clk);
    u_source.flush();
    u_sink.force_low = 0;
    u_sink.ready_percent = 100;
    @(posedge fab_clk);
    replies_before_reset = u_sink.replies;
    u_sink.replies = {};
  endtask

  task automatic end_fab_reset(int cycles);
    fab_cycles(cycles);
    fab_rst_n <= 1;
  endtask

  // fabric reset applied 0, 1 or 2 fab_clk cycles after a thread-control header has moved
  localparam int WINDOW_PC = 446;

  task automatic command_window_section();
    bit [63:0] beats[$];
    bit [63:0] status;
    bit [63:0] want;
    longint sent_before;
    bit enabled;
    put(WINDOW_PC, nop(), addi(4, 0, 32'h31), nop());
    put(WINDOW_PC + 1, nop(), nop(), sw(4, 0, window(32'h48)));
    put(WINDOW_PC + 2, nop(), jal(0, 0), nop());
    download(WINDOW_PC, 3);
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    thread_control(1, WINDOW_PC, 0);
    for (int delay = 0; delay < 3; delay++) begin
      $display("fabric reset %0d fab_clk cycles after a thread-control header", delay);
      wait_source_idle();
      fab_cycles(20);
      sent_before = u_source.packets_sent;
      thread_packet(beats, 1, WINDOW_PC, 1);
      send_unchecked(beats);
      do begin
        @(posedge fab_clk);
        #1.0;
      end while (u_source.packets_sent == sent_before);
      repeat (delay) begin
        @(posedge fab_clk);
        #1.0;
      end
      fab_rst_n = 0;
      repeat (8) @(posedge fab_clk);
      #1.0;
      fab_rst_n = 1;
      fab_cycles(10);

      // the command may or may not have run
      read_status(status);
      enabled = status[1];
      want = {PACKET_STATUS_REPLY, model.status_word()[59:0]};
      want[1] = enabled;
      want[9] = 0;
      want[43:42] = CAUSE_NONE;
      if (status !== want) fail($sformatf("status %h after the fabric reset, expected %h", status, want));
      fab_cycles(100);
      if (u_sink.messages[1].size() > (enabled ? 1 : 0))
        fail($sformatf("thread 1 with enable %b sent %0d messages", enabled, u_sink.messages[1].size()));
      foreach (u_sink.messages[1][index])
        if (u_sink.messages[1][index].address != 12'h848 || u_sink.messages[1][index].value != 32'h31)
          fail($sformatf("thread 1 sent %h:%h", u_sink.messages[1][index].address, u_sink.messages[1][index].value));
      if (enabled) $display("thread 1 enabled by the command, %0d messages", u_sink.messages[1].size());
      else $display("thread 1 not enabled, the command was dropped");
      u_sink.messages[1] = {};
      thread_control(1, WINDOW_PC, 0);
      check_status("status with thread 1 stopped again");
    end
  endtask

  // fabric resets at ten fab_clk offsets from one phase of both clocks and the rotation, with every thread sending
  task automatic message_window_section();
    $display("fabric resets against the message loops of every thread");
    put_numbered_loop();
    download(NUMBERED_PC, 4);
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    for (int thread = 0; thread < threads; thread++) numbered_control(thread, 1);
    wait_source_idle();
    fab_cycles(100);
    for (int offset = 0; offset < 10; offset++) begin
      align_start();
      repeat (offset) begin
        @(posedge fab_clk);
        #1.0;
      end
      fab_rst_n = 0;
      repeat (8) @(posedge fab_clk);
      #1.0;
      fab_rst_n = 1;
      fab_cycles(80);
      for (int thread = 0; thread < threads; thread++) numbered_drain(thread);
    end
    for (int thread = 0; thread < threads; thread++) numbered_control(thread, 0);
    wait_source_idle();
    fab_cycles(100);
    for (int thread = 0; thread < threads; thread++) begin
      numbered_check_count(thread, "loop through ten fabric resets");
      $display("thread %0d: %0d gaps in ten fabric resets", thread, numbered_gaps[thread]);
    end
  endtask

  task automatic test_fab_reset();
    bit [31:0] words[$];
    bit [31:0] old_words[$];
    bit [31:0] new_words[$];
    bit [63:0] beats[$];
    bit [7:0] loops;
    int known;
    int expected_rises[MAX_THREADS];
    int abandoned;
    reply_record reply;
    for (int index = 0; index < DATA_WORDS; index++) words.push_back(random.next());
    write_data(0, words);
    put_message_loops();
    download(LOOP_A, 7);
    download(DUMP_PC, 16);

    // one thread computes through every reset without messages
    known = threads - 1;
    cursor = 300;
    for (int index = 1; index < 16; index++) emit_set(index, random_register_value());
    emit_set(10, 400);
    emit(kmada(1, 2, 3), addi(10, 10, -1), nop());
    emit(mulh(4, 1, 2), bne(10, 0, -4), nop());
    emit(nop(), ebreak(), nop());
    download(300, cursor - 300);
    loops = thread_mask() & ~8'(1 << known);
    u_sink.ready_percent = 70;
    u_source.gap_percent = 10;
    start_loops(loops);
    expected_rises = event_rises;
    expected_rises[known]++;
    thread_control(known, 300, 1);
    void'(model.run(known));
    fab_cycles(100);

    // a reply and an inbound write both cut by the reset
    $display("fabric reset during a reply and an inbound write");
    u_sink.ready_percent = 50;
    read_packet(beats, 0, DATA_WORDS);
    send_unchecked(beats);
    while (!u_sink.in_reply) @(posedge fab_clk);
    fab_cycles(random.range(20, 100));
    words = {};
    for (int index = 0; index < 256; index++) begin
      words.push_back(random.next());
      old_words.push_back(model.dmem[768 + index]);
    end
    new_words = words;
    write_packet(beats, 1, 768, words);
    send_unchecked(beats);
    fab_cycles(random.range(10, 40));
    begin_fab_reset();
    status_packet(beats);
    send(beats);
    end_fab_reset(random.range(8, 16));
    reply = (replies_before_reset.size() > 0) ? replies_before_reset.pop_back() : null;
    if (reply == null || !reply.abandoned) fail("the read reply cut by the fabric reset was not seen as abandoned");
    check_partial_read(reply, 0, "read reply cut by the fabric reset");
    take_reply(reply);
    if (reply != null && (reply.kind != PACKET_STATUS_REPLY || (reply.header[7:0] & loops) != loops ||
                          (reply.header[15:8] & loops) != 0))
      fail($sformatf("status after the fabric reset %h", reply.header));
    expected = {};
    fab_cycles(300);
    if (u_sink.replies.size() > 0) fail("data beats taken before the fabric reset were executed after it");
    loop_drain_all();

    // a reset with the hub idle, and a write and read offered in its first cycle
    $display("fabric reset with a write offered in the first cycle");
    begin_fab_reset();
    words = {};
    for (int index = 0; index < 8; index++) words.push_back(random.next());
    write_packet(beats, 1, 700, words);
    send(beats);
    read_request(700, 8);
    end_fab_reset(random.range(8, 12));
    check_replies("write and read after the fabric reset");
    loop_drain_all();

    // a reset in a burst of commands
    $display("fabric reset in a burst of commands");
    u_sink.ready_percent = 30;
    u_source.gap_percent = 0;
    for (int step = 0; step < 30; step++) begin
      if (random.chance(50)) read_packet(beats, random.range(0, 200), random.range(1, 12));
      else status_packet(beats);
      send_unchecked(beats);
    end
    fab_cycles(random.range(20, 200));
    begin_fab_reset();
    status_packet(beats);
    send_unchecked(beats);
    end_fab_reset(random.range(8, 16));
    wait_source_idle();
    fab_cycles(300);
    abandoned = 0;
    foreach (replies_before_reset[index]) begin
      reply = replies_before_reset[index];
      if (reply.abandoned) abandoned++;
      else if (reply.kind == PACKET_READ_REPLY) check_partial_read(reply, reply.header[9:0], "read in the burst");
    end
    // a command in the inbound fifo during the synchronizer window may still run
    if (abandoned > 1) fail($sformatf("%0d replies abandoned by one fabric reset", abandoned));
    if (u_sink.replies.size() < 1 || u_sink.replies.size() > 2 || u_sink.replies[$].kind != PACKET_STATUS_REPLY)
      fail($sformatf("%0d replies after the fabric reset, the last a status reply expected", u_sink.replies.size()));
    u_sink.replies = {};
    loop_drain_all();

    // the computing thread ran through, and the loops kept counting
    u_sink.ready_percent = 100;
    wait_rises(expected_rises, 8'(1 << known));
    stop_loops(loops);
    dump_threads(8'(1 << known));
    check_old_or_new(768, old_words, new_words, "write cut by the fabric reset");
    check_status("status after the fabric resets");
    command_window_section();
    message_window_section();
    check_status("status after the fabric resets in the message loops");

    $display("both resets, the fabric reset released first");
    @(posedge core_clk);
    core_rst_n <= 0;
    model.core_reset();
    begin_fab_reset();
    status_packet(beats);
    send(beats);
    end_fab_reset(10);
    fab_cycles(12);

    // the ports behave as under a core reset alone, so the beat enters the inbound fifo
    if (!u_source.idle()) fail("the status read was not accepted while only the core reset was applied");
    @(posedge core_clk);
    core_rst_n <= 1;
    check_replies("first command after both resets");
  endtask

  // measured by differences of two runs from the same clock phase, so start-up and crossings cancel
  task automatic measure_workload(int iterations, output longint cycles, output longint macs);
    bit [31:0] counts[$];
    int expected_rises[MAX_THREADS];
    longint start_cycle;
    longint last_cycle;
    longint macs_before;
    counts = {};
    for (int thread = 0; thread < threads; thread++) counts.push_back(iterations + thread);
    write_data(SHARED_WORD, counts);
    check_replies();
    wait_source_idle();
    fab_cycles(50);
    macs_before = 0;
    for (int thread = 0; thread < threads; thread++) macs_before += model.mac_count[thread];
    expected_rises = event_rises;
    align_start();
    start_cycle = core_cycle;
    for (int thread = 0; thread < threads; thread++) begin
      thread_control(thread, 20 * thread, 1);
      void'(model.run(thread));
      expected_rises[thread]++;
    end
    wait_rises(expected_rises, thread_mask());
    last_cycle = 0;
    for (int thread = 0; thread < threads; thread++)
      if (event_cycle[thread] > last_cycle) last_cycle = event_cycle[thread];
    cycles = last_cycle - start_cycle;
    macs = -macs_before;
    for (int thread = 0; thread < threads; thread++) macs += model.mac_count[thread];
    $display("workload of %0d iterations: %0d multiply-accumulates in %0d core cycles", iterations, macs, cycles);
    check_status("status after the workload");
    dump_threads(thread_mask());
    read_check(private_byte(0) / 4, 128 * threads, "workload results");
  endtask

  // every packet of every thread holds a packed multiply
  task automatic test_workload();
    bit [31:0] words[$];
    longint short_cycles;
    longint short_macs;
    longint long_cycles;
    longint long_macs;
    longint scaled;
    for (int index = 0; index < DATA_WORDS; index++) words.push_back(random_register_value());
    write_data(0, words);
    for (int thread = 0; thread < threads; thread++) begin
      int loop;
      cursor = 20 * thread;
      emit(kmda(13, 0, 0), addi(11, 0, 64 * thread), lw(10, 0, 4 * (SHARED_WORD + thread)));
      emit(kmda(13, 0, 0), lui(12, (private_byte(thread) + 32'h800) >> 12), lw(3, 0, 4 * (SHARED_WORD + 16)));
      emit(kmda(13, 0, 0), addi(12, 12, private_byte(thread) - ((private_byte(thread) + 32'h800) & 32'hfffff000)),
           lw(1, 0, 0));
      emit(kmda(13, 0, 0), nop(), lw(2, 0, 4));
      emit(kmda(13, 0, 0), nop(), lw(4, 0, 8));
      emit(kmda(13, 0, 0), nop(), lw(6, 0, 12));
      emit(kmda(13, 0, 0), nop(), lw(7, 0, 16));
      emit(kmda(13, 0, 0), nop(), lw(9, 0, 20));
      loop = cursor;
      emit(kmada(1, 2, 3), addi(11, 11, 16), lw(2, 11, 0));
      emit(kmaxda(4, 2, 3), andi(11, 11, 32'h3f0), lw(3, 11, -12));
      emit(kmsda(6, 2, 7), addi(10, 10, -1), lw(7, 11, 8));
      emit(kmadrs(9, 2, 7), bne(10, 0, 4 * (loop - cursor)), sw(1, 12, 0));
      emit(kmda(13, 2, 3), ecall(), sw(4, 12, 4));
    end
    download(0, 20 * threads);
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    measure_workload(40, short_cycles, short_macs);
    measure_workload(240, long_cycles, long_macs);
    if (long_cycles <= short_cycles) begin
      fail("the longer workload did not take longer");
      return;
    end
    scaled = (long_macs - short_macs) * 10000 / (long_cycles - short_cycles);
    $display("FIGURE macs_per_cycle %0d.%04d", scaled / 10000, scaled % 10000);
  endtask

  task automatic measure_ingest(int length, int packets, output longint cycles);
    bit [31:0] words[$];
    bit [63:0] beats[$];
    int expected_rises[MAX_THREADS];
    longint start_cycle;
    wait_source_idle();
    fab_cycles(50);
    expected_rises = event_rises;
    expected_rises[0]++;
    align_start();
    start_cycle = core_cycle;
    for (int packet = 0; packet < packets; packet++) begin
      words = {};
      for (int index = 0; index < length; index++) words.push_back(random.next());
      write_packet(beats, 1, 0, words);
      send(beats);
    end
    thread_control(0, 0, 1);
    void'(model.run(0));
    wait_rises(expected_rises, 8'h01);
    cycles = event_cycle[0] - start_cycle;
    $display("ingest of %0d packets of %0d words: %0d core cycles", packets, length, cycles);
    read_check(0, DATA_WORDS, "data memory after the ingest");
  endtask

  // long write packets back to back while the other threads multiply without loads or stores
  task automatic test_ingest();
    int short_length;
    longint short_cycles;
    longint long_cycles;
    longint scaled;
    put(0, nop(), ecall(), nop());
    put(1, kmada(1, 2, 3), jal(0, 0), nop());
    download(0, 2);
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;
    for (int thread = 1; thread < threads; thread++) thread_control(thread, 1, 1);
    // the marker thread stops in one of its own slots, so the two lengths differ by a multiple of THREADS words
    short_length = 1024 - 160 * threads;
    measure_ingest(short_length, 2, short_cycles);
    measure_ingest(1024, 2, long_cycles);
    for (int thread = 1; thread < threads; thread++) thread_control(thread, 1, 0);
    check_status("status after the ingest");
    if (long_cycles <= short_cycles) begin
      fail("the longer ingest did not take longer");
      return;
    end
    scaled = longint'(2 * (1024 - short_length)) * 1000 / (long_cycles - short_cycles);
    $display("FIGURE ingest_words_per_cycle %0d.%03d", scaled / 1000, scaled % 1000);
  endtask

  // verdict
  task automatic finish_bench();
    if (finishing) return;
    finishing = 1;
    fab_cycles(20);
    if (u_sink.replies.size() > 0) fail($sformatf("%0d replies left unread", u_sink.replies.size()));
    for (int thread = 0; thread < MAX_THREADS; thread++)
      if (u_sink.messages[thread].size() > 0)
        fail($sformatf("%0d messages of thread %0d left unread", u_sink.messages[thread].size(), thread));
    errors += u_sink.errors;
    $display("%0d core cycles, %0d beats in, %0d beats out, %0d null beats", core_cycle, u_source.beats_sent,
             u_sink.beats_received, u_sink.null_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    int watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    // +expect_threads sets a count other than the build's, for a run that must fail
    void'($value$plusargs("expect_threads=%d", threads));
    u_sink.threads = threads;
    random = new(seed);
    u_source.seed(3 * seed + 1);
    u_sink.seed(5 * seed + 2);
    watchdog_us = 2000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run passed %0d us", watchdog_us));
        finish_bench();
      end
    join_none
    $display("test %s, seed %0d, core_clk %0.2f ns, fab_clk %0.2f ns, THREADS %0d", test_name, seed, core_period_ns,
             FAB_PERIOD_NS, threads);
    if (threads < 4 || threads > 6) begin
      fail($sformatf("THREADS %0d outside 4 to 6", threads));
      finish_bench();
    end

    // Each part is forked, so that Verilator emits it as a C++ function of its own. With every part in one
    // function the bench took eleven minutes to compile at -O1, and it now takes about one.
    if (!finishing) fork startup(); join
    if (!finishing) case (test_name)
      "random": fork test_random(); join
      "control": fork test_control(); join
      "mac": fork test_mac(); join
      "port0": fork test_port0(); join
      "outbound": fork test_outbound(); join
      "core_reset": fork test_core_reset(); join
      "fab_reset": fork test_fab_reset(); join
      "workload": fork test_workload(); join
      "ingest": fork test_ingest(); join
      "replay": fork test_replay(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
