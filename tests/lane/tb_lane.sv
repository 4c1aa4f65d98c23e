// Lane testbench
`timescale 1ns / 1ps

module tb_lane;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_REPORTS = 256;
  localparam int MAX_WINDOWS = 64;
  localparam int TRIP = 8;
  localparam int WAIT_EXTRA = 13;
  localparam longint WATCHDOG_CYCLES = 1000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        win_valid = 1'b0;
  logic        win_first = 1'b0;
  logic [63:0] win_data = '0;
  logic        win_ready;
  logic        rpt_valid;
  logic [55:0] rpt_data;
  logic        rpt_ready = 1'b0;
  logic        ans_valid = 1'b0;
  logic [31:0] ans_data = '0;
  logic [16:0] cfg_threshold = '0;
  logic [2:0]  cfg_users = '0;
  logic [15:0] sts_windows;
  logic [15:0] sts_cycles;
  logic [7:0]  sts_trip;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_tag;
  logic [3:0]  scan_out;

  // Take the clock period from the command line, 8 ns by default
  real period_ns = 8.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  mud_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(win_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(sts_windows),
    .sts_cycles(sts_cycles),
    .sts_trip(sts_trip),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_tag(sts_tag)
  );

  logic [68:0] beats [MAX_BEATS];
  logic [55:0] expected [MAX_REPORTS];
  logic [31:0] answers [MAX_REPORTS];
  logic [15:0] windows [MAX_WINDOWS];
  logic [31:0] info [9];

  int passed = 0;
  int failed = 0;
  int report_count = 0;
  int done_count = 0;
  int done_before_reset = 0;
  int trip_expected = 0;
  longint cycle = 0;
  string run_name;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop a run that hangs anywhere, before it reaches the time limit
  always @(posedge clk) begin
    if (cycle == WATCHDOG_CYCLES) begin
      $display("FAIL watchdog: the run did not end in %0d cycles", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // Answer every report after the uncontended round trip, or later with the waited bit
  always @(posedge clk) begin
    if (rst_n && rpt_valid) begin
      automatic int index = report_count;
      automatic logic [31:0] answer = answers[index];
      report_count++;
      if (index >= int'(info[1])) begin
        check(1'b0, $sformatf("report %0d beyond the %0d expected: %014x", index, info[1], rpt_data));
      end else begin
        check(rpt_data == expected[index],
              $sformatf("report %0d: got %014x expected %014x (bin %0d/%0d frac %0d/%0d mag %0d/%0d)",
                        index, rpt_data, expected[index], rpt_data[34:25], expected[index][34:25],
                        $signed(rpt_data[38:35]), $signed(expected[index][38:35]),
                        rpt_data[55:39], expected[index][55:39]));
        $display("report %0d rank %0d bin %0d frac %0d mag %0d at cycle %0d", index, rpt_data[24:23],
                 rpt_data[34:25], $signed(rpt_data[38:35]), rpt_data[55:39], cycle);
        if (!answer[31]) begin
          trip_expected = TRIP;
        end
        fork
          begin
            repeat (TRIP - 2 + (answer[31] ? WAIT_EXTRA : 0)) @(posedge clk);
            ans_valid <= 1'b1;
            ans_data <= answer;
            @(posedge clk);
            ans_valid <= 1'b0;
            ans_data <= '0;

            // Lower USERS while the next search runs, so that the lane stops on it
            if (info[8] != 0 && index == int'(info[7])) begin
              repeat (3) @(posedge clk);
              cfg_users <= info[8][2:0];
              $display("cfg_users %0d from cycle %0d", info[8], cycle);
            end
          end
        join_none
      end
    end
  end

  // Window completions
  longint busy_start = 0;
  longint window_cycles [MAX_WINDOWS];

  // sts_tag holds the tag of the last finished window, and reset clears it
  logic finished_tag = 1'b0;
  int tag_slips = 0;

  // Stage 1 reads the window memory from the window's start until win_ready rises, at the
  // lane's rate in bins per cycle. A window counts once it has finished, so that a reset
  // leaves no part of a window in the sums.
  longint stage_cycles = 0;
  longint rate_bins = 0;
  longint rate_cycles = 0;
  longint last_done = 0;
  int longest_gap = 0;
  int lane_window_max = 0;
  int sf7_window_max = 0;

  function automatic int bins_per_cycle();
    if (rate_cycles == 0) begin
      return 0;
    end
    return int'((2 * rate_bins + rate_cycles) / (2 * rate_cycles));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      finished_tag = 1'b0;
      stage_cycles = 0;
      last_done = 0;
    end
    if (rst_n && !sts_done && sts_tag != finished_tag) begin
      tag_slips++;
      if (tag_slips == 1) begin
        $display("sts_tag %0d at cycle %0d, but the last finished window had tag %0d", sts_tag, cycle, finished_tag);
      end
    end
    if (rst_n && sts_done) begin
      automatic logic [15:0] window = windows[done_count];
      check(sts_tag == window[12], $sformatf("window %0d tag %0d", done_count, sts_tag));
      check(stage_cycles > 0, $sformatf("window %0d finished before win_ready rose", done_count));
      finished_tag = window[12];
      window_cycles[done_count] = cycle - busy_start;
      rate_bins += 1 << window[11:8];
      rate_cycles += stage_cycles;
      $display("window %0d SF%0d done at cycle %0d, busy for %0d cycles, stage 1 in %0d", done_count, window[11:8],
               cycle, cycle - busy_start, stage_cycles);
      stage_cycles = 0;
      last_done = cycle;
      done_count++;
      cfg_users <= info[4][2:0];
    end
    if (rst_n && sts_busy && busy_start == 0) begin
      busy_start = cycle;
      check(!win_ready, $sformatf("win_ready low at the start of window %0d", done_count));
      if (last_done != 0 && int'(cycle - last_done) > longest_gap) begin
        longest_gap = int'(cycle - last_done);
      end
    end
    if (rst_n && sts_busy && win_ready && stage_cycles == 0) begin
      stage_cycles = cycle - busy_start;
    end
    if (rst_n && !sts_busy) begin
      busy_start = 0;
    end
  end

  // sts_busy rises only after a descriptor has reached the port since reset
  logic descriptor_seen = 1'b0;
  int early_busy = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_seen = 1'b0;
    end else begin
      if (sts_busy && !descriptor_seen) begin
        early_busy++;
        if (early_busy == 1) begin
          $display("sts_busy at cycle %0d with no descriptor since reset", cycle);
        end
      end
      if (win_valid && win_first) begin
        descriptor_seen = 1'b1;
      end
    end
  end

  // sts_cycles follows sts_done by one cycle, and a window takes at most 16 bin-cycles a point
  logic done_seen = 1'b0;

  always @(posedge clk) begin
    done_seen <= rst_n && sts_done;
    if (done_seen) begin
      automatic logic [15:0] window = windows[done_count - 1];
      automatic int reports_in_window = window[7:0];
      automatic int points = 1 << window[11:8];
      automatic int rate = bins_per_cycle();
      automatic int budget = rate > 0 ? 16 * points / rate : 0;
      $display("window %0d SF%0d with %0d reports took %0d cycles (budget %0d at %0d bins per cycle)", done_count - 1,
               window[11:8], reports_in_window, sts_cycles, budget, rate);
      check(sts_windows == 16'(done_count - done_before_reset), $sformatf("sts_windows %0d after window %0d",
            sts_windows, done_count - 1));
      check(sts_cycles + 1 == window_cycles[done_count - 1],
            $sformatf("sts_cycles %0d against %0d busy cycles", sts_cycles, window_cycles[done_count - 1]));
      check(int'(sts_cycles) <= budget, $sformatf("window %0d over budget", done_count - 1));
      if (reports_in_window == 4 && window[11:8] == 10 && int'(sts_cycles) > lane_window_max) begin
        lane_window_max = int'(sts_cycles);
      end
      if (reports_in_window == 4 && window[11:8] == 7 && int'(sts_cycles) > sf7_window_max) begin
        sf7_window_max = int'(sts_cycles);
      end
    end
  end

  // Reset in mid-window: ports quiet at once, the window is lost, win_ready back within 8 cycles
  task automatic apply_reset();
    int wait_cycles;
    win_valid <= 1'b0;
    repeat (400) @(posedge clk);
    check(sts_busy, "window in processing before the reset");
    done_before_reset = done_count;
    #1 rst_n = 1'b0;
    #1;
    check(!win_ready && !rpt_valid && !sts_busy && !sts_done, "outputs low at once in reset");
    repeat (10) @(posedge clk);
    check(!win_ready && !rpt_valid && !sts_busy, "outputs low during reset");
    rst_n <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!win_ready && wait_cycles < 50);
    $display("reset released, win_ready after %0d cycles", wait_cycles);
    check(wait_cycles <= 8, "win_ready within 8 cycles of the release");
    check(sts_windows == 16'd0 && sts_trip == 8'd0, "status counters cleared");
  endtask

  initial begin
    automatic int beat = 0;
    if (!$value$plusargs("case=%s", run_name)) begin
      run_name = "lane_users";
    end
    $readmemh({"tests/cases/", run_name, ".beats.hex"}, beats);
    $readmemh({"tests/cases/", run_name, ".reports.hex"}, expected);
    $readmemh({"tests/cases/", run_name, ".answers.hex"}, answers);
    $readmemh({"tests/cases/", run_name, ".windows.hex"}, windows);
    $readmemh({"tests/cases/", run_name, ".info.hex"}, info);
    $display("run %s: %0d beats, %0d reports, %0d windows, threshold %0d, users %0d, clock %0.3f ns", run_name,
             info[0], info[1], info[2], info[3], info[4], period_ns);
    // Fail a case whose files are missing, since it would otherwise send nothing and pass
    check(!$isunknown(info[0]) && info[0] != 0 && !$isunknown(info[2]) && info[2] != 0,
          $sformatf("case files of %s read", run_name));
    cfg_threshold = info[3][16:0];
    cfg_users = info[4][2:0];

    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    rpt_ready <= 1'b1;
    @(posedge clk);

    // Send the beats, each descriptor only once the lane has a free window memory
    while (beat < int'(info[0])) begin
      if (beats[beat][67]) begin
        apply_reset();
      end
      if (beats[beat][68]) begin
        win_valid <= 1'b0;
        do @(posedge clk); while (sts_busy || !win_ready);
      end
      if (beats[beat][66]) begin
        win_valid <= 1'b0;
        do @(posedge clk); while (!win_ready);
      end

      // Check that an extra sample beat finds a complete window waiting for the lane
      if (beats[beat][65]) begin
        check(sts_busy && !win_ready, $sformatf("beat %0d: no complete window waiting", beat));
        $display("beat %0d after a complete window, lane busy %0d, win_ready %0d, cycle %0d", beat, sts_busy,
                 win_ready, cycle);
      end
      win_valid <= 1'b1;
      win_first <= beats[beat][64];
      win_data <= beats[beat][63:0];
      @(posedge clk);
      beat++;
      win_valid <= 1'b0;
      win_first <= 1'b0;
      if (info[5] != 0 && beat == int'(info[0]) / 2) begin
        rpt_ready <= 1'b0;
        repeat (300) @(posedge clk);
        rpt_ready <= 1'b1;
      end
    end
    win_valid <= 1'b0;

    fork
      begin
        wait (done_count == int'(info[2]));
      end
      begin
        repeat (200000) @(posedge clk);
        check(1'b0, "timeout");
      end
    join_any
    repeat (20) @(posedge clk);

    check(report_count == int'(info[1]), $sformatf("%0d reports, expected %0d", report_count, info[1]));
    check(sts_windows == 16'(int'(info[2]) - done_before_reset), $sformatf("sts_windows %0d", sts_windows));
    check(int'(sts_trip) == trip_expected, $sformatf("sts_trip %0d, expected %0d", sts_trip, trip_expected));
    check(!sts_busy && win_ready, "lane idle at the end");
    check(early_busy == 0, $sformatf("sts_busy without a descriptor since reset in %0d cycles", early_busy));
    if (info[6] != 0) begin
      check(longest_gap == 1, $sformatf("a window waited %0d cycles for the lane in a sustained stream", longest_gap));
    end
    check(tag_slips == 0, $sformatf("sts_tag left the last finished window's tag in %0d cycles", tag_slips));
    $display("stage 1 took %0d cycles for %0d bins, longest gap between windows %0d cycles", rate_cycles, rate_bins,
             longest_gap);
    $display("FIGURE bins_per_cycle %0d", bins_per_cycle());
    if (lane_window_max > 0) begin
      $display("FIGURE lane_window_cycles %0d", lane_window_max);
    end
    if (sf7_window_max > 0) begin
      $display("FIGURE sf7_window_cycles %0d", sf7_window_max);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
