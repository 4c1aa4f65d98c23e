// Lane internal checks
//
// Bound into every mud_lane by the lane unit test alone, so that the testbench itself never
// reaches inside the lane. The formal runs of the FFT's mutant survivors assume both facts.
module lane_internal_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic [1:0] sf_code,
  input logic       fft_start,
  input logic       fft_a_write,
  input logic       fft_b_write,
  input logic       search_a_en,
  input logic       search_b_en,
  input logic       cancel_a_en,
  input logic       cancel_b_en
);

  logic [1:0] previous_sf_code = '0;

  // sf_code holds and no start comes while the FFT runs
  always @(posedge clk) begin
    if (rst_n && running && (sf_code != previous_sf_code || fft_start)) begin
      $error("lane internal check: FFT running with sf_code %0d after %0d, start %0d", sf_code,
             previous_sf_code, fft_start);
    end
    previous_sf_code <= sf_code;
  end

  // No other unit asks for a spectrum memory while the FFT writes
  always @(posedge clk) begin
    if (rst_n && (fft_a_write || fft_b_write) && (search_a_en || search_b_en || cancel_a_en || cancel_b_en)) begin
      $error("lane internal check: FFT writes while the search or the cancellation asks for a memory");
    end
  end

endmodule

bind mud_lane lane_internal_checks u_internal_checks (
  .clk(clk),
  .rst_n(rst_n),
  .running(u_fft.running),
  .sf_code(sf_code),
  .fft_start(fft_start),
  .fft_a_write(fft_a_write),
  .fft_b_write(fft_b_write),
  .search_a_en(search_a_en),
  .search_b_en(search_b_en),
  .cancel_a_en(cancel_a_en),
  .cancel_b_en(cancel_b_en)
);

