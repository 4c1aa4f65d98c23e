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
