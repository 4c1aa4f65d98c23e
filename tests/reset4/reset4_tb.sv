// Four-state reset test of mud_top
`timescale 1ns / 1ps

module reset4_tb;

  localparam real CLK_PERIOD = 7.692;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int RESULT_TIMEOUT = 20000;
  localparam logic [31:0] IDENTIFICATION = 32'h4D55_4401;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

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
  logic [mud_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [mud_pkg::SCAN_CHAINS-1:0] scan_out;

  // The clock phases are offset so that the resets end at no common edge
  initial begin
    #1.3;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watch the outputs once both resets have been asserted
  bit watching = 1'b0;
  int unknowns = 0;
  int results = 0;
  int reads = 0;

  task automatic unknown(input string what);
    unknowns++;
    if (unknowns <= 20) begin
      $error("reset4: %s is unknown at %0.3f ns", what, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(win_ready)) unknown($sformatf("win_ready (%b)", win_ready));
      if ($isunknown(res_valid)) unknown($sformatf("res_valid (%b)", res_valid));
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown($sformatf("res_data (%h) with res_valid", res_data));
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      if ($isunknown(reg_ack)) unknown($sformatf("reg_ack (%b)", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown($sformatf("reg_rdata (%h) with reg_ack", reg_rdata));
    end
  end

  always @(posedge clk) begin
    if (watching && res_valid === 1'b1 && res_ready) begin
      results++;
      $display("reset4: result %0d at %0.1f ns: %h", results, $realtime, res_data);
    end
  end

  // Register port: one four-phase transfer
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    read_data = reg_rdata;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
    if (!write) begin
      reads++;
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    $display("reset4: read %h = %h", address, value);
    if (value !== expected) begin
      $error("reset4: read of %h gave %h, expected %h", address, value, expected);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    register_access(1'b1, address, value, unused);
    $display("reset4: wrote %h = %h", address, value);
  endtask

  // One SF7 window: a descriptor and 64 beats of a plain pattern
  task automatic send_window(input logic [15:0] sequence_number);
    send_beat(1'b1, 1'b0, {46'd0, 2'd0, sequence_number});
    for (int beat = 0; beat < 64; beat++) begin
      send_beat(1'b0, beat == 63, {16'(beat), 16'(3 * beat), 16'(-beat), 16'(100)});
    end
    @(posedge clk);
    win_valid <= 1'b0;
    win_first <= 1'b0;
    win_last <= 1'b0;
  endtask

  task automatic send_beat(input logic first, input logic last, input logic [63:0] data);
    @(posedge clk);
    win_valid <= 1'b1;
    win_first <= first;
    win_last <= last;
    win_data <= data;
    do @(posedge clk); while (win_ready !== 1'b1);
    win_valid <= 1'b0;
  endtask

  task automatic wait_results(input int count);
    int waited = 0;
    while (results < count && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (results < count) begin
      $error("reset4: %0d of %0d results within %0d cycles, so res_data went unchecked",
             results, count, RESULT_TIMEOUT);
    end
  endtask

  // Hold one or both resets low for exactly their minimum length
  task automatic pulse_resets(input bit clk_domain, input bit reg_domain);
    if (clk_domain) rst_n = 1'b0;
    if (reg_domain) reg_rst_n = 1'b0;
    #1 watching = 1'b1;
    #(RESET_LENGTH - 1);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset4: %s released at %0.3f ns", clk_domain && reg_domain ? "both resets" :
             clk_domain ? "rst_n" : "reg_rst_n", $realtime);
  endtask

  initial begin
    // Run from the unknown start state for a few cycles, then reset both domains together
    #57.0;
    $display("reset4: both resets asserted at %0.3f ns for %0.0f ns", $realtime, RESET_LENGTH);
    pulse_resets(1'b1, 1'b1);
    repeat (40) @(posedge clk);
    $display("reset4: idle after reset: win_ready %b res_valid %b reg_ack %b", win_ready, res_valid, reg_ack);

    // Registers: identification, then a zero threshold so that every window reports
    check_read(16'h0000, IDENTIFICATION);
    write_register(16'h0008, 32'd0);
    check_read(16'h0008, 32'd0);

    // A window through a lane, the matcher and the result FIFO
    $display("reset4: window 1 sent at %0.1f ns", $realtime);
    send_window(16'd1);
    wait_results(4);

    // rst_n alone, in the middle of a window
    fork
      send_window(16'd2);
      begin
        repeat (30) @(posedge clk);
        #0.7;
        $display("reset4: rst_n asserted alone at %0.3f ns", $realtime);
        pulse_resets(1'b1, 1'b0);
      end
    join_any
    disable fork;
    win_valid <= 1'b0;
    repeat (40) @(posedge clk);
    check_read(16'h0008, 32'h0000_0400);

    // reg_rst_n alone, while a read is in flight
    fork
      begin
        logic [31:0] lost;
        register_access(1'b0, 16'h0000, '0, lost);
      end
      begin
        @(posedge reg_clk);
        @(posedge reg_clk);
        #3.3;
        $display("reset4: reg_rst_n asserted alone at %0.3f ns", $realtime);
        pulse_resets(1'b0, 1'b1);
      end
    join
    repeat (10) @(posedge reg_clk);
    check_read(16'h0000, IDENTIFICATION);

    // A last window after both resets
    write_register(16'h0008, 32'd0);
    send_window(16'd3);
    wait_results(8);

    repeat (20) @(posedge clk);
    $display("reset4: %0d results, %0d register reads, %0d unknown outputs", results, reads, unknowns);
    if (unknowns == 0) begin
      $display("reset4: no control output unknown after reset");
    end
    $finish;
  end

endmodule
