// Destination pointer queue

module mfe_ptr_queue #(
  parameter int NUM_BANKS = 4,
  parameter int LINE_BITS = 7
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // pointer pushed by a stored first beat, and the end of an epoch of
  // stored replies
  input  logic                 push,
  input  logic                 epoch_end,
  input  logic [11:0]          push_tag,
  input  logic [LINE_BITS-1:0] push_line,
  input  logic [NUM_BANKS-1:0] push_bank0,
  input  logic [5:0]           push_addr0,

  // head beat granted in this cycle
  input  logic                 grant,

  // open line still waiting for its second beat
  input  logic                 second_waiting_next,
  input  logic [LINE_BITS-1:0] open_line_next,

  // head, decoded for the allocator
  output logic                 head_valid,
  output logic                 head_blocked,
  output logic [NUM_BANKS-1:0] head_bank,
  output logic [5:0]           head_addr,
  output logic                 head_last,
  output logic [LINE_BITS-1:0] head_line,
  output logic [11:0]          head_tag,

  // epochs ended since the head's reply, and the replies waiting, for the
  // bank pick
  output logic [5:0]           age,
  output logic [6:0]           occupancy,

  // free entries, thermometer-coded up to three
  output logic [2:0]           room
);

  localparam bit PAIRED = (NUM_BANKS % 2) == 0;
  localparam int SLOT_BITS = PAIRED ? 6 : 5;

  // Hold up to the head and next registers plus 64 macro entries. The tail
  // register only stages a push on its way into the macro.
  localparam int CAPACITY = 66;

  // Admit one reply fewer than the queue holds. At one beat a cycle with this
  // queue full and its link named by every reply, the reply being written is
  // then in the other bank pair from the head's (4 banks), so the write keeps
  // off the bank that the head reads next. With all 66 admitted the two met
  // in one cycle of five, and ingress stayed at 0.8 beats a cycle.
  localparam int LIMIT = CAPACITY - 1;

  logic                 head_valid_q;
  logic                 head_blocked_q;
  logic [NUM_BANKS-1:0] head_bank_q;
  logic [5:0]           head_addr_q;
  logic                 head_last_q;
  logic [LINE_BITS-1:0] head_line_q;
  logic [11:0]          head_tag_q;
  logic [5:0]           age_q;
  logic [1:0]           epochs_q;
  logic                 next_valid_q;
  logic [LINE_BITS-1:0] next_line_q;
  logic [11:0]          next_tag_q;
  logic [1:0]           next_step_q;
  logic                 tail_valid_q;
  logic [LINE_BITS-1:0] tail_line_q;
  logic [11:0]          tail_tag_q;
  logic [1:0]           tail_step_q;
  logic                 read_valid_q;
  logic [6:0]           stored_q;
  logic [5:0]           write_ptr_q;
  logic [5:0]           read_ptr_q;
  logic [6:0]           occupancy_q;
  logic [6:0]           occupancy_up;
  logic [6:0]           occupancy_down;
  logic [6:0]           occupancy_next;

  logic                 head_valid_next;
  logic                 head_blocked_next;
  logic [NUM_BANKS-1:0] head_bank_next;
  logic [5:0]           head_addr_next;
  logic                 head_last_next;
  logic [LINE_BITS-1:0] head_line_next;
  logic [11:0]          head_tag_next;
  logic                 next_valid_next;
  logic [LINE_BITS-1:0] next_line_next;
  logic [11:0]          next_tag_next;
  logic [1:0]           next_step_next;
  logic [1:0]           pop_step;
  logic [6:0]           age_kept;
  logic [6:0]           age_popped;

  logic                 pop;
  logic                 advance;
  logic                 read_issue;
  logic                 write_issue;
  logic                 tail_direct;
  logic                 behind_empty;
  logic                 push_to_head;
  logic                 push_to_next;
  logic                 push_to_tail;
  logic [20:0]          macro_data;
  logic                 unused_read_bits;
  logic [LINE_BITS-1:0] read_line;
  logic [11:0]          read_tag;
  logic [1:0]           read_step;
  logic [NUM_BANKS-1:0] second_bank;
  logic [5:0]           second_addr;
  logic [NUM_BANKS-1:0] next_bank0;
  logic [5:0]           next_addr0;
  logic [NUM_BANKS-1:0] read_bank0;
  logic [5:0]           read_addr0;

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

  assign pop = grant & head_last_q;
  assign advance = grant & !head_last_q;

  // Schedule the single macro port from registered state only, so that
  // neither the grant nor the capture flops reach the macro pins. A refill
  // read of the next register goes first. A push waits in the tail register
  // for the following edge, which is always free because reads are two
  // edges apart.
  assign read_issue = (stored_q != 7'd0) & !next_valid_q & !read_valid_q;
  assign tail_direct = tail_valid_q & !next_valid_q & !read_valid_q & (stored_q == 7'd0);
  assign write_issue = tail_valid_q & !read_issue & !tail_direct;

  // Route the push to the first free place behind the older entries
  assign behind_empty = !read_valid_q & (stored_q == 7'd0) & !tail_valid_q;
  assign push_to_head = push & behind_empty & !next_valid_q & (pop | !head_valid_q);
  assign push_to_next = push & behind_empty &
                        (next_valid_q ? pop : (head_valid_q & !pop));
  assign push_to_tail = push & !push_to_head & !push_to_next;

  // Decode the candidates for the next head
  assign {second_bank, second_addr} = place(head_line_q, 1'b1);
  assign {next_bank0, next_addr0} = place(next_line_q, 1'b0);
  assign read_line = macro_data[LINE_BITS-1:0];
  assign read_tag = macro_data[19:8];
  assign read_step = {macro_data[20], macro_data[7]};
  assign unused_read_bits = ^macro_data[6:0];
  assign {read_bank0, read_addr0} = place(read_line, 1'b0);

  // Advance the head with this cycle's grant
  always_comb begin
    head_valid_next = head_valid_q;
    head_blocked_next = head_blocked_q & second_waiting_next;
    head_bank_next = head_bank_q;
    head_addr_next = head_addr_q;
    head_last_next = head_last_q;
    head_line_next = head_line_q;
    head_tag_next = head_tag_q;
    if (advance) begin
      head_last_next = 1'b1;
      head_bank_next = second_bank;
      head_addr_next = second_addr;
      head_blocked_next = second_waiting_next & (head_line_q == open_line_next);
    end else if (pop || !head_valid_q) begin
      head_last_next = 1'b0;
      head_blocked_next = 1'b0;
      if (next_valid_q) begin
        head_valid_next = 1'b1;
        head_bank_next = next_bank0;
        head_addr_next = next_addr0;
        head_line_next = next_line_q;
        head_tag_next = next_tag_q;
      end else if (read_valid_q) begin
        head_valid_next = 1'b1;
        head_bank_next = read_bank0;
        head_addr_next = read_addr0;
        head_line_next = read_line;
        head_tag_next = read_tag;
      end else if (push_to_head) begin
        head_valid_next = 1'b1;
        head_bank_next = push_bank0;
        head_addr_next = push_addr0;
        head_line_next = push_line;
        head_tag_next = push_tag;
      end else begin
        head_valid_next = 1'b0;
      end
    end
  end

  // Refill the next register in queue order
  always_comb begin
    next_valid_next = next_valid_q;
    next_line_next = next_line_q;
    next_tag_next = next_tag_q;
    next_step_next = next_step_q;
    if (!next_valid_q || pop) begin
      next_valid_next = 1'b1;
      if (read_valid_q && !pop) begin
        next_line_next = read_line;
        next_tag_next = read_tag;
        next_step_next = read_step;
      end else if (tail_direct) begin
        next_line_next = tail_line_q;
        next_tag_next = tail_tag_q;
        next_step_next = tail_step_q;
      end else if (push_to_next) begin
        next_line_next = push_line;
        next_tag_next = push_tag;
        next_step_next = epochs_q;
      end else begin
        next_valid_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      next_valid_q <= next_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    head_blocked_q <= head_blocked_next;
    head_bank_q <= head_bank_next;
    head_addr_q <= head_addr_next;
    head_last_q <= head_last_next;
    head_line_q <= head_line_next;
    head_tag_q <= head_tag_next;
    next_line_q <= next_line_next;
    next_tag_q <= next_tag_next;
    next_step_q <= next_step_next;
  end

  // Hold a push in the tail register until the macro port is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q <= 1'b0;
    end else if (push_to_tail) begin
      tail_valid_q <= 1'b1;
    end else if (write_issue || tail_direct) begin
      tail_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_to_tail) begin
      tail_line_q <= push_line;
      tail_tag_q <= push_tag;
      tail_step_q <= epochs_q;
    end
  end

  // Step the macro pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      stored_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      read_valid_q <= read_issue;
      if (write_issue) begin
        write_ptr_q <= write_ptr_q + 6'd1;
      end
      if (read_issue) begin
        read_ptr_q <= read_ptr_q + 6'd1;
      end
      stored_q <= stored_q + 7'(write_issue) - 7'(read_issue);
    end
  end

  mfe_sram_64x21 u_sram (
    .clk        (clk),
    .enable     (read_issue | write_issue),
    .write      (write_issue),
    .address    (write_issue ? write_ptr_q : read_ptr_q),
    .write_data ({tail_step_q[1], tail_tag_q, tail_step_q[0], 7'(tail_line_q)}),
    .read_data  (macro_data)
  );

  // Count the epochs ended since the last push, up to three. Each entry
  // keeps this step from the entry before it, so the head's age follows the
  // queue without a sequence number per line. Three or more epochs apart
  // reads as three, which can only make the head look older.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epochs_q <= '0;
    end else if (push) begin
      epochs_q <= 2'(epoch_end);
    end else if (epoch_end && epochs_q != 2'd3) begin
      epochs_q <= epochs_q + 2'd1;
    end
  end

  // Age the head by every epoch that ends after it, and step back when the
  // next entry takes its place. Both outcomes come from registered state, so
  // that the late pop only selects. The age stops at 63: a pop with a step
  // of 0 in a cycle that ends an epoch at 63 keeps 63, and only a step
  // larger than the age gives 0.
  assign pop_step = next_valid_q ? next_step_q : read_step;
  assign age_kept = {1'b0, age_q} + 7'(epoch_end);
  assign age_popped = age_kept - 7'(pop_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q <= '0;
    end else if (!head_valid_q) begin
      age_q <= 6'(epoch_end);
    end else if (pop) begin
      if (!(next_valid_q || read_valid_q)) begin
        age_q <= 6'(epoch_end);
      end else if (age_popped[6]) begin
        age_q <= age_kept[6] ? 6'h3f : '0;
      end else begin
        age_q <= age_popped[5:0];
      end
    end else if (age_kept[6]) begin
      age_q <= 6'h3f;
    end else begin
      age_q <= age_kept[5:0];
    end
  end

  // Count the replies waiting, head included, with the late pop as the last
  // select and no adder shared between both directions
  always_comb begin
    logic carry_up;
    logic carry_down;
    carry_up = 1'b1;
    carry_down = 1'b1;
    for (int i = 0; i < 7; i++) begin
      occupancy_up[i] = occupancy_q[i] ^ carry_up;
      occupancy_down[i] = occupancy_q[i] ^ carry_down;
      carry_up = carry_up & occupancy_q[i];
      carry_down = carry_down & !occupancy_q[i];
    end
  end

  assign occupancy_next = pop ? (push ? occupancy_q : occupancy_down) :
                                (push ? occupancy_up : occupancy_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
    end
  end

  assign age = age_q;
  assign occupancy = occupancy_q;
  assign room[0] = occupancy_q <= 7'(LIMIT - 1);
  assign room[1] = occupancy_q <= 7'(LIMIT - 2);
  assign room[2] = occupancy_q <= 7'(LIMIT - 3);

  assign head_valid = head_valid_q;
  assign head_blocked = head_blocked_q;
  assign head_bank = head_bank_q;
  assign head_addr = head_addr_q;
  assign head_last = head_last_q;
  assign head_line = head_line_q;
  assign head_tag = head_tag_q;

  // Check the queue order invariants
  always @(posedge clk) begin
    if (rst_n) begin
      assert (head_valid_q || (!next_valid_q && !read_valid_q && !tail_valid_q && stored_q == 7'd0));
      assert (!(read_valid_q && next_valid_q));
      assert (!pop || next_valid_q || read_valid_q || (stored_q == 7'd0 && !tail_valid_q));
      assert (!(push_to_tail && tail_valid_q && !write_issue && !tail_direct));
      assert (!write_issue || stored_q < 7'd64);
      assert (!grant || head_valid_q);
      assert (occupancy_q <= 7'(LIMIT));
      assert (occupancy_q == 7'(head_valid_q) + 7'(next_valid_q) + 7'(read_valid_q) +
                             7'(tail_valid_q) + stored_q);
    end
  end

endmodule
