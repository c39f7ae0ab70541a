`timescale 1ns / 1ps

module tb;

  localparam real PERIOD_NS = 12.0;
  localparam int RANDOM_CYCLES = 3000;
  localparam int WORDS_USED = 8;
  localparam int BANK_WORDS = 512;
  localparam int BANK_BIT = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #(PERIOD_NS / 2) clk = !clk;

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
  logic rd_wait;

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
    .rd_data(rd_data),
    .rd_wait(rd_wait)
  );

  // Reference contents, byte by byte where a lane may be unwritten. A lane is kept when a masked store
  // to its word has left it alone since it was last written.
  logic [31:0] reference [1024];
  logic [3:0] known [1024];
  logic [3:0] kept [1024];
  logic [1:0] lost;
  logic [1:0] read_waits;
  logic read_waited = 1'b0;

  typedef struct {
    bit valid;
    logic [9:0] word;
    logic [31:0] data;
    logic [3:0] known;
    logic [3:0] kept;
  } expected_word_t;

  expected_word_t read_next;
  expected_word_t read_due;
  expected_word_t load_next;
  expected_word_t load_due;

  int checks = 0;
  int mismatches = 0;
  int arbitration_errors = 0;
  bit grant_error_seen = 0;
  int bound_squashes = 0;
  int bound_accepts = 0;
  int bounds_missed = 0;
  int wait_errors [2];
  int bound_errors [2];
  int masked_errors [2];
  int data_errors [2];
  int select_errors [2];
  string phase = "reset";

  initial begin
    for (int word = 0; word < 1024; word++) begin
      known[word] = '0;
      kept[word] = '0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      wait_errors[bank] = 0;
      bound_errors[bank] = 0;
      masked_errors[bank] = 0;
      data_errors[bank] = 0;
      select_errors[bank] = 0;
    end
    lost = '0;
    read_waits = '0;
    read_next.valid = 0;
    load_next.valid = 0;
  end

  function automatic logic [9:0] word_of(input int bank, input int offset);
    return 10'(bank * BANK_WORDS + offset);
  endfunction

  function automatic int collisions();
    return u_data_memory.u_bank0.u_macro.collisions + u_data_memory.u_bank1.u_macro.collisions;
  endfunction

  task automatic report_bank(input string label, input int bank, input int reads, input int writes,
                             input int partials);
    $display("%s bank%0d read-after-write %0d write-after-read %0d read-meets-partial-write %0d masked-write %0d read-wait %0d read-bound %0d data %0d select %0d",
             label, bank, reads, writes, partials, masked_errors[bank], wait_errors[bank], bound_errors[bank],
             data_errors[bank], select_errors[bank]);
  endtask

  // macro flags by the port whose access came second, then the bench's own checks by bank
  task automatic report_flags(input string label);
    report_bank(label, 0, u_data_memory.u_bank0.u_macro.read_collisions,
                u_data_memory.u_bank0.u_macro.write_collisions, u_data_memory.u_bank0.u_macro.partial_collisions);
    report_bank(label, 1, u_data_memory.u_bank1.u_macro.read_collisions,
                u_data_memory.u_bank1.u_macro.write_collisions, u_data_memory.u_bank1.u_macro.partial_collisions);
    $display("%s arbitration %0d", label, arbitration_errors);
  endtask

  // A wrong squash or grant sends the reference's contents apart from the banks', so the verdict needs the
  // flags that were raised up to the first one.
  task automatic note_grant_error();
    if (grant_error_seen) return;
    grant_error_seen = 1;
    report_flags("FIRST GRANT ERROR");
  endtask

  // A defined but wrong value in a kept lane can only have been written by the masked store. An unknown
  // value is counted as a plain data mismatch, because the strict models return X on a collision.
  function automatic void compare_word(string what, expected_word_t expected, logic [31:0] actual);
    int bank = int'(expected.word[BANK_BIT]);
    logic [7:0] byte_value;

    for (int lane = 0; lane < 4; lane++) begin
      if (!expected.known[lane]) continue;
      checks++;
      byte_value = actual[8*lane +: 8];
      if (byte_value !== expected.data[8*lane +: 8]) begin
        mismatches++;
        if (expected.kept[lane] && !$isunknown(byte_value)) begin
          masked_errors[bank]++;
          $error("%s: %s of word %0d lane %0d is %h, expected %h kept by a masked store", phase, what,
                 expected.word, lane, byte_value, expected.data[8*lane +: 8]);
        end else begin
          data_errors[bank]++;
          $error("%s: %s of word %0d lane %0d is %h, expected %h", phase, what, expected.word, lane,
                 byte_value, expected.data[8*lane +: 8]);
        end
      end
    end
  endfunction

  // reference step at an edge, from the inputs that the RTL takes at that edge
  task automatic reference_edge();
    logic arbitration_squash;
    logic read_third;
    logic bound;
    logic squash;
    logic grant;
    logic accept;
    logic write;
    logic [9:0] port0_word;
    logic [3:0] write_lanes;
    logic [31:0] write_data;
    logic wait_expected;
    logic port0_access;
    logic [1:0] rw_selects;
    logic [1:0] read_selects;

    // a read that the bench offers afresh, because the RTL issued the last one, has not waited
    if (!read_waited) read_waits = 2'd0;

    // port 0 arbitration, then the read's bound after two waits
    arbitration_squash = ls_request && in_valid && lost == 2'd3;
    read_third = rd_valid && read_waits == 2'd2;
    bound = read_third && ls_request && ls_write && ls_lane_enable != 4'hf && ls_word == rd_word;
    squash = arbitration_squash || bound;
    grant = ls_request && !squash;
    accept = in_valid && !grant && !rst;
    bound_squashes += int'(bound);
    bound_accepts += int'(bound && accept);

    // A wrong squash or grant in the read's third cycle is put down to the bound unless the inbound write
    // is due to win there as well.
    checks += 2;
    if (ls_squash !== squash || in_accept !== accept) begin
      mismatches++;
      if (read_third && !arbitration_squash) begin
        bound_errors[rd_word[BANK_BIT]]++;
        $error("%s: ls_squash %b in_accept %b with a read of word %0d after two waits, expected %b %b", phase,
               ls_squash, in_accept, rd_word, squash, accept);
      end else begin
        arbitration_errors++;
        $error("%s: ls_squash %b in_accept %b, expected %b %b", phase, ls_squash, in_accept, squash, accept);
      end
      note_grant_error();
    end
    lost = (rst || !in_valid || !grant) ? 2'd0 : lost + 2'd1;

    write = !rst && ((grant && ls_write && ls_lane_enable != 4'h0) || accept);
    port0_word = grant ? ls_word : in_word;
    write_lanes = grant ? ls_lane_enable : 4'hf;
    write_data = grant ? ls_wdata : in_wdata;

    // a read waits for a partial write of its own word and for nothing else
    wait_expected = rd_valid && write && write_lanes != 4'hf && port0_word == rd_word;
    checks++;
    if (rd_wait !== wait_expected) begin
      mismatches++;
      if (bound) bound_errors[rd_word[BANK_BIT]]++;
      else wait_errors[rd_word[BANK_BIT]]++;
      $error("%s: rd_wait %b with a read of word %0d, expected %b", phase, rd_wait, rd_word, wait_expected);
    end

    // The count of waits follows the expected rd_wait, not the RTL's, so that a wrong wait cannot move
    // the bound along with it.
    read_waits = (rst || !wait_expected) ? 2'd0 : read_waits + 2'd1;

    // The bench follows rd_wait as the packer does, so a read that the RTL holds is offered again at the
    // next edge, and one that it issues is checked, even where rd_wait itself was wrong.
    read_waited = rd_valid && rd_wait === 1'b1;

    // only the addressed bank's port is selected
    port0_access = !rst && ((grant && (!ls_write || ls_lane_enable != 4'h0)) || accept);
    rw_selects = {u_data_memory.u_bank1.rw_enable, u_data_memory.u_bank0.rw_enable};
    read_selects = {u_data_memory.u_bank1.read_enable, u_data_memory.u_bank0.read_enable};
    for (int bank = 0; bank < 2; bank++) begin
      checks += 2;
      if (rw_selects[bank] !== (port0_access && port0_word[BANK_BIT] == bank)) begin
        mismatches++;
        select_errors[bank]++;
        $error("%s: bank %0d port 0 select %b with word %0d", phase, bank, rw_selects[bank], port0_word);
      end
      if (read_selects[bank] !== (rd_valid && !read_waited && rd_word[BANK_BIT] == bank)) begin
        mismatches++;
        select_errors[bank]++;
        $error("%s: bank %0d port 1 select %b with word %0d", phase, bank, read_selects[bank], rd_word);
      end
    end

    load_next.valid = !rst && grant && !ls_write;
    load_next.word = ls_word;
    load_next.data = reference[ls_word];
    load_next.known = known[ls_word];
    load_next.kept = kept[ls_word];

    if (write) begin
      for (int lane = 0; lane < 4; lane++)
        if (write_lanes[lane]) begin
          reference[port0_word][8*lane +: 8] = write_data[8*lane +: 8];
          known[port0_word][lane] = 1'b1;
          kept[port0_word][lane] = 1'b0;
        end else begin
          kept[port0_word][lane] = known[port0_word][lane];
        end
    end

    // a read of a word written at the same edge returns the new data
    read_next.valid = rd_valid && !read_waited;
    read_next.word = rd_word;
    read_next.data = reference[rd_word];
    read_next.known = known[rd_word];
    read_next.kept = kept[rd_word];
  endtask

  // Registered read data is checked 1 ns after the edge that captures it. Inputs change while the clock
  // is low.
  task automatic cycle();
    @(posedge clk);
    read_due = read_next;
    load_due = load_next;
    reference_edge();

    #1;
    if (read_due.valid) compare_word("rd_data", read_due, rd_data);
    if (load_due.valid) compare_word("ls_rdata", load_due, ls_rdata);

    #8;
  endtask

  // stimulus, which leaves a held read offered
  task automatic idle();
    ls_request = 1'b0;
    ls_write = 1'b0;
    ls_lane_enable = '0;
    in_valid = 1'b0;
    if (!read_waited) rd_valid = 1'b0;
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
    ls_lane_enable = '0;
    ls_word = word;
  endtask

  task automatic read(input logic [9:0] word);
    rd_valid = 1'b1;
    rd_word = word;
  endtask

  task automatic cycles(input int count);
    repeat (count) cycle();
  endtask

  // Every port of both banks makes its last access before a phase to a spare word, so that a port left
  // open by a fault can only collide within the phase that left it open.
  task automatic begin_phase(input string name);
    cycles(3);
    for (int bank = 0; bank < 2; bank++) begin
      load(word_of(bank, BANK_WORDS - 1));
      read(word_of(bank, BANK_WORDS - 2));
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

  // each bound phase must bring its read to the bound exactly once, or it has tested nothing
  task automatic end_bound_phase(input int flags_before, input int squashes_before);
    if (bound_squashes - squashes_before != 1) begin
      bounds_missed++;
      $display("PHASE %s: the read reached its bound %0d times, expected once", phase,
               bound_squashes - squashes_before);
    end
    end_phase(flags_before);
  endtask

  function automatic string edges(input int gap);
    return $sformatf("%0d %s", gap, gap == 1 ? "edge" : "edges");
  endfunction

  // store, then a read of the word after a number of edges, where 0 offers both at one edge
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

  task automatic store_then_load(input string name, input logic [9:0] word, input logic [31:0] data,
                                 input logic [3:0] lanes, input int gap);
    int flags = collisions();
    begin_phase(name);
    store(word, data, lanes);
    cycle();
    idle();
    cycles(gap - 1);
    load(word);
    cycle();
    idle();
    end_phase(flags);
  endtask

  task automatic inbound_then_read(input string name, input logic [9:0] word, input logic [31:0] data,
                                   input int gap);
    int flags = collisions();
    begin_phase(name);
    inbound(word, data);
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

  // a read held by two partial stores to its word in a row, then issued
  task automatic two_stores_hold_read(input string name, input logic [9:0] word);
    int flags = collisions();
    begin_phase(name);
    store(word, 32'h0000_a1b2, 4'b0011);
    read(word);
    cycle();
    idle();
    store(word, 32'hc3d4_0000, 4'b1100);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // a read held by a partial store, then met by a full-word store at the next edge, which is forwarded
  task automatic full_store_ends_wait(input string name, input logic [9:0] word);
    int flags = collisions();
    begin_phase(name);
    store(word, 32'h00e5_0000, 4'b0100);
    read(word);
    cycle();
    idle();
    store(word, 32'hf6a7_b8c9, 4'hf);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // partial store and a read of another word at one edge, which must not wait
  task automatic store_and_other_read(input string name, input logic [9:0] store_word,
                                      input logic [9:0] read_word, input logic [31:0] data,
                                      input logic [3:0] lanes);
    int flags = collisions();
    begin_phase(name);
    store(store_word, data, lanes);
    read(read_word);
    cycle();
    idle();
    read(store_word);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // An inbound write that has lost three edges running squashes the store at the fourth, so a read of the
  // word meets a full-word write there and does not wait although a partial store was requested.
  task automatic squashed_partial_store(input string name, input logic [9:0] word, input logic [9:0] other);
    int flags = collisions();
    begin_phase(name);
    for (int edge_count = 0; edge_count < 3; edge_count++) begin
      store(other, 32'h1357_9bdf + 32'(edge_count), 4'hf);
      inbound(word, 32'h2468_ace0);
      cycle();
    end
    store(word, 32'h0000_0077, 4'b0001);
    inbound(word, 32'h2468_ace0);
    read(word);
    cycle();
    idle();
    end_phase(flags);
  endtask

  // partial stores at four edges against one read, which takes precedence at the third
  task automatic bound_over_stores(input string name, input logic [9:0] word);
    int flags = collisions();
    int squashes = bound_squashes;
    begin_phase(name);
    read(word);
    store(word, 32'h0000_a1b2, 4'b0011);
    cycle();
    idle();
    store(word, 32'h0000_00c3, 4'b0001);
    cycle();
    idle();
    store(word, 32'h0000_00d4, 4'b0001);
    cycle();
    idle();
    store(word, 32'he500_0000, 4'b1000);
    cycle();
    idle();
    cycle();
    read(word);
    cycle();
    idle();
    end_bound_phase(flags, squashes);
  endtask

  // The inbound write loses two edges to the stores and takes port 0 at the third, before its own rule
  // would let it win, and the read is issued with the write forwarded.
  task automatic bound_admits_inbound(input string name, input logic [9:0] word);
    int flags = collisions();
    int squashes = bound_squashes;
    begin_phase(name);
    read(word);
    for (int step = 0; step < 3; step++) begin
      store(word, 32'h0000_0031 << (8 * step), 4'b0001 << step);
      inbound(word, 32'h6e7f_8091);
      cycle();
      idle();
    end
    cycle();
    read(word);
    cycle();
    idle();
    end_bound_phase(flags, squashes);
  endtask

  // Two waits are ended at the third edge by a store that must not be squashed (none where the lanes are
  // 0) or by the read being withdrawn, then a new run of three partial stores reaches the bound.
  task automatic bound_restarts(input string name, input logic [9:0] word, input logic [9:0] third_word,
                                input logic [3:0] third_lanes, input bit withdraw);
    int flags = collisions();
    int squashes = bound_squashes;
    begin_phase(name);
    read(word);
    store(word, 32'h0000_1700, 4'b0010);
    cycle();
    idle();
    store(word, 32'h0028_0000, 4'b0100);
    cycle();
    idle();
    if (third_lanes != 4'h0) store(third_word, 32'h3948_5a6b, third_lanes);
    if (withdraw) rd_valid = 1'b0;
    cycle();
    idle();
    read(word);
    for (int step = 0; step < 3; step++) begin
      store(word, 32'h7c8d_0000 + 32'(step), 4'b0011);
      cycle();
      idle();
    end
    cycle();
    read(word);
    cycle();
    idle();
    end_bound_phase(flags, squashes);
  endtask

  // partial stores to another word neither hold the read nor count towards its bound
  task automatic bound_ignores_other_word(input string name, input logic [9:0] word,
                                          input logic [9:0] other);
    int flags = collisions();
    int squashes = bound_squashes;
    begin_phase(name);
    for (int step = 0; step < 2; step++) begin
      read(word);
      store(other, 32'h9e00_af00 >> (8 * step), 4'b1010 >> step);
      cycle();
      idle();
    end
    read(word);
    for (int step = 0; step < 3; step++) begin
      store(word, 32'h0000_b0c1 + 32'(step << 4), 4'b0011);
      cycle();
      idle();
    end
    cycle();
    read(word);
    cycle();
    idle();
    end_bound_phase(flags, squashes);
  endtask

  // port 0 alternating between the banks, then port 1, then both in opposite banks
  task automatic alternate_banks(input string name, input int offset);
    int flags = collisions();
    begin_phase(name);
    for (int step = 0; step < 4; step++) begin
      store(word_of(step % 2, offset), 32'h4a00_0000 + 32'(step), step < 2 ? 4'hf : 4'b0110);
      cycle();
    end
    for (int step = 0; step < 4; step++) begin
      load(word_of(step % 2, offset));
      cycle();
    end
    idle();
    for (int step = 0; step < 4; step++) begin
      inbound(word_of((step + 1) % 2, offset), 32'h5b00_0000 + 32'(step));
      cycle();
    end
    idle();
    for (int step = 0; step < 6; step++) begin
      read(word_of(step % 2, offset));
      cycle();
    end
    for (int step = 0; step < 6; step++) begin
      idle();
      if (step % 3 == 0) load(word_of((step + 1) % 2, offset));
      else store(word_of((step + 1) % 2, offset), 32'h6c00_0000 + 32'(step), step % 3 == 1 ? 4'b0001 : 4'hf);
      read(word_of(step % 2, offset));
      cycle();
    end
    idle();
    end_phase(flags);
  endtask

  function automatic logic [9:0] random_word();
    return word_of($urandom_range(1), $urandom_range(3));
  endfunction

  function automatic logic [3:0] random_lanes();
    return $urandom_range(3) == 0 ? 4'hf : 4'($urandom_range(14, 1));
  endfunction

  task automatic random_cycles(input int count);
    int flags = collisions();
    int squashes = bound_squashes;
    int accepts = bound_accepts;
    begin_phase("random");
    repeat (count) begin
      idle();
      if ($urandom_range(99) < 45) begin
        if ($urandom_range(1) == 1) store(random_word(), $urandom, random_lanes());
        else load(random_word());
      end

      // A held read draws more stores to its word, and some new reads take the word being stored, so
      // that the traffic reaches the read's bound a few times a seed.
      if (read_waited && $urandom_range(99) < 60) store(rd_word, $urandom, random_lanes());
      if ($urandom_range(99) < 30) inbound(random_word(), $urandom);
      if (!read_waited && $urandom_range(99) < 50)
        read((ls_request && ls_write && $urandom_range(99) < 30) ? ls_word : random_word());
      if ($urandom_range(99) < 15) idle();
      cycle();
    end
    idle();
    end_phase(flags);
    $display("PHASE random: %0d reads issued at the bound, %0d of them with an inbound write accepted",
             bound_squashes - squashes, bound_accepts - accepts);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    idle();
    cycles(4);
    rst = 1'b0;
    cycles(2);

    phase = "fill";
    for (int bank = 0; bank < 2; bank++)
      for (int offset = 0; offset < WORDS_USED; offset++) begin
        inbound(word_of(bank, offset), {8'hd0 + 8'(offset), 8'h5a, 8'(bank), 8'h10 + 8'(offset)});
        cycle();
      end
    idle();
    cycles(3);

    for (int bank = 0; bank < 2; bank++) begin
      // partial stores against a read of their word
      store_then_read($sformatf("bank %0d byte store and read at one edge", bank), word_of(bank, 5),
                      32'h0033_0000, 4'b0100, 0);
      store_then_read($sformatf("bank %0d halfword store and read at one edge", bank), word_of(bank, 6),
                      32'hbeef_0000, 4'b1100, 0);
      two_stores_hold_read($sformatf("bank %0d two halfword stores hold a read", bank), word_of(bank, 7));
      full_store_ends_wait($sformatf("bank %0d byte store then full store hold a read", bank), word_of(bank, 4));

      // full-word writes against a read of their word, forwarded
      store_then_read($sformatf("bank %0d full store and read at one edge", bank), word_of(bank, 3),
                      32'h5555_6666, 4'hf, 0);
      inbound_then_read($sformatf("bank %0d inbound write and read at one edge", bank), word_of(bank, 2),
                        32'h7a7a_8b8b, 0);
      squashed_partial_store($sformatf("bank %0d squashed byte store and read at one edge", bank),
                             word_of(bank, 1), word_of(bank, 0));

      // partial store and a read of another word, which do not interact
      store_and_other_read($sformatf("bank %0d byte store and read of another word", bank), word_of(bank, 5),
                           word_of(bank, 6), 32'h9900_0000, 4'b1000);
      store_and_other_read($sformatf("bank %0d byte store and read in the other bank", bank),
                           word_of(bank, 5), word_of(1 - bank, 5), 32'h0000_4400, 4'b0010);

      // write then read of the word, and the other way round
      for (int gap = 1; gap <= 2; gap++) begin
        store_then_read($sformatf("bank %0d store, read %s later", bank, edges(gap)), word_of(bank, 5),
                        32'h1111_2222 + 32'(gap), 4'hf, gap);
        store_then_read($sformatf("bank %0d two-lane store, read %s later", bank, edges(gap)),
                        word_of(bank, 6), 32'hab00_cd00 + 32'(gap << 16), 4'b1010, gap);
        store_then_load($sformatf("bank %0d byte store, load %s later", bank, edges(gap)), word_of(bank, 7),
                        32'h0000_00e0 + 32'(gap), 4'b0001, gap);
        inbound_then_read($sformatf("bank %0d inbound write, read %s later", bank, edges(gap)),
                          word_of(bank, 4), 32'h7777_8888 + 32'(gap), gap);
        read_then_store($sformatf("bank %0d read, store %s later", bank, edges(gap)), word_of(bank, 5),
                        32'h1212_3434 + 32'(gap), 4'hf, gap);
        read_then_store($sformatf("bank %0d read, two-lane store %s later", bank, edges(gap)),
                        word_of(bank, 6), 32'h00ef_00cd + 32'(gap << 8), 4'b0101, gap);
        read_then_inbound($sformatf("bank %0d read, inbound write %s later", bank, edges(gap)),
                          word_of(bank, 4), 32'h9a9a_bcbc + 32'(gap), gap);
      end
      load_then_read($sformatf("bank %0d load, read 1 edge later", bank), word_of(bank, 2), 1);
      read_then_load($sformatf("bank %0d read, load 1 edge later", bank), word_of(bank, 2), 1);
    end

    // the read's bound over partial stores to its word
    for (int bank = 0; bank < 2; bank++) begin
      bound_over_stores($sformatf("bank %0d partial stores at four edges hold a read for two", bank),
                        word_of(bank, 7));
      bound_admits_inbound($sformatf("bank %0d read bound with an inbound write waiting", bank),
                           word_of(bank, 6));
      bound_restarts($sformatf("bank %0d two partial stores, a gap, then three", bank), word_of(bank, 5),
                     word_of(bank, 5), 4'h0, 0);
      bound_restarts($sformatf("bank %0d two partial stores, a full store, then three", bank),
                     word_of(bank, 4), word_of(bank, 4), 4'hf, 0);
      bound_restarts($sformatf("bank %0d two partial stores, one to another word, then three", bank),
                     word_of(bank, 5), word_of(bank, 6), 4'b0100, 0);
      bound_restarts($sformatf("bank %0d two partial stores, one in the other bank, then three", bank),
                     word_of(bank, 4), word_of(1 - bank, 4), 4'b1000, 0);
      bound_restarts($sformatf("bank %0d two partial stores, a third with the read withdrawn, then three",
                               bank), word_of(bank, 5), word_of(bank, 5), 4'b0001, 1);
      bound_ignores_other_word($sformatf("bank %0d partial stores to another word, then three to the read's",
                                         bank), word_of(bank, 3), word_of(bank, 2));
    end

    alternate_banks("alternating banks", 3);

    report_flags("DIRECTED");
    random_cycles(RANDOM_CYCLES);
    report_flags("TOTAL");

    $display("seed %0d: %0d checks, %0d mismatches, %0d collisions flagged", seed, checks, mismatches,
             collisions());
    if (mismatches == 0 && collisions() == 0 && bounds_missed == 0) begin
      $display("BANKED PASS");
    end else begin
      $display("BANKED FAIL");
      $error("%0d mismatches, %0d collisions flagged, %0d bound phases missed the bound", mismatches,
             collisions(), bounds_missed);
    end
    $finish;
  end

endmodule
