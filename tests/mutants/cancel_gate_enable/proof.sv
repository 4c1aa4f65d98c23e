// Cancellation unit against one with its clock gate always open
module proof (
  (* gclk *) input logic global_clock,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic [1:0]  sf_code,
  input logic        source,
  input logic        matched,
  input logic [11:0] tau,
  input logic [11:0] nu,
  input logic [9:0]  peak_bin,
  input logic [3:0]  peak_fraction,
  input logic [63:0] a_rdata,
  input logic [63:0] b_rdata
);

  // Clock at half the solver's step, for the clock gate's latch
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Hold reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  localparam int OUTPUTS = 2 * (1 + 1 + 9 + 64) + 1 + 1 + 9 + 64;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  // A pass starts only once the last one has streamed its last word, which
  // cancel_delta_setup/cancel_idle.sby proves of the lane
  logic pass_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (start) begin
      pass_open <= 1'b1;
    end else if (gold_outputs[151]) begin
      pass_open <= 1'b0;
    end
  end

  always_comb begin
    if (start) begin
      assume (!pass_open);
    end
  end

  lane_cancel gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .source(source),
    .matched(matched),
    .tau(tau),
    .nu(nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(gold_outputs[0]),
    .a_write(gold_outputs[1]),
    .a_addr(gold_outputs[10:2]),
    .a_wdata(gold_outputs[74:11]),
    .b_en(gold_outputs[75]),
    .b_write(gold_outputs[76]),
    .b_addr(gold_outputs[85:77]),
    .b_wdata(gold_outputs[149:86]),
    .stream_valid(gold_outputs[150]),
    .stream_last(gold_outputs[151]),
    .stream_addr(gold_outputs[160:152]),
    .stream_data(gold_outputs[224:161])
  );

  lane_cancel_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .source(source),
    .matched(matched),
    .tau(tau),
    .nu(nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(mutant_outputs[0]),
    .a_write(mutant_outputs[1]),
    .a_addr(mutant_outputs[10:2]),
    .a_wdata(mutant_outputs[74:11]),
    .b_en(mutant_outputs[75]),
    .b_write(mutant_outputs[76]),
    .b_addr(mutant_outputs[85:77]),
    .b_wdata(mutant_outputs[149:86]),
    .stream_valid(mutant_outputs[150]),
    .stream_last(mutant_outputs[151]),
    .stream_addr(mutant_outputs[160:152]),
    .stream_data(mutant_outputs[224:161])
  );

  // Compare every output after the first cycle
  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
