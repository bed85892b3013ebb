// Bank allocator

module mfe_alloc #(
  parameter int NUM_BANKS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // queue heads
  input  logic [7:0]                        head_valid,
  input  logic [7:0]                        head_blocked,
  input  logic [7:0][NUM_BANKS-1:0]         head_bank,
  input  logic [7:0][5:0]                   head_addr,
  input  logic [7:0]                        head_last,
  input  logic [7:0][11:0]                  head_tag,
  input  logic [7:0][5:0]                   head_age,
  input  logic [7:0][6:0]                   head_occupancy,

  // credits, and the banks kept for the write of the captured beat
  input  logic [7:0]                        credit_ok,
  input  logic [NUM_BANKS-1:0]              write_block,

  // grants of this cycle
  output logic [7:0]                        grant,
  output logic [7:0]                        last_grant,

  // bank reads for the port flops
  output logic [NUM_BANKS-1:0]              bank_read,
  output logic [NUM_BANKS-1:0][5:0]         bank_read_addr,

  // grant flops, per link
  output logic [7:0]                        grant_valid,
  output logic [7:0][NUM_BANKS-1:0]         grant_bank,
  output logic [7:0]                        grant_last,
  output logic [7:0][11:0]                  grant_tag
);

  logic [NUM_BANKS-1:0]      bank [8];
  logic [5:0]                addr [8];
  logic [5:0]                age [8];
  logic [63:0]               ahead;        // bit 8*j+d: link j is ahead of link d
  logic [63:0]               fuller_q;     // bit 8*j+d, j < d: queue j was at least as full as queue d
  logic [7:0]                same_bank [8];
  logic [7:0]                same_beat [8];
  logic [7:0]                request;
  logic [7:0]                win;
  logic [7:0]                grant_valid_q;
  logic [7:0][NUM_BANKS-1:0] grant_bank_q;
  logic [7:0]                grant_last_q;
  logic [7:0][11:0]          grant_tag_q;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      bank[d] = head_bank[d];
      addr[d] = head_addr[d];
      age[d] = head_age[d];
    end
  end

  // Rank equal ages by the replies waiting at the last edge, the fuller
  // queue first and the lower index on equal counts. Once the queues are
  // full, ingress waits on the pops of the fullest queue, so that link must
  // not lose every conflict to a lower link of the same age. The rank is
  // one edge old: a count moves by at most one a cycle and the rank only
  // orders equal ages, and from flops it keeps the compare as short as the
  // age compare alone.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int d = 0; d < 8; d++) begin
        if (j < d) begin
          fuller_q[8*j+d] <= head_occupancy[j] >= head_occupancy[d];
        end else begin
          fuller_q[8*j+d] <= 1'b0;
        end
      end
    end
  end

  // Order the links by the age of their heads and then by that rank. The
  // ages come from this cycle: a registered order kept a link that had just
  // moved on at the age of the reply it left for one cycle, and links a few
  // replies apart then failed to merge under dense masks. The rank enters
  // each compare as the bit below the age, so that the order stays one
  // total order of the links.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int d = 0; d < 8; d++) begin
        if (j < d) begin
          ahead[8*j+d] = {age[j], fuller_q[8*j+d]} > {age[d], 1'b0};
        end else if (j > d) begin
          ahead[8*j+d] = {age[j], !fuller_q[8*d+j]} > {age[d], 1'b0};
        end else begin
          ahead[8*j+d] = 1'b0;
        end
      end
    end
  end

  // Request the head's bank unless the captured beat writes it
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      request[d] = head_valid[d] & !head_blocked[d] & credit_ok[d] &
                   !(|(bank[d] & write_block));
    end
  end

  // Match the heads that point at one bank and at one beat
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      for (int d = 0; d < 8; d++) begin
        same_bank[j][d] = |(bank[j] & bank[d]);
        same_beat[j][d] = same_bank[j][d] & (addr[j] == addr[d]);
      end
    end
  end

  // Pick per bank the requester that no other requester of the bank is ahead of
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (j != d) begin
          beaten = beaten | (request[j] & same_bank[j][d] & ahead[8*j+d]);
        end
      end
      win[d] = request[d] & !beaten;
    end
  end

  // Grant every requester on the winner's beat
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      logic joined;
      joined = 1'b0;
      for (int j = 0; j < 8; j++) begin
        joined = joined | (win[j] & same_beat[j][d]);
      end
      grant[d] = request[d] & joined;
    end
  end

  assign last_grant = grant & head_last;

  // Address each bank from its winner
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_read_addr[b] = '0;
      for (int d = 0; d < 8; d++) begin
        bank_read[b] = bank_read[b] | (win[d] & bank[d][b]);
        bank_read_addr[b] = bank_read_addr[b] | ({6{win[d] & bank[d][b]}} & addr[d]);
      end
    end
  end

  // Load the grant flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_bank_q <= head_bank;
    grant_last_q <= head_last;
    grant_tag_q <= head_tag;
  end

  assign grant_valid = grant_valid_q;
  assign grant_bank = grant_bank_q;
  assign grant_last = grant_last_q;
  assign grant_tag = grant_tag_q;

  // Check one winner per bank and one beat per bank read
  always @(posedge clk) begin
    if (rst_n) begin
      for (int j = 0; j < 8; j++) begin
        for (int d = 0; d < 8; d++) begin
          if (j != d) begin
            assert (!(win[j] && win[d] && same_bank[j][d]));
            assert (!(grant[j] && grant[d] && same_bank[j][d] && !same_beat[j][d]));
          end
        end
      end
    end
  end

endmodule
