// Egress credit counter

module mfe_credit (
  input  logic       clk,
  input  logic       rst_n,

  // beat committed to the link in this cycle
  input  logic       grant,

  // credit pin, straight from the north edge
  input  logic       credit_return,

  // limit load at the end of the core reset
  input  logic       limit_load,
  input  logic [7:0] limit,

  output logic       credit_ok,
  output logic       ev_credit_overflow,
  output logic       ev_credit_returned
);

  logic [7:0] count_q;
  logic [7:0] limit_q;
  logic       enabled_q;
  logic       credit_ok_q;
  logic       returned;
  logic       at_limit;
  logic       taken;
  logic       more_than_one;
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic [7:0] count_granted;
  logic [7:0] count_idle;
  logic       ok_granted;
  logic       ok_idle;
  logic [7:0] count_next;
  logic       credit_ok_next;

  // Step a count by one with plain logic, so that synthesis does not share
  // one adder between both directions behind the late grant
  function automatic logic [7:0] step(input logic [7:0] value, input logic up);
    logic [7:0] result;
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[i] ^ carry;
      carry = carry & (value[i] ~^ up);
    end
    return result;
  endfunction

  // Take a return unless it would pass the limit
  assign returned = credit_return & enabled_q;
  assign at_limit = count_q == limit_q;
  assign taken = returned & (grant | !at_limit);
  assign ev_credit_overflow = returned & !grant & at_limit;
  assign ev_credit_returned = taken;

  // Prepare both outcomes and let the late grant pick one. A beat committed
  // with a return in the same cycle leaves the count as it is.
  assign count_up = step(count_q, 1'b1);
  assign count_down = step(count_q, 1'b0);
  assign more_than_one = |count_q[7:1];
  assign count_granted = returned ? count_q : count_down;
  assign count_idle = (returned & !at_limit) ? count_up : count_q;
  assign ok_granted = more_than_one | returned;
  assign ok_idle = credit_ok_q | (returned & !at_limit);
  assign count_next = grant ? count_granted : count_idle;
  assign credit_ok_next = grant ? ok_granted : ok_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      credit_ok_q <= 1'b0;
      enabled_q <= 1'b0;
    end else if (limit_load) begin
      count_q <= limit;
      credit_ok_q <= |limit;
      enabled_q <= 1'b1;
    end else begin
      count_q <= count_next;
      credit_ok_q <= credit_ok_next;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_load) begin
      limit_q <= limit;
    end
  end

  assign credit_ok = credit_ok_q;

  // Check that a grant always had a credit
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!grant || credit_ok_q);
      assert (credit_ok_q == (count_q != 8'd0));
      assert (!enabled_q || count_q <= limit_q);
    end
  end

endmodule