// Memory reads and the search's pass
//
// Bound like the checks above. The formal runs of the SRAM read-data, stream-valid and
// divisor survivors assume these facts. The word record is a testbench array, so the last
// check costs nothing in the lane.
module lane_read_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        intake_window_en,
  input logic        fft_window_en,
  input logic        fft_a_en,
  input logic        fft_a_write,
  input logic        fft_b_en,
  input logic        fft_b_write,
  input logic        search_a_en,
  input logic [8:0]  search_a_addr,
  input logic        search_b_en,
  input logic [8:0]  search_b_addr,
  input logic        cancel_a_en,
  input logic        cancel_a_write,
  input logic        cancel_b_en,
  input logic        cancel_b_write,
  input logic [63:0] a_rdata,
  input logic [63:0] b_rdata,
  input logic        spectrum_memory,
  input logic        search_start,
  input logic        fetching,
  input logic        search_pipe_busy,
  input logic        cancel_start,
  input logic        cancel_busy,
  input logic        cancel_in_flight,
  input logic [1:0]  sf_code,
  input logic        stream_valid,
  input logic        stream_last,
  input logic [8:0]  stream_addr,
  input logic [63:0] stream_data,
  input logic        fft_takes_word,
  input logic        fft_from_b,
  input logic        search_takes_word,
  input logic        cancel_takes_word,
  input logic        cancel_from_b
);

  logic a_read;
  logic b_read;

  assign a_read = (fft_a_en & ~fft_a_write) | search_a_en | (cancel_a_en & ~cancel_a_write);
  assign b_read = (fft_b_en & ~fft_b_write) | search_b_en | (cancel_b_en & ~cancel_b_write);

  // Never write a memory in the cycle in which a unit reads it
  always @(posedge clk) begin
    if (rst_n && intake_window_en && fft_window_en) begin
      $error("lane internal check: intake writes the window memory while the FFT reads it");
    end
    if (rst_n && a_read && (fft_a_write || cancel_a_write)) begin
      $error("lane internal check: spectrum A written in a cycle in which a unit reads it");
    end
    if (rst_n && b_read && (fft_b_write || cancel_b_write)) begin
      $error("lane internal check: spectrum B written in a cycle in which a unit reads it");
    end
  end

  // Hold the search's memory, and send no start and no stream beat, while the search fetches;
  // send no start either while beats are in the search's pipeline
  logic previous_fetching = 1'b0;
  logic previous_memory = 1'b0;

  always @(posedge clk) begin
    if (rst_n && previous_fetching && spectrum_memory != previous_memory) begin
      $error("lane internal check: spectrum_memory changed while the search fetched");
    end
    if (rst_n && fetching && (search_start || stream_valid)) begin
      $error("lane internal check: search start %0d or stream beat %0d while the search fetched",
             search_start, stream_valid);
    end
    if (rst_n && search_start && search_pipe_busy) begin
      $error("lane internal check: search start with beats in the search's pipeline");
    end
    previous_fetching <= rst_n && fetching;
    previous_memory <= spectrum_memory;
  end

  // Start no cancellation pass while one is busy, keep it busy while its reads and writes are
  // in flight, and hold sf_code through the pass
  logic [1:0] previous_sf_code = '0;
  logic       previous_busy = 1'b0;

  always @(posedge clk) begin
    if (rst_n && cancel_start && cancel_busy) begin
      $error("lane internal check: cancellation start while a pass is busy");
    end
    if (rst_n && cancel_in_flight && !cancel_busy) begin
      $error("lane internal check: cancellation reads or writes in flight while the unit is not busy");
    end
    if (rst_n && previous_busy && sf_code != previous_sf_code) begin
      $error("lane internal check: sf_code changed while a cancellation pass was busy");
    end
    previous_busy <= rst_n && cancel_busy;
    previous_sf_code <= sf_code;
  end

  // Drive the stream to zero between beats, and send word 0 of a pass before its last beat
  logic seen_first = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !stream_valid && (stream_last || stream_addr != '0 || stream_data != '0)) begin
      $error("lane internal check: stream not zero between beats");
    end
    if (rst_n && stream_valid && stream_last && !seen_first) begin
      $error("lane internal check: last stream beat before word 0 of the pass");
    end
    if (!rst_n || search_start) begin
      seen_first <= 1'b0;
    end else if (stream_valid && stream_addr == '0) begin
      seen_first <= 1'b1;
    end
  end

  // Compare each word that the search fetches with the last word streamed there since its start
  logic [63:0] streamed [512];
  logic [511:0] streamed_valid = '0;
  logic [2:0]  fetch_pipe = '0;
  logic [8:0]  fetch_addr [3];
  logic [63:0] fetched;

  assign fetched = spectrum_memory ? b_rdata : a_rdata;

  always @(posedge clk) begin
    if (rst_n && fetch_pipe[2] && (!streamed_valid[fetch_addr[2]] || fetched != streamed[fetch_addr[2]])) begin
      $error("lane internal check: search fetched %h at word %0d, streamed %h (recorded %0d)", fetched,
             fetch_addr[2], streamed[fetch_addr[2]], streamed_valid[fetch_addr[2]]);
    end
    fetch_pipe <= rst_n ? {fetch_pipe[1:0], search_a_en | search_b_en} : 3'b000;
    fetch_addr[0] <= search_a_addr | search_b_addr;
    fetch_addr[1] <= fetch_addr[0];
    fetch_addr[2] <= fetch_addr[1];
    if (!rst_n || search_start) begin
      streamed_valid <= '0;
    end else if (stream_valid) begin
      streamed_valid[stream_addr] <= 1'b1;
      streamed[stream_addr] <= stream_data;
    end
  end

  // Take a spectrum word only three cycles after the same unit asked that memory for it
  logic [2:0] fft_a_reads = '0;
  logic [2:0] fft_b_reads = '0;
  logic [2:0] search_a_reads = '0;
  logic [2:0] search_b_reads = '0;
  logic [2:0] cancel_a_reads = '0;
  logic [2:0] cancel_b_reads = '0;

  always @(posedge clk) begin
    if (rst_n && fft_takes_word && !(fft_from_b ? fft_b_reads[2] : fft_a_reads[2])) begin
      $error("lane internal check: FFT takes a word of spectrum %s that it did not read", fft_from_b ? "B" : "A");
    end
    if (rst_n && search_takes_word && !(spectrum_memory ? search_b_reads[2] : search_a_reads[2])) begin
      $error("lane internal check: search takes a word of spectrum %s that it did not read",
             spectrum_memory ? "B" : "A");
    end
    if (rst_n && cancel_takes_word && !(cancel_from_b ? cancel_b_reads[2] : cancel_a_reads[2])) begin
      $error("lane internal check: cancellation takes a word of spectrum %s that it did not read",
             cancel_from_b ? "B" : "A");
    end
    fft_a_reads <= rst_n ? {fft_a_reads[1:0], fft_a_en & ~fft_a_write} : 3'b000;
    fft_b_reads <= rst_n ? {fft_b_reads[1:0], fft_b_en & ~fft_b_write} : 3'b000;
    search_a_reads <= rst_n ? {search_a_reads[1:0], search_a_en} : 3'b000;
    search_b_reads <= rst_n ? {search_b_reads[1:0], search_b_en} : 3'b000;
    cancel_a_reads <= rst_n ? {cancel_a_reads[1:0], cancel_a_en & ~cancel_a_write} : 3'b000;
    cancel_b_reads <= rst_n ? {cancel_b_reads[1:0], cancel_b_en & ~cancel_b_write} : 3'b000;
  end

endmodule

bind mud_lane lane_read_checks u_read_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .intake_window_en(intake_window_en),
  .fft_window_en(fft_window_en),
  .fft_a_en(fft_a_en),
  .fft_a_write(fft_a_write),
  .fft_b_en(fft_b_en),
  .fft_b_write(fft_b_write),
  .search_a_en(search_a_en),
  .search_a_addr(search_a_addr),
  .search_b_en(search_b_en),
  .search_b_addr(search_b_addr),
  .cancel_a_en(cancel_a_en),
  .cancel_a_write(cancel_a_write),
  .cancel_b_en(cancel_b_en),
  .cancel_b_write(cancel_b_write),
  .a_rdata(a_rdata),
  .b_rdata(b_rdata),
  .spectrum_memory(spectrum_memory),
  .search_start(search_start),
  .fetching(u_search.fetching),
  .search_pipe_busy(u_search.pipe_valid != '0),
  .cancel_start(cancel_start),
  .cancel_busy(u_cancel.busy),
  .cancel_in_flight(u_cancel.fetch_pipe != '0 || u_cancel.read_pipe != '0 || u_cancel.write_pipe != '0),
  .sf_code(sf_code),
  .stream_valid(fft_stream_valid | cancel_stream_valid),
  .stream_last(fft_stream_last | cancel_stream_last),
  .stream_addr(fft_stream_addr | cancel_stream_addr),
  .stream_data(fft_stream_data | cancel_stream_data),
  .fft_takes_word(u_fft.read_pipe[2] & ~u_fft.first_stage),
  .fft_from_b(u_fft.stage[0]),
  .search_takes_word(u_search.fetching & (u_search.step == 4'd3 || u_search.step == 4'd4)),
  .cancel_takes_word(u_cancel.fetch_pipe[2] | u_cancel.read_pipe[2]),
  .cancel_from_b(u_cancel.source_b)
);

// Window intake against the FFT and the sequencer
//
// Bound like the checks above. The formal run of the intake's state survivor assumes both
// facts, and intake_read_done also proves the first.
module lane_intake_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] intake_state,
  input logic [2:0] ctrl_state,
  input logic       window_read_done
);

  // End the window read only while the intake is reading
  always @(posedge clk) begin
    if (rst_n && window_read_done && intake_state != 2'd3) begin
      $error("lane internal check: window read done with the intake in state %0d", intake_state);
    end
  end

  // Keep the sequencer out of IDLE while the intake is reading
  always @(posedge clk) begin
    if (rst_n && intake_state == 2'd3 && ctrl_state == 3'd0) begin
      $error("lane internal check: sequencer idle while the intake is reading");
    end
  end

endmodule

bind mud_lane lane_intake_checks u_intake_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .intake_state(u_intake.state),
  .ctrl_state(u_ctrl.state),
  .window_read_done(window_read_done)
);

