// Peak's neighbours no larger than the peak
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_start,
  input logic [1:0]  any_sf_code,
  input logic        any_memory,
  input logic        any_stream_valid,
  input logic        any_stream_last,
  input logic [8:0]  any_stream_addr,
  input logic [63:0] any_stream_data,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_b_rdata,
  input logic [8:0]  any_tracked,
  input logic        any_tracked_half
);

  localparam int LANES = mud_pkg::BINS_PER_CYCLE;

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
  logic        memory;
  logic        stream_valid;
  logic        stream_last;
  logic [8:0]  stream_addr;
  logic [63:0] stream_data;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [8:0]  tracked;
  logic        tracked_half;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    start <= any_start;
    sf_code <= any_sf_code;
    memory <= any_memory;
    stream_valid <= any_stream_valid;
    stream_last <= any_stream_last;
    stream_addr <= any_stream_addr;
    stream_data <= any_stream_data;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
    tracked <= started ? tracked : any_tracked;
    tracked_half <= started ? tracked_half : any_tracked_half;
  end

  assign rst_n = rst_n_input & started;

  logic        a_en;
  logic [8:0]  a_addr;
  logic        b_en;
  logic [8:0]  b_addr;
  logic        peak_valid;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [16:0] peak_magnitude;

  lane_search search (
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
    .a_en(a_en),
    .a_addr(a_addr),
    .b_en(b_en),
    .b_addr(b_addr),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude)
  );

  function automatic logic [15:0] absolute(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  function automatic logic [16:0] magnitude(input logic [15:0] abs_re, input logic [15:0] abs_im);
    logic [15:0] larger;
    logic [15:0] smaller;
    larger = (abs_re > abs_im) ? abs_re : abs_im;
    smaller = (abs_re > abs_im) ? abs_im : abs_re;
    return {1'b0, larger} + {2'b00, smaller[15:1]};
  endfunction

  // Pick the tracked half of a word
  function automatic logic [31:0] half(input logic [63:0] word, input logic upper);
    return upper ? word[63:32] : word[31:0];
  endfunction

  // Record the tracked element of the last word streamed to the tracked address since the start
  logic        tracked_beat;
  logic        recorded;
  logic [31:0] recorded_element;

  assign tracked_beat = stream_valid && stream_addr == tracked && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded <= 1'b0;
      recorded_element <= '0;
    end else if (start) begin
      recorded <= 1'b0;
    end else if (tracked_beat) begin
      recorded <= 1'b1;
      recorded_element <= half(stream_data, tracked_half);
    end
  end

  // Find where the recorded element enters the magnitude lanes
  logic       entry;
  logic       pending;
  logic       second_element;
  logic [8:0] held_addr;
  logic [31:0] held_element;
  logic [16:0] lane_magnitude;
  logic [15:0] lane_abs_re;
  logic [15:0] lane_abs_im;

  if (LANES == 2) begin : g_wide
    assign pending = 1'b0;
    assign second_element = 1'b0;
    assign held_addr = '0;
    assign held_element = '0;
    assign entry = tracked_beat;
    assign lane_abs_re = tracked_half ? search.g_lane[1].abs_re : search.g_lane[0].abs_re;
    assign lane_abs_im = tracked_half ? search.g_lane[1].abs_im : search.g_lane[0].abs_im;
    assign lane_magnitude = tracked_half ? search.lane_magnitude[1] : search.lane_magnitude[0];
  end else begin : g_narrow
    logic pending_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_odd <= 1'b0;
      end else begin
        pending_odd <= tracked_beat && tracked_half;
      end
    end

    assign pending = pending_odd;
    assign second_element = search.g_input_narrow.second_element;
    assign held_addr = search.g_input_narrow.held_addr;
    assign held_element = search.g_input_narrow.held_element;
    assign entry = tracked_half ? pending_odd : tracked_beat;
    assign lane_abs_re = search.g_lane[0].abs_re;
    assign lane_abs_im = search.g_lane[0].abs_im;
    assign lane_magnitude = search.lane_magnitude[0];
  end

  // Follow the newest recorded element through the stages, and keep what the search computed
  logic [2:0]  in_flight;
  logic        in_peak;
  logic [15:0] recorded_abs_re;
  logic [15:0] recorded_abs_im;
  logic [16:0] recorded_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      in_peak <= 1'b0;
      recorded_abs_re <= '0;
      recorded_abs_im <= '0;
      recorded_magnitude <= '0;
    end else begin
      if (entry) begin
        in_flight <= 3'b001;
      end else if (tracked_beat) begin
        in_flight <= '0;
      end else begin
        in_flight <= {in_flight[1:0], 1'b0};
      end
      if (start || tracked_beat || entry) begin
        in_peak <= 1'b0;
      end else if (in_flight[2]) begin
        in_peak <= 1'b1;
      end
      if (in_flight[0]) begin
        recorded_abs_re <= lane_abs_re;
        recorded_abs_im <= lane_abs_im;
      end
      if (in_flight[1]) begin
        recorded_magnitude <= lane_magnitude;
      end
    end
  end

  // Follow the fetches to their data, and keep the addresses and halves of this fetch's two reads
  logic [2:0] fetch_pipe;
  logic [8:0] fetch_addr [3];
  logic [8:0] minus_addr;
  logic [8:0] plus_addr;
  logic       was_fetching;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= '0;
      fetch_addr[0] <= '0;
      fetch_addr[1] <= '0;
      fetch_addr[2] <= '0;
      minus_addr <= '0;
      plus_addr <= '0;
      was_fetching <= 1'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], a_en | b_en};
      fetch_addr[0] <= a_addr | b_addr;
      fetch_addr[1] <= fetch_addr[0];
      fetch_addr[2] <= fetch_addr[1];
      was_fetching <= search.fetching;
      if (search.fetching && search.step == 4'd0) begin
        minus_addr <= a_addr | b_addr;
      end
      if (search.fetching && search.step == 4'd1) begin
        plus_addr <= a_addr | b_addr;
      end
    end
  end

  logic minus_tracked;
  logic plus_tracked;

  assign minus_tracked = minus_addr == tracked && search.minus_odd == tracked_half;
  assign plus_tracked = plus_addr == tracked && search.plus_odd == tracked_half;

  // Read back the recorded element at the tracked address, as the lane unit test checks. The
  // assumptions are made in the low half of the cycle only, where the inputs and the registers
  // belong to the same cycle.
  always @* begin
    if (started && !clk && rst_n && fetch_pipe[2] && fetch_addr[2] == tracked) begin
      assume (recorded && half(memory ? b_rdata : a_rdata, tracked_half) == recorded_element);
    end
  end

  // Send no start and no stream beat while the search fetches, and no start while beats are in
  // its pipeline, as the lane unit test checks. At one bin per cycle, send no beat in the cycle
  // after a beat, as the lane unit test also checks.
  always @* begin
    if (started && !clk && rst_n && search.fetching) begin
      assume (!start && !stream_valid);
    end
    if (started && !clk && rst_n && search.pipe_valid != '0) begin
      assume (!start);
    end
    if (started && !clk && rst_n && second_element) begin
      assume (!stream_valid);
    end
  end

  // Lemmas proved alongside: sequencer and fetch
  always @* begin
    if (started) begin
      assert (search.fetching ? search.step <= 4'd11 : (search.step == 4'd0 || search.step == 4'd12));
      if (search.fetching && search.step >= 4'd1) begin
        assert (was_fetching);
        assert (!second_element);
        assert (!pending);
      end
      if (search.fetching && search.step >= 4'd2) begin
        assert (search.pipe_valid[0] == 1'b0);
      end
      if (search.fetching && search.step >= 4'd3) begin
        assert (search.pipe_valid[1] == 1'b0);
      end
      if (search.fetching && search.step >= 4'd4) begin
        assert (search.pipe_valid[2] == 1'b0);
      end
      if (search.fetching && search.step >= 4'd1 && search.step <= 4'd3) begin
        assert (fetch_pipe[search.step - 4'd1]);
        assert (fetch_addr[search.step - 4'd1] == minus_addr);
      end
      if (search.fetching && search.step >= 4'd2 && search.step <= 4'd4) begin
        assert (fetch_pipe[search.step - 4'd2]);
        assert (fetch_addr[search.step - 4'd2] == plus_addr);
      end
    end
  end

  // Lemmas proved alongside: the recorded element through the magnitude stages
  always @* begin
    if (started) begin
      assert ((in_flight & (in_flight - 3'd1)) == '0);
      assert ((in_flight & ~search.pipe_valid) == '0);
      if (in_flight != '0 || in_peak || pending) begin
        assert (recorded);
      end
      if (in_flight != '0) begin
        assert (!in_peak);
      end
      if (pending) begin
        assert (in_flight == '0 && !in_peak);
        assert (second_element && held_addr == tracked && held_element == recorded_element);
      end
      if (recorded && !pending && in_flight == '0) begin
        assert (in_peak);
      end
      if (in_flight[0]) begin
        assert (lane_abs_re == absolute(recorded_element[15:0]));
        assert (lane_abs_im == absolute(recorded_element[31:16]));
      end
      if (in_flight[2:1] != '0 || in_peak) begin
        assert (recorded_abs_re == absolute(recorded_element[15:0]));
        assert (recorded_abs_im == absolute(recorded_element[31:16]));
      end
      if (in_flight[1]) begin
        assert (lane_magnitude == magnitude(recorded_abs_re, recorded_abs_im));
      end
      if (in_flight[2] || in_peak) begin
        assert (recorded_magnitude == magnitude(recorded_abs_re, recorded_abs_im));
      end
      if (in_flight[2]) begin
        assert (search.candidate_magnitude >= recorded_magnitude);
      end
      if (in_peak) begin
        assert (search.peak_magnitude >= recorded_magnitude);
      end
    end
  end

  // Lemmas proved alongside: a tracked neighbour through the neighbour stages
  always @* begin
    if (started && search.fetching) begin
      if (search.step == 4'd4 && minus_tracked) begin
        assert (recorded && in_peak);
        assert (search.neighbour_abs_re == recorded_abs_re);
        assert (search.neighbour_abs_im == recorded_abs_im);
      end
      if (search.step == 4'd5 && minus_tracked) begin
        assert (search.neighbour_magnitude == recorded_magnitude);
      end
      if (search.step == 4'd5 && plus_tracked) begin
        assert (recorded && in_peak);
        assert (search.neighbour_abs_re == recorded_abs_re);
        assert (search.neighbour_abs_im == recorded_abs_im);
      end
      if (search.step == 4'd6 && minus_tracked) begin
        assert (search.minus_magnitude == recorded_magnitude);
      end
      if (search.step == 4'd6 && plus_tracked) begin
        assert (search.neighbour_magnitude == recorded_magnitude);
      end
    end
  end

  // Neither neighbour of the peak is larger than the peak when the fraction is set up
  always @* begin
    if (started && search.fetching && search.step == 4'd6) begin
      if (minus_tracked) begin
        assert (search.minus_magnitude <= search.peak_magnitude);
      end
      if (plus_tracked) begin
        assert (search.neighbour_magnitude <= search.peak_magnitude);
      end
    end
  end

endmodule
