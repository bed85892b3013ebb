// Egress link flops

module mfe_egress (
  input  logic         clk,
  input  logic         scan_en,

  // core reset pin
  input  logic         rst_in_n,
  input  logic         test_mode,

  // beat from the crossbar
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [11:0]  beat_tag,
  input  logic         beat_last,

  // link pins
  output logic         eg_valid,
  output logic [255:0] eg_data,
  output logic [11:0]  eg_tag,
  output logic         eg_last
);

  logic         valid_q;
  logic [255:0] data_q;
  logic [11:0]  tag_q;
  logic         last_q;
  logic         beat_clk;
  logic         rst_n;

  // Release the reset through a synchronizer of the link's own
  // It sits in the link's region, so that the reset gate on eg_valid is
  // fed from beside the pin. A metastable release can differ from u_core_reset's
  // by one edge. No beat is in flight then, because in_ready stays 0 until
  // the credit limits are loaded, long after the release.
  mfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Keep valid and last known from reset on, as both are control outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= beat_valid;
      if (beat_valid) begin
        last_q <= beat_last;
      end
    end
  end

  // Load the beat only when one is sent
  mfe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_q <= beat_data;
    tag_q <= beat_tag;
  end

  // Gate valid with the synchronized reset, which is asserted asynchronously,
  // so that the link is quiet from the moment rst_n falls
  assign eg_valid = valid_q & rst_n;
  assign eg_data = data_q;
  assign eg_tag = tag_q;
  assign eg_last = last_q;

endmodule
