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

  // Keep the watched address constant
  logic [8:0] watch_held;

  always_ff @(posedge clk) begin
    watch_held <= watch;
  end

  always_comb begin
    if (started) begin
      assume (watch == watch_held);
    end
  end

  logic        gold_win_ready;
  logic        gold_window_full;
  logic [63:0] gold_descriptor;
  logic        gold_mem_en;
  logic [8:0]  gold_mem_addr;
  logic [63:0] gold_mem_wdata;
  logic        mutant_win_ready;
  logic        mutant_window_full;
  logic [63:0] mutant_descriptor;
  logic        mutant_mem_en;
  logic [8:0]  mutant_mem_addr;
  logic [63:0] mutant_mem_wdata;

  lane_intake gold (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(gold_win_ready),
    .window_full(gold_window_full),
    .descriptor(gold_descriptor),
    .mem_en(gold_mem_en),
    .mem_addr(gold_mem_addr),
    .mem_wdata(gold_mem_wdata)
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

  // Reader of the window memory, as window_reads.sby proves of the lane: it
  // reads only from window_take to window_read_done, and only words of the
  // window that the descriptor gives
  logic       reading;
  logic [8:0] last_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (window_take) begin
      reading <= 1'b1;
    end else if (window_read_done) begin
      reading <= 1'b0;
    end
  end

  assign last_beat = (9'd64 << gold_descriptor[17:16]) - 9'd1;

  always_comb begin
    if (window_take) begin
      assume (gold_window_full);
    end
    if (read_en) begin
      assume (reading || window_take);
      assume (read_addr <= last_beat);
    end
  end

  // Watched word of each copy, unrelated at the start
  logic [63:0] gold_word;
  logic [63:0] mutant_word;

  always_ff @(posedge clk) begin
    if (gold_mem_en && gold_mem_addr == watch) begin
      gold_word <= gold_mem_wdata;
    end
    if (mutant_mem_en && mutant_mem_addr == watch) begin
      mutant_word <= mutant_mem_wdata;
    end
  end

  // Helper invariants for the induction: the copies differ only in the
  // memory, and the watched word agrees once the window has written it
  always_comb begin
    if (started) begin
      assert (gold.state == mutant.state);
      assert (gold.count == mutant.count);
      assert (reading == (gold.state == 2'd3));
      if (gold.state == 2'd1 && watch < gold.count) begin
        assert (gold_word == mutant_word);
      end
      if (gold.state[1] && watch <= last_beat) begin
        assert (gold_word == mutant_word);
      end
    end
  end

  // Compare what the lane sees: the outputs other than the writes, and the watched word when it is read
  always_comb begin
    if (started) begin
      assert (gold_win_ready == mutant_win_ready);
      assert (gold_window_full == mutant_window_full);
      assert (gold_descriptor == mutant_descriptor);
      assert (!(read_en && read_addr == watch) || gold_word == mutant_word);
      assert (!(read_en && gold_mem_en));
    end
  end

endmodule