// FFT pipelines against its running flag
//
// Bound like the checks above. The formal runs of the FFT's have_low, diff_re, running and
// window_en survivors assume these facts.
module lane_fft_flight_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic       reading,
  input logic       issue_any,
  input logic [2:0] read_pipe,
  input logic [5:0] chirp_pipe,
  input logic       word_valid,
  input logic       have_low,
  input logic       second_pipe,
  input logic       butterfly_pipe,
  input logic       pending_pipe
);

  // Keep the issues of the last six cycles, the dechirp's delay
  logic [5:0] issue_history = '0;

  always @(posedge clk) begin
    issue_history <= rst_n ? {issue_history[4:0], issue_any} : 6'b0;
  end

  // Take the high word of a group in the cycle after its low word. At one bin per cycle the
  // two words come two cycles apart, so the check is for two bins per cycle only.
  always @(posedge clk) begin
    if (mud_pkg::BINS_PER_CYCLE == 2 && rst_n && have_low && !word_valid) begin
      $error("lane internal check: FFT holds a low word in a cycle without a word");
    end
  end

  // Run the FFT while any read, word, butterfly or write of it is in flight
  always @(posedge clk) begin
    if (rst_n && !running && (reading || issue_history != '0 || read_pipe != '0 || chirp_pipe != '0 ||
                              word_valid || second_pipe || butterfly_pipe || pending_pipe)) begin
      $error("lane internal check: FFT stopped with work in flight (issues %b, reads %b, words %b)",
             issue_history, read_pipe, chirp_pipe);
    end
  end

