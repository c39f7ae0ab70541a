module stream_parser #(
  parameter int THREADS = 5
) (
  input  logic clk,
  input  logic core_rst,
  input  logic stream_reset,

  input  logic beat_available,
  input  logic [63:0] beat_data,
  input  logic beat_last,
  output logic beat_pop,

  output logic imem_write_valid,
  output logic [1:0] imem_write_slot,
  output logic [8:0] imem_write_packet,
  output logic [31:0] imem_write_word,

  output logic dmem_in_valid,
  output logic [9:0] dmem_in_word,
  output logic [31:0] dmem_in_wdata,
  input  logic dmem_in_accept,

  output logic ctrl_valid,
  output logic [$clog2(THREADS)-1:0] ctrl_thread,
  output logic [8:0] ctrl_pc,
  output logic ctrl_enable,

  input  logic reply_busy,
  input  logic null_owed,
  output logic reply_start,
  output logic reply_status,
  output logic [9:0] reply_word,
  output logic [10:0] reply_count
);

  localparam int TW = $clog2(THREADS);

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_READ = 4'd2;
  localparam logic [3:0] COMMAND_CONTROL = 4'd3;
  localparam logic [3:0] COMMAND_STATUS = 4'd4;

  logic hold;

  assign hold = core_rst || stream_reset;

  // write state
  logic writing_q;
  logic target_dmem_q;
  logic [10:0] remaining_q;
  logic [9:0] address_q;
  logic [1:0] slot_q;

  // beat being written, so that the fifo head can already show the next header
  logic beat_valid_q;
  logic half_q;
  logic beat_last_q;
  logic [63:0] beat_q;

  // set while the last beat taken from the fifo was not a tlast beat; a core reset keeps it,
  // so the parser drops the rest of an interrupted packet
  logic in_packet_q;

  // current word
  logic current_valid;
  logic current_half;
  logic current_last;
  logic [31:0] current_word;

  assign current_valid = beat_valid_q || beat_available;
  assign current_half = beat_valid_q && half_q;
  assign current_last = beat_valid_q ? beat_last_q : beat_last;

  always_comb begin
    if (!beat_valid_q)
      current_word = beat_data[31:0];
    else if (half_q)
      current_word = beat_q[63:32];
    else
      current_word = beat_q[31:0];
  end

  logic word_request;
  logic word_accept;
  logic last_word;
  logic beat_end;
  logic prefetch;

  assign word_request = writing_q && current_valid && !hold;
  assign word_accept = word_request && (!target_dmem_q || dmem_in_accept);
  assign last_word = remaining_q == 11'd1 || (current_half && current_last);
  assign beat_end = current_half || last_word;
  assign prefetch = word_accept && beat_valid_q && beat_end && !last_word && beat_available;

  // a header is taken in the cycle that writes the last word of the packet before it
  logic header_take;
  logic discard_take;
  logic [3:0] command;
  logic [10:0] count;
  logic reply_command;
  logic write_start;
  logic control_take;

  assign command = beat_data[63:60];
  assign count = beat_data[42:32];
  assign reply_command = command == COMMAND_READ || command == COMMAND_STATUS;

  // A read or status header waits in the FIFO while a null beat is owed. Taken earlier, its reply could
  // be cut by a second core reset and folded into the same null beat.
  assign header_take = beat_available && !in_packet_q && !reply_busy && !(null_owed && reply_command)
                       && !hold && (!writing_q || (word_accept && last_word));
  assign discard_take = beat_available && in_packet_q && !writing_q && !hold;
  assign write_start = header_take && command == COMMAND_WRITE && count != '0 && !beat_last;
  assign control_take = header_take && command == COMMAND_CONTROL && 32'(beat_data[50:48]) < THREADS;

  assign beat_pop = header_take || discard_take || (word_accept && !beat_valid_q) || prefetch;

  assign reply_start = header_take && reply_command;
  assign reply_status = command == COMMAND_STATUS;
  assign reply_word = beat_data[9:0];
  assign reply_count = count;

  always_ff @(posedge clk) begin
    if (stream_reset)
      in_packet_q <= 1'b0;
    else if (beat_pop)
      in_packet_q <= !beat_last;
  end

  // beat register
  always_ff @(posedge clk) begin
    if (hold) begin
      beat_valid_q <= 1'b0;
    end else if (word_accept) begin
      if (!beat_valid_q) begin
        beat_valid_q <= !last_word;
        half_q <= 1'b1;
      end else if (!beat_end) begin
        half_q <= 1'b1;
      end else begin
        beat_valid_q <= prefetch;
        half_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_accept && (!beat_valid_q || prefetch)) begin
      beat_q <= beat_data;
      beat_last_q <= beat_last;
    end
  end

  // write address and count
  always_ff @(posedge clk) begin
    if (hold)
      writing_q <= 1'b0;
    else if (header_take)
      writing_q <= write_start;
    else if (word_accept && last_word)
      writing_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      target_dmem_q <= beat_data[56];
      remaining_q <= count;
      address_q <= beat_data[9:0];
      slot_q <= 2'd0;
    end else if (word_accept) begin
      remaining_q <= remaining_q - 11'd1;
      if (target_dmem_q) begin
        address_q <= address_q + 10'd1;
      end else if (slot_q == 2'd2) begin
        slot_q <= 2'd0;
        address_q <= address_q + 10'd1;
      end else begin
        slot_q <= slot_q + 2'd1;
      end
    end
  end

  // data memory write goes straight to the port 0 arbiter
  assign dmem_in_valid = word_request && target_dmem_q;
  assign dmem_in_word = address_q;
  assign dmem_in_wdata = current_word;

  // instruction memory write leaves from registers because it travels to the north band
  always_ff @(posedge clk) begin
    if (hold)
      imem_write_valid <= 1'b0;
    else
      imem_write_valid <= word_accept && !target_dmem_q;
  end

  always_ff @(posedge clk) begin
    if (word_accept && !target_dmem_q) begin
      imem_write_slot <= slot_q;
      imem_write_packet <= address_q[8:0];
      imem_write_word <= current_word;
    end
  end

  // thread control
  always_ff @(posedge clk) begin
    if (hold)
      ctrl_valid <= 1'b0;
    else
      ctrl_valid <= control_take;
  end

  always_ff @(posedge clk) begin
    if (control_take) begin
      ctrl_thread <= beat_data[48 +: TW];
      ctrl_pc <= beat_data[8:0];
      ctrl_enable <= beat_data[44];
    end
  end

endmodule
