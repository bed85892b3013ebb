// Pending-mask table

module mfe_mask_table #(
  parameter int LINES = 128,
  parameter int LINE_BITS = $clog2(LINES)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // row set by a stored first beat
  input  logic                       set,
  input  logic [LINE_BITS-1:0]       set_line,
  input  logic [7:0]                 set_mask,

  // bit cleared by the grant of a destination's last beat
  input  logic [7:0]                 clear,
  input  logic [7:0][LINE_BITS-1:0]  clear_line,

  output logic [LINES-1:0]           line_busy
);

  logic [LINES-1:0][7:0] mask_q;
  logic [LINES-1:0][7:0] mask_next;

  // Set a new row, clear the bits of the last beats granted
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      logic [7:0] cleared;
      for (int d = 0; d < 8; d++) begin
        cleared[d] = clear[d] & (int'(clear_line[d]) == line);
      end
      if (set && int'(set_line) == line) begin
        mask_next[line] = set_mask;
      end else begin
        mask_next[line] = mask_q[line] & ~cleared;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else begin
      mask_q <= mask_next;
    end
  end

  // Report a line free once its last copy has been granted
  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      line_busy[line] = |mask_q[line];
    end
  end

  // Check that rows are set only when free and bits cleared only once
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!set || mask_q[set_line] == 8'h00);
      for (int d = 0; d < 8; d++) begin
        logic [7:0] row;
        row = mask_q[clear_line[d]];
        assert (!clear[d] || row[d]);
        assert (!(set && clear[d] && clear_line[d] == set_line));
      end
    end
  end

endmodule
