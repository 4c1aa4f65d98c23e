// FFT's hold on sf_code and the spectrum memories
module proof (
  input logic        any_rst_n,
  input logic        any_test_mode,
  input logic        any_scan_en,
  input logic [3:0]  any_scan_in,
  input logic        any_win_valid,
  input logic        any_win_first,
  input logic [63:0] any_win_data,
  input logic        any_rpt_ready,
  input logic        any_ans_valid,
  input logic [31:0] any_ans_data,
  input logic [16:0] any_cfg_threshold,
  input logic [2:0]  any_cfg_users
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic        rst_n_input;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic        win_valid;
  logic        win_first;
  logic [63:0] win_data;
  logic        rpt_ready;
  logic        ans_valid;
  logic [31:0] ans_data;
  logic [16:0] cfg_threshold;
  logic [2:0]  cfg_users;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    test_mode <= any_test_mode;
    scan_en <= any_scan_en;
    scan_in <= any_scan_in;
    win_valid <= any_win_valid;
    win_first <= any_win_first;
    win_data <= any_win_data;
    rpt_ready <= any_rpt_ready;
    ans_valid <= any_ans_valid;
    ans_data <= any_ans_data;
    cfg_threshold <= any_cfg_threshold;
    cfg_users <= any_cfg_users;
  end

  assign rst_n = rst_n_input & started;

  mud_lane lane (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(),
    .sts_cycles(),
    .sts_trip(),
    .sts_busy(),
    .sts_done(),
    .sts_tag()
  );

  // Keep sf_code of the cycle before
  logic [1:0] previous_sf_code;

  always @(posedge clk) begin
    previous_sf_code <= lane.sf_code;
  end

  // sf_code holds while the FFT runs, and no other unit asks for a memory while it writes
  always @* begin
    if (started) begin
      if (lane.u_fft.running) begin
        assert (lane.sf_code == previous_sf_code);
      end
      if (lane.fft_a_write || lane.fft_b_write) begin
        assert (!(lane.search_a_en || lane.search_b_en || lane.cancel_a_en || lane.cancel_b_en));
      end
    end
  end

endmodule
