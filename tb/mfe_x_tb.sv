// Kabale-MFE unknown-output check

`timescale 1ns/1ps

module mfe_x_tb;

  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          in_valid;
  logic          in_ready;
  logic [255:0]  in_data;
  logic [7:0]    in_mask;
  logic [11:0]   in_tag;
  logic          in_last;
  logic [7:0]    eg_valid;
  logic [2047:0] eg_data;
  logic [95:0]   eg_tag;
  logic [7:0]    eg_last;
  logic [7:0]    eg_credit;
  logic          ring_in_valid;
  logic [47:0]   ring_in_data;
  logic          ring_out_valid;
  logic [47:0]   ring_out_data;
  logic [15:0]   scan_out;

  integer cycle;
  integer checked;
  integer failures;
  integer replies;
  integer beat;
  integer link;
  logic   checking;

  mfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_mask        (in_mask),
    .in_tag         (in_tag),
    .in_last        (in_last),
    .eg_valid       (eg_valid),
    .eg_data        (eg_data),
    .eg_tag         (eg_tag),
    .eg_last        (eg_last),
    .eg_credit      (eg_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks
  initial begin
    clk = 0;
    forever begin
      #0.468 clk = 1;
      #0.469 clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #1.313;
    forever begin
      ring_clk = 1;
      #2.5 ring_clk = 0;
      #2.5;
    end
  end

  // check the control outputs at every edge once reset has acted
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      checked = checked + 1;
      if ($isunknown(in_ready) || $isunknown(eg_valid) || $isunknown(eg_last)) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("XCHECK unknown at clk edge %0d: in_ready %b eg_valid %b eg_last %b", cycle, in_ready, eg_valid,
                   eg_last);
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      failures = failures + 1;
      if (failures <= 10) begin
        $display("XCHECK unknown ring_out_valid at %0t", $realtime);
      end
    end
  end

  // return every credit on the next cycle
  always @(negedge clk) begin
    eg_credit <= rst_n ? eg_valid : 8'd0;
  end

  // drive a ring frame for this node, or an idle cycle with unknown data
  task ring_frame(input [47:0] frame);
    begin
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = frame;
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = 48'bx;
    end
  endtask

  initial begin
    cycle = 0;
    checked = 0;
    failures = 0;
    checking = 0;
    rst_n = 1;
    ring_rst_n = 1;
    in_valid = 0;
    in_data = 256'bx;
    in_mask = 8'bx;
    in_tag = 12'bx;
    in_last = 1'bx;
    ring_in_valid = 0;
    ring_in_data = 48'bx;

    // reset both domains, then check from the second clk edge of the reset
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    @(posedge clk);
    @(posedge clk);
    #0.1;
    checking = 1;
    $display("XCHECK resets asserted, checking in_ready, eg_valid, eg_last and ring_out_valid");
    repeat (3) @(posedge ring_clk);
    #1.9 ring_rst_n = 1;
    repeat (6) @(posedge clk);
    #0.31 rst_n = 1;
    wait (in_ready === 1'b1);
    $display("XCHECK limits loaded at clk edge %0d", cycle);

    // replies with data unknown between beats
    for (replies = 0; replies < 24; replies = replies + 1) begin
      for (beat = 0; beat < 2; beat = beat + 1) begin
        @(negedge clk);
        in_valid = 1;
        in_data = {8{$random}};
        in_mask = beat == 0 ? (replies % 3 == 0 ? 8'hFF : $random) : 8'bx;
        in_tag = beat == 0 ? $random : 12'bx;
        in_last = beat;
        @(posedge clk);
        while (in_ready !== 1'b1) begin
          @(posedge clk);
        end
      end
      @(negedge clk);
      in_valid = 0;
      in_data = 256'bx;
      in_mask = 8'bx;
      in_tag = 12'bx;
      in_last = 1'bx;
    end
    $display("XCHECK 24 replies sent");

    // ring frames: limit read, snapshot, counter read, a frame for another node
    ring_frame({3'd2, 7'd0, 6'h00, 32'd0});
    ring_frame({3'd1, 7'd0, 6'h08, 32'd1});
    ring_frame({3'd2, 7'd0, 6'h10, 32'd0});
    ring_frame({3'd1, 7'd3, 6'h02, 32'd5});
    repeat (10) @(posedge ring_clk);
    ring_frame({3'd2, 7'd0, 6'h11, 32'd0});
    repeat (200) @(posedge clk);

    $display("XCHECK %0d clk edges checked, %0d unknown", checked, failures);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL: watchdog at clk edge %0d", cycle);
    $finish;
  end

endmodule
