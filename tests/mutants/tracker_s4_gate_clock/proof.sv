// Tracker, stage 4 clock gate on the inverted clock
module proof (
  input logic        any_rst_n,
  input logic [3:0]  any_gain_timing,
  input logic [3:0]  any_gain_freq,
  input logic        any_lookup_valid,
  input logic [5:0]  any_lookup_user,
  input logic        any_request_report,
  input logic [1:0]  any_request_lane,
  input logic        any_request_waited,
  input logic [15:0] any_request_seq,
  input logic [1:0]  any_request_sf,
  input logic        any_request_half,
  input logic [1:0]  any_request_rank,
  input logic [9:0]  any_request_bin,
  input logic [3:0]  any_request_frac,
  input logic [7:0]  any_request_residue,
  input logic        any_us_write,
  input logic [1:0]  any_us_field,
  input logic [31:0] any_us_wdata,
  input logic        any_s3_valid,
  input logic [5:0]  any_s3_user,
  input logic        any_s3_matched,
  input logic [7:0]  any_s3_residue,
  input logic        any_s3_seen,
  input logic        any_s3_active,
  input logic [2:0]  any_s3_channel,
  input logic [74:0] any_reset_value
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the register port's fields and the lookup on the falling edge; hold reset through
  // the first cycle. Hold scan_en low as in functional mode, because with the test enable
  // high the inverted gate loads stage 4 on every falling edge.
  logic        rst_n_input;
  logic        lookup_valid;
  logic [5:0]  lookup_user;
  logic        us_write;
  logic [1:0]  us_field;
  logic [31:0] us_wdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    lookup_valid <= any_lookup_valid;
    lookup_user <= any_lookup_user;
    us_write <= any_us_write;
    us_field <= any_us_field;
    us_wdata <= any_us_wdata;
  end

  assign rst_n = rst_n_input & started;

  // Drive what stage 4 samples as the matcher's and the register file's registers do in the
  // top: from rising-edge registers while out of reset, and with any values in reset, so that
  // reset may change them at the falling edge (matcher_stage_timing proves this of the top).
  // The gated copy samples them on the falling edge, so values changing there without reset
  // would compare the two copies on different data.
  typedef struct packed {
    logic [3:0]  gain_timing;
    logic [3:0]  gain_freq;
    logic        request_report;
    logic [1:0]  request_lane;
    logic        request_waited;
    logic [15:0] request_seq;
    logic [1:0]  request_sf;
    logic        request_half;
    logic [1:0]  request_rank;
    logic [9:0]  request_bin;
    logic [3:0]  request_frac;
    logic [7:0]  request_residue;
    logic [5:0]  s3_user;
    logic        s3_matched;
    logic [7:0]  s3_residue;
    logic        s3_seen;
    logic        s3_active;
    logic [2:0]  s3_channel;
  } sampled_t;

  sampled_t running_value;
  sampled_t reset_value;
  sampled_t sampled;

  always @(posedge clk) begin
    running_value.gain_timing <= any_gain_timing;
    running_value.gain_freq <= any_gain_freq;
    running_value.request_report <= any_request_report;
    running_value.request_lane <= any_request_lane;
    running_value.request_waited <= any_request_waited;
    running_value.request_seq <= any_request_seq;
    running_value.request_sf <= any_request_sf;
    running_value.request_half <= any_request_half;
    running_value.request_rank <= any_request_rank;
    running_value.request_bin <= any_request_bin;
    running_value.request_frac <= any_request_frac;
    running_value.request_residue <= any_request_residue;
    running_value.s3_user <= any_s3_user;
    running_value.s3_matched <= any_s3_matched;
    running_value.s3_residue <= any_s3_residue;
    running_value.s3_seen <= any_s3_seen;
    running_value.s3_active <= any_s3_active;
    running_value.s3_channel <= any_s3_channel;
  end

  always @(negedge clk) begin
    reset_value <= any_reset_value;
  end

  assign sampled = rst_n ? running_value : reset_value;

  // Stage 3 valid as the matcher drives it: cleared by reset, and never high in two cycles in
  // a row, which matcher_stage_timing proves
  logic s3_valid;
  logic previous_s3_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      previous_s3_valid <= 1'b0;
    end else begin
      s3_valid <= any_s3_valid;
      previous_s3_valid <= s3_valid;
    end
  end

  always @* begin
    assume (!(s3_valid && previous_s3_valid));
  end

  // Outputs of the tracker
  typedef struct packed {
    logic        answer_valid;
    logic [1:0]  answer_lane;
    logic [5:0]  update_user;
    logic        update_residue_valid;
    logic [7:0]  update_residue;
    logic        update_take;
    logic        update_clear;
    logic        update_config_valid;
    logic        update_active;
    logic [2:0]  update_channel;
    logic        result_valid;
    logic [31:0] result_data;
    logic        us_done;
    logic [31:0] us_rdata;
  } outputs_t;

  outputs_t    reference_out;
  outputs_t    mutant_out;
  logic [31:0] reference_answer;
  logic [31:0] mutant_answer;

  mud_tracker reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .gain_timing(sampled.gain_timing),
    .gain_freq(sampled.gain_freq),
    .lookup_valid(lookup_valid),
    .lookup_user(lookup_user),
    .request_report(sampled.request_report),
    .request_lane(sampled.request_lane),
    .request_waited(sampled.request_waited),
    .request_seq(sampled.request_seq),
    .request_sf(sampled.request_sf),
    .request_half(sampled.request_half),
    .request_rank(sampled.request_rank),
    .request_bin(sampled.request_bin),
    .request_frac(sampled.request_frac),
    .request_residue(sampled.request_residue),
    .us_write(us_write),
    .us_field(us_field),
    .us_wdata(us_wdata),
    .s3_valid(s3_valid),
    .s3_user(sampled.s3_user),
    .s3_matched(sampled.s3_matched),
    .s3_residue(sampled.s3_residue),
    .s3_seen(sampled.s3_seen),
    .s3_active(sampled.s3_active),
    .s3_channel(sampled.s3_channel),
    .answer_valid(reference_out.answer_valid),
    .answer_lane(reference_out.answer_lane),
    .answer_data(reference_answer),
    .update_user(reference_out.update_user),
    .update_residue_valid(reference_out.update_residue_valid),
    .update_residue(reference_out.update_residue),
    .update_take(reference_out.update_take),
    .update_clear(reference_out.update_clear),
    .update_config_valid(reference_out.update_config_valid),
    .update_active(reference_out.update_active),
    .update_channel(reference_out.update_channel),
    .result_valid(reference_out.result_valid),
    .result_data(reference_out.result_data),
    .us_done(reference_out.us_done),
    .us_rdata(reference_out.us_rdata)
  );

  mud_tracker_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .gain_timing(sampled.gain_timing),
    .gain_freq(sampled.gain_freq),
    .lookup_valid(lookup_valid),
    .lookup_user(lookup_user),
    .request_report(sampled.request_report),
    .request_lane(sampled.request_lane),
    .request_waited(sampled.request_waited),
    .request_seq(sampled.request_seq),
    .request_sf(sampled.request_sf),
    .request_half(sampled.request_half),
    .request_rank(sampled.request_rank),
    .request_bin(sampled.request_bin),
    .request_frac(sampled.request_frac),
    .request_residue(sampled.request_residue),
    .us_write(us_write),
    .us_field(us_field),
    .us_wdata(us_wdata),
    .s3_valid(s3_valid),
    .s3_user(sampled.s3_user),
    .s3_matched(sampled.s3_matched),
    .s3_residue(sampled.s3_residue),
    .s3_seen(sampled.s3_seen),
    .s3_active(sampled.s3_active),
    .s3_channel(sampled.s3_channel),
    .answer_valid(mutant_out.answer_valid),
    .answer_lane(mutant_out.answer_lane),
    .answer_data(mutant_answer),
    .update_user(mutant_out.update_user),
    .update_residue_valid(mutant_out.update_residue_valid),
    .update_residue(mutant_out.update_residue),
    .update_take(mutant_out.update_take),
    .update_clear(mutant_out.update_clear),
    .update_config_valid(mutant_out.update_config_valid),
    .update_active(mutant_out.update_active),
    .update_channel(mutant_out.update_channel),
    .result_valid(mutant_out.result_valid),
    .result_data(mutant_out.result_data),
    .us_done(mutant_out.us_done),
    .us_rdata(mutant_out.us_rdata)
  );

  // Tie the user-state memories' read data together; the memory ports are asserted equal below
  always @* begin
    assume (mutant.u_loop_memory.macro_dout == reference.u_loop_memory.macro_dout);
    assume (mutant.u_count_memory.macro_dout == reference.u_count_memory.macro_dout);
  end

  // Compare every output in every step after the first reset, and the answer word while it is
  // valid. Lanes read the answer word only with its valid, as lane_answer_valid proves.
  always @* begin
    if (started) begin
      assert (mutant_out == reference_out);
      if (reference_out.answer_valid) begin
        assert (mutant_answer == reference_answer);
      end
    end
  end

  // Compare the memory ports, which keeps the two copies' memories equal
  always @* begin
    if (started) begin
      assert (mutant.u_loop_memory.enable == reference.u_loop_memory.enable);
      assert (mutant.u_loop_memory.write == reference.u_loop_memory.write);
      assert (mutant.u_loop_memory.addr == reference.u_loop_memory.addr);
      assert (mutant.u_loop_memory.wdata == reference.u_loop_memory.wdata);
      assert (mutant.u_count_memory.enable == reference.u_count_memory.enable);
      assert (mutant.u_count_memory.write == reference.u_count_memory.write);
      assert (mutant.u_count_memory.addr == reference.u_count_memory.addr);
      assert (mutant.u_count_memory.wdata == reference.u_count_memory.wdata);
    end
  end

  // Lemmas proved alongside, from the first step
  `define SAME(name) assert (mutant.name == reference.name)

  // Stage 4 of the mutant is ahead only in the low phase of a cycle with stage 3 valid, and
  // then holds what the real stage 4 takes at the next rising edge
  logic early;

  assign early = !clk && s3_valid && rst_n;

  always @* begin
    assert (reference.s4_valid == previous_s3_valid);
    assert (reference.u_s4_gate.u_cell.enable_latched == (clk ? previous_s3_valid : s3_valid));
    if (clk || rst_n) begin
      assert (mutant.u_s4_gate.u_cell.enable_latched == s3_valid);
    end
    if (!early) begin
      `SAME(s4_user);
      `SAME(s4_matched);
      `SAME(s4_taken);
      `SAME(s4_timing_step);
      `SAME(s4_freq_step);
      `SAME(s4_symbol);
      `SAME(s4_active);
      `SAME(s4_channel);
    end else begin
      assert (mutant.s4_user == ((sampled.request_report && !sampled.s3_matched) ? 6'd0 : sampled.s3_user));
      assert (mutant.s4_matched == sampled.s3_matched);
      assert (mutant.s4_taken == (sampled.s3_matched && !sampled.s3_seen));
      assert (mutant.s4_timing_step == reference.timing_step);
      assert (mutant.s4_freq_step == reference.freq_step);
      assert (mutant.s4_symbol == reference.symbol_field);
      assert (mutant.s4_active == sampled.s3_active);
      assert (mutant.s4_channel == sampled.s3_channel);
    end
  end

  // Every other register is equal in both copies
  always @* begin
    `SAME(s4_valid);
    `SAME(update_user);
    `SAME(s5_tau);
    `SAME(s5_nu);
    `SAME(s5_match_count);
    `SAME(s5_measure_count);
    `SAME(update_active);
    `SAME(update_channel);
    `SAME(result_data);
    `SAME(us_rdata);
    `SAME(s5_loop_write);
    `SAME(s5_count_write);
    `SAME(s5_clear);
    `SAME(update_take);
    `SAME(update_config_valid);
    `SAME(result_valid);
    `SAME(us_done);
    `SAME(u_s5_gate.u_cell.enable_latched);
    `SAME(u_loop_memory.rdata);
    `SAME(u_count_memory.rdata);
  end

endmodule
