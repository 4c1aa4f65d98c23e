// Lane against its mutant, spectrum B enabled in every cycle
module proof (
  (* gclk *) input logic global_clock,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic        win_valid,
  input logic        win_first,
  input logic [63:0] win_data,
  input logic        rpt_ready,
  input logic        ans_valid,
  input logic [31:0] ans_data,
  input logic [16:0] cfg_threshold,
  input logic [2:0]  cfg_users,
  input logic [63:0] window_word,
  input logic [63:0] a_word,
  input logic [63:0] b_word,
  input logic [63:0] b_extra_word
);

  // Clock at half the solver's step, for the clock gates' latches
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

  localparam int OUTPUTS = 4 + 1 + 1 + 56 + 16 + 16 + 8 + 1 + 1 + 1;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  mud_lane gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(gold_outputs[3:0]),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(gold_outputs[4]),
    .rpt_valid(gold_outputs[5]),
    .rpt_data(gold_outputs[61:6]),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(gold_outputs[77:62]),
    .sts_cycles(gold_outputs[93:78]),
    .sts_trip(gold_outputs[101:94]),
    .sts_busy(gold_outputs[102]),
    .sts_done(gold_outputs[103]),
    .sts_tag(gold_outputs[104])
  );

  mud_lane_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(mutant_outputs[3:0]),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(mutant_outputs[4]),
    .rpt_valid(mutant_outputs[5]),
    .rpt_data(mutant_outputs[61:6]),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(mutant_outputs[77:62]),
    .sts_cycles(mutant_outputs[93:78]),
    .sts_trip(mutant_outputs[101:94]),
    .sts_busy(mutant_outputs[102]),
    .sts_done(mutant_outputs[103]),
    .sts_tag(mutant_outputs[104])
  );

  // Feed both copies the same read data wherever both read the same word.
  // Spectrum B of the mutant also reads where the unmutated lane does not,
  // and gets unrelated data there.
  logic gold_b_read;

  assign gold_b_read = gold.u_spectrum_b.u_macro.A_MEN && gold.u_spectrum_b.u_macro.A_REN;

  assign gold.u_window_memory.u_macro.read_word = window_word;
  assign mutant.u_window_memory.u_macro.read_word = window_word;
  assign gold.u_spectrum_a.u_macro.read_word = a_word;
  assign mutant.u_spectrum_a.u_macro.read_word = a_word;
  assign gold.u_spectrum_b.u_macro.read_word = b_word;
  assign mutant.u_spectrum_b.u_macro.read_word = gold_b_read ? b_word : b_extra_word;

  // Compare the memory requests that the shared data relies on, and every output
  always_comb begin
    if (started) begin
      assert (gold.u_window_memory.u_macro.access == mutant.u_window_memory.u_macro.access);
      assert (gold.u_spectrum_a.u_macro.access == mutant.u_spectrum_a.u_macro.access);
      assert (gold.u_spectrum_b.u_macro.write_access == mutant.u_spectrum_b.u_macro.write_access);
      assert (!gold_b_read || gold.u_spectrum_b.u_macro.access == mutant.u_spectrum_b.u_macro.access);
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule

// Lane SRAM abstraction: the contents are not modelled, and the harness
// supplies the word that each read returns
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  wire [63:0] read_word;

  // Requests, with fields that the macro ignores cleared
  logic [75:0] access;
  logic [75:0] write_access;

  assign access = A_MEN ? {1'b1, A_WEN, A_REN, A_ADDR, A_WEN ? A_DIN : 64'd0} : '0;
  assign write_access = (A_MEN && A_WEN) ? {3'b110, A_ADDR, A_DIN} : '0;

  // Change the read data only on a read, as the macro does with the bit mask tied high
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      A_DOUT <= A_DIN;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= read_word;
    end
  end

endmodule
