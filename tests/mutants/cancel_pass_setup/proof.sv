// Setup steps of a cancellation pass
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic        any_source,
  input logic        any_matched,
  input logic [11:0] any_tau,
  input logic [11:0] any_nu,
  input logic [9:0]  any_peak_bin,
  input logic [3:0]  any_peak_fraction,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_b_rdata
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic        rst_n_input;
  logic        scan_en;
  logic        start;
  logic [1:0]  sf_code;
  logic        source;
  logic        matched;
  logic [11:0] tau;
  logic [11:0] nu;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    source <= any_source;
    matched <= any_matched;
    tau <= any_tau;
    nu <= any_nu;
    peak_bin <= any_peak_bin;
    peak_fraction <= any_peak_fraction;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Open a pass at start and close it at the last streamed word
  logic stream_last;
  logic pass_open;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (start) begin
      pass_open <= 1'b1;
    end else if (stream_last) begin
      pass_open <= 1'b0;
    end
  end

  // Start only between passes, with sf_code held through each pass, as the lane checks
  logic [1:0] pass_sf_code;

  always @(posedge clk) begin
    if (start) begin
      pass_sf_code <= sf_code;
    end
  end

  // Judge a start while the clock is low, before the edge that takes it opens the pass
  always @* begin
    if (start && !clk) begin
      assume (!pass_open);
    end
    if (pass_open) begin
      assume (sf_code == pass_sf_code);
    end
  end

  lane_cancel reference (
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
    .a_en(),
    .a_write(),
    .a_addr(),
    .a_wdata(),
    .b_en(),
    .b_write(),
    .b_addr(),
    .b_wdata(),
    .stream_valid(),
    .stream_last(stream_last),
    .stream_addr(),
    .stream_data()
  );

  // Check the unit's state against the pass
  always @* begin
    if (started) begin
      assert (reference.busy == pass_open);
      assert ((reference.setup & (reference.setup - 4'd1)) == 0);
      if (!pass_open) begin
        assert (reference.setup == 0 && reference.fetch_pipe == 0);
        assert (!reference.reading && reference.write_pipe == 0);
      end
    end
  end

  // Keep the last pass's writes out of the setup steps and the fetch of P
  always @* begin
    if (started) begin
      if (reference.setup != 0) begin
        assert (!reference.reading && reference.write_pipe == 0);
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (reference.fetch_pipe[stage]) begin
          assert ((reference.write_pipe >> (stage + 1)) == 0);
        end
      end
    end
  end

  // Count the reads and writes of the pass: one read a cycle from word 0 to the last word,
  // each written six cycles later, so that the pass closes with its last write
  logic [8:0] last_word;
  logic [3:0] pending;
  logic [9:0] written_by_end;

  assign last_word = reference.last_word;
  assign pending = 4'(reference.write_pipe[0]) + 4'(reference.write_pipe[1]) + 4'(reference.write_pipe[2]) +
                   4'(reference.write_pipe[3]) + 4'(reference.write_pipe[4]) + 4'(reference.write_pipe[5]);
  assign written_by_end = {1'b0, reference.write_word} + 10'(pending);

  always @* begin
    if (started) begin
      assert (reference.read_phase == 0);
      assert ((reference.fetch_pipe & (reference.fetch_pipe - 3'd1)) == 0);
      if (reference.setup != 0) begin
        assert (reference.fetch_pipe == 0);
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (reference.fetch_pipe[stage]) begin
          assert (reference.reading && reference.read_word == 9'(stage));
        end
      end
      if (pass_open && reference.setup == 0 && reference.reading) begin
        assert (reference.read_word <= last_word);
        if (reference.read_word < 9'd6) begin
          assert (reference.write_pipe == 6'((7'd1 << reference.read_word) - 7'd1));
          assert (reference.write_word == 0);
        end else begin
          assert (reference.write_pipe == 6'b111111);
          assert (reference.write_word == reference.read_word - 9'd6);
        end
      end
      if (pass_open && reference.setup == 0 && !reference.reading) begin
        assert (reference.write_pipe == 6'b111111 || reference.write_pipe == 6'b111110 ||
                reference.write_pipe == 6'b111100 || reference.write_pipe == 6'b111000 ||
                reference.write_pipe == 6'b110000 || reference.write_pipe == 6'b100000);
        assert (written_by_end == {1'b0, last_word} + 10'd1);
      end
    end
  end

endmodule
