// Peak search against its mutant
module proof (
  (* gclk *) input logic global_clock,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic [1:0]  sf_code,
  input logic        memory,
  input logic        stream_valid,
  input logic        stream_last,
  input logic [8:0]  stream_addr,
  input logic [63:0] stream_data,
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

  localparam int OUTPUTS = 1 + 9 + 1 + 9 + 1 + 10 + 4 + 17;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  lane_search gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .memory(memory),
    .stream_valid(stream_valid),
    .stream_last(stream_last),
    .stream_addr(stream_addr),
    .stream_data(stream_data),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(gold_outputs[0]),
    .a_addr(gold_outputs[9:1]),
    .b_en(gold_outputs[10]),
    .b_addr(gold_outputs[19:11]),
    .peak_valid(gold_outputs[20]),
    .peak_bin(gold_outputs[30:21]),
    .peak_fraction(gold_outputs[34:31]),
    .peak_magnitude(gold_outputs[51:35])
  );

  lane_search_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .memory(memory),
    .stream_valid(stream_valid),
    .stream_last(stream_last),
    .stream_addr(stream_addr),
    .stream_data(stream_data),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(mutant_outputs[0]),
    .a_addr(mutant_outputs[9:1]),
    .b_en(mutant_outputs[10]),
    .b_addr(mutant_outputs[19:11]),
    .peak_valid(mutant_outputs[20]),
    .peak_bin(mutant_outputs[30:21]),
    .peak_fraction(mutant_outputs[34:31]),
    .peak_magnitude(mutant_outputs[51:35])
  );

  // Compare every output after the first cycle
  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
