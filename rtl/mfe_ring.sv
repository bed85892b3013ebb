// Register ring node

module mfe_ring (
  // ring clock, reset and test
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,

  // register ring
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  // limit load
  input  logic          limit_req,
  output logic          limit_ack,
  output logic [63:0]   limit_hold,

  // snapshot
  output logic          snap_req,
  input  logic          snap_ack,
  input  logic [511:0]  snapshot,

  // ring reset towards the core
  output logic          ring_rst_sync_n
);

  localparam logic [2:0] OPCODE_WRITE     = 3'd1;
  localparam logic [2:0] OPCODE_READ      = 3'd2;
  localparam logic [2:0] OPCODE_ERROR     = 3'd4;
  localparam logic [2:0] OPCODE_WRITE_ACK = 3'd5;
  localparam logic [2:0] OPCODE_READ_DATA = 3'd6;
  localparam logic [2:0] OPCODE_BUSY      = 3'd7;

  localparam logic [5:0] ADDRESS_SNAPSHOT   = 6'h08;
  localparam logic [7:0] CREDIT_LIMIT_RESET = 8'd16;

  logic            limit_req_sync;
  logic            limit_req_seen;
  logic            limit_capture;
  logic            limit_clk;
  logic            snap_ack_sync;
  logic            snap_pending;
  logic            snap_done;
  logic            snap_start;
  logic            frame_valid;
  logic [47:0]     frame;
  logic [2:0]      opcode;
  logic [6:0]      hop_count;
  logic [5:0]      address;
  logic [7:0]      limit_data;
  logic            is_request;
  logic            is_local;
  logic            local_write;
  logic            limit_selected;
  logic            snapshot_selected;
  logic            counter_selected;
  logic            limit_write;
  logic [7:0][7:0] credit_limit;
  logic [7:0]      limit_value;
  logic [31:0]     counter_value;
  logic [31:0]     read_value;
  logic [47:0]     response;

  // Synchronize the ring reset
  mfe_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (ring_rst_sync_n)
  );

  // Synchronize the core handshakes
  mfe_sync u_limit_req_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_sync_n),
    .async_in (limit_req),
    .sync_out (limit_req_sync)
  );

  mfe_sync u_snap_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_sync_n),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  // Register the incoming frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    frame <= ring_in_data;
  end

  // Split the frame
  assign opcode     = frame[47:45];
  assign hop_count  = frame[44:38];
  assign address    = frame[37:32];
  assign limit_data = frame[7:0];

  // Decode requests for this node
  assign is_request  = !opcode[2];
  assign is_local    = is_request && (hop_count == 7'd0);
  assign local_write = frame_valid && is_local && (opcode == OPCODE_WRITE);

  // Decode the address
  assign limit_selected    = (address[5:3] == 3'b000);
  assign snapshot_selected = (address == ADDRESS_SNAPSHOT);
  assign counter_selected  = (address[5:4] == 2'b01);

  // Write the credit limits
  assign limit_write = local_write && limit_selected;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      credit_limit <= {8{CREDIT_LIMIT_RESET}};
    end else if (limit_write) begin
      credit_limit[address[2:0]] <= limit_data;
    end
  end

  // Track the snapshot
  // A write to SNAPSHOT while one is pending only gets its acknowledge, so
  // the clear wins over a start at the same edge.
  assign snap_start = local_write && snapshot_selected;
  assign snap_done  = snap_req && snap_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      snap_pending <= 1'b0;
    end else if (snap_done) begin
      snap_pending <= 1'b0;
    end else if (snap_start) begin
      snap_pending <= 1'b1;
    end
  end

  // Raise the request once the last acknowledge has fallen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      snap_req <= 1'b0;
    end else begin
      snap_req <= snap_pending && !snap_ack_sync;
    end
  end

  // Select the read value
  // The snapshot comes from clk flops without a synchronizer. It is stable
  // while no snapshot is pending, and counter reads answer BUSY otherwise.
  assign limit_value   = credit_limit[address[2:0]];
  assign counter_value = snapshot[32*address[3:0] +: 32];

  always_comb begin
    read_value = 32'd0;
    if (limit_selected) begin
      read_value[7:0] = limit_value;
    end
    if (snapshot_selected) begin
      read_value[0] = snap_pending;
    end
    if (counter_selected) begin
      read_value = counter_value;
    end
  end

  // Build the response
  always_comb begin
    response = frame;
    if (is_request && !is_local) begin
      response[44:38] = hop_count - 7'd1;
    end
    if (is_local) begin
      case (opcode)
        OPCODE_WRITE: begin
          response[47:45] = OPCODE_WRITE_ACK;
        end
        OPCODE_READ: begin
          if (counter_selected && snap_pending) begin
            response[47:45] = OPCODE_BUSY;
            response[31:0]  = 32'd0;
          end else begin
            response[47:45] = OPCODE_READ_DATA;
            response[31:0]  = read_value;
          end
        end
        default: begin
          response[47:45] = OPCODE_ERROR;
          response[31:0]  = 32'd0;
        end
      endcase
    end
  end

  // Register the outgoing frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= frame_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= response;
  end

  // Detect a new limit request
  assign limit_capture = limit_req_sync && !limit_req_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      limit_req_seen <= 1'b0;
      limit_ack      <= 1'b0;
    end else begin
      limit_req_seen <= limit_req_sync;
      limit_ack      <= limit_req_sync && limit_req_seen;
    end
  end

  // Capture the limits for the core
  // The ack rises one edge after the capture, so the core never samples the
  // hold flops while they change.
  mfe_clock_gate u_limit_gate (
    .clk         (ring_clk),
    .enable      (limit_capture),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_hold <= credit_limit;
  end

endmodule
