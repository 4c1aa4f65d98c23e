// Smoke test of the top level with stand-in lanes
`timescale 1ps / 1ps
module top_smoke;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        win_valid = 1'b0;
  logic        win_first = 1'b0;
  logic        win_last = 1'b0;
  logic [63:0] win_data = '0;
  logic        win_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [mud_pkg::SCAN_CHAINS-1:0] scan_out;

  always #3846 clk = !clk;
  always #10000 reg_clk = !reg_clk;

  mud_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_last(win_last),
    .win_data(win_data),
    .win_ready(win_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: %08h, expected %08h", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: %08h", what, seen);
    end
  endtask

  // Register access on reg_clk, four-phase
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(posedge reg_clk);
    #1000;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (!reg_ack) begin
      $display("FAIL register access %04h not acknowledged", addr);
      errors++;
    end
    rdata = reg_rdata;
    #1000;
    reg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (reg_ack && wait_cycles < 200);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_check(input string what, input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_access(1'b0, addr, '0, rdata);
    check(what, rdata, expected);
  endtask

  // Reference user state, for one window at a time
  int user_active [64];
  int user_channel [64];
  int user_tau [64];
  int user_nu [64];
  int user_last_window [64];
  int window_count = 0;
  logic [31:0] expected_results [$];
  int tolerance = 24;
  int gain_timing = 1;
  int gain_freq = 3;

  function automatic int residue_of(int user);
    return ((user_tau[user] + user_nu[user]) % 4096) / 16;
  endfunction

  function automatic int floor_shift(int value, int shift);
    return value >>> shift;
  endfunction

  // Expected result word of one report, with the loop update
  function automatic void model_report(int seq, int sf, int half, int channel, int rank, int bin, int frac);
    int n;
    int position;
    int rho;
    int best;
    int best_error;
    int error;
    int symbol;
    int taken;
    int measured;
    int nu_next;
    n = 1 << sf;
    position = ((16 * bin + frac) % (16 * n) + 16 * n) % (16 * n);
    rho = position % 256;
    best = -1;
    best_error = 0;
    for (int user = 0; user < 64; user++) begin
      if (user_active[user] != 0 && user_channel[user] == channel) begin
        error = (rho - residue_of(user) + 256) % 256;
        if (error >= 128) error -= 256;
        if ((error < 0 ? -error : error) <= tolerance) begin
          if (best < 0 || (error < 0 ? -error : error) < (best_error < 0 ? -best_error : best_error)) begin
            best = user;
            best_error = error;
          end
        end
      end
    end
    if (best < 0) begin
      expected_results.push_back({16'(seq), 6'd0, 6'((position >> 4) % 64), 1'b0, 1'b0, 2'(rank)});
      return;
    end
    symbol = (((position - half * 8 * n - residue_of(best) + 128) % (16 * n) + 16 * n) % (16 * n)) >> 8;
    symbol = symbol % (1 << (sf - 4));
    taken = user_last_window[best] != window_count ? 1 : 0;
    expected_results.push_back({16'(seq), 6'(best), 6'(symbol), 1'b1, 1'(taken), 2'(rank)});
    if (taken != 0) begin
      measured = 16 * best_error;
      user_tau[best] = (user_tau[best] + user_nu[best] + floor_shift(measured, gain_timing)) & 4095;
      nu_next = user_nu[best] + floor_shift(measured, gain_freq);
      if (nu_next > 2047) nu_next = 2047;
      if (nu_next < -2048) nu_next = -2048;
      user_nu[best] = nu_next;
      user_last_window[best] = window_count;
    end
  endfunction

  // Window beats on clk; the stand-in lane reports the peaks of beats 0 to 3
  task automatic send_window(int seq, int sf, int half, int channel, int peaks, int peak_bins [4], int fracs [4],
                             int magnitudes [4], int beats);
    logic [63:0] beat;
    window_count++;
    @(posedge clk);
    #1000;
    for (int index = -1; index < beats; index++) begin
      if (index < 0) begin
        beat = {42'd0, 1'(half), 3'(channel), 2'(sf - 7), 16'(seq)};
      end else if (index < 4) begin
        beat = {33'd0, 17'(magnitudes[index]), 4'(fracs[index]), 10'(peak_bins[index])};
      end else begin
        beat = 64'(index);
      end
      win_valid = 1'b1;
      win_first = index < 0;
      win_last = index == (1 << (sf - 1)) - 1;
      win_data = beat;
      // win_ready is stable between edges, so look at it before the edge
      while (!win_ready) begin
        @(posedge clk);
        #1000;
      end
      @(posedge clk);
      #1000;
    end
    win_valid = 1'b0;
    for (int rank = 0; rank < peaks; rank++) begin
      model_report(seq, sf, half, channel, rank, peak_bins[rank], fracs[rank]);
    end
  endtask

  // Compare every result word, in order or, where lanes run side by side,
  // against any expected word
  int results_seen = 0;
  logic any_order = 1'b0;
  logic quiet = 1'b0;

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (expected_results.size() == 0) begin
        $display("FAIL unexpected result %08h", res_data);
        errors++;
      end else if (any_order) begin
        int found = -1;
        foreach (expected_results[index]) begin
          if (found < 0 && expected_results[index] == res_data) begin
            found = index;
          end
        end
        if (found < 0) begin
          $display("FAIL result %0d: %08h not expected", results_seen, res_data);
          errors++;
        end else begin
          expected_results.delete(found);
          if (!quiet) begin
            $display("ok   result %0d: %08h", results_seen, res_data);
          end
        end
      end else begin
        check($sformatf("result %0d", results_seen), res_data, expected_results.pop_front());
      end
      results_seen++;
    end
  end

  always @(posedge clk) begin
    if (dut.dispatch_valid) begin
      $display("dispatch to lane %0d tag %0d at %0t ready %b busy %b claimed %b", dut.dispatch_slot[2:1], dut.dispatch_slot[0], $time, dut.lane_ready, dut.lane_busy, dut.u_dispatch.claimed);
    end
  end

  // Round trip at the lane pins: report register at edge 0, answer
  // register one edge after ans_valid arrives
  int trips_measured = 0;
  int trips_waited = 0;
  int worst_trip_not_waited = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_trip
    int cycles;
    logic counting = 1'b0;
    always @(posedge clk) begin
      if (dut.g_lane[lane].from_lane_rpt_valid) begin
        counting <= 1'b1;
        cycles <= 1;
      end else if (counting) begin
        cycles <= cycles + 1;
        if (dut.g_lane[lane].to_lane_ans_valid) begin
          counting <= 1'b0;
          trips_measured++;
          if (dut.g_lane[lane].to_lane_ans_data[31]) begin
            trips_waited++;
          end else if (cycles + 1 > worst_trip_not_waited) begin
            worst_trip_not_waited = cycles + 1;
          end
        end
      end
    end
  end

  task automatic wait_results(int count, int limit);
    int cycles = 0;
    while (results_seen < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (results_seen < count) begin
      $display("FAIL only %0d of %0d results after %0d cycles", results_seen, count, limit);
      errors++;
    end
  endtask

  task automatic send_unmatched_windows(int count);
    int peak_bins [4];
    int fracs [4];
    int magnitudes [4];
    magnitudes = '{5000, 5000, 5000, 5000};
    fracs = '{0, 1, 2, 3};
    for (int window = 0; window < count; window++) begin
      peak_bins = '{window, window + 100, window + 200, window + 300};
      send_window(16'(window), 7, 0, 7, 4, peak_bins, fracs, magnitudes, 64);
    end
  endtask

  // Release res_ready once the FIFO stops filling
  task automatic release_when_stalled();
    int last_count;
    last_count = -1;
    while (32'(dut.u_result_fifo.occupancy) != last_count) begin
      last_count = 32'(dut.u_result_fifo.occupancy);
      repeat (300) @(posedge clk);
    end
    check("FIFO words when the lanes stall", 32'(dut.u_result_fifo.occupancy), 32'd256);
    res_ready = 1'b1;
  endtask

  task automatic set_user(int user, int active, int channel, int tau, int nu);
    reg_write(16'h1100 + 16'(4 * user), 32'(tau));
    reg_write(16'h1200 + 16'(4 * user), 32'(nu));
    reg_write(16'h1300 + 16'(4 * user), 32'd0);
    reg_write(16'h1000 + 16'(4 * user), {28'd0, 3'(channel), 1'(active)});
    user_active[user] = active;
    user_channel[user] = channel;
    user_tau[user] = tau & 4095;
    user_nu[user] = nu >= 2048 ? nu - 4096 : nu;
    user_last_window[user] = -1;
  endtask

  initial begin
    int peak_bins [4];
    int fracs [4];
    int magnitudes [4];
    int low_cycles;
    logic [31:0] rdata;

    for (int user = 0; user < 64; user++) begin
      user_active[user] = 0;
    end

    $display("reset both domains");
    #100000;
    if (win_ready !== 1'b0 || res_valid !== 1'b0 || reg_ack !== 1'b0) begin
      $display("FAIL ports active in reset");
      errors++;
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    check("win_ready after reset", 32'(win_ready), 32'd1);

    $display("register file");
    reg_check("identification", 16'h0000, 32'h4D554401);
    reg_check("parameters", 16'h0004, {8'd0, 8'd64, 8'd4, 6'd0, 2'(mud_pkg::BINS_PER_CYCLE)});
    reg_check("threshold reset", 16'h0008, 32'h00000400);
    reg_check("users reset", 16'h000C, 32'h00000004);
    reg_check("tolerance reset", 16'h0010, 32'h00000018);
    reg_check("loop reset", 16'h0014, 32'h00000031);
    reg_check("reserved", 16'h0020, 32'h0);
    reg_write(16'h0104, 32'hABCDE);
    reg_check("channel frequency 1", 16'h0104, 32'h000ABCDE);
    reg_write(16'h0000, 32'h12345678);
    reg_check("identification after write", 16'h0000, 32'h4D554401);

    $display("user state");
    set_user(5, 1, 2, 32'h350, 32'h010);
    set_user(9, 1, 2, 32'h800, 32'h000);
    set_user(12, 1, 3, 32'h360, 32'h000);
    reg_check("user 5 tau", 16'h1114, 32'h350);
    reg_check("user 5 nu", 16'h1214, 32'h010);
    reg_check("user 5 config", 16'h1014, 32'h5);
    reg_write(16'h1230, 32'hFF0);
    reg_check("user 12 nu sign-extended", 16'h1230, 32'hFFFFFFF0);
    reg_write(16'h1230, 32'h000);
    user_nu[12] = 0;

    $display("window 1: two matches and one unmatched peak");
    peak_bins = '{83, 40, 28, 0};
    fracs = '{6, 0, 7, 0};
    magnitudes = '{5000, 4000, 3000, 10};
    send_window(16'h1234, 7, 0, 2, 3, peak_bins, fracs, magnitudes, 64);
    wait_results(3, 2000);
    reg_check("user 5 tau after window 1", 16'h1114, 32'(user_tau[5]));
    reg_check("user 5 nu after window 1", 16'h1214, 32'(user_nu[5]));
    reg_check("user 5 counters after window 1", 16'h1314, 32'h00010001);
    reg_check("lane 0 windows", 16'h0040, 32'd1);
    reg_check("lane 0 round trip", 16'h0048, 32'd8);

    $display("window 2: loop error, a second peak of one user, half step, back-pressure");
    res_ready = 1'b0;
    peak_bins = '{116, 131, 40, 0};
    fracs = '{-6, -8, 0, 0};
    magnitudes = '{5000, 4500, 4000, 3000};
    send_window(16'h1235, 8, 1, 2, 4, peak_bins, fracs, magnitudes, 128);
    repeat (400) @(posedge clk);
    check("results held", 32'(results_seen), 32'd3);
    res_ready = 1'b1;
    wait_results(7, 2000);
    reg_check("user 5 tau after window 2", 16'h1114, 32'(user_tau[5]));
    reg_check("user 5 nu after window 2", 16'h1214, {{20{user_nu[5] < 0}}, 12'(user_nu[5])});
    reg_check("user 5 counters after window 2", 16'h1314, 32'h00020003);

    $display("window cut short, then a full one on another channel");
    @(posedge clk);
    #1000;
    for (int index = -1; index < 10; index++) begin
      win_valid = 1'b1;
      win_first = index < 0;
      win_data = index < 0 ? 64'h0000_0000_0008_9999 : 64'd0;
      while (!win_ready) begin
        @(posedge clk);
        #1000;
      end
      @(posedge clk);
      #1000;
    end
    win_valid = 1'b0;
    peak_bins = '{51, 0, 0, 0};
    fracs = '{6, 0, 0, 0};
    magnitudes = '{9000, 0, 0, 0};
    send_window(16'h2000, 7, 0, 3, 1, peak_bins, fracs, magnitudes, 64);
    wait_results(8, 2000);

    $display("four lanes reporting together");
    set_user(20, 1, 4, 32'h100, 32'h000);
    set_user(21, 1, 5, 32'h100, 32'h000);
    set_user(22, 1, 6, 32'h100, 32'h000);
    set_user(23, 1, 1, 32'h100, 32'h000);
    any_order = 1'b1;
    peak_bins = '{1, 17, 33, 49};
    fracs = '{0, 1, 2, -3};
    magnitudes = '{5000, 5000, 5000, 5000};
    send_window(16'hC800, 7, 0, 4, 4, peak_bins, fracs, magnitudes, 64);
    send_window(16'h8701, 7, 0, 5, 4, peak_bins, fracs, magnitudes, 64);
    send_window(16'h4602, 7, 0, 6, 4, peak_bins, fracs, magnitudes, 64);
    send_window(16'h0503, 7, 0, 1, 4, peak_bins, fracs, magnitudes, 64);
    wait_results(24, 4000);
    for (int lane = 0; lane < 4; lane++) begin
      reg_check($sformatf("lane %0d windows", lane), 16'h0040 + 16'(16 * lane), lane == 0 ? 32'd4 : 32'd1);
    end
    reg_check("lane 0 round trip, not waited", 16'h0048, 32'd8);
    $display("round trips: %0d measured, %0d waited, worst without waiting %0d cycles",
             trips_measured, trips_waited, worst_trip_not_waited);
    check("worst round trip without waiting", 32'(worst_trip_not_waited), 32'd8);
    check("some reports waited", 32'(trips_waited > 0), 32'd1);
    reg_check("user 20 counters", 16'h1350, 32'h00010004);

    $display("result FIFO full: lanes wait and nothing is lost");
    res_ready = 1'b0;
    quiet = 1'b1;
    fork
      begin
        send_unmatched_windows(68);
      end
      begin
        release_when_stalled();
      end
    join
    wait_results(24 + 272, 20000);
    check("results after the FIFO drained", 32'(results_seen), 32'(24 + 272));
    quiet = 1'b0;
    any_order = 1'b0;

    $display("reg_rst_n alone, in the middle of a window");
    peak_bins = '{40, 0, 0, 0};
    fracs = '{1, 0, 0, 0};
    magnitudes = '{5000, 0, 0, 0};
    fork
      send_window(16'h2001, 7, 0, 2, 1, peak_bins, fracs, magnitudes, 64);
      begin
        repeat (20) @(posedge clk);
        reg_rst_n = 1'b0;
        @(posedge reg_clk);
        #1;
        check("reg_ack low in reg_rst_n", 32'(reg_ack), 32'd0);
        repeat (4) @(posedge reg_clk);
        #1000;
        reg_rst_n = 1'b1;
      end
    join
    wait_results(24 + 272 + 1, 2000);
    reg_check("access after reg_rst_n", 16'h0008, 32'h00000400);

    $display("reg_rst_n in the middle of a transfer");
    fork
      begin
        @(posedge reg_clk);
        #1000;
        reg_we = 1'b1;
        reg_addr = 16'h0010;
        reg_wdata = 32'h20;
        reg_req = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        #3000;
        reg_rst_n = 1'b0;
        #1;
        check("reg_ack low at once", 32'(reg_ack), 32'd0);
        repeat (4) @(posedge reg_clk);
        #1000;
        reg_rst_n = 1'b1;
      end
    join
    // reg_req still high is a new transfer
    begin
      int wait_cycles = 0;
      while (!reg_ack && wait_cycles < 100) begin
        @(posedge reg_clk);
        wait_cycles++;
      end
      check("held request acknowledged after reset", 32'(reg_ack), 32'd1);
      #1000;
      reg_req = 1'b0;
      repeat (5) @(posedge reg_clk);
    end
    reg_check("tolerance written once", 16'h0010, 32'h00000020);
    reg_write(16'h0010, 32'h18);

    $display("rst_n alone, with results waiting");
    res_ready = 1'b0;
    peak_bins = '{40, 0, 0, 0};
    fracs = '{0, 0, 0, 0};
    magnitudes = '{5000, 0, 0, 0};
    send_window(16'h3000, 7, 0, 2, 1, peak_bins, fracs, magnitudes, 64);
    repeat (200) @(posedge clk);
    check("result waiting", 32'(res_valid), 32'd1);
    fork
      begin
        @(posedge reg_clk);
        #1000;
        reg_we = 1'b0;
        reg_addr = 16'h0000;
        reg_req = 1'b1;
      end
      begin
        #1500;
        rst_n = 1'b0;
        #1;
        check("res_valid low at once", 32'(res_valid), 32'd0);
        check("win_ready low at once", 32'(win_ready), 32'd0);
        low_cycles = 0;
        repeat (4) @(posedge reg_clk);
        #1;
        check("reg_ack low within four reg_clk cycles", 32'(reg_ack), 32'd0);
        repeat (1) @(posedge reg_clk);
        #1000;
        rst_n = 1'b1;
      end
    join
    expected_results.delete();
    for (int user = 0; user < 64; user++) begin
      user_active[user] = 0;
    end
    low_cycles = 0;
    while (!win_ready && low_cycles < 20) begin
      @(posedge clk);
      low_cycles++;
    end
    check("win_ready back within 8 cycles", 32'(low_cycles <= 8), 32'd1);
    begin
      int wait_cycles = 0;
      while (!reg_ack && wait_cycles < 100) begin
        @(posedge reg_clk);
        wait_cycles++;
      end
      check("held read after rst_n", reg_rdata, 32'h4D554401);
      #1000;
      reg_req = 1'b0;
      repeat (5) @(posedge reg_clk);
    end
    res_ready = 1'b1;
    reg_check("threshold back to reset", 16'h0008, 32'h00000400);
    reg_check("user 5 inactive after rst_n", 16'h1014, 32'h0);
    reg_check("channel frequency cleared", 16'h0104, 32'h0);

    $display("first window after rst_n");
    set_user(5, 1, 2, 32'h350, 32'h010);
    peak_bins = '{83, 0, 0, 0};
    fracs = '{6, 0, 0, 0};
    magnitudes = '{5000, 0, 0, 0};
    results_seen = 0;
    send_window(16'h4000, 7, 0, 2, 1, peak_bins, fracs, magnitudes, 64);
    wait_results(1, 2000);

    if (errors == 0) begin
      $display("PASS top smoke test");
    end else begin
      $display("FAIL top smoke test: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