endmodule

bind mud_lane lane_fft_flight_checks u_fft_flight_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .running(u_fft.running),
  .reading(u_fft.reading),
  .issue_any(u_fft.issue_any),
  .read_pipe(u_fft.read_pipe),
  .chirp_pipe(u_dechirp.valid_pipe),
  .word_valid(u_fft.word_valid),
  .have_low(u_fft.have_low),
  .second_pipe(|u_fft.second_pipe),
  .butterfly_pipe(|u_fft.butterfly_pipe),
  .pending_pipe(|u_fft.pending_pipe)
);

// Memory words read after a reset
//
// Bound like the checks above. The formal answer to the lane reset synchronizer's second-stage
// survivor rests on this fact: after a reset of the lane, each memory reads only words written
// since that reset. It looks at the merged port registers, which the macros see.
module lane_reset_memory_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       window_en,
  input logic       window_write,
  input logic [8:0] window_addr,
  input logic       a_en,
  input logic       a_write,
  input logic [8:0] a_addr,
  input logic       b_en,
  input logic       b_write,
  input logic [8:0] b_addr
);

  logic [511:0] window_written = '0;
  logic [511:0] a_written = '0;
  logic [511:0] b_written = '0;

  // Flag a read of a word not written since reset
  always @(posedge clk) begin
    if (rst_n && window_en && !window_write && !window_written[window_addr]) begin
      $error("lane internal check: window memory word %0d read before a write since reset", window_addr);
    end
    if (rst_n && a_en && !a_write && !a_written[a_addr]) begin
      $error("lane internal check: spectrum A word %0d read before a write since reset", a_addr);
    end
    if (rst_n && b_en && !b_write && !b_written[b_addr]) begin
      $error("lane internal check: spectrum B word %0d read before a write since reset", b_addr);
    end
  end

  // Record the words written since reset
  always @(posedge clk) begin
    if (!rst_n) begin
      window_written <= '0;
      a_written <= '0;
      b_written <= '0;
    end else begin
      if (window_en && window_write) begin
        window_written[window_addr] <= 1'b1;
      end
      if (a_en && a_write) begin
        a_written[a_addr] <= 1'b1;
      end
      if (b_en && b_write) begin
        b_written[b_addr] <= 1'b1;
      end
    end
  end

endmodule

bind mud_lane lane_reset_memory_checks u_reset_memory_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .window_en(window_en),
  .window_write(window_write),
  .window_addr(window_addr),
  .a_en(a_en),
  .a_write(a_write),
  .a_addr(a_addr),
  .b_en(b_en),
  .b_write(b_write),
  .b_addr(b_addr)
);

