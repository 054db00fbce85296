// Row FIFO of the merge, 8 entries, each entry behind its own clock gate
module ce_row_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [128:0] write_data,
  input  logic         read,
  output logic [128:0] read_data,
  output logic         empty,
  output logic [3:0]   count
);

  logic [7:0][128:0] storage;
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;

  // Storage. The entries hold data only, so their gates ignore the reset.
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic         entry_clk;
    logic [128:0] entry_data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .rst_n       (1'b1),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(write) - 4'(read);
    end
  end

  assign read_data = storage[read_pointer];
  assign empty = count == 4'd0;

endmodule
