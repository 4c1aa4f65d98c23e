// Lane units with free outputs
(* blackbox *)
module lane_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [63:0] beat_data,
  input  logic        window_take,
  input  logic        window_read_done,
  output logic        win_ready,
  output logic        window_full,
  output logic [63:0] descriptor,
  output logic        mem_en,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata
);

  // Replaced by a cut point, so that the prover chooses every output in every step
endmodule

(* blackbox *)
module lane_dechirp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  sf_code,
  input  logic [19:0] frequency,
  input  logic        issue,
  input  logic        issue_high,
  input  logic [63:0] window_rdata,
  output logic        word_valid,
  output logic [63:0] word
);

  // Replaced by a cut point, so that the prover chooses every output in every step
endmodule

(* blackbox *)
module lane_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  sf_code,
  input  logic        chirp_valid,
  input  logic [63:0] chirp_word,
  input  logic [63:0] a_rdata,
  input  logic [63:0] b_rdata,
  output logic        chirp_issue,
  output logic        chirp_high,
  output logic        window_en,
  output logic [8:0]  window_addr,
  output logic        window_read_done,
  output logic        a_en,
  output logic        a_write,
  output logic [8:0]  a_addr,
  output logic [63:0] a_wdata,
  output logic        b_en,
  output logic        b_write,
  output logic [8:0]  b_addr,
  output logic [63:0] b_wdata,
  output logic        stream_valid,
  output logic        stream_last,
  output logic [8:0]  stream_addr,
  output logic [63:0] stream_data
);

  // Replaced by a cut point, so that the prover chooses every output in every step
endmodule

(* blackbox *)
module lane_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  sf_code,
  input  logic        memory,
  input  logic        stream_valid,
  input  logic        stream_last,
  input  logic [8:0]  stream_addr,
  input  logic [63:0] stream_data,
  input  logic [63:0] a_rdata,
  input  logic [63:0] b_rdata,
  output logic        a_en,
  output logic [8:0]  a_addr,
  output logic        b_en,
  output logic [8:0]  b_addr,
  output logic        peak_valid,
  output logic [9:0]  peak_bin,
  output logic [3:0]  peak_fraction,
  output logic [16:0] peak_magnitude
);

  // Replaced by a cut point, so that the prover chooses every output in every step
endmodule

(* blackbox *)
module lane_cancel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [1:0]  sf_code,
  input  logic        source,
  input  logic        matched,
  input  logic [11:0] tau,
  input  logic [11:0] nu,
  input  logic [9:0]  peak_bin,
  input  logic [3:0]  peak_fraction,
  input  logic [63:0] a_rdata,
  input  logic [63:0] b_rdata,
  output logic        a_en,
  output logic        a_write,
  output logic [8:0]  a_addr,
  output logic [63:0] a_wdata,
  output logic        b_en,
  output logic        b_write,
  output logic [8:0]  b_addr,
  output logic [63:0] b_wdata,
  output logic        stream_valid,
  output logic        stream_last,
  output logic [8:0]  stream_addr,
  output logic [63:0] stream_data
);

  // Replaced by a cut point, so that the prover chooses every output in every step
endmodule

(* blackbox *)
module lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_full,
  input  logic [63:0] descriptor,
  input  logic        report_ready,
  input  logic        answer_valid,
  input  logic [31:0] answer_data,
  input  logic [16:0] threshold,
  input  logic [2:0]  users,
  input  logic        peak_valid,
  input  logic [9:0]  peak_bin,
  input  logic [3:0]  peak_fraction,
  input  logic [16:0] peak_magnitude,
  output logic        window_take,
  output logic        fft_start,
  output logic [1:0]  sf_code,
  output logic [19:0] frequency,
  output logic        search_start,
  output logic        spectrum_memory,
  output logic        cancel_start,
  output logic        answer_matched,
  output logic [11:0] answer_tau,
  output logic [11:0] answer_nu,
  output logic        rpt_valid,
  output logic [55:0] rpt_data,
  output logic [15:0] sts_windows,
  output logic [15:0] sts_cycles,
  output logic [7:0]  sts_trip,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_tag
);

  // Replaced by a cut point, so that the prover chooses every output in every step
endmodule

(* blackbox *)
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

  // Replaced by a cut point, so that the prover chooses the read data in every step
endmodule
