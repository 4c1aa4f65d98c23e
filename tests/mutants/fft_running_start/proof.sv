// FFT against its mutant
module proof (
  input logic        rst_n,
  input logic        start_next,
  input logic [1:0]  sf_code,
  input logic [63:0] chirp_word,
  input logic [63:0] a_rdata,
  input logic [63:0] b_rdata
);

  // Clock toggling in every solver step
  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Hold reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Drive start from a register, and only after a cycle out of reset with
  // start low. start_pulse.sby proves both for the lane's sequencer.
  logic start;
  logic start_allowed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_next;
    end
  end

  always_ff @(posedge clk) begin
    start_allowed <= rst_n && !start;
  end

  always_comb begin
    if (start) begin
      assume (start_allowed);
    end
  end

  localparam int OUTPUTS = 13 + 3 * 75;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  // Words come back from the dechirp a fixed delay after each issue, as
  // dechirp_valid.sby proves; their data is free
  localparam int CHIRP_DELAY = mud_pkg::BINS_PER_CYCLE == 2 ? 5 : 6;

  logic [CHIRP_DELAY-1:0] chirp_pipe;
  logic                   chirp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_pipe <= '0;
    end else begin
      chirp_pipe <= {chirp_pipe[CHIRP_DELAY-2:0], gold_outputs[0]};
    end
  end

  assign chirp_valid = chirp_pipe[CHIRP_DELAY-1];

  lane_fft gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(gold_outputs[0]),
    .chirp_high(gold_outputs[1]),
    .window_en(gold_outputs[2]),
    .window_addr(gold_outputs[11:3]),
    .window_read_done(gold_outputs[12]),
    .a_en(gold_outputs[13]),
    .a_write(gold_outputs[14]),
    .a_addr(gold_outputs[23:15]),
    .a_wdata(gold_outputs[87:24]),
    .b_en(gold_outputs[88]),
    .b_write(gold_outputs[89]),
    .b_addr(gold_outputs[98:90]),
    .b_wdata(gold_outputs[162:99]),
    .stream_valid(gold_outputs[163]),
    .stream_last(gold_outputs[164]),
    .stream_addr(gold_outputs[173:165]),
    .stream_data(gold_outputs[237:174])
  );

  lane_fft_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(mutant_outputs[0]),
    .chirp_high(mutant_outputs[1]),
    .window_en(mutant_outputs[2]),
    .window_addr(mutant_outputs[11:3]),
    .window_read_done(mutant_outputs[12]),
    .a_en(mutant_outputs[13]),
    .a_write(mutant_outputs[14]),
    .a_addr(mutant_outputs[23:15]),
    .a_wdata(mutant_outputs[87:24]),
    .b_en(mutant_outputs[88]),
    .b_write(mutant_outputs[89]),
    .b_addr(mutant_outputs[98:90]),
    .b_wdata(mutant_outputs[162:99]),
    .stream_valid(mutant_outputs[163]),
    .stream_last(mutant_outputs[164]),
    .stream_addr(mutant_outputs[173:165]),
    .stream_data(mutant_outputs[237:174])
  );

  // Compare every output after the first cycle
  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