// Cancellation unit between passes
//
// Bound like the checks above. The formal run of the cancellation gate's enable survivor
// assumes this fact: while the unit is not busy, it has no setup step, read or write in flight.
module lane_cancel_idle_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       busy,
  input logic [3:0] setup,
  input logic [2:0] fetch_pipe,
  input logic       reading,
  input logic [3:0] read_pipe,
  input logic       writing
);

  // Flag anything in flight outside a pass
  always @(posedge clk) begin
    if (rst_n && !busy && (setup != '0 || fetch_pipe != '0 || reading || read_pipe != '0 || writing)) begin
      $error("lane internal check: cancellation setup %b, fetch %b, reading %0d, reads %b or writes in flight while not busy",
             setup, fetch_pipe, reading, read_pipe);
    end
  end

endmodule

bind mud_lane lane_cancel_idle_checks u_cancel_idle_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .busy(u_cancel.busy),
  .setup(u_cancel.setup),
  .fetch_pipe(u_cancel.fetch_pipe),
  .reading(u_cancel.reading),
  .read_pipe(u_cancel.read_pipe),
  .writing(|u_cancel.write_pipe)
);

// Cancellation passes one at a time
//
// Bound like the checks above. The formal runs of the cancellation unit's center and delta
// survivors assume both facts, at the unit's own ports.
module lane_cancel_pass_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       start,
  input logic       stream_last,
  input logic [1:0] sf_code
);

  // Open a pass at its start and close it at its last streamed word
  logic       pass_open = 1'b0;
  logic [1:0] pass_sf_code = '0;

  always @(posedge clk) begin
    if (rst_n && start && pass_open) begin
      $error("lane internal check: cancellation start before the last pass streamed its last word");
    end
    if (rst_n && pass_open && sf_code != pass_sf_code) begin
      $error("lane internal check: sf_code %0d changed to %0d in a cancellation pass", pass_sf_code, sf_code);
    end
    if (!rst_n) begin
      pass_open <= 1'b0;
    end else if (start) begin
      pass_open <= 1'b1;
      pass_sf_code <= sf_code;
    end else if (stream_last) begin
      pass_open <= 1'b0;
    end
  end

endmodule

bind mud_lane lane_cancel_pass_checks u_cancel_pass_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .start(cancel_start),
  .stream_last(cancel_stream_last),
  .sf_code(sf_code)
);

// Search stream spacing
//
// Bound like the checks above. At one bin per cycle the search takes the odd element of a
// word in the cycle after the word, from a held copy, and drops the even element of a beat
// that arrives in that cycle. The formal run of the neighbour bound assumes that no such beat
// comes.
module lane_search_stream_checks (
  input logic clk,
  input logic rst_n,
  input logic stream_valid
);

  logic previous_valid = 1'b0;

  // Flag a beat in the cycle after a beat
  always @(posedge clk) begin
    if (mud_pkg::BINS_PER_CYCLE == 1 && rst_n && previous_valid && stream_valid) begin
      $error("lane internal check: stream beats in two cycles in a row at one bin per cycle");
    end
    previous_valid <= rst_n && stream_valid;
  end

endmodule

bind mud_lane lane_search_stream_checks u_search_stream_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .stream_valid(fft_stream_valid | cancel_stream_valid)
);

// Search start against the stream
//
// Bound like the checks above. The formal run of the search's stream-valid survivor assumes
// that a search start never comes in the cycle of a stream beat.
module lane_search_start_checks (
  input logic clk,
  input logic rst_n,
  input logic search_start,
  input logic stream_valid
);

  // Flag a start together with a beat
  always @(posedge clk) begin
    if (rst_n && search_start && stream_valid) begin
      $error("lane internal check: search start in the cycle of a stream beat");
    end
  end

endmodule

bind mud_lane lane_search_start_checks u_search_start_checks (
  .clk(clk),
  .rst_n(lane_rst_n),
  .search_start(search_start),
  .stream_valid(fft_stream_valid | cancel_stream_valid)
);
