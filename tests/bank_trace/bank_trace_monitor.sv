module bank_trace_monitor (
  input logic clk,
  input logic [3:0] lane_enable,
  input logic [9:0] port0_word,
  input logic rd_valid,
  input logic [9:0] rd_word
);

  int file = 0;

  initial begin
    string file_name;
    if ($value$plusargs("bank_trace=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0) $fatal(1, "bank trace: cannot open %s", file_name);
    end
  end

  // A word is written only while its port is selected, because the word of an idle port is left over
  // from an earlier access and would count against a bank that the port does not use.
  always @(posedge clk) begin
    if (file != 0)
      $fwrite(file, "%b %s %b %s\n", lane_enable, lane_enable != '0 ? $sformatf("%h", port0_word) : "---",
              rd_valid, rd_valid ? $sformatf("%h", rd_word) : "---");
  end

  final begin
    if (file != 0) $fclose(file);
  end

endmodule

bind data_memory bank_trace_monitor u_bank_trace (
  .clk(clk),
  .lane_enable(lane_enable),
  .port0_word(port0_word),
  .rd_valid(rd_valid),
  .rd_word(rd_word)
);
