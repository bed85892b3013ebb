// Ingress capture and framing

module mfe_ingress #(
  parameter int NUM_BANKS = 4,
  parameter int LINE_BITS = 7
) (
  input  logic                 clk,

  // core reset pin
  input  logic                 rst_in_n,
  input  logic                 test_mode,

  // ingress pins
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [255:0]         in_data,
  input  logic [7:0]           in_mask,
  input  logic [11:0]          in_tag,
  input  logic                 in_last,

  // free lines and queue room, thermometer-coded up to three
  input  logic                 limits_loaded,
  input  logic [2:0]           lines_free,
  input  logic [7:0][2:0]      queue_room,

  // next free line, decoded
  input  logic                 next_valid,
  input  logic [LINE_BITS-1:0] next_line,
  input  logic [NUM_BANKS-1:0] next_bank0,
  input  logic [5:0]           next_addr0,
  input  logic [NUM_BANKS-1:0] next_bank1,
  input  logic [5:0]           next_addr1,

  // first beat stored: line taken, mask row set, pointer pushed
  output logic                 store_first,
  output logic [7:0]           store_mask,
  output logic                 epoch_end,
  output logic [11:0]          store_tag,

  // bank write two edges later, and the banks kept from reads for it
  output logic [NUM_BANKS-1:0] write_bank,
  output logic [NUM_BANKS-1:0] write_block,
  output logic [5:0]           write_addr,
  output logic [255:0]         write_data,

  // open line still waiting for its second beat
  output logic                 second_waiting_next,
  output logic [LINE_BITS-1:0] open_line_next,

  // event pulses
  output logic                 ev_reply_stored,
  output logic                 ev_beat_accepted,
  output logic                 ev_zero_mask,
  output logic                 ev_first_beat_last,
  output logic                 ev_second_no_last,
  output logic                 ev_ingress_stall
);

  logic                 beat_valid_q;
  logic [255:0]         beat_data_q;
  logic [7:0]           beat_mask_q;
  logic [11:0]          beat_tag_q;
  logic                 beat_last_q;
  logic                 ready_q;
  logic                 ready_taken_q;
  logic                 loaded_taken_q;
  logic                 expect_second_q;
  logic                 open_stored_q;
  logic [LINE_BITS-1:0] open_line_q;
  logic [NUM_BANKS-1:0] open_bank1_q;
  logic [5:0]           open_addr1_q;
  logic [NUM_BANKS-1:0] pending_bank_q;
  logic [NUM_BANKS-1:0] pending_bank_next;
  logic [NUM_BANKS-1:0] open_bank1_next;
  logic                 accepted;
  logic                 first_beat;
  logic                 mask_nonzero;
  logic                 store_second;
  logic                 expect_second_next;
  logic                 open_stored_next;
  logic                 ready_next;
  logic                 second_due;
  logic [1:0]           line_need;
  logic [7:0]           room_ok;
  logic                 lines_ok;
  logic [1:0]           epoch_count_q;
  logic                 rst_n;

  // Release the reset through a synchronizer of the ingress's own
  // It sits with the ingress logic, so that the reset gate on in_ready is
  // fed from near the pin. A metastable release can differ from u_core_reset's
  // by one edge. No beat is in flight then, because in_ready stays 0 until
  // the credit limits are loaded, long after the release.
  mfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Capture the pins with no logic in front
  always_ff @(posedge clk) begin
    beat_valid_q <= in_valid;
    beat_data_q <= in_data;
    beat_mask_q <= in_mask;
    beat_tag_q <= in_tag;
    beat_last_q <= in_last;
  end

  // Keep the ready and loaded state that applied at the capture edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_taken_q <= 1'b0;
      loaded_taken_q <= 1'b0;
    end else begin
      ready_taken_q <= ready_q;
      loaded_taken_q <= limits_loaded;
    end
  end

  // Classify the captured beat
  assign accepted = beat_valid_q & ready_taken_q;
  assign first_beat = !expect_second_q;
  assign mask_nonzero = |beat_mask_q;
  assign store_first = accepted & first_beat & !beat_last_q & mask_nonzero;
  assign store_second = accepted & expect_second_q & open_stored_q;
  assign store_mask = beat_mask_q;
  assign store_tag = beat_tag_q;

  // Count stored replies in epochs of four, the unit of the bank pick's ages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count_q <= '0;
    end else if (store_first) begin
      epoch_count_q <= epoch_count_q + 2'd1;
    end
  end

  assign epoch_end = store_first & (&epoch_count_q);

  // Steer the beat to its bank
  always_comb begin
    write_bank = '0;
    write_addr = open_addr1_q;
    if (store_first) begin
      write_bank = next_bank0;
      write_addr = next_addr0;
    end else if (store_second) begin
      write_bank = open_bank1_q;
    end
  end

  assign write_data = beat_data_q;

  // Name one edge ahead the bank that the next captured beat would write, so
  // that the allocation loop starts from a flop and one AND gate. A dropped
  // beat or a zero mask still holds the bank, and the read waits a cycle.
  // The next line cannot change under a first beat. It is reloaded at an
  // edge only after a first beat, and in_ready rises with it empty only for
  // a second beat.
  assign open_bank1_next = store_first ? next_bank1 : open_bank1_q;

  always_comb begin
    if (expect_second_next) begin
      pending_bank_next = open_stored_next ? open_bank1_next : '0;
    end else begin
      pending_bank_next = next_bank0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_bank_q <= '0;
    end else begin
      pending_bank_q <= ready_q ? pending_bank_next : '0;
    end
  end

  assign write_block = beat_valid_q ? pending_bank_q : '0;

  // Advance the framing state
  always_comb begin
    expect_second_next = expect_second_q;
    open_stored_next = open_stored_q;
    if (accepted) begin
      expect_second_next = first_beat & !beat_last_q;
      if (first_beat) begin
        open_stored_next = mask_nonzero;
      end
    end
  end

  assign second_waiting_next = expect_second_next & open_stored_next;
  assign open_line_next = store_first ? next_line : open_line_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second_q <= 1'b0;
      open_stored_q <= 1'b0;
    end else begin
      expect_second_q <= expect_second_next;
      open_stored_q <= open_stored_next;
    end
  end

  // Open the line of a stored first beat
  always_ff @(posedge clk) begin
    if (store_first) begin
      open_line_q <= next_line;
      open_bank1_q <= next_bank1;
      open_addr1_q <= next_addr1;
    end
  end

  // Load ready from registered state only. One line and entry beyond a
  // stored first beat in the capture flops cover the next two beats, because
  // a stored first beat is always followed by its second. A due second beat
  // needs neither, so ready rises for it whatever the room.
  assign line_need = 2'(store_first);
  assign lines_ok = lines_free[line_need];
  assign second_due = !ready_q & expect_second_next;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [2:0] room;
      room = queue_room[d];
      room_ok[d] = room[2'(store_first & store_mask[d])];
    end
  end

  assign ready_next = limits_loaded & (second_due | (lines_ok & (&room_ok)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Drop ready as soon as the reset is asserted, before the next edge
  assign in_ready = ready_q & rst_n;

  // Count events
  assign ev_reply_stored = store_first;
  assign ev_beat_accepted = accepted;
  assign ev_zero_mask = accepted & first_beat & !beat_last_q & !mask_nonzero;
  assign ev_first_beat_last = accepted & first_beat & beat_last_q;
  assign ev_second_no_last = accepted & expect_second_q & !beat_last_q;
  assign ev_ingress_stall = beat_valid_q & !ready_taken_q & loaded_taken_q;

  // Check that a stored first beat always finds a line and that every write
  // was announced to the allocator
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!store_first || next_valid);
      assert ((write_bank & ~write_block) == '0);
    end
  end

endmodule
