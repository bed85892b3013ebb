// Reset synchronizer last stage

module mfe_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic rst_meta_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_q;

  // Assert asynchronously, release one edge after the first stage
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 1'b0;
    end else begin
      sync_q <= rst_meta_n;
    end
  end

  // Bypass in test mode so that scan controls the reset from its pin
  assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
