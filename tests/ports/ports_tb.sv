`timescale 1ns / 1ps

module ports_tb #(
  parameter int THREADS = 6
);
  import maizuru_model_pkg::*;
  import maizuru_asm_pkg::*;
  import maizuru_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 12.0;
  localparam real FAB_PERIOD_NS = 20.0;
  localparam int QUEUED_BEATS = 9;
  localparam int DATA_BEAT_BOUND = 64;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int QUIET_CYCLES = 300;
  localparam int LOOP_SPACING = 20;
  localparam int POLL_PC = 200;

  logic core_clk = 0;
  logic fab_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  wire [THREADS-1:0] thread_event;
  wire [3:0] scan_out;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tlast = 0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 0;

  // a netlist has no parameters, so only builds at another thread count pass THREADS down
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
    .thread_event(thread_event),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(8'hff),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  maizuru_axis_checker #(.NAME("s_axis"), .DUT_DRIVES_VALID(0)) u_inbound_check (
    .clock(fab_clk),
    .reset_n(fab_rst_n),
    .tdata(s_axis_tdata),
    .tkeep(8'hff),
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

  // clocks, the fabric clock offset so that no edges of the two coincide
  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #2.0;
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  string test_name = "";
  int seed = 1;
  int revision = 0;
  int errors = 0;
  bit finishing = 0;
  random_source random;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic bit [7:0] thread_mask();
    return 8'((1 << THREADS) - 1);
  endfunction

  // core cycle n starts at the nth rising edge of core_clk
  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  longint event_rise_cycle[THREADS];
  logic [THREADS-1:0] event_level = '0;

  initial foreach (event_rise_cycle[thread]) event_rise_cycle[thread] = -1;

  always @(posedge core_clk) begin
    for (int thread = 0; thread < THREADS; thread++)
      if (thread_event[thread] === 1'b1 && event_level[thread] !== 1'b1) event_rise_cycle[thread] = core_cycle;
    event_level = thread_event;
  end

  // inbound driver
  bit [63:0] inbound_data[$];
  bit inbound_last[$];
  longint beats_queued = 0;
  longint crossing_cycle[$];

  always @(posedge fab_clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      // the parser can take the beat from the second rising edge of core_clk after this one
      crossing_cycle.push_back(core_cycle + 2);
      void'(inbound_data.pop_front());
      void'(inbound_last.pop_front());
    end
    if (inbound_data.size() > 0) begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= inbound_data[0];
      s_axis_tlast <= inbound_last[0];
    end else begin
      s_axis_tvalid <= 0;
    end
  end

  // returns the number of the packet's header in the inbound stream
  function automatic longint push(bit [63:0] beats[$]);
    longint header_index;
    header_index = beats_queued;
    foreach (beats[index]) begin
      inbound_data.push_back(beats[index]);
      inbound_last.push_back(index == beats.size() - 1);
    end
    beats_queued += beats.size();
    return header_index;
  endfunction

  // care marks the data bits that an expected beat compares
  typedef struct {
    logic [63:0] data;
    logic [63:0] care;
    logic [7:0] keep;
    logic last;
  } port_beat_t;

  // outbound monitor
  port_beat_t received[$];
  longint received_cycle[$];

  always @(posedge fab_clk) begin
    if (fab_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      received.push_back('{m_axis_tdata, '1, m_axis_tkeep, m_axis_tlast});
      received_cycle.push_back(core_cycle);
    end
  end

  // waiting, at falling edges so that the cycle count has settled
  task automatic wait_core_cycle(longint cycle);
    while (core_cycle < cycle) @(negedge core_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  task automatic wait_crossing(longint beat_index, string what, output longint cycle);
    longint deadline;
    deadline = core_cycle + TIMEOUT_CYCLES;
    while (crossing_cycle.size() <= beat_index && core_cycle < deadline) @(negedge core_clk);
    if (crossing_cycle.size() <= beat_index) begin
      fail($sformatf("%s: s_axis did not take the header within %0d core cycles", what, TIMEOUT_CYCLES));
      cycle = -1;
    end else begin
      cycle = crossing_cycle[beat_index];
    end
  endtask

  task automatic wait_received(int count, longint deadline);
    while (received.size() < count && core_cycle < deadline) @(negedge core_clk);
  endtask

  // waits until the port has been idle for QUIET_CYCLES, so that a beat too many is seen
  task automatic wait_quiet();
    int size;
    do begin
      size = received.size();
      core_cycles(QUIET_CYCLES);
    end while (received.size() != size);
  endtask

  task automatic set_ready(bit level);
    @(negedge fab_clk);
    m_axis_tready = level;
  endtask

  // the reset is sampled low by exactly the given number of rising edges, the first in first_cycle
  task automatic core_reset_from(longint first_cycle, int cycles);
    wait_core_cycle(first_cycle - 1);
    core_rst_n = 0;
    core_cycles(cycles);
    core_rst_n = 1;
  endtask

  function automatic void clear_received();
    received = {};
    received_cycle = {};
  endfunction

  // expected beats
  function automatic port_beat_t beat(bit [63:0] data, bit [7:0] keep, bit last);
    return '{data, '1, keep, last};
  endfunction

  function automatic port_beat_t status_beat(bit [7:0] enables, bit [7:0] events, bit [15:0] causes);
    return beat({4'd3, 4'(revision), causes, 4'b0, 4'(THREADS), 8'b0, 8'b0, events, enables}, 8'hff, 1);
  endfunction

  function automatic port_beat_t read_header(int start, int count);
    return beat({4'd2, 17'b0, 11'(count), 22'b0, 10'(start)}, 8'hff, count == 0);
  endfunction

  function automatic port_beat_t null_beat();
    return beat('0, 8'h00, 1);
  endfunction

  function automatic void add_read_reply(ref port_beat_t want[$], ref string names[$], input int start,
                                         input bit [31:0] words[$], input int beats_kept);
    int beats;
    want.push_back(read_header(start, words.size()));
    names.push_back($sformatf("read reply header (start %0d, count %0d)", start, words.size()));
    beats = (words.size() + 1) / 2;
    if (beats_kept >= 0 && beats_kept < beats) beats = beats_kept;
    for (int index = 0; index < beats; index++) begin
      bit odd_end;
      odd_end = 2 * index + 1 == words.size();
      want.push_back(beat({odd_end ? 32'h0 : words[2 * index + 1], words[2 * index]}, odd_end ? 8'h0f : 8'hff,
                          2 * index + 2 >= words.size()));
      if (odd_end) want[$].care[63:32] = '0;
      names.push_back($sformatf("read data beat %0d", index + 1));
    end
  endfunction

  function automatic string show(port_beat_t value);
    return $sformatf("%h keep %h last %b", value.data & value.care, value.keep, value.last);
  endfunction

  function automatic bit same_beat(port_beat_t got, port_beat_t want);
    return (got.data & want.care) === (want.data & want.care) && got.keep === want.keep && got.last === want.last;
  endfunction

  function automatic void check_stream(string what, int first, port_beat_t want[$], string names[$]);
    for (int index = 0; index < want.size(); index++) begin
      if (first + index >= received.size()) begin
        fail($sformatf("%s: no %s, %0d of %0d expected beats received", what, names[index], received.size() - first,
                       want.size()));
        return;
      end
      if (!same_beat(received[first + index], want[index])) begin
        fail($sformatf("%s: %s is %s, expected %s", what, names[index], show(received[first + index]),
                       show(want[index])));
        return;
      end
    end
    if (received.size() > first + want.size())
      fail($sformatf("%s: %0d beats more than expected, the first %s", what, received.size() - first - want.size(),
                     show(received[first + want.size()])));
  endfunction

  // programs
  bit [31:0] image[PACKETS][3];

  function automatic void put(int pc, bit [31:0] mac, bit [31:0] alu, bit [31:0] memory);
    image[pc % PACKETS][0] = mac;
    image[pc % PACKETS][1] = alu;
    image[pc % PACKETS][2] = memory;
  endfunction

  // returns the packet after the set
  function automatic int put_set(int pc, int rd, bit [31:0] value);
    bit [31:0] upper;
    bit [31:0] lower;
    if ($signed(value) >= -2048 && $signed(value) < 2048) begin
      put(pc, nop(), addi(rd, 0, value), nop());
      return pc + 1;
    end
    upper = (value + 32'h800) >> 12;
    lower = value - (upper << 12);
    put(pc, nop(), lui(rd, upper), nop());
    if (lower == 0) return pc + 1;
    put(pc + 1, nop(), addi(rd, rd, lower), nop());
    return pc + 2;
  endfunction

  task automatic download(int first, int count);
    bit [31:0] words[$];
    bit [63:0] beats[$];
    for (int packet = first; packet < first + count; packet++)
      for (int slot = 0; slot < 3; slot++) words.push_back(image[packet % PACKETS][slot]);
    write_packet(beats, 0, first, words);
    void'(push(beats));
  endtask

  // host commands
  task automatic write_words(int start, bit [31:0] words[$]);
    bit [63:0] beats[$];
    write_packet(beats, 1, start, words);
    void'(push(beats));
  endtask

  function automatic longint read_command(int start, int count);
    bit [63:0] beats[$];
    read_packet(beats, start, count);
    return push(beats);
  endfunction

  function automatic longint status_command();
    bit [63:0] beats[$];
    status_packet(beats);
    return push(beats);
  endfunction

  function automatic longint control_command(int thread, int pc, bit enable);
    bit [63:0] beats[$];
    thread_packet(beats, thread, pc, enable);
    return push(beats);
  endfunction

  // a status read that must come back as given, with m_axis_tready high
  task automatic expect_status(string what, port_beat_t want);
    port_beat_t expected_beats[$];
    string names[$];
    clear_received();
    void'(status_command());
    wait_received(1, core_cycle + TIMEOUT_CYCLES);
    wait_quiet();
    expected_beats = {want};
    names = {"status reply"};
    check_stream(what, 0, expected_beats, names);
  endtask

  task automatic startup();
    repeat (12) @(negedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    fab_cycles(random.range(1, 4));
    fab_rst_n = 1;
    m_axis_tready = 1;

    void'(status_command());
    wait_received(1, core_cycle + TIMEOUT_CYCLES);
    if (received.size() == 0) begin
      fail("no status reply after both resets");
      return;
    end
    revision = int'(received[0].data[59:56]);
    $display("status %h: THREADS %0d, revision %0d", received[0].data, received[0].data[35:32], revision);
    if (received[0].data[35:32] !== 4'(THREADS))
      fail($sformatf("status gives THREADS %0d, the bench was built for %0d", received[0].data[35:32], THREADS));
    if (revision > 1) fail($sformatf("revision %0d", revision));
    if (!same_beat(received[0], status_beat(0, 0, 0)))
      fail($sformatf("status after the resets is %s, expected %s", show(received[0]), show(status_beat(0, 0, 0))));
    wait_quiet();
    clear_received();
  endtask

  // a read of word W with count 1 against byte and halfword stores to W in every core cycle
  task automatic test_read_wait();
    int word;
    int mode;
    int order[$];
    bit [31:0] first_words[$];
    bit [7:0] allowed[4][$];
    bit [31:0] factors[$];
    port_beat_t want[$];
    string names[$];
    longint read_index;
    longint crossing;
    longint waited;

    word = random.range(1, 510) + 512 * (seed % 2);
    first_words = {random.next(), random.next(), random.next()};
    write_words(word - 1, first_words);
    for (int lane = 0; lane < 4; lane++) allowed[lane].push_back(first_words[1][8 * lane +: 8]);

    // store mix by seed: both kinds, bytes only, halfwords only, both with bytes in lanes 0 and 1
    mode = seed % 4;
    factors = {32'h1, 32'hffff_ffff, 32'h0, 32'h100, 32'h1_0000, 32'h100_0000};
    foreach (image[packet, slot]) image[packet][slot] = nop();
    for (int thread = 0; thread < THREADS; thread++) begin
      int pc;
      int lane;
      bit halfword;
      bit [31:0] value;
      bit [31:0] factor;
      bit [31:0] stored[$];
      pc = LOOP_SPACING * thread + random.range(0, 6);
      value = random.next();
      factor = factors[random.range(0, factors.size() - 1)];
      halfword = mode == 2 || (mode != 1 && random.chance(40));
      lane = halfword ? 2 * random.range(0, 1) : random.range(0, (mode == 3) ? 1 : 3);
      pc = put_set(pc, 3, 4 * word);
      pc = put_set(pc, 1, value);
      pc = put_set(pc, 2, factor);
      put(pc, mul(1, 1, 2), jal(0, 0), halfword ? sh(1, 3, lane) : sb(1, 3, lane));
      $display("thread %0d: loop at packet %0d, %s x1 to byte %0d of word %0d, x1 %h, x2 %h", thread, pc,
               halfword ? "SH" : "SB", lane, word, value, factor);

      // a store reads x1 from before its packet's MUL
      repeat (8) begin
        bit seen;
        seen = 0;
        foreach (stored[index]) if (stored[index] == value) seen = 1;
        if (!seen) stored.push_back(value);
        value = value * factor;
      end
      foreach (stored[index]) begin
        allowed[lane].push_back(stored[index][7:0]);
        if (halfword) allowed[lane + 1].push_back(stored[index][15:8]);
      end
    end
    download(0, LOOP_SPACING * THREADS);

    // starts in random order and spacing
    for (int thread = 0; thread < THREADS; thread++) order.insert(random.range(0, order.size()), thread);
    foreach (order[index]) begin
      void'(control_command(order[index], LOOP_SPACING * order[index], 1));
      fab_cycles(random.range(0, 8));
    end
    while (crossing_cycle.size() < beats_queued) @(negedge core_clk);
    core_cycles(random.range(100, 160));
    expect_status("every thread in its store loop", status_beat(thread_mask(), 0, 0));
    fab_cycles(random.range(0, 11));

    // the read, a stop for every thread and a status read behind them
    clear_received();
    read_index = read_command(word, 1);
    for (int thread = 0; thread < THREADS; thread++) void'(control_command(thread, LOOP_SPACING * thread, 0));
    void'(status_command());
    wait_crossing(read_index, "read of the stored word", crossing);
    if (crossing < 0) return;
    wait_received(2, crossing + TIMEOUT_CYCLES);
    if (received.size() == 0) begin
      fail($sformatf("read of word %0d: no reply within %0d core cycles of its header crossing in cycle %0d", word,
                     TIMEOUT_CYCLES, crossing));
      return;
    end
    if (received.size() == 1) begin
      fail($sformatf("read of word %0d: reply header out, but no data beat within %0d core cycles %s", word,
                     TIMEOUT_CYCLES, $sformatf("of the header crossing in cycle %0d", crossing)));
      return;
    end
    waited = received_cycle[1] - crossing;
    $display("read of word %0d: header crossed in core cycle %0d, data beat out %0d core cycles later", word,
             crossing, waited);
    if (waited > DATA_BEAT_BOUND)
      fail($sformatf("read of word %0d: data beat out %0d core cycles after the header crossed, bound %0d", word,
                     waited, DATA_BEAT_BOUND));
    wait_received(3, core_cycle + TIMEOUT_CYCLES);
    wait_quiet();
    want = {read_header(word, 1), beat('0, 8'h0f, 1), status_beat(0, 0, 0)};
    want[1].care = '0;
    names = {"read reply header", "read data beat", "status reply behind the stops"};

    // A store squashed to let the read through may set its thread's replay flag, so the flags are not
    // compared.
    want[2].care[23:16] = '0;
    check_stream($sformatf("read of word %0d and the stops", word), 0, want, names);
    if (received.size() > 1) check_lanes("read data beat", received[1].data[31:0], allowed);
    foreach (event_rise_cycle[thread])
      if (event_rise_cycle[thread] >= 0)
        fail($sformatf("thread %0d stopped with an event during its store loop", thread));

    // the stores have stopped, so the neighbours must be as written
    clear_received();
    void'(read_command(word - 1, 3));
    wait_received(3, core_cycle + TIMEOUT_CYCLES);
    wait_quiet();
    want = {};
    names = {};
    add_read_reply(want, names, word - 1, first_words, -1);
    want[1].care[63:32] = '0;
    check_stream("read of the stored word and its neighbours after the stops", 0, want, names);
    if (received.size() > 1) check_lanes("word after the stops", received[1].data[63:32], allowed);
  endtask

  function automatic void check_lanes(string what, logic [31:0] value, bit [7:0] allowed[4][$]);
    for (int lane = 0; lane < 4; lane++) begin
      bit found;
      found = 0;
      foreach (allowed[lane][index]) if (value[8 * lane +: 8] === allowed[lane][index]) found = 1;
      if (!found) fail($sformatf("%s: byte %0d of %h was never written to the word", what, lane, value));
    end
  endfunction

  // a read that holds the outbound FIFO with m_axis_tready low, then the first core reset
  task automatic cut_reply(output int start, output bit [31:0] words[$], output int area);
    int count;
    int first_reset;
    longint crossing;
    start = random.range(0, 1023);
    count = random.range(40, 200);
    words = {};
    for (int index = 0; index < count; index++) words.push_back(random.next());
    write_words(start, words);
    area = (start + random.range(400, 700)) % 1024;
    write_words(area, {32'h0, random.next(), random.next(), random.next(), random.next(), random.next()});
    expect_status("after the fill", status_beat(0, 0, 0));
    set_ready(0);
    fab_cycles(random.range(2, 10));

    clear_received();
    wait_crossing(read_command(start, count), "read held by m_axis_tready", crossing);
    if (crossing < 0) return;
    first_reset = random.range(90, 130);
    core_reset_from(crossing + first_reset, random.range(8, 12));
    if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid not high with the read reply queued");
    $display("read of %0d words at %0d crossed in core cycle %0d, first core reset %0d cycles later", count, start,
             crossing, first_reset);
  endtask

  // the status read crosses while the null beat is owed and is followed by a second core reset
  task automatic test_second_reset();
    int start;
    int area;
    int delay;
    bit [31:0] words[$];
    longint crossing;
    port_beat_t want[$];
    string names[$];
    cut_reply(start, words, area);
    core_cycles(random.range(2, 20));
    wait_crossing(status_command(), "status read after the first core reset", crossing);
    if (crossing < 0) return;
    delay = random.range(6, 30);
    core_reset_from(crossing + delay, random.range(8, 12));
    $display("status read crossed in core cycle %0d, second core reset %0d cycles later", crossing, delay);
    core_cycles(random.range(0, 40));
    if (received.size() != 0) fail("beats moved with m_axis_tready low");
    set_ready(1);

    wait_received(QUEUED_BEATS + 2, core_cycle + TIMEOUT_CYCLES);
    wait_quiet();
    add_read_reply(want, names, start, words, QUEUED_BEATS - 1);
    want.push_back(null_beat());
    names.push_back("null beat");
    want.push_back(status_beat(0, 0, 0));
    names.push_back("status reply after the null beat");
    check_stream("reply cut by the first core reset, status read across the second", 0, want, names);
  endtask

  // a write and a thread-control command must run while the null beat is owed
  task automatic test_owed_commands();
    int start;
    int area;
    int thread;
    int pc;
    int count;
    longint deadline;
    bit [31:0] words[$];
    bit [31:0] written[$];
    port_beat_t want[$];
    string names[$];

    thread = random.range(0, THREADS - 1);
    cut_reply(start, words, area);

    // the poll loop leaves on the first nonzero word, which only the write can give
    foreach (image[packet, slot]) image[packet][slot] = nop();
    pc = put_set(POLL_PC, 6, 4 * area);
    put(pc, nop(), nop(), lw(5, 6, 0));
    put(pc + 1, nop(), beq(5, 0, -4), nop());
    put(pc + 2, nop(), ecall(), nop());
    core_cycles(random.range(2, 20));
    download(POLL_PC, pc + 3 - POLL_PC);
    count = random.range(1, 6);
    for (int index = 0; index < count; index++) written.push_back(index == 0 ? random.next() | 1 : random.next());
    write_words(area, written);
    void'(control_command(thread, POLL_PC, 1));
    deadline = core_cycle + TIMEOUT_CYCLES;
    while (event_rise_cycle[thread] < 0 && core_cycle < deadline) @(negedge core_clk);
    if (event_rise_cycle[thread] < 0)
      fail($sformatf("thread %0d: no thread_event within %0d core cycles with a null beat owed and m_axis_tready low",
                     thread, TIMEOUT_CYCLES));
    else
      $display("thread %0d stopped in core cycle %0d with m_axis_tready low", thread, event_rise_cycle[thread]);
    if (received.size() != 0) fail("beats moved with m_axis_tready low");
    set_ready(1);

    wait_received(QUEUED_BEATS + 1, core_cycle + TIMEOUT_CYCLES);
    wait_quiet();
    add_read_reply(want, names, start, words, QUEUED_BEATS - 1);
    want.push_back(null_beat());
    names.push_back("null beat");
    check_stream("reply cut by the core reset", 0, want, names);

    clear_received();
    void'(read_command(area, written.size()));
    void'(status_command());
    wait_received((written.size() + 1) / 2 + 2, core_cycle + TIMEOUT_CYCLES);
    wait_quiet();
    want = {};
    names = {};
    add_read_reply(want, names, area, written, -1);
    want.push_back(status_beat(0, 8'(1 << thread), 16'(1 << (2 * thread))));
    names.push_back("status reply");
    check_stream("write and thread-control command sent while the null beat was owed", 0, want, names);
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    $display("%0d core cycles, %0d beats in", core_cycle, crossing_cycle.size());
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    $display("test %s, seed %0d, core_clk %0.1f ns, fab_clk %0.1f ns, THREADS %0d", test_name, seed, CORE_PERIOD_NS,
             FAB_PERIOD_NS, THREADS);
    fork
      begin
        #(400_000.0);
        fail("watchdog: the run passed 400 us");
        finish_run();
      end
    join_none
    startup();
    if (errors == 0) case (test_name)
      "read_wait": test_read_wait();
      "second_reset": test_second_reset();
      "owed_commands": test_owed_commands();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
