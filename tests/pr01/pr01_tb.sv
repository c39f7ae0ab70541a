`timescale 1ns / 1ps

module tb;

  localparam real PERIOD_NS = 12.0;
  localparam int RANDOM_CYCLES = 3000;
  localparam int WORDS_USED = 8;
  localparam logic [9:0] SPARE_WORD = 10'd1023;
  localparam logic [8:0] SPARE_PACKET = 9'd511;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #(PERIOD_NS / 2) clk = !clk;

  // data memory
  logic ls_request = 1'b0;
  logic ls_write = 1'b0;
  logic [3:0] ls_lane_enable = '0;
  logic [9:0] ls_word = '0;
  logic [31:0] ls_wdata = '0;
  logic [31:0] ls_rdata;
  logic ls_squash;
  logic in_valid = 1'b0;
  logic [9:0] in_word = '0;
  logic [31:0] in_wdata = '0;
  logic in_accept;
  logic rd_valid = 1'b0;
  logic [9:0] rd_word = '0;
  logic [31:0] rd_data;

  data_memory u_data_memory (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ls_request(ls_request),
    .ls_write(ls_write),
    .ls_lane_enable(ls_lane_enable),
    .ls_word(ls_word),
    .ls_wdata(ls_wdata),
    .ls_rdata(ls_rdata),
    .ls_squash(ls_squash),
    .in_valid(in_valid),
    .in_word(in_word),
    .in_wdata(in_wdata),
    .in_accept(in_accept),
    .rd_valid(rd_valid),
    .rd_word(rd_word),
    .rd_data(rd_data)
  );

  // instruction memory
  logic fetch_enable = 1'b0;
  logic [8:0] fetch_packet = '0;
  logic [2:0][31:0] fetch_words;
  logic write_valid = 1'b0;
  logic [1:0] write_slot = '0;
  logic [8:0] write_packet = '0;
  logic [31:0] write_word = '0;

  instruction_memory u_instruction_memory (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .fetch_enable(fetch_enable),
    .fetch_packet(fetch_packet),
    .fetch_words(fetch_words),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_packet(write_packet),
    .write_word(write_word)
  );

  // reference contents, byte by byte where a lane may be unwritten
  logic [31:0] data_reference [1024];
  logic [3:0] data_known [1024];
  logic [31:0] slot_reference [3][512];
  logic slot_known [3][512];
  logic [1:0] lost;

  // the slot write taken at one edge reaches the macro at the next
  logic slot_pending = 1'b0;
  logic [1:0] pending_slot;
  logic [8:0] pending_packet;
  logic [31:0] pending_word;

  typedef struct {
    bit valid;
    logic [31:0] data;
    logic [3:0] known;
  } expected_word_t;

  typedef struct {
    bit valid;
    logic [2:0][31:0] data;
    logic [2:0] known;
  } expected_fetch_t;

  expected_word_t read_next;
  expected_word_t read_due;
  expected_word_t load_next;
  expected_word_t load_due;
  expected_fetch_t fetch_next;

  int checks = 0;
  int mismatches = 0;
  string phase = "reset";

  initial begin
    for (int word = 0; word < 1024; word++) data_known[word] = '0;
    for (int slot = 0; slot < 3; slot++)
      for (int packet = 0; packet < 512; packet++) slot_known[slot][packet] = 1'b0;
    lost = '0;
    read_next.valid = 0;
    load_next.valid = 0;
    fetch_next.valid = 0;
  end

  function automatic int collisions();
    return u_data_memory.u_lane0.u_macro.collisions + u_data_memory.u_lane1.u_macro.collisions
         + u_data_memory.u_lane2.u_macro.collisions + u_data_memory.u_lane3.u_macro.collisions
         + u_instruction_memory.u_slot0.u_macro.collisions + u_instruction_memory.u_slot1.u_macro.collisions
         + u_instruction_memory.u_slot2.u_macro.collisions;
  endfunction

  task automatic report_macro(input string label, input string name, input int reads, input int writes);
    $display("%s %s read-after-write %0d write-after-read %0d", label, name, reads, writes);
  endtask

  // flags of each macro, by the port whose access came second
  task automatic report_flags(input string label);
    report_macro(label, "u_data_memory.u_lane0", u_data_memory.u_lane0.u_macro.read_collisions,
                 u_data_memory.u_lane0.u_macro.write_collisions);
    report_macro(label, "u_data_memory.u_lane1", u_data_memory.u_lane1.u_macro.read_collisions,
                 u_data_memory.u_lane1.u_macro.write_collisions);
    report_macro(label, "u_data_memory.u_lane2", u_data_memory.u_lane2.u_macro.read_collisions,
                 u_data_memory.u_lane2.u_macro.write_collisions);
    report_macro(label, "u_data_memory.u_lane3", u_data_memory.u_lane3.u_macro.read_collisions,
                 u_data_memory.u_lane3.u_macro.write_collisions);
    report_macro(label, "u_instruction_memory.u_slot0", u_instruction_memory.u_slot0.u_macro.read_collisions,
                 u_instruction_memory.u_slot0.u_macro.write_collisions);
    report_macro(label, "u_instruction_memory.u_slot1", u_instruction_memory.u_slot1.u_macro.read_collisions,
                 u_instruction_memory.u_slot1.u_macro.write_collisions);
    report_macro(label, "u_instruction_memory.u_slot2", u_instruction_memory.u_slot2.u_macro.read_collisions,
                 u_instruction_memory.u_slot2.u_macro.write_collisions);
  endtask

  function automatic void compare_word(string what, expected_word_t expected, logic [31:0] actual);
    for (int lane = 0; lane < 4; lane++) begin
      if (!expected.known[lane]) continue;
      checks++;
      if (actual[8*lane +: 8] !== expected.data[8*lane +: 8]) begin
        mismatches++;
        $error("%s: %s lane %0d is %h, expected %h", phase, what, lane, actual[8*lane +: 8],
               expected.data[8*lane +: 8]);
      end
    end
  endfunction

  // reference step at an edge, from the inputs that the RTL takes at that edge
  task automatic reference_edge();
    logic squash;
    logic grant;
    logic accept;

    squash = ls_request && in_valid && lost == 2'd3;
    grant = ls_request && !squash;
    accept = in_valid && !grant && !rst;
    checks += 2;
    if (ls_squash !== squash || in_accept !== accept) begin
      mismatches++;
      $error("%s: ls_squash %b in_accept %b, expected %b %b", phase, ls_squash, in_accept, squash, accept);
    end
    lost = (rst || !in_valid || !grant) ? 2'd0 : lost + 2'd1;

    load_next.valid = !rst && grant && !ls_write;
    load_next.data = data_reference[ls_word];
    load_next.known = data_known[ls_word];

    if (!rst && grant && ls_write) begin
      for (int lane = 0; lane < 4; lane++)
        if (ls_lane_enable[lane]) begin
          data_reference[ls_word][8*lane +: 8] = ls_wdata[8*lane +: 8];
          data_known[ls_word][lane] = 1'b1;
        end
    end else if (accept) begin
      data_reference[in_word] = in_wdata;
      data_known[in_word] = 4'hf;
    end

    // a read of a word written at the same edge returns the new data
    read_next.valid = rd_valid;
    read_next.data = data_reference[rd_word];
    read_next.known = data_known[rd_word];

    if (slot_pending && pending_slot != 2'd3) begin
      slot_reference[pending_slot][pending_packet] = pending_word;
      slot_known[pending_slot][pending_packet] = 1'b1;
    end

    fetch_next.valid = fetch_enable;
    for (int slot = 0; slot < 3; slot++) begin
      fetch_next.data[slot] = slot_reference[slot][fetch_packet];
      fetch_next.known[slot] = slot_known[slot][fetch_packet];
    end

    slot_pending = !rst && write_valid;
    pending_slot = write_slot;
    pending_packet = write_packet;
    pending_word = write_word;
  endtask

  // Registered read data is checked 1 ns after the edge that captures it, and the fetch words late in the
  // low phase, after the macro's read delay. Inputs change after that, while the clock is low.
  task automatic cycle();
    @(posedge clk);
    read_due = read_next;
    load_due = load_next;
    reference_edge();

    #1;
    if (read_due.valid) compare_word("rd_data", read_due, rd_data);
    if (load_due.valid) compare_word("ls_rdata", load_due, ls_rdata);

    #9;
    if (fetch_next.valid) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (!fetch_next.known[slot]) continue;
        checks++;
        if (fetch_words[slot] !== fetch_next.data[slot]) begin
          mismatches++;
          $error("%s: fetch of packet %0d slot %0d is %h, expected %h", phase, fetch_packet, slot,
                 fetch_words[slot], fetch_next.data[slot]);
        end
      end
    end
  endtask

  // stimulus
  task automatic idle();
    ls_request = 1'b0;
    ls_write = 1'b0;
    ls_lane_enable = '0;
    in_valid = 1'b0;
    rd_valid = 1'b0;
    fetch_enable = 1'b0;
    write_valid = 1'b0;
  endtask

  task automatic store(input logic [9:0] word, input logic [31:0] data, input logic [3:0] lanes);
    ls_request = 1'b1;
    ls_write = 1'b1;
    ls_lane_enable = lanes;
    ls_word = word;
    ls_wdata = data;
  endtask

  task automatic inbound(input logic [9:0] word, input logic [31:0] data);
    in_valid = 1'b1;
    in_word = word;
    in_wdata = data;
  endtask

  task automatic load(input logic [9:0] word);
    ls_request = 1'b1;
    ls_write = 1'b0;
    ls_word = word;
  endtask

  task automatic read(input logic [9:0] word);
    rd_valid = 1'b1;
    rd_word = word;
  endtask

  task automatic slot_write(input logic [1:0] slot, input logic [8:0] packet, input logic [31:0] word);
    write_valid = 1'b1;
    write_slot = slot;
    write_packet = packet;
    write_word = word;
  endtask

  task automatic fetch(input logic [8:0] packet);
    fetch_enable = 1'b1;
    fetch_packet = packet;
  endtask

  task automatic cycles(input int count);
    repeat (count) cycle();
  endtask

  // Every port's last access before a phase goes to a spare word, so that a port left open by a fault can
  // only collide within the phase that left it open.
  task automatic begin_phase(input string name);
    cycles(3);
    for (int slot = 0; slot < 3; slot++) begin
      slot_write(2'(slot), SPARE_PACKET, 32'h0);
      if (slot == 0) begin
        fetch(SPARE_PACKET - 9'd1);
        load(SPARE_WORD);
        read(SPARE_WORD - 10'd1);
      end
      cycle();
      idle();
    end
    cycles(2);
    phase = name;
  endtask

  task automatic end_phase(input int flags_before);
    cycles(3);
    $display("PHASE %s: %0d collisions flagged", phase, collisions() - flags_before);
  endtask

  // a phase without a write, which no fault of the port clocks may turn into a collision
  task automatic end_reads_only_phase(input int flags_before);
    cycles(3);
    $display("READS ONLY %s: %0d collisions flagged", phase, collisions() - flags_before);
  endtask

  // store, then a port 1 read of the word after a number of idle port 0 edges
  task automatic store_then_read(input string name, input logic [9:0] word, input logic [31:0] data,
                                 input logic [3:0] lanes, input int gap);
    int flags = collisions();
    begin_phase(name);
    store(word, data, lanes);
    if (gap == 0) read(word);
    cycle();
    idle();
    if (gap > 0) begin
      cycles(gap - 1);
      read(word);
      cycle();
      idle();
    end
    end_phase(flags);
  endtask

  task automatic inbound_then_read(input string name, input logic [9:0] word, input logic [31:0] data,
                                   input int gap);
    int flags = collisions();
    begin_phase(name);
    inbound(word, data);
    cycle();
    idle();
    cycles(gap - 1);
    read(word);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // port 1 read, then a write of the word after a number of idle port 1 edges
  task automatic read_then_store(input string name, input logic [9:0] word, input logic [31:0] data,
                                 input logic [3:0] lanes, input int gap);
    int flags = collisions();
    begin_phase(name);
    read(word);
    cycle();
    idle();
    cycles(gap - 1);
    store(word, data, lanes);
    cycle();
    idle();
    end_phase(flags);
  endtask

  task automatic read_then_inbound(input string name, input logic [9:0] word, input logic [31:0] data,
                                   input int gap);
    int flags = collisions();
    begin_phase(name);
    read(word);
    cycle();
    idle();
    cycles(gap - 1);
    inbound(word, data);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // port 0 left in a load, then a port 1 read of the word, and the other way round
  task automatic load_then_read(input string name, input logic [9:0] word, input int gap);
    int flags = collisions();
    begin_phase(name);
    load(word);
    cycle();
    idle();
    cycles(gap - 1);
    read(word);
    cycle();
    idle();
    end_reads_only_phase(flags);
  endtask

  task automatic read_then_load(input string name, input logic [9:0] word, input int gap);
    int flags = collisions();
    begin_phase(name);
    read(word);
    cycle();
    idle();
    cycles(gap - 1);
    load(word);
    cycle();
    idle();
    end_reads_only_phase(flags);
  endtask

  // slot write, then a fetch of the packet a number of edges after the macro's write edge
  task automatic write_then_fetch(input string name, input logic [1:0] slot, input logic [8:0] packet,
                                  input logic [31:0] word, input int gap);
    int flags = collisions();
    begin_phase(name);
    slot_write(slot, packet, word);
    cycle();
    idle();
    cycles(gap);
    fetch(packet);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // fetch, then a slot write of the packet that reaches the macro a number of edges after the fetch edge
  task automatic fetch_then_write(input string name, input logic [1:0] slot, input logic [8:0] packet,
                                  input logic [31:0] word, input int gap);
    int flags = collisions();
    begin_phase(name);
    fetch(packet);
    if (gap == 1) slot_write(slot, packet, word);
    cycle();
    idle();
    if (gap > 1) begin
      cycles(gap - 2);
      slot_write(slot, packet, word);
      cycle();
      idle();
    end
    end_phase(flags);
  endtask

  function automatic string edges(input int gap);
    return $sformatf("%0d %s", gap, gap == 1 ? "edge" : "edges");
  endfunction

  task automatic random_cycles(input int count);
    int flags = collisions();
    begin_phase("random");
    repeat (count) begin
      idle();
      if ($urandom_range(99) < 40) begin
        if ($urandom_range(1) == 1) store(10'($urandom_range(3)), $urandom, 4'($urandom_range(15, 1)));
        else load(10'($urandom_range(3)));
      end
      if ($urandom_range(99) < 30) inbound(10'($urandom_range(3)), $urandom);
      if ($urandom_range(99) < 40) read(10'($urandom_range(3)));
      if ($urandom_range(99) < 30) slot_write(2'($urandom_range(3)), 9'($urandom_range(3)), $urandom);
      if ($urandom_range(99) < 40) fetch(9'($urandom_range(3)));
      if ($urandom_range(99) < 15) idle();
      cycle();
    end
    idle();
    end_phase(flags);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    idle();
    cycles(4);
    rst = 1'b0;
    cycles(2);

    // contents of the words and packets in use
    phase = "fill";
    for (int word = 0; word < WORDS_USED; word++) begin
      inbound(10'(word), {8'hd0 + 8'(word), 24'h5a0000 + 24'(word)});
      cycle();
    end
    idle();
    for (int packet = 0; packet < WORDS_USED; packet++)
      for (int slot = 0; slot < 3; slot++) begin
        slot_write(2'(slot), 9'(packet), {8'(slot), 8'hc3, 16'(packet)});
        cycle();
      end
    idle();
    cycles(3);

    // data memory, port 0 access first
    store_then_read("store, read 1 edge later", 10'd5, 32'h1111_2222, 4'hf, 1);
    store_then_read("store, read 2 edges later", 10'd5, 32'h3333_4444, 4'hf, 2);
    store_then_read("two-lane store, read 1 edge later", 10'd6, 32'hab00_cd00, 4'b1010, 1);
    store_then_read("store and read at one edge", 10'd7, 32'h5555_6666, 4'hf, 0);
    inbound_then_read("inbound write, read 1 edge later", 10'd4, 32'h7777_8888, 1);
    inbound_then_read("inbound write, read 2 edges later", 10'd4, 32'h9999_aaaa, 2);
    load_then_read("load, read 1 edge later", 10'd2, 1);

    // data memory, port 1 access first
    read_then_store("read, store 1 edge later", 10'd5, 32'h1212_3434, 4'hf, 1);
    read_then_store("read, store 2 edges later", 10'd5, 32'h5656_7878, 4'hf, 2);
    read_then_store("read, two-lane store 1 edge later", 10'd6, 32'h00ef_00cd, 4'b0101, 1);
    read_then_inbound("read, inbound write 1 edge later", 10'd4, 32'h9a9a_bcbc, 1);
    read_then_inbound("read, inbound write 2 edges later", 10'd4, 32'hdede_f0f0, 2);
    read_then_load("read, load 1 edge later", 10'd2, 1);

    // instruction memory, slot write first
    write_then_fetch("slot write and fetch at one edge", 2'd0, 9'd3, 32'h0bad_f00d, 0);
    for (int slot = 0; slot < 3; slot++)
      for (int gap = 1; gap <= 2; gap++)
        write_then_fetch($sformatf("slot %0d write, fetch %s later", slot, edges(gap)), 2'(slot), 9'd3,
                         {8'h10 + 8'(slot), 8'(gap), 16'h1234}, gap);

    // instruction memory, fetch first
    for (int slot = 0; slot < 3; slot++)
      for (int gap = 1; gap <= 2; gap++)
        fetch_then_write($sformatf("fetch, slot %0d write %s later", slot, edges(gap)), 2'(slot), 9'd6,
                         {8'h20 + 8'(slot), 8'(gap), 16'h5678}, gap);

    report_flags("DIRECTED");
    random_cycles(RANDOM_CYCLES);
    report_flags("TOTAL");

    $display("seed %0d: %0d checks, %0d mismatches, %0d collisions flagged", seed, checks, mismatches,
             collisions());
    if (mismatches == 0 && collisions() == 0) $display("PR01 PASS");
    else $error("PR01 FAIL");
    $finish;
  end

endmodule
