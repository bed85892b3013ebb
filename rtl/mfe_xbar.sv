// Read-data crossbar

module mfe_xbar #(
  parameter int NUM_BANKS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // grant flops, per link
  input  logic [7:0]                        grant_valid,
  input  logic [7:0][NUM_BANKS-1:0]         grant_bank,
  input  logic [7:0]                        grant_last,
  input  logic [7:0][11:0]                  grant_tag,

  // read-data flops, per bank
  input  logic [NUM_BANKS-1:0][255:0]       read_data,

  // beats for the egress flops
  output logic [7:0]                        link_valid,
  output logic [7:0][255:0]                 link_data,
  output logic [7:0][11:0]                  link_tag,
  output logic [7:0]                        link_last
);

  logic [7:0]                read_valid_q;
  logic [7:0][NUM_BANKS-1:0] read_bank_q;
  logic [7:0]                read_last_q;
  logic [7:0][11:0]          read_tag_q;
  logic [7:0]                data_valid_q;
  logic [7:0][NUM_BANKS-1:0] data_bank_q;
  logic [7:0]                data_last_q;
  logic [7:0][11:0]          data_tag_q;

  // Follow the grant through the bank read and the read-data flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      data_valid_q <= '0;
    end else begin
      read_valid_q <= grant_valid;
      data_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= grant_bank;
    read_last_q <= grant_last;
    read_tag_q <= grant_tag;
    data_bank_q <= read_bank_q;
    data_last_q <= read_last_q;
    data_tag_q <= read_tag_q;
  end

  // Select each link's bank with a one-hot AND-OR
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic [NUM_BANKS-1:0] select;
      logic [255:0] data;
      select = data_bank_q[d];
      data = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        data = data | ({256{select[b]}} & read_data[b]);
      end
      link_data[d] = data;
    end
  end

  assign link_valid = data_valid_q;
  assign link_tag = data_tag_q;
  assign link_last = data_last_q;

endmodule
