// Multicast reply fan-out engine

module mfe #(
  parameter int NUM_BANKS = 4
) (
  // core clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // ring clock and reset
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // ingress replies
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [255:0]  in_data,
  input  logic [7:0]    in_mask,
  input  logic [11:0]   in_tag,
  input  logic          in_last,

  // egress links
  output logic [7:0]    eg_valid,
  output logic [2047:0] eg_data,
  output logic [95:0]   eg_tag,
  output logic [7:0]    eg_last,
  input  logic [7:0]    eg_credit,

  // register ring
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int LINES = 32 * NUM_BANKS;
  localparam int LINE_BITS = $clog2(LINES);

  logic                              core_rst_n;

  logic                              limits_loaded;
  logic                              limit_load;
  logic [63:0]                       limits;
  logic                              limit_req;
  logic                              limit_ack;
  logic [63:0]                       limit_hold;
  logic                              snap_req;
  logic                              snap_ack;
  logic [511:0]                      snapshot;
  logic                              ring_rst_sync_n;

  logic [2:0]                        lines_free;
  logic [LINES-1:0]                  line_busy;
  logic                              next_valid;
  logic [LINE_BITS-1:0]              next_line;
  logic [NUM_BANKS-1:0]              next_bank0;
  logic [5:0]                        next_addr0;
  logic [NUM_BANKS-1:0]              next_bank1;
  logic [5:0]                        next_addr1;

  logic                              store_first;
  logic [7:0]                        store_mask;
  logic [11:0]                       store_tag;
  logic [NUM_BANKS-1:0]              write_bank;
  logic [NUM_BANKS-1:0]              write_block;
  logic [5:0]                        write_addr;
  logic [255:0]                      write_data;
  logic                              second_waiting_next;
  logic [LINE_BITS-1:0]              open_line_next;

  logic [7:0]                        head_valid;
  logic [7:0]                        head_blocked;
  logic [7:0][NUM_BANKS-1:0]         head_bank;
  logic [7:0][5:0]                   head_addr;
  logic [7:0]                        head_last;
  logic [7:0][LINE_BITS-1:0]         head_line;
  logic [7:0][11:0]                  head_tag;
  logic [7:0][5:0]                   head_age;
  logic [7:0][6:0]                   head_occupancy;
  logic                              epoch_end;
  logic [7:0][2:0]                   queue_room;

  logic [7:0]                        credit_ok;
  logic [7:0]                        grant;
  logic [7:0]                        last_grant;
  logic [NUM_BANKS-1:0]              bank_read;
  logic [NUM_BANKS-1:0][5:0]         bank_read_addr;
  logic [NUM_BANKS-1:0][255:0]       read_data;
  logic [7:0]                        grant_valid;
  logic [7:0][NUM_BANKS-1:0]         grant_bank;
  logic [7:0]                        grant_last;
  logic [7:0][11:0]                  grant_tag;

  logic [7:0]                        link_valid;
  logic [7:0][255:0]                 link_data;
  logic [7:0][11:0]                  link_tag;
  logic [7:0]                        link_last;

  logic                              ev_reply_stored;
  logic                              ev_beat_accepted;
  logic                              ev_zero_mask;
  logic                              ev_first_beat_last;
  logic                              ev_second_no_last;
  logic                              ev_ingress_stall;
  logic [7:0]                        ev_credit_overflow;
  logic [7:0]                        ev_credit_returned;

  // Core reset
  mfe_reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  // Ingress
  mfe_ingress #(
    .NUM_BANKS (NUM_BANKS),
    .LINE_BITS (LINE_BITS)
  ) u_ingress (
    .clk                 (clk),
    .rst_in_n            (rst_n),
    .test_mode           (test_mode),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .in_mask             (in_mask),
    .in_tag              (in_tag),
    .in_last             (in_last),
    .limits_loaded       (limits_loaded),
    .lines_free          (lines_free),
    .queue_room          (queue_room),
    .next_valid          (next_valid),
    .next_line           (next_line),
    .next_bank0          (next_bank0),
    .next_addr0          (next_addr0),
    .next_bank1          (next_bank1),
    .next_addr1          (next_addr1),
    .store_first         (store_first),
    .store_mask          (store_mask),
    .epoch_end           (epoch_end),
    .store_tag           (store_tag),
    .write_bank          (write_bank),
    .write_block         (write_block),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .second_waiting_next (second_waiting_next),
    .open_line_next      (open_line_next),
    .ev_reply_stored     (ev_reply_stored),
    .ev_beat_accepted    (ev_beat_accepted),
    .ev_zero_mask        (ev_zero_mask),
    .ev_first_beat_last  (ev_first_beat_last),
    .ev_second_no_last   (ev_second_no_last),
    .ev_ingress_stall    (ev_ingress_stall)
  );

  // Line allocation and pending masks
  mfe_line_alloc #(
    .NUM_BANKS (NUM_BANKS),
    .LINES     (LINES),
    .LINE_BITS (LINE_BITS)
  ) u_line_alloc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .line_busy  (line_busy),
    .consume    (store_first),
    .next_valid (next_valid),
    .next_line  (next_line),
    .next_bank0 (next_bank0),
    .next_addr0 (next_addr0),
    .next_bank1 (next_bank1),
    .next_addr1 (next_addr1),
    .lines_free (lines_free)
  );

  mfe_mask_table #(
    .LINES     (LINES),
    .LINE_BITS (LINE_BITS)
  ) u_mask_table (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .set        (store_first),
    .set_line   (next_line),
    .set_mask   (store_mask),
    .clear      (last_grant),
    .clear_line (head_line),
    .line_busy  (line_busy)
  );

  // Reply buffer banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    mfe_bank u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .write      (write_bank[b]),
      .write_addr (write_addr),
      .write_data (write_data),
      .read       (bank_read[b]),
      .read_addr  (bank_read_addr[b]),
      .read_data  (read_data[b])
    );
  end

  // Destination queues and credits
  for (genvar d = 0; d < 8; d++) begin : g_link
    mfe_ptr_queue #(
      .NUM_BANKS (NUM_BANKS),
      .LINE_BITS (LINE_BITS)
    ) u_queue (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .push                (store_first & store_mask[d]),
      .epoch_end           (epoch_end),
      .push_tag            (store_tag),
      .push_line           (next_line),
      .push_bank0          (next_bank0),
      .push_addr0          (next_addr0),
      .grant               (grant[d]),
      .second_waiting_next (second_waiting_next),
      .open_line_next      (open_line_next),
      .head_valid          (head_valid[d]),
      .head_blocked        (head_blocked[d]),
      .head_bank           (head_bank[d]),
      .head_addr           (head_addr[d]),
      .head_last           (head_last[d]),
      .head_line           (head_line[d]),
      .head_tag            (head_tag[d]),
      .age                 (head_age[d]),
      .occupancy           (head_occupancy[d]),
      .room                (queue_room[d])
    );

    mfe_credit u_credit (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .grant              (grant[d]),
      .credit_return      (eg_credit[d]),
      .limit_load         (limit_load),
      .limit              (limits[8*d +: 8]),
      .credit_ok          (credit_ok[d]),
      .ev_credit_overflow (ev_credit_overflow[d]),
      .ev_credit_returned (ev_credit_returned[d])
    );
  end

  // Bank allocation
  mfe_alloc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_alloc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .head_valid     (head_valid),
    .head_blocked   (head_blocked),
    .head_bank      (head_bank),
    .head_addr      (head_addr),
    .head_last      (head_last),
    .head_tag       (head_tag),
    .head_age       (head_age),
    .head_occupancy (head_occupancy),
    .credit_ok      (credit_ok),
    .write_block    (write_block),
    .grant          (grant),
    .last_grant     (last_grant),
    .bank_read      (bank_read),
    .bank_read_addr (bank_read_addr),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_last     (grant_last),
    .grant_tag      (grant_tag)
  );

  // Crossbar and egress links
  mfe_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .grant_valid (grant_valid),
    .grant_bank  (grant_bank),
    .grant_last  (grant_last),
    .grant_tag   (grant_tag),
    .read_data   (read_data),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .link_tag    (link_tag),
    .link_last   (link_last)
  );

  for (genvar d = 0; d < 8; d++) begin : g_egress
    mfe_egress u_egress (
      .clk        (clk),
      .scan_en    (scan_en),
      .rst_in_n   (rst_n),
      .test_mode  (test_mode),
      .beat_valid (link_valid[d]),
      .beat_data  (link_data[d]),
      .beat_tag   (link_tag[d]),
      .beat_last  (link_last[d]),
      .eg_valid   (eg_valid[d]),
      .eg_data    (eg_data[256*d +: 256]),
      .eg_tag     (eg_tag[12*d +: 12]),
      .eg_last    (eg_last[d])
    );
  end

  // Event counters and the core side of the ring handshakes
  mfe_events u_events (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ev_reply_stored    (ev_reply_stored),
    .ev_beat_accepted   (ev_beat_accepted),
    .ev_zero_mask       (ev_zero_mask),
    .ev_first_beat_last (ev_first_beat_last),
    .ev_second_no_last  (ev_second_no_last),
    .ev_ingress_stall   (ev_ingress_stall),
    .ev_credit_overflow (ev_credit_overflow),
    .ev_credit_returned (ev_credit_returned),
    .ev_beat_sent       (eg_valid),
    .limit_req          (limit_req),
    .limit_ack          (limit_ack),
    .limit_hold         (limit_hold),
    .ring_rst_sync_n    (ring_rst_sync_n),
    .limit_load         (limit_load),
    .limits             (limits),
    .limits_loaded      (limits_loaded),
    .snap_req           (snap_req),
    .snap_ack           (snap_ack),
    .snapshot           (snapshot)
  );

  // Ring node
  mfe_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .limit_req       (limit_req),
    .limit_ack       (limit_ack),
    .limit_hold      (limit_hold),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snapshot        (snapshot),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // Stitch the scan chains after synthesis, so the RTL leaves them open
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
