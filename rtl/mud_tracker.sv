// User tracking loops and user-state memories
module mud_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  gain_timing,
  input  logic [3:0]  gain_freq,

  input  logic        lookup_valid,
  input  logic [5:0]  lookup_user,

  input  logic        request_report,
  input  logic [1:0]  request_lane,
  input  logic        request_waited,
  input  logic [15:0] request_seq,
  input  logic [1:0]  request_sf,
  input  logic        request_half,
  input  logic [1:0]  request_rank,
  input  logic [9:0]  request_bin,
  input  logic [3:0]  request_frac,
  input  logic [7:0]  request_residue,
  input  logic        us_write,
  input  logic [1:0]  us_field,
  input  logic [31:0] us_wdata,

  input  logic        s3_valid,
  input  logic [5:0]  s3_user,
  input  logic        s3_matched,
  input  logic [7:0]  s3_residue,
  input  logic        s3_seen,
  input  logic        s3_active,
  input  logic [2:0]  s3_channel,

  output logic        answer_valid,
  output logic [1:0]  answer_lane,
  output logic [31:0] answer_data,

  output logic [5:0]  update_user,
  output logic        update_residue_valid,
  output logic [7:0]  update_residue,
  output logic        update_take,
  output logic        update_clear,
  output logic        update_config_valid,
  output logic        update_active,
  output logic [2:0]  update_channel,

  output logic        result_valid,
  output logic [31:0] result_data,

  output logic        us_done,
  output logic [31:0] us_rdata
);

  localparam logic [1:0] FIELD_CONFIG = 2'd0;
  localparam logic [1:0] FIELD_TIMING = 2'd1;
  localparam logic [1:0] FIELD_FREQ = 2'd2;
  localparam logic [1:0] FIELD_COUNTERS = 2'd3;

  // Peak position, error and symbol value
  logic [13:0] position;
  logic [13:0] half_offset;
  logic [13:0] symbol_sum;
  logic [5:0]  symbol_mask;
  logic [5:0]  symbol_field;
  logic [7:0]  error;

  assign position = {request_bin, 4'b0000} + {{10{request_frac[3]}}, request_frac};
  assign half_offset = request_half ? 14'(14'd1 << (4'd10 + 4'(request_sf))) : 14'd0;
  assign symbol_sum = position - half_offset - {6'b0, s3_residue} + 14'd128;
  assign symbol_mask = 6'((7'd1 << (3'd3 + 3'(request_sf))) - 7'd1);
  assign symbol_field = s3_matched ? (symbol_sum[13:8] & symbol_mask) : position[9:4];
  assign error = request_residue - s3_residue;

  // Loop steps from the measurement E = 16 * error, shifted a stage early
  logic signed [11:0] measured;
  logic signed [11:0] timing_step;
  logic signed [11:0] freq_step;

  assign measured = {error, 4'b0000};
  assign timing_step = measured >>> gain_timing;
  assign freq_step = measured >>> gain_freq;

  // Stage 4: read data arrives in the memory wrappers
  logic        s4_valid;
  logic [5:0]  s4_user;
  logic        s4_matched;
  logic        s4_taken;
  logic [11:0] s4_timing_step;
  logic [11:0] s4_freq_step;
  logic [5:0]  s4_symbol;
  logic        s4_active;
  logic [2:0]  s4_channel;
  logic        s4_clk;

  mud_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .scan_en(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_user <= '0;
      s4_matched <= 1'b0;
      s4_taken <= 1'b0;
      s4_timing_step <= '0;
      s4_freq_step <= '0;
      s4_symbol <= '0;
      s4_active <= 1'b0;
      s4_channel <= '0;
    end else begin
      s4_user <= (request_report && !s3_matched) ? 6'd0 : s3_user;
      s4_matched <= s3_matched;
      s4_taken <= s3_matched && !s3_seen;
      s4_timing_step <= timing_step;
      s4_freq_step <= freq_step;
      s4_symbol <= symbol_field;
      s4_active <= s3_active;
      s4_channel <= s3_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  // User-state memories: timing and frequency offsets, and the counters
  logic [63:0] loop_rdata;
  logic [63:0] count_rdata;
  logic [11:0] tau;
  logic [11:0] nu;
  logic [15:0] match_count;
  logic [15:0] measure_count;

  assign tau = loop_rdata[11:0];
  assign nu = loop_rdata[23:12];
  assign match_count = count_rdata[15:0];
  assign measure_count = count_rdata[31:16];

  // Answer straight from the read data register
  assign answer_valid = s4_valid && request_report;
  assign answer_lane = request_lane;
  assign answer_data = {request_waited, nu, tau, s4_user, s4_matched};

  // Loop update
  logic [11:0] tau_loop;
  logic [11:0] nu_sum;
  logic        nu_overflow;
  logic [11:0] nu_loop;

  assign tau_loop = tau + nu + s4_timing_step;
  assign nu_sum = nu + s4_freq_step;

  // Clip on overflow: both addends of one sign and the sum of the other
  assign nu_overflow = nu[11] == s4_freq_step[11] && nu_sum[11] != nu[11];
  assign nu_loop = nu_overflow ? {nu[11], {11{!nu[11]}}} : nu_sum;

  // Next state by request kind
  logic        register_write;
  logic        loop_write;
  logic        count_write;
  logic        config_write;
  logic [11:0] tau_next;
  logic [11:0] nu_next;
  logic [15:0] match_count_next;
  logic [15:0] measure_count_next;
  logic [31:0] register_rdata;

  assign register_write = !request_report && us_write;
  assign loop_write = request_report ? s4_taken
                                     : register_write && (us_field == FIELD_TIMING || us_field == FIELD_FREQ);
  assign count_write = request_report ? s4_matched : register_write && us_field == FIELD_COUNTERS;
  assign config_write = register_write && us_field == FIELD_CONFIG;

  always_comb begin
    tau_next = tau_loop;
    nu_next = nu_loop;
    if (!request_report) begin
      tau_next = (us_field == FIELD_TIMING) ? us_wdata[11:0] : tau;
      nu_next = (us_field == FIELD_FREQ) ? us_wdata[11:0] : nu;
    end
  end

  assign match_count_next = request_report ? match_count + 16'd1 : 16'd0;
  assign measure_count_next = request_report ? measure_count + 16'(s4_taken) : 16'd0;

  always_comb begin
    case (us_field)
      FIELD_CONFIG: register_rdata = {28'd0, s4_channel, s4_active};
      FIELD_TIMING: register_rdata = {20'd0, tau};
      FIELD_FREQ: register_rdata = {{20{nu[11]}}, nu};
      default: register_rdata = {measure_count, match_count};
    endcase
  end

  // Stage 5: write-back registers and the result word
  logic        s5_loop_write;
  logic        s5_count_write;
  logic        s5_clear;
  logic [11:0] s5_tau;
  logic [11:0] s5_nu;
  logic [15:0] s5_match_count;
  logic [15:0] s5_measure_count;
  logic        s5_clk;

  mud_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .scan_en(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_user <= '0;
      s5_tau <= '0;
      s5_nu <= '0;
      s5_match_count <= '0;
      s5_measure_count <= '0;
      update_active <= 1'b0;
      update_channel <= '0;
      result_data <= '0;
      us_rdata <= '0;
    end else begin
      update_user <= s4_user;
      s5_tau <= tau_next;
      s5_nu <= nu_next;
      s5_match_count <= match_count_next;
      s5_measure_count <= measure_count_next;
      update_active <= us_wdata[0];
      update_channel <= us_wdata[3:1];
      result_data <= {request_seq, s4_user, s4_symbol, s4_matched, s4_taken, request_rank};
      us_rdata <= register_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_loop_write <= 1'b0;
      s5_count_write <= 1'b0;
      s5_clear <= 1'b0;
      update_take <= 1'b0;
      update_config_valid <= 1'b0;
      result_valid <= 1'b0;
      us_done <= 1'b0;
    end else begin
      s5_loop_write <= s4_valid && loop_write;
      s5_count_write <= s4_valid && count_write;
      s5_clear <= s4_valid && !request_report && loop_write;
      update_take <= s4_valid && request_report && s4_taken;
      update_config_valid <= s4_valid && config_write;
      result_valid <= s4_valid && request_report;
      us_done <= s4_valid && !request_report;
    end
  end

  assign update_residue_valid = s5_loop_write;
  assign update_residue = 8'((s5_tau + s5_nu) >> 4);
  assign update_clear = s5_clear;

  // Memory ports: the write-back of stage 5 never meets a lookup
  logic [5:0] memory_addr;

  assign memory_addr = (s5_loop_write || s5_count_write) ? update_user : lookup_user;

  mud_sram_64x64 u_loop_memory (
    .clk(clk),
    .rst_n(rst_n),
    .enable(lookup_valid || s5_loop_write),
    .write(s5_loop_write),
    .addr(memory_addr),
    .wdata({40'd0, s5_nu, s5_tau}),
    .rdata(loop_rdata)
  );

  mud_sram_64x64 u_count_memory (
    .clk(clk),
    .rst_n(rst_n),
    .enable(lookup_valid || s5_count_write),
    .write(s5_count_write),
    .addr(memory_addr),
    .wdata({32'd0, s5_measure_count, s5_match_count}),
    .rdata(count_rdata)
  );

endmodule
