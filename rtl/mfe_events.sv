// Event counters and limit load

module mfe_events (
  // core clock, reset and test
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // event pulses
  input  logic          ev_reply_stored,
  input  logic          ev_beat_accepted,
  input  logic          ev_zero_mask,
  input  logic          ev_first_beat_last,
  input  logic          ev_second_no_last,
  input  logic          ev_ingress_stall,
  input  logic [7:0]    ev_credit_overflow,
  input  logic [7:0]    ev_credit_returned,
  input  logic [7:0]    ev_beat_sent,

  // limit load with the ring
  output logic          limit_req,
  input  logic          limit_ack,
  input  logic [63:0]   limit_hold,
  input  logic          ring_rst_sync_n,

  // limits for the credit counters
  output logic          limit_load,
  output logic [63:0]   limits,
  output logic          limits_loaded,

  // snapshot with the ring
  input  logic          snap_req,
  output logic          snap_ack,
  output logic [511:0]  snapshot
);

  logic              limit_ack_sync;
  logic              ring_ready;
  logic              limit_draining;
  logic              limit_start;
  logic              limit_taken;
  logic              limit_finished;
  logic              snap_req_sync;
  logic              snap_take;
  logic              snapshot_clk;
  logic              reply_stored;
  logic              beat_accepted;
  logic              zero_mask;
  logic              first_beat_last;
  logic              second_no_last;
  logic              ingress_stall;
  logic [7:0]        credit_overflow;
  logic [7:0]        credit_returned;
  logic [7:0]        beat_sent;
  logic [3:0]        overflow_ones;
  logic [3:0]        returned_ones;
  logic [15:0][3:0]  increment;
  logic [15:0][31:0] count;

  // Synchronize the ring side
  mfe_sync u_limit_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (limit_ack),
    .sync_out (limit_ack_sync)
  );

  mfe_sync u_ring_rst_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_sync_n),
    .sync_out (ring_ready)
  );

  // Keep the snapshot handshake out of the core reset
  // A core reset just after the ack rose would otherwise let the core see the
  // old request again and rewrite the copy after the ring has stopped waiting.
  mfe_sync u_snap_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (snap_req),
    .sync_out (snap_req_sync)
  );

  // Step the limit load
  // A ring reset seen before the end discards the load, which starts again
  // once the ring is out of reset and its ack has fallen. The ring reset
  // synchronizer reads 0 for two cycles after a core reset, so the first
  // request waits for it as well.
  assign limit_start    = !limits_loaded && !limit_req && !limit_draining && !limit_ack_sync;
  assign limit_taken    = limit_req && limit_ack_sync;
  assign limit_finished = limit_draining && !limit_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_req      <= 1'b0;
      limit_draining <= 1'b0;
      limits_loaded  <= 1'b0;
    end else if (!ring_ready) begin
      limit_req      <= 1'b0;
      limit_draining <= 1'b0;
    end else if (limit_start) begin
      limit_req <= 1'b1;
    end else if (limit_taken) begin
      limit_req      <= 1'b0;
      limit_draining <= 1'b1;
    end else if (limit_finished) begin
      limit_draining <= 1'b0;
      limits_loaded  <= 1'b1;
    end
  end

  // Pulse the load as the ack arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_load <= 1'b0;
    end else begin
      limit_load <= limit_taken && ring_ready;
    end
  end

  // Pass the held limits through
  assign limits = limit_hold;

  // Register the events
  // These flops are reset with the counters, so that a pulse sampled at the
  // last edge of a core reset is not counted after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_stored    <= 1'b0;
      beat_accepted   <= 1'b0;
      zero_mask       <= 1'b0;
      first_beat_last <= 1'b0;
      second_no_last  <= 1'b0;
      ingress_stall   <= 1'b0;
      credit_overflow <= 8'd0;
      credit_returned <= 8'd0;
      beat_sent       <= 8'd0;
    end else begin
      reply_stored    <= ev_reply_stored;
      beat_accepted   <= ev_beat_accepted;
      zero_mask       <= ev_zero_mask;
      first_beat_last <= ev_first_beat_last;
      second_no_last  <= ev_second_no_last;
      ingress_stall   <= ev_ingress_stall;
      credit_overflow <= ev_credit_overflow;
      credit_returned <= ev_credit_returned;
      beat_sent       <= ev_beat_sent;
    end
  end

  // Count the per-link pulses
  always_comb begin
    overflow_ones = 4'd0;
    returned_ones = 4'd0;
    for (int link = 0; link < 8; link++) begin
      overflow_ones = overflow_ones + {3'd0, credit_overflow[link]};
      returned_ones = returned_ones + {3'd0, credit_returned[link]};
    end
  end

  // Map the events onto the counters
  assign increment[0] = {3'd0, reply_stored};
  assign increment[1] = {3'd0, beat_accepted};
  assign increment[2] = {3'd0, zero_mask};
  assign increment[3] = {3'd0, first_beat_last};
  assign increment[4] = {3'd0, second_no_last};
  assign increment[5] = overflow_ones;
  assign increment[6] = {3'd0, ingress_stall};
  assign increment[7] = returned_ones;

  for (genvar link = 0; link < 8; link++) begin : g_beat_sent
    assign increment[8 + link] = {3'd0, beat_sent[link]};
  end

  // Advance the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        count[index] <= count[index] + {28'd0, increment[index]};
      end
    end
  end

  // Take the snapshot once per request
  assign snap_take = snap_req_sync && !snap_ack;

  always_ff @(posedge clk) begin
    snap_ack <= snap_req_sync;
  end

  mfe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
