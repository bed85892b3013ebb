// Reply buffer bank

module mfe_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // write of the captured beat
  input  logic         write,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,

  // read granted by the allocator
  input  logic         read,
  input  logic [5:0]   read_addr,

  // read data, two edges after the grant
  output logic [255:0] read_data
);

  logic         port_enable_q;
  logic         port_write_q;
  logic [5:0]   port_addr_q;
  logic [255:0] port_data_q;
  logic         read_sampled_q;
  logic [255:0] read_data_q;
  logic [255:0] macro_data;
  logic         write_clk;
  logic         read_clk;

  // Load the port flops, the write taking the bank over any read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable_q <= 1'b0;
      port_write_q <= 1'b0;
    end else begin
      port_enable_q <= write | read;
      port_write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    port_addr_q <= write ? write_addr : read_addr;
  end

  mfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    port_data_q <= write_data;
  end

  mfe_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (port_enable_q),
    .write      (port_write_q),
    .address    (port_addr_q),
    .write_data (port_data_q),
    .read_data  (macro_data)
  );

  // Capture read data in the one cycle in which the macro drives it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sampled_q <= 1'b0;
    end else begin
      read_sampled_q <= port_enable_q & !port_write_q;
    end
  end

  mfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_sampled_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= macro_data;
  end

  assign read_data = read_data_q;

  // Check that the allocator left the bank to the write
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(write && read));
    end
  end

endmodule
