// Stand-in lane for the top smoke test
// Sample beats 0 to 3 of a window carry the peaks that this lane reports:
// bits 9:0 bin, 13:10 fraction, 30:14 magnitude. Its FFT takes 8 cycles
// plus bits 15:8 of the window sequence number.
module mud_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        win_valid,
  input  logic        win_first,
  input  logic [63:0] win_data,
  output logic        win_ready,
  output logic        rpt_valid,
  output logic [55:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        ans_valid,
  input  logic [31:0] ans_data,
  input  logic [16:0] cfg_threshold,
  input  logic [2:0]  cfg_users,
  output logic [15:0] sts_windows,
  output logic [15:0] sts_cycles,
  output logic [7:0]  sts_trip,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_tag
);

  logic lane_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  assign scan_out = scan_in & {4{scan_en}};

  // Input registers next to the pins
  logic        in_valid;
  logic        in_first;
  logic [63:0] in_data;
  logic        answer_valid;
  logic [31:0] answer_data;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= '0;
      answer_valid <= 1'b0;
      answer_data <= '0;
    end else begin
      in_valid <= win_valid;
      in_first <= win_first;
      in_data <= win_data;
      answer_valid <= ans_valid;
      answer_data <= ans_data;
    end
  end

  // Intake
  logic [63:0] intake_descriptor;
  logic [55:0] intake_peaks [4];
  logic [9:0]  intake_count;
  logic [9:0]  intake_index;
  logic        intake_active;
  logic        waiting;
  logic [63:0] waiting_descriptor;
  logic [55:0] waiting_peaks [4];

  // Processing
  typedef enum logic [2:0] {
    IDLE,
    FFT,
    REPORT,
    ANSWER,
    FINISH
  } stub_state_t;

  stub_state_t state;
  logic [63:0] descriptor;
  logic [55:0] peaks [4];
  logic [2:0]  rank;
  logic [7:0]  delay;
  logic [15:0] cycles;
  logic [7:0]  trip;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      intake_descriptor <= '0;
      intake_count <= '0;
      intake_index <= '0;
      intake_active <= 1'b0;
      waiting <= 1'b0;
      waiting_descriptor <= '0;
      win_ready <= 1'b0;
      state <= IDLE;
      descriptor <= '0;
      rank <= '0;
      delay <= '0;
      cycles <= '0;
      trip <= '0;
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      sts_windows <= '0;
      sts_cycles <= '0;
      sts_trip <= '0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_tag <= 1'b0;
      for (int index = 0; index < 4; index++) begin
        intake_peaks[index] <= '0;
        waiting_peaks[index] <= '0;
        peaks[index] <= '0;
      end
    end else begin
      rpt_valid <= 1'b0;
      sts_done <= 1'b0;
      if (!waiting && !intake_active && state == IDLE) begin
        win_ready <= 1'b1;
      end

      if (in_valid && in_first) begin
        intake_descriptor <= in_data;
        intake_count <= 10'(10'd64 << in_data[17:16]);
        intake_active <= 1'b1;
        intake_index <= '0;
        win_ready <= 1'b0;
        for (int index = 0; index < 4; index++) begin
          intake_peaks[index] <= '0;
        end
      end else if (in_valid && intake_active) begin
        if (intake_index < 10'd4) begin
          intake_peaks[intake_index[1:0]] <= in_data[55:0];
        end
        intake_index <= intake_index + 10'd1;
        if (intake_index == intake_count - 10'd1) begin
          intake_active <= 1'b0;
          waiting <= 1'b1;
          waiting_descriptor <= intake_descriptor;
          waiting_peaks <= intake_peaks;
        end
      end

      cycles <= cycles + 16'd1;
      trip <= trip + 8'd1;
      case (state)
        IDLE: begin
          if (waiting) begin
            waiting <= 1'b0;
            descriptor <= waiting_descriptor;
            peaks <= waiting_peaks;
            state <= FFT;
            delay <= 8'd8 + waiting_descriptor[15:8];
            cycles <= '0;
            rank <= '0;
            sts_busy <= 1'b1;
          end
        end
        FFT: begin
          delay <= delay - 8'd1;
          if (delay == 8'd4) begin
            win_ready <= 1'b1;
          end
          if (delay == 8'd0) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          if (rank == 3'(cfg_users) || 17'(peaks[rank[1:0]][30:14]) < cfg_threshold) begin
            state <= FINISH;
          end else begin
            rpt_valid <= 1'b1;
            rpt_data <= {peaks[rank[1:0]][30:14], peaks[rank[1:0]][13:10], peaks[rank[1:0]][9:0],
                         rank[1:0], descriptor[22:0]};
            trip <= '0;
            state <= ANSWER;
          end
        end
        ANSWER: begin
          if (answer_valid) begin
            $display("lane %m answer rank %0d data %08h trip %0d", rank, answer_data, trip);
            if (!answer_data[31] && trip > sts_trip) begin
              sts_trip <= trip;
            end
            rank <= rank + 3'd1;
            state <= REPORT;
          end
        end
        default: begin
          sts_done <= 1'b1;
          sts_tag <= descriptor[22];
          sts_windows <= sts_windows + 16'd1;
          sts_cycles <= cycles;
          sts_busy <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
