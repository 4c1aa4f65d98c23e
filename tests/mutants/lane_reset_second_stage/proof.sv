// Lane reset synchronizer, second stage without reset
module proof (
  input logic any_rst_n,
  input logic any_test_mode
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic rst_n_input;
  logic test_mode;
  logic rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    test_mode <= any_test_mode;
  end

  assign rst_n = rst_n_input & started;

  // Top's synchronizer, which resets the spine relays and every unit of the top
  logic clk_rst_n;

  mud_reset_sync top (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  // Lane's synchronizer, on the same raw reset as in the top
  logic reference_lane_rst_n;
  logic mutant_lane_rst_n;

  mud_reset_sync reference (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reference_lane_rst_n)
  );

  mud_reset_sync_mutant mutant (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(mutant_lane_rst_n)
  );

  // Mark the time from a fall of rst_n to the next rising edge
  logic low_at_edge;
  logic fresh;

  always @(posedge clk) begin
    low_at_edge <= !rst_n;
  end

  assign fresh = !rst_n && !low_at_edge;

  // Outside that time the lane's reset is the real one. Inside it the real lane and the top are
  // already in reset, so the mutant's lane takes one more clock edge and is then cleared, and
  // the spine relays take nothing from it.
  always @* begin
    if (started) begin
      if (!fresh) begin
        assert (mutant_lane_rst_n == reference_lane_rst_n);
      end else begin
        assert (!reference_lane_rst_n);
        assert (!clk_rst_n);
      end
      if (!rst_n && !fresh) begin
        assert (!mutant_lane_rst_n);
      end
    end
  end

endmodule
