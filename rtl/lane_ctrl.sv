// Lane sequencing, report handshake and status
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

  typedef enum logic [2:0] {
    IDLE,
    START,
    SEARCH,
    REPORT,
    ANSWER,
    DONE
  } state_t;

  state_t      state;
  logic [15:0] sequence_number;
  logic [2:0]  channel;
  logic        half_step;
  logic        tag;
  logic [2:0]  rank;
  logic [15:0] cycle_count;
  logic [7:0]  trip_count;
  logic        last_rank;
  logic        reportable;

  assign window_take = (state == IDLE) & window_full;
  assign fft_start = (state == START);
  assign cancel_start = (state == ANSWER) & answer_valid & ~last_rank;
  assign search_start = fft_start | cancel_start;
  assign last_rank = ({1'b0, rank} + 4'd1) >= {1'b0, users};
  assign reportable = (peak_magnitude >= threshold) & (rank < users);

  assign answer_matched = answer_data[0];
  assign answer_tau = answer_data[18:7];
  assign answer_nu = answer_data[30:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      sequence_number <= '0;
      sf_code <= '0;
      channel <= '0;
      half_step <= 1'b0;
      tag <= 1'b0;
      frequency <= '0;
      spectrum_memory <= 1'b0;
      rank <= '0;
      cycle_count <= '0;
      trip_count <= '0;
      rpt_valid <= 1'b0;
      rpt_data <= '0;
      sts_windows <= '0;
      sts_cycles <= '0;
      sts_trip <= '0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_tag <= 1'b0;
    end else begin
      rpt_valid <= 1'b0;
      sts_done <= 1'b0;
      if (cycle_count != 16'hffff) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (trip_count != 8'hff) begin
        trip_count <= trip_count + 8'd1;
      end

      case (state)
        IDLE: begin
          if (window_full) begin
            sequence_number <= descriptor[15:0];
            sf_code <= descriptor[17:16];
            channel <= descriptor[20:18];
            half_step <= descriptor[21];
            tag <= descriptor[22];
            frequency <= descriptor[63:44];
            sts_busy <= 1'b1;
            state <= START;
          end
        end

        // Stage 1 starts; the last FFT stage writes A for odd SF and B for even SF
        START: begin
          cycle_count <= 16'd1;
          rank <= '0;
          spectrum_memory <= sf_code[0];
          state <= SEARCH;
        end

        SEARCH: begin
          if (peak_valid) begin
            state <= reportable ? REPORT : DONE;
          end
        end

        REPORT: begin
          if (report_ready) begin
            rpt_valid <= 1'b1;
            rpt_data <= {peak_magnitude, peak_fraction, peak_bin, rank[1:0], tag, half_step, channel, sf_code, sequence_number};
            trip_count <= '0;
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (answer_valid) begin
            if (!answer_data[31] && trip_count > sts_trip) begin
              sts_trip <= trip_count;
            end
            if (last_rank) begin
              state <= DONE;
            end else begin
              rank <= rank + 3'd1;
              spectrum_memory <= ~spectrum_memory;
              state <= SEARCH;
            end
          end
        end

        DONE: begin
          sts_done <= 1'b1;
          sts_tag <= tag;
          sts_windows <= sts_windows + 16'd1;
          sts_cycles <= cycle_count;
          sts_busy <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
