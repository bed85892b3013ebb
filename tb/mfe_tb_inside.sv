// Head age and bank pick checks

module mfe_tb_inside;

  localparam int LINKS = 8;

  logic [LINKS-1:0] queue_push;
  logic [LINKS-1:0] queue_pop;
  logic [1:0]       queue_step [LINKS];
  logic             age_owed [LINKS];
  int               age_expected [LINKS];
  int               age_before [LINKS];
  int               age_ended [LINKS];
  int               age_step [LINKS];

  for (genvar link = 0; link < LINKS; link++) begin : g_queue_probe
    assign queue_push[link] = mfe_tb.dut.g_link[link].u_queue.push;
    assign queue_pop[link] = mfe_tb.dut.g_link[link].u_queue.pop;
    assign queue_step[link] = mfe_tb.dut.g_link[link].u_queue.pop_step;
  end

  // Hold every head age to the rule of the bank pick. A head that stays adds
  // the epoch end of the cycle and stops at 63. When the next entry takes
  // its place, the age also loses that entry's step, as the queue holds it,
  // and stays within 0 to 63, so that a head at 63 popped at an epoch end
  // with a step of 0 stays at 63. A reply pushed straight into the head
  // starts at the epoch end of the cycle. The check is exact whenever the
  // queue holds a head after the edge. The age of an empty queue is not
  // compared, because no request uses it.
  task automatic check_head_ages();
    for (int link = 0; link < LINKS; link++) begin
      int age;
      int ended;
      int step;

      // compare the age owed from the last edge
      if (age_owed[link]) begin
        mfe_tb.age_cycles++;
        if (int'(mfe_tb.dut.head_age[link]) != age_expected[link]) begin
          mfe_tb.fail($sformatf("link %0d: head age %0d, expected %0d from age %0d, epoch end %0d and step %0d",
                                link, mfe_tb.dut.head_age[link], age_expected[link], age_before[link],
                                age_ended[link], age_step[link]));
        end
      end
      age_owed[link] = 0;

      // work out the age owed at this edge
      age = int'(mfe_tb.dut.head_age[link]);
      ended = int'(mfe_tb.dut.epoch_end);
      step = -1;
      if (!mfe_tb.dut.core_rst_n) begin
        age_expected[link] = 0;
        age_owed[link] = 1;
      end else if (mfe_tb.dut.head_valid[link] && !queue_pop[link]) begin
        age_expected[link] = age + ended > 63 ? 63 : age + ended;
        age_owed[link] = 1;
      end else if (mfe_tb.dut.head_valid[link] && mfe_tb.dut.head_occupancy[link] >= 7'd2) begin
        step = int'(queue_step[link]);
        age_expected[link] = age + ended - step;
        if (age_expected[link] < 0) begin
          age_expected[link] = 0;
        end else if (age_expected[link] > 63) begin
          age_expected[link] = 63;
        end
        age_owed[link] = 1;
        mfe_tb.age_pops++;
        if (age == 63 && ended == 1 && step == 0) begin
          mfe_tb.age_top_pops++;
        end
      end else if (queue_push[link]) begin
        age_expected[link] = ended;
        age_owed[link] = 1;
      end
      age_before[link] = age;
      age_ended[link] = ended;
      age_step[link] = step;
    end
  endtask

  // Check that of every two requesting links exactly one is ahead of the
  // other, and that every requested bank has exactly one winner
  task automatic check_bank_pick();
    logic [LINKS-1:0] request;
    logic [LINKS-1:0] win;
    logic [63:0]      ahead;

    if (!mfe_tb.dut.core_rst_n) begin
      return;
    end
    request = mfe_tb.dut.u_alloc.request;
    win = mfe_tb.dut.u_alloc.win;
    ahead = mfe_tb.dut.u_alloc.ahead;
    mfe_tb.pick_cycles++;

    // check the order of every requesting pair
    for (int j = 0; j < LINKS; j++) begin
      for (int d = j + 1; d < LINKS; d++) begin
        if (request[j] && request[d]) begin
          mfe_tb.pick_pairs++;
          if (ahead[8*j+d] == ahead[8*d+j]) begin
            mfe_tb.fail($sformatf("links %0d and %0d: ahead bits %0d and %0d (ages %0d and %0d, request %08b)", j,
                                  d, ahead[8*j+d], ahead[8*d+j], mfe_tb.dut.head_age[j], mfe_tb.dut.head_age[d],
                                  request));
          end
        end
      end
    end

    // count the winners of each bank
    for (int bank = 0; bank < $bits(mfe_tb.dut.bank_read); bank++) begin
      int requests;
      int winners;

      requests = 0;
      winners = 0;
      for (int link = 0; link < LINKS; link++) begin
        if (mfe_tb.dut.head_bank[link][bank]) begin
          requests += int'(request[link]);
          winners += int'(win[link]);
        end
      end
      if (winners != (requests > 0 ? 1 : 0)) begin
        mfe_tb.fail($sformatf("bank %0d: %0d winners for %0d requests (request %08b, win %08b)", bank, winners,
                              requests, request, win));
      end
    end
  endtask

  // Check at each rising clk edge, before the design updates
  always @(posedge mfe_tb.clk) begin
    if (mfe_tb.started) begin
      mfe_tb.inside_built = 1;
      check_head_ages();
      check_bank_pick();
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        age_owed[link] = 0;
      end
    end
  end

endmodule

bind mfe_tb mfe_tb_inside u_inside ();
