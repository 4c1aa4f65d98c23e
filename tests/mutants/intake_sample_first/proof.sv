// Window intake against its mutant, window memory watched at one address
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [63:0] beat_data,
  input logic        window_take,
  input logic        window_read_done,
  input logic        read_en,
  input logic [8:0]  read_addr,
  input logic [8:0]  watch
);

  // Hold reset in the first step
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Keep the watched address constant
  logic [8:0] watch_held;

  always_ff @(posedge clk) begin
    watch_held <= watch;
  end

  always @* begin
    if (!first) begin
      assume (watch == watch_held);
    end
  end

  logic        reference_win_ready;
  logic        reference_window_full;
  logic [63:0] reference_descriptor;
  logic        reference_mem_en;
  logic [8:0]  reference_mem_addr;
  logic [63:0] reference_mem_wdata;
  logic        mutant_win_ready;
  logic        mutant_window_full;
  logic [63:0] mutant_descriptor;
  logic        mutant_mem_en;
  logic [8:0]  mutant_mem_addr;
  logic [63:0] mutant_mem_wdata;

  lane_intake reference (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(reference_win_ready),
    .window_full(reference_window_full),
    .descriptor(reference_descriptor),
    .mem_en(reference_mem_en),
    .mem_addr(reference_mem_addr),
    .mem_wdata(reference_mem_wdata)
  );

  lane_intake_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(mutant_win_ready),
    .window_full(mutant_window_full),
    .descriptor(mutant_descriptor),
    .mem_en(mutant_mem_en),
    .mem_addr(mutant_mem_addr),
    .mem_wdata(mutant_mem_wdata)
  );

  // Drive the intake as the lane does. The sequencer takes a window only when it is full,
  // the FFT ends the window read only while the intake is reading (intake_read_done), and
  // it reads the window memory only while the intake is reading and only words up to the
  // last sample beat of the held window (intake_window_reads).
  logic reading;
  logic [8:0] last_beat;

  assign reading = reference.state == 2'd3;
  assign last_beat = (9'd64 << reference_descriptor[17:16]) - 9'd1;

  always @* begin
    if (window_take) begin
      assume (reference_window_full);
    end
    if (window_read_done) begin
      assume (reading);
    end
    if (read_en) begin
      assume (reading);
      assume (read_addr <= last_beat);
    end
  end

  // Follow the watched word of each copy's window memory, unrelated at the start
  logic [63:0] reference_word;
  logic [63:0] mutant_word;

  always_ff @(posedge clk) begin
    if (reference_mem_en && reference_mem_addr == watch) begin
      reference_word <= reference_mem_wdata;
    end
    if (mutant_mem_en && mutant_mem_addr == watch) begin
      mutant_word <= mutant_mem_wdata;
    end
  end

  // Strengthen the induction: the copies differ only in their memory writes, and the
  // watched word agrees once the window has written it
  always @* begin
    if (!first) begin
      assert (reference.state == mutant.state);
      assert (reference.count == mutant.count);
      if (reference.state == 2'd1 && watch < reference.count) begin
        assert (reference_word == mutant_word);
      end
      if (reference.state[1] && watch <= last_beat) begin
        assert (reference_word == mutant_word);
      end
    end
  end

  // Compare every output but the memory writes, the watched word at every read of it, and
  // keep the writes clear of the reads
  always @* begin
    if (!first) begin
      assert (reference_win_ready == mutant_win_ready);
      assert (reference_window_full == mutant_window_full);
      assert (reference_descriptor == mutant_descriptor);
      if (read_en && read_addr == watch) begin
        assert (reference_word == mutant_word);
      end
      if (read_en) begin
        assert (!reference_mem_en && !mutant_mem_en);
      end
    end
  end

endmodule
