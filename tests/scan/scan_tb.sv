// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int Chains = 23;
`else
  localparam int Chains = 4;
`endif
  localparam int Domains = 2;
  localparam real HalfPeriod = 20.0;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  logic [Chains-1:0] scan_in;
  logic [Chains-1:0] scan_out;

  // Design under test, its functional inputs held at 0
`ifdef SCAN_TOP
  logic        win_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  mud_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .win_valid(1'b0),
    .win_first(1'b0),
    .win_last(1'b0),
    .win_data(64'd0),
    .win_ready(win_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic        win_ready;
  logic        rpt_valid;
  logic [55:0] rpt_data;
  logic [15:0] sts_windows;
  logic [15:0] sts_cycles;
  logic [7:0]  sts_trip;
  logic        sts_busy;
  logic        sts_done;
  logic        sts_tag;

  mud_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .win_valid(1'b0),
    .win_first(1'b0),
    .win_data(64'd0),
    .win_ready(win_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(1'b0),
    .ans_valid(1'b0),
    .ans_data(32'd0),
    .cfg_threshold(17'd0),
    .cfg_users(3'd0),
    .sts_windows(sts_windows),
    .sts_cycles(sts_cycles),
    .sts_trip(sts_trip),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_tag(sts_tag)
  );
  assign reg_rst_n = 1'b1;
`endif

  // Chain lengths and clock domains from the layout database
  int length [Chains];
  int domain [Chains];
  // Bits of every chain in one flat array each, chain after chain, since Verilator
  // mixes up the queues of an array of queues indexed in a loop
  int span;
  bit stream [];
  bit observed [];
  int failures;
  int captures;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("domain%0d=%%d", chain), domain[chain])) begin
        domain[chain] = 0;
      end
    end
  end

  // Pulse the clock of one domain, with inputs set while it is low
  task automatic pulse(int which);
    if (which == 0) begin
      clk = 1'b1;
      #(HalfPeriod);
      clk = 1'b0;
    end else begin
      reg_clk = 1'b1;
      #(HalfPeriod);
      reg_clk = 1'b0;
    end
    #(HalfPeriod);
  endtask

  // Build each chain's input: flush, walking one, walking zero, then a pseudo-random tail
  function automatic void make_stream(int chain, int cycles);
    int size = length[chain];
    logic [31:0] lfsr = 32'h1 + 32'(chain) * 32'h9e37;
    for (int k = 0; k < cycles; k++) begin
      bit value;
      if (k < size) begin
        value = 1'b0;
      end else if (k == size) begin
        value = 1'b1;
      end else if (k <= 2 * size) begin
        value = 1'b0;
      end else if (k <= 3 * size) begin
        value = 1'b1;
      end else if (k == 3 * size + 1) begin
        value = 1'b0;
      end else if (k <= 4 * size + 1) begin
        value = 1'b1;
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        value = lfsr[0];
      end
      stream[chain * span + k] = value;
    end
  endfunction

  // Shift every chain of one domain and check that each input bit leaves after exactly its length
  task automatic shift_test(int which);
    int cycles = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (domain[chain] == which && 7 * length[chain] + 20 > cycles) begin
        cycles = 7 * length[chain] + 20;
      end
    end
    if (cycles == 0) return;
    span = cycles;
    stream = new[Chains * span];
    observed = new[Chains * span];
    for (int chain = 0; chain < Chains; chain++) begin
      if (domain[chain] == which) make_stream(chain, cycles);
    end
    $display("SCAN shifting %0d cycles on domain %0d", cycles, which);
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        if (domain[chain] == which) scan_in[chain] = stream[chain * span + k];
      end
      #(HalfPeriod);
      for (int chain = 0; chain < Chains; chain++) begin
        if (domain[chain] == which) observed[chain * span + k] = scan_out[chain];
      end
      pulse(which);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      int size = length[chain];
      int wrong = 0;
      int first_wrong = -1;
      int seen_delay = -1;
      if (domain[chain] != which) continue;
      for (int k = size; k < cycles; k++) begin
        if (observed[chain * span + k] !== stream[chain * span + k - size]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = k;
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d shift pass length %0d", chain, size);
        continue;
      end

      // Find the delay, if any, at which the output matches the pseudo-random tail
      for (int delay = 1; delay < cycles - 4 * size - 40 && seen_delay < 0; delay++) begin
        bit aligned = 1'b1;
        for (int k = 4 * size + 2 + delay; k < cycles; k++) begin
          if (observed[chain * span + k] !== stream[chain * span + k - delay]) begin
            aligned = 1'b0;
            break;
          end
        end
        if (aligned) seen_delay = delay;
      end
      failures++;
      begin
        string expected = "";
        string seen = "";
        for (int k = first_wrong; k < first_wrong + 48 && k < cycles; k++) begin
          expected = {expected, stream[chain * span + k - size] ? "1" : "0"};
          seen = {seen, observed[chain * span + k] ? "1" : "0"};
        end
        $display("SCAN chain %0d from cycle %0d expected %s", chain, first_wrong, expected);
        $display("SCAN chain %0d from cycle %0d observed %s", chain, first_wrong, seen);
      end
      $display("SCAN chain %0d shift FAIL length %0d: %0d of %0d bits wrong, first at cycle %0d, %s",
               chain, size, wrong, cycles - size, first_wrong,
               seen_delay < 0 ? "no delay matches the output" :
               $sformatf("output matches a length of %0d", seen_delay));
    end
  endtask

  // Shift the captured values out of every chain of one domain while the next pattern goes in
  task automatic unload(int which, int pattern);
    int cycles = 0;
    logic [31:0] lfsr [Chains];
    for (int chain = 0; chain < Chains; chain++) begin
      if (domain[chain] == which && length[chain] > cycles) cycles = length[chain];
      lfsr[chain] = 32'h5a5a_0001 + 32'(chain) * 32'h9e37 + 32'(pattern) * 32'h1_0001;
    end
    span = cycles;
    observed = new[Chains * span];
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        if (domain[chain] == which) scan_in[chain] = lfsr[chain][0];
      end
      #(HalfPeriod);
      for (int chain = 0; chain < Chains; chain++) begin
        if (domain[chain] == which) observed[chain * span + k] = scan_out[chain];
      end
      pulse(which);
    end
    for (int chain = 0; chain < Chains; chain++) begin
      string bits = "";
      if (domain[chain] != which) continue;
      for (int k = 0; k < length[chain]; k++) begin
        bits = {bits, observed[chain * span + k] ? "1" : "0"};
      end
      $display("CAPTURE %0d %0d %s", pattern, chain, bits);
    end
  endtask

  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    scan_in = '0;
    failures = 0;

    // Enter shift: test mode, reset released, scan enable high
    test_mode = 1'b1;
    rst_n = 1'b1;
`ifdef SCAN_TOP
    reg_rst_n = 1'b1;
`endif
    scan_en = 1'b1;
    #(HalfPeriod);

    for (int which = 0; which < Domains; which++) begin
      shift_test(which);
    end

    // Clock each domain twice more, since a synchronizer is no scan flop and its first domain's
    // shift saw the other domain's flops before they were loaded
    for (int step = 0; step < 2; step++) begin
      for (int which = 0; which < Domains; which++) begin
        pulse(which);
      end
    end

    // Capture once in each domain and shift the result out, for the pattern that the shift
    // test left in the chains and for a few pseudo-random ones after it
    if (!$value$plusargs("captures=%d", captures)) captures = 1;
    for (int pattern = 0; pattern < captures; pattern++) begin
      scan_en = 1'b0;
      #(HalfPeriod);
      for (int which = 0; which < Domains; which++) begin
        pulse(which);
      end
      scan_en = 1'b1;
      #(HalfPeriod);
      for (int which = 0; which < Domains; which++) begin
        unload(which, pattern);
      end
    end

    $display("SCAN done, %0d chains failed the shift", failures);
    $finish;
  end

endmodule
