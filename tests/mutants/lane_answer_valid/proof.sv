// Lane sequencer and cancellation: answer word read only with its valid
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_window_full,
  input logic [63:0] any_descriptor,
  input logic        any_report_ready,
  input logic        any_answer_valid,
  input logic [31:0] any_answer_data,
  input logic [31:0] any_other_answer_data,
  input logic [16:0] any_threshold,
  input logic [2:0]  any_users,
  input logic        any_peak_valid,
  input logic [9:0]  any_peak_bin,
  input logic [3:0]  any_peak_fraction,
  input logic [16:0] any_peak_magnitude,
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
  logic        window_full;
  logic [63:0] descriptor;
  logic        report_ready;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [31:0] other_answer_data;
  logic [16:0] threshold;
  logic [2:0]  users;
  logic        peak_valid;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [16:0] peak_magnitude;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    window_full <= any_window_full;
    descriptor <= any_descriptor;
    report_ready <= any_report_ready;
    answer_valid <= any_answer_valid;
    answer_data <= any_answer_data;
    other_answer_data <= any_other_answer_data;
    threshold <= any_threshold;
    users <= any_users;
    peak_valid <= any_peak_valid;
    peak_bin <= any_peak_bin;
    peak_fraction <= any_peak_fraction;
    peak_magnitude <= any_peak_magnitude;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // The two copies get the same answer word while it is valid, and any word otherwise
  always @* begin
    if (answer_valid) begin
      assume (other_answer_data == answer_data);
    end
  end

  // Outputs of the set, as mud_lane uses them
  typedef struct packed {
    logic        window_take;
    logic        fft_start;
    logic [1:0]  sf_code;
    logic [19:0] frequency;
    logic        search_start;
    logic        spectrum_memory;
    logic        cancel_start;
    logic        rpt_valid;
    logic [55:0] rpt_data;
    logic [15:0] sts_windows;
    logic [15:0] sts_cycles;
    logic [7:0]  sts_trip;
    logic        sts_busy;
    logic        sts_done;
    logic        sts_tag;
    logic        a_en;
    logic        a_write;
    logic [8:0]  a_addr;
    logic [63:0] a_wdata;
    logic        b_en;
    logic        b_write;
    logic [8:0]  b_addr;
    logic [63:0] b_wdata;
    logic        stream_valid;
    logic        stream_last;
    logic [8:0]  stream_addr;
    logic [63:0] stream_data;
  } outputs_t;

  outputs_t reference_out;
  outputs_t other_out;

  // Each copy: the sequencer, whose answer fields go only to the cancellation unit
  logic        reference_matched;
  logic [11:0] reference_tau;
  logic [11:0] reference_nu;
  logic        other_matched;
  logic [11:0] other_tau;
  logic [11:0] other_nu;

  lane_ctrl reference_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .window_full(window_full),
    .descriptor(descriptor),
    .report_ready(report_ready),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .threshold(threshold),
    .users(users),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude),
    .window_take(reference_out.window_take),
    .fft_start(reference_out.fft_start),
    .sf_code(reference_out.sf_code),
    .frequency(reference_out.frequency),
    .search_start(reference_out.search_start),
    .spectrum_memory(reference_out.spectrum_memory),
    .cancel_start(reference_out.cancel_start),
    .answer_matched(reference_matched),
    .answer_tau(reference_tau),
    .answer_nu(reference_nu),
    .rpt_valid(reference_out.rpt_valid),
    .rpt_data(reference_out.rpt_data),
    .sts_windows(reference_out.sts_windows),
    .sts_cycles(reference_out.sts_cycles),
    .sts_trip(reference_out.sts_trip),
    .sts_busy(reference_out.sts_busy),
    .sts_done(reference_out.sts_done),
    .sts_tag(reference_out.sts_tag)
  );

  lane_cancel reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(reference_out.cancel_start),
    .sf_code(reference_out.sf_code),
    .source(reference_out.spectrum_memory),
    .matched(reference_matched),
    .tau(reference_tau),
    .nu(reference_nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(reference_out.a_en),
    .a_write(reference_out.a_write),
    .a_addr(reference_out.a_addr),
    .a_wdata(reference_out.a_wdata),
    .b_en(reference_out.b_en),
    .b_write(reference_out.b_write),
    .b_addr(reference_out.b_addr),
    .b_wdata(reference_out.b_wdata),
    .stream_valid(reference_out.stream_valid),
    .stream_last(reference_out.stream_last),
    .stream_addr(reference_out.stream_addr),
    .stream_data(reference_out.stream_data)
  );

  lane_ctrl other_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .window_full(window_full),
    .descriptor(descriptor),
    .report_ready(report_ready),
    .answer_valid(answer_valid),
    .answer_data(other_answer_data),
    .threshold(threshold),
    .users(users),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude),
    .window_take(other_out.window_take),
    .fft_start(other_out.fft_start),
    .sf_code(other_out.sf_code),
    .frequency(other_out.frequency),
    .search_start(other_out.search_start),
    .spectrum_memory(other_out.spectrum_memory),
    .cancel_start(other_out.cancel_start),
    .answer_matched(other_matched),
    .answer_tau(other_tau),
    .answer_nu(other_nu),
    .rpt_valid(other_out.rpt_valid),
    .rpt_data(other_out.rpt_data),
    .sts_windows(other_out.sts_windows),
    .sts_cycles(other_out.sts_cycles),
    .sts_trip(other_out.sts_trip),
    .sts_busy(other_out.sts_busy),
    .sts_done(other_out.sts_done),
    .sts_tag(other_out.sts_tag)
  );

  lane_cancel other (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(other_out.cancel_start),
    .sf_code(other_out.sf_code),
    .source(other_out.spectrum_memory),
    .matched(other_matched),
    .tau(other_tau),
    .nu(other_nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(other_out.a_en),
    .a_write(other_out.a_write),
    .a_addr(other_out.a_addr),
    .a_wdata(other_out.a_wdata),
    .b_en(other_out.b_en),
    .b_write(other_out.b_write),
    .b_addr(other_out.b_addr),
    .b_wdata(other_out.b_wdata),
    .stream_valid(other_out.stream_valid),
    .stream_last(other_out.stream_last),
    .stream_addr(other_out.stream_addr),
    .stream_data(other_out.stream_data)
  );

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (other_out == reference_out);
    end
  end

  // Cut multipliers, bound by multiply_equal_16 and multiply_reset: equal operands at the
  // last edge give equal products, and a reset since the last edge gives zero products
  logic same_re;
  logic same_im;
  logic cleared;

  always @(posedge reference.gated_clk) begin
    same_re <= (other.u_re.a == reference.u_re.a)
               && (other.u_re.b == reference.u_re.b);
    same_im <= (other.u_im.a == reference.u_im.a)
               && (other.u_im.b == reference.u_im.b);
  end

  always @(posedge reference.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b1;
    end else begin
      cleared <= 1'b0;
    end
  end

  always @* begin
    if (same_re) begin
      assume (other.u_re.partial_high == reference.u_re.partial_high);
      assume (other.u_re.partial_low == reference.u_re.partial_low);
    end
    if (same_im) begin
      assume (other.u_im.partial_high == reference.u_im.partial_high);
      assume (other.u_im.partial_low == reference.u_im.partial_low);
    end
    if (cleared) begin
      assume (reference.u_re.partial_high == 0 && reference.u_re.partial_low == 0);
      assume (reference.u_im.partial_high == 0 && reference.u_im.partial_low == 0);
      assume (other.u_re.partial_high == 0 && other.u_re.partial_low == 0);
      assume (other.u_im.partial_high == 0 && other.u_im.partial_low == 0);
    end
  end

  // Lemmas proved alongside, from the first step: every register is equal in both copies
  `define SAME_CONTROL(name) assert (other_ctrl.name == reference_ctrl.name)
  `define SAME(name) assert (other.name == reference.name)

  always @* begin
    assert (same_re || cleared);
    assert (same_im || cleared);
  end

  always @* begin
    `SAME_CONTROL(state);
    `SAME_CONTROL(sequence_number);
    `SAME_CONTROL(sf_code);
    `SAME_CONTROL(channel);
    `SAME_CONTROL(half_step);
    `SAME_CONTROL(tag);
    `SAME_CONTROL(frequency);
    `SAME_CONTROL(spectrum_memory);
    `SAME_CONTROL(rank);
    `SAME_CONTROL(cycle_count);
    `SAME_CONTROL(trip_count);
    `SAME_CONTROL(rpt_valid);
    `SAME_CONTROL(rpt_data);
    `SAME_CONTROL(sts_windows);
    `SAME_CONTROL(sts_cycles);
    `SAME_CONTROL(sts_trip);
    `SAME_CONTROL(sts_busy);
    `SAME_CONTROL(sts_done);
    `SAME_CONTROL(sts_tag);
  end

  always @* begin
    `SAME(setup);
    `SAME(busy);
    `SAME(reading);
    `SAME(read_word);
    `SAME(read_phase);
    `SAME(source_b);
    `SAME(is_matched);
    `SAME(position);
    `SAME(residue);
    `SAME(fine_center);
    `SAME(center);
    `SAME(center_bin);
    `SAME(delta);
    `SAME(read_pipe);
    `SAME(fetch_pipe);
    `SAME(tap_pipe);
    `SAME(p_re);
    `SAME(p_im);
    `SAME(gain);
    `SAME(chosen_1);
    `SAME(chosen_2);
    `SAME(u_re.partial_high);
    `SAME(u_re.partial_low);
    `SAME(u_im.partial_high);
    `SAME(u_im.partial_low);
    `SAME(write_pipe);
    `SAME(write_word);
    `SAME(u_gate.u_cell.enable_latched);
  end

  // Result stages
  if (mud_pkg::BINS_PER_CYCLE == 1) begin : g_narrow
    always @* begin
      `SAME(g_select_narrow.held_high);
      `SAME(g_lane[0].data_1);
      `SAME(g_lane[0].data_2);
      `SAME(element_result[0]);
      `SAME(g_write_narrow.low_result);
    end
  end else begin : g_wide
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      always @* begin
        `SAME(g_lane[lane].data_1);
        `SAME(g_lane[lane].data_2);
        `SAME(element_result[lane]);
      end
    end
  end

endmodule
