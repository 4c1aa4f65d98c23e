// FFT words of spectrum A against its own reads
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic [19:0] any_frequency,
  input logic [63:0] any_window_rdata,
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
  logic [19:0] frequency;
  logic [63:0] window_rdata;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    frequency <= any_frequency;
    window_rdata <= any_window_rdata;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Hold sf_code and send no start while the FFT runs, as the lane checks
  logic [1:0] previous_sf_code;

  always @(posedge clk) begin
    previous_sf_code <= sf_code;
  end

  always @* begin
    if (started && reference.running && !clk) begin
      assume (sf_code == previous_sf_code);
      assume (!start);
    end
  end

  logic        chirp_valid;
  logic [63:0] chirp_word;
  logic        chirp_issue;
  logic        chirp_high;
  logic        a_en;
  logic        a_write;

  lane_dechirp reference_dechirp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(chirp_issue),
    .issue_high(chirp_high),
    .window_rdata(window_rdata),
    .word_valid(chirp_valid),
    .word(chirp_word)
  );

  lane_fft reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(chirp_issue),
    .chirp_high(chirp_high),
    .window_en(),
    .window_addr(),
    .window_read_done(),
    .a_en(a_en),
    .a_write(a_write),
    .a_addr(),
    .a_wdata(),
    .b_en(),
    .b_write(),
    .b_addr(),
    .b_wdata(),
    .stream_valid(),
    .stream_last(),
    .stream_addr(),
    .stream_data()
  );

  // Keep the FFT's own reads of spectrum A for three cycles
  logic [2:0] a_reads;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_reads <= '0;
    end else begin
      a_reads <= {a_reads[1:0], a_en & ~a_write};
    end
  end

  // Take a word of spectrum A only three cycles after reading A
  always @* begin
    if (started && reference.word_valid && !reference.first_stage && !reference.stage[0]) begin
      assert (a_reads[2]);
    end
  end

  // Count the cycles of the current stage; a stage begins after a start or its last write
  logic [9:0] elapsed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (start || reference.write_last) begin
      elapsed <= '0;
    end else if (elapsed != 10'h3ff) begin
      elapsed <= elapsed + 10'd1;
    end
  end

  // Place every read, word, butterfly and write of a stage by its cycle in the stage. Word w
  // is read in cycle w and arrives three cycles later, or five from the dechirp in stage 1.
  // The high word of a group starts its two butterflies, and the group's last write comes
  // five cycles after that word.
  int last_read;
  int latency;
  int cycle;

  function automatic bit in_span(input int value, input int low, input int high);
    return value >= low && value <= high;
  endfunction

  function automatic bit high_arrival(input int at, input int delay, input int last);
    return in_span(at - delay, 0, last) && ((at - delay) % 2 == 1);
  endfunction

  always @* begin
    last_read = 2 * int'(reference.last_group) + 1;
    latency = reference.first_stage ? 5 : 3;
    cycle = int'(elapsed);
    if (started && !reference.running) begin
      assert (!reference.reading && reference.read_pipe == 0 && reference_dechirp.valid_pipe == 0);
      assert (!reference.have_low && reference.second_pipe == 0 && reference.pending_pipe == 0);
      assert (reference.butterfly_pipe == 0 && reference.butterfly_second == 0 && a_reads == 0);
    end
    if (started && reference.running) begin
      assert (reference.stage >= 4'd1 && reference.stage <= reference.sf);
      assert (cycle <= last_read + latency + 5);
      assert (reference.reading == (cycle <= last_read));
      if (cycle <= last_read) begin
        assert (int'(reference.read_group) == cycle / 2 && int'(reference.read_phase) == cycle % 2);
      end else begin
        assert (reference.read_group == 8'(reference.last_group + 8'd1) && reference.read_phase == 0);
      end
      for (int k = 0; k < 3; k++) begin
        assert (reference.read_pipe[k] == (!reference.first_stage && in_span(cycle - k - 1, 0, last_read)));
        assert (a_reads[k] == (reference.read_pipe[k] && !reference.stage[0]));
      end
      for (int k = 0; k < 6; k++) begin
        assert (reference_dechirp.valid_pipe[k] == (reference.first_stage && in_span(cycle - k - 1, 0, last_read)));
      end
      if (cycle - latency <= 0) begin
        assert (!reference.have_low);
      end else if (cycle - latency <= last_read + 1) begin
        assert (reference.have_low == ((cycle - latency) % 2 == 1));
      end else begin
        assert (!reference.have_low);
      end
      assert (reference.second_pipe[0] == high_arrival(cycle - 1, latency, last_read));
      for (int k = 0; k < 3; k++) begin
        assert (reference.butterfly_pipe[k] == (high_arrival(cycle - k - 1, latency, last_read) ||
                                                high_arrival(cycle - k - 2, latency, last_read)));
        assert (reference.butterfly_second[k] == high_arrival(cycle - k - 2, latency, last_read));
      end
      assert (reference.pending_pipe[0] == high_arrival(cycle - 5, latency, last_read));
      if (cycle - latency - 6 <= 0) begin
        assert (reference.write_group == 0);
      end else begin
        assert (int'(reference.write_group) == ((cycle - latency - 5) / 2));
      end
    end
  end

endmodule
