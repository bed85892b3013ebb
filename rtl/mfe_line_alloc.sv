// Free-line allocator

module mfe_line_alloc #(
  parameter int NUM_BANKS = 4,
  parameter int LINES = 32 * NUM_BANKS,
  parameter int LINE_BITS = $clog2(LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // lines whose pending mask is not zero
  input  logic [LINES-1:0]     line_busy,

  // the next line is taken by a stored first beat
  input  logic                 consume,

  // next line, decoded for both beats
  output logic                 next_valid,
  output logic [LINE_BITS-1:0] next_line,
  output logic [NUM_BANKS-1:0] next_bank0,
  output logic [5:0]           next_addr0,
  output logic [NUM_BANKS-1:0] next_bank1,
  output logic [5:0]           next_addr1,

  // free lines, thermometer-coded up to three
  output logic [2:0]           lines_free
);

  // Even bank counts pair the banks, odd counts use a base bank per line
  localparam bit PAIRED = (NUM_BANKS % 2) == 0;
  localparam int GROUPS = PAIRED ? NUM_BANKS / 2 : NUM_BANKS;
  localparam int SLOT_BITS = PAIRED ? 6 : 5;
  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int GROUP_STEP = PAIRED ? 1 : 2;
  localparam int GROUP_BITS = LINE_BITS - SLOT_BITS;

  logic                 next_valid_q;
  logic [LINE_BITS-1:0] next_line_q;
  logic [NUM_BANKS-1:0] next_bank0_q;
  logic [5:0]           next_addr0_q;
  logic [NUM_BANKS-1:0] next_bank1_q;
  logic [5:0]           next_addr1_q;
  logic [LINES-1:0]     free;
  logic [GROUPS-1:0]    group_free;
  logic [GROUPS-1:0][SLOT_BITS-1:0] group_slot;
  logic [GROUP_BITS-1:0] last_group;
  logic                 candidate_valid;
  logic [LINE_BITS-1:0] candidate_line;
  logic                 load;

  // Decode a line and beat into a one-hot bank and a bank entry
  function automatic logic [NUM_BANKS+5:0] place(input logic [LINE_BITS-1:0] line,
                                                 input logic beat);
    int group;
    int bank;
    logic [5:0] addr;
    group = int'(line[LINE_BITS-1:SLOT_BITS]);
    if (PAIRED) begin
      bank = 2 * group + int'(beat);
      addr = 6'(line[SLOT_BITS-1:0]);
    end else begin
      bank = group + int'(beat);
      if (bank == NUM_BANKS) begin
        bank = 0;
      end
      addr = {5'(line[SLOT_BITS-1:0]), beat};
    end
    return {NUM_BANKS'(1) << bank, addr};
  endfunction

  // Free lines, leaving out the one already named
  always_comb begin
    free = ~line_busy;
    if (next_valid_q) begin
      free[next_line_q] = 1'b0;
    end
  end

  // Find the lowest free slot of every pair or base with a balanced tree
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [SLOTS-1:0] any;
      logic [SLOTS-1:0][SLOT_BITS-1:0] index;
      any = free[g * SLOTS +: SLOTS];
      index = '0;
      for (int level = 0; level < SLOT_BITS; level++) begin
        for (int i = 0; i < SLOTS / 2; i++) begin
          if (i < (SLOTS >> (level + 1))) begin
            if (any[2 * i]) begin
              index[i] = index[2 * i];
            end else begin
              index[i] = index[2 * i + 1] | SLOT_BITS'(1 << level);
            end
            any[i] = any[2 * i] | any[2 * i + 1];
          end
        end
      end
      group_free[g] = any[0];
      group_slot[g] = index[0];
    end
  end

  // Prefer the group after the last line, so that the beats rotate through
  // the banks. With an odd count the base right after the last one comes
  // last, because its beat 0 shares a bank with the last line's beat 1.
  assign last_group = next_line_q[LINE_BITS-1:SLOT_BITS];

  always_comb begin
    candidate_valid = 1'b0;
    candidate_line = '0;
    for (int last = 0; last < GROUPS; last++) begin
      if (int'(last_group) == last) begin
        for (int k = GROUPS - 1; k >= 0; k--) begin
          if (group_free[(last + GROUP_STEP + k) % GROUPS]) begin
            candidate_valid = 1'b1;
            candidate_line = {GROUP_BITS'((last + GROUP_STEP + k) % GROUPS),
                              group_slot[(last + GROUP_STEP + k) % GROUPS]};
          end
        end
      end
    end
  end

  // Reload the next line when it is taken or empty
  assign load = consume | !next_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_line_q <= '0;
    end else if (load) begin
      next_valid_q <= candidate_valid;
      if (candidate_valid) begin
        next_line_q <= candidate_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {next_bank0_q, next_addr0_q} <= place(candidate_line, 1'b0);
      {next_bank1_q, next_addr1_q} <= place(candidate_line, 1'b1);
    end
  end

  assign next_valid = next_valid_q;
  assign next_line = next_line_q;
  assign next_bank0 = next_bank0_q;
  assign next_addr0 = next_addr0_q;
  assign next_bank1 = next_bank1_q;
  assign next_addr1 = next_addr1_q;

  // Count free lines up to three with a balanced tree. The next line has a
  // zero mask, so it is counted too.
  always_comb begin
    logic [255:0] one;
    logic [255:0] two;
    logic [255:0] three;
    one = '0;
    two = '0;
    three = '0;
    one[LINES-1:0] = ~line_busy;
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i < (128 >> level)) begin
          three[i] = three[2 * i] | three[2 * i + 1] | (two[2 * i] & one[2 * i + 1]) |
                     (one[2 * i] & two[2 * i + 1]);
          two[i] = two[2 * i] | two[2 * i + 1] | (one[2 * i] & one[2 * i + 1]);
          one[i] = one[2 * i] | one[2 * i + 1];
        end
      end
    end
    lines_free = {three[0], two[0], one[0]};
  end

  // Check that a taken line was valid
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!consume || next_valid_q);
    end
  end

endmodule
