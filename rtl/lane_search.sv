// Peak search and interpolation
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

  localparam int LANES = mud_pkg::BINS_PER_CYCLE;

  // Bin of a position and back: reverse the SF low bits
  function automatic logic [9:0] reverse(input logic [9:0] value, input logic [1:0] code);
    logic [9:0] aligned;
    logic [9:0] result;
    aligned = value << (3 - code);
    for (int i = 0; i < 10; i++) begin
      result[i] = aligned[9-i];
    end
    return result;
  endfunction

  function automatic logic [16:0] magnitude(input logic [15:0] abs_re, input logic [15:0] abs_im);
    logic [15:0] larger;
    logic [15:0] smaller;
    larger = (abs_re > abs_im) ? abs_re : abs_im;
    smaller = (abs_re > abs_im) ? abs_im : abs_re;
    return {1'b0, larger} + {2'b00, smaller[15:1]};
  endfunction

  function automatic logic [15:0] absolute(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Sequencer after the last candidate
  logic [3:0] step;
  logic       fetching;
  logic [2:0] pipe_valid;
  logic [2:0] pipe_last;
  logic       input_valid;
  logic       input_last;
  logic       gated_clk;

  // Elements entering the magnitude lanes
  logic [31:0] lane_element [LANES];
  logic [9:0]  lane_position [LANES];

  if (LANES == 2) begin : g_input_wide
    assign input_valid = stream_valid;
    assign input_last = stream_last;
    assign lane_element[0] = stream_data[31:0];
    assign lane_element[1] = stream_data[63:32];
    assign lane_position[0] = {stream_addr, 1'b0};
    assign lane_position[1] = {stream_addr, 1'b1};
  end else begin : g_input_narrow
    // One bin a cycle: the odd element follows a cycle later, from a held copy of the word
    logic        second_element;
    logic [31:0] held_element;
    logic [8:0]  held_addr;
    logic        held_last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_element <= 1'b0;
      end else begin
        second_element <= stream_valid;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_element <= '0;
        held_addr <= '0;
        held_last <= 1'b0;
      end else if (stream_valid) begin
        held_element <= stream_data[63:32];
        held_addr <= stream_addr;
        held_last <= stream_last;
      end
    end

    assign input_valid = stream_valid | second_element;
    assign input_last = second_element & held_last;
    assign lane_element[0] = second_element ? held_element : stream_data[31:0];
    assign lane_position[0] = second_element ? {held_addr, 1'b1} : {stream_addr, 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], input_valid};
      pipe_last <= {pipe_last[1:0], input_last};
    end
  end

  mud_clock_gate u_gate (
    .clk(clk),
    .enable(start | input_valid | (|pipe_valid) | fetching),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // Magnitude of each lane
  logic [16:0] lane_magnitude [LANES];
  logic [9:0]  lane_bin [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] abs_re;
    logic [15:0] abs_im;
    logic [9:0]  bin_1;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        abs_re <= '0;
        abs_im <= '0;
        bin_1 <= '0;
        lane_magnitude[lane] <= '0;
        lane_bin[lane] <= '0;
      end else begin
        abs_re <= absolute(lane_element[lane][15:0]);
        abs_im <= absolute(lane_element[lane][31:16]);
        bin_1 <= reverse(lane_position[lane], sf_code);
        lane_magnitude[lane] <= magnitude(abs_re, abs_im);
        lane_bin[lane] <= bin_1;
      end
    end
  end

  // Better of the lanes, larger magnitude first and lower bin on a tie
  function automatic logic better(input logic [16:0] m1, input logic [9:0] b1, input logic [16:0] m2, input logic [9:0] b2);
    return (m1 > m2) | ((m1 == m2) & (b1 < b2));
  endfunction

  logic [16:0] candidate_magnitude;
  logic [9:0]  candidate_bin;

  if (LANES == 2) begin : g_pick_wide
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_magnitude <= '0;
        candidate_bin <= '0;
      end else if (better(lane_magnitude[1], lane_bin[1], lane_magnitude[0], lane_bin[0])) begin
        candidate_magnitude <= lane_magnitude[1];
        candidate_bin <= lane_bin[1];
      end else begin
        candidate_magnitude <= lane_magnitude[0];
        candidate_bin <= lane_bin[0];
      end
    end
  end else begin : g_pick_narrow
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_magnitude <= '0;
        candidate_bin <= '0;
      end else begin
        candidate_magnitude <= lane_magnitude[0];
        candidate_bin <= lane_bin[0];
      end
    end
  end

  // Running maximum
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_magnitude <= '0;
      peak_bin <= '1;
    end else if (start) begin
      peak_magnitude <= '0;
      peak_bin <= '1;
    end else if (pipe_valid[2] && better(candidate_magnitude, candidate_bin, peak_magnitude, peak_bin)) begin
      peak_magnitude <= candidate_magnitude;
      peak_bin <= candidate_bin;
    end
  end

  // Neighbour fetch: bins k-1 and k+1 in two reads
  logic [9:0] bin_mask;
  logic [9:0] neighbour_bin;
  logic [9:0] neighbour_position;
  logic       neighbour_read;
  logic       minus_odd;
  logic       plus_odd;

  assign bin_mask = (10'd1 << (4'd7 + {2'b00, sf_code})) - 10'd1;
  assign neighbour_bin = ((step == 4'd0) ? peak_bin - 10'd1 : peak_bin + 10'd1) & bin_mask;
  assign neighbour_position = reverse(neighbour_bin, sf_code);
  assign neighbour_read = fetching & (step <= 4'd1);

  assign a_en = neighbour_read & ~memory;
  assign a_addr = (neighbour_read & ~memory) ? neighbour_position[9:1] : '0;
  assign b_en = neighbour_read & memory;
  assign b_addr = (neighbour_read & memory) ? neighbour_position[9:1] : '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      minus_odd <= 1'b0;
      plus_odd <= 1'b0;
    end else if (neighbour_read) begin
      if (step == 4'd0) begin
        minus_odd <= neighbour_position[0];
      end else begin
        plus_odd <= neighbour_position[0];
      end
    end
  end

  // Magnitude of the fetched neighbours
  logic [63:0] neighbour_word;
  logic [31:0] neighbour_element;
  logic [15:0] neighbour_abs_re;
  logic [15:0] neighbour_abs_im;
  logic [16:0] neighbour_magnitude;
  logic [16:0] minus_magnitude;

  assign neighbour_word = memory ? b_rdata : a_rdata;
  assign neighbour_element = ((step == 4'd3) ? minus_odd : plus_odd) ? neighbour_word[63:32] : neighbour_word[31:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_abs_re <= '0;
      neighbour_abs_im <= '0;
      neighbour_magnitude <= '0;
      minus_magnitude <= '0;
    end else begin
      neighbour_abs_re <= absolute(neighbour_element[15:0]);
      neighbour_abs_im <= absolute(neighbour_element[31:16]);
      neighbour_magnitude <= magnitude(neighbour_abs_re, neighbour_abs_im);
      if (step == 4'd5) begin
        minus_magnitude <= neighbour_magnitude;
      end
    end
  end

  // Fraction floor(16*|num|/den), one quotient bit a cycle; it never exceeds 8
  logic signed [17:0] numerator;
  logic [19:0]        denominator_full;
  logic [21:0]        remainder;
  logic [22:0]        divisor;
  logic               negative;
  logic               zero_divisor;
  logic [3:0]         quotient;
  logic               quotient_bit;

  assign numerator = {1'b0, neighbour_magnitude} - {1'b0, minus_magnitude};
  assign denominator_full = ({3'b000, peak_magnitude} << 2) - ({3'b000, minus_magnitude} << 1) - ({3'b000, neighbour_magnitude} << 1);
  assign quotient_bit = ({1'b0, remainder} >= divisor);

  // Restoring steps 7 to 10 against den*8, den*4, den*2 and den
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      negative <= 1'b0;
      zero_divisor <= 1'b0;
      quotient <= '0;
    end else if (step == 4'd6) begin
      remainder <= {numerator[17] ? 18'(-numerator) : 18'(numerator), 4'b0000};
      divisor <= {denominator_full, 3'b000};
      negative <= numerator[17];
      zero_divisor <= (denominator_full == 20'd0);
      quotient <= '0;
    end else if (step >= 4'd7 && step <= 4'd10) begin
      if (quotient_bit) begin
        remainder <= 22'({1'b0, remainder} - divisor);
      end
      divisor <= divisor >> 1;
      quotient <= {quotient[2:0], quotient_bit};
    end
  end

  logic [3:0] fraction;

  always_comb begin
    if (zero_divisor) begin
      fraction = 4'd0;
    end else if (negative) begin
      fraction = (quotient >= 4'd8) ? 4'b1000 : 4'(-quotient);
    end else begin
      fraction = (quotient >= 4'd7) ? 4'd7 : quotient;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      fetching <= 1'b0;
      peak_valid <= 1'b0;
      peak_fraction <= '0;
    end else begin
      peak_valid <= 1'b0;
      if (pipe_valid[2] & pipe_last[2]) begin
        fetching <= 1'b1;
        step <= '0;
      end else if (fetching) begin
        step <= step + 4'd1;
        if (step == 4'd11) begin
          fetching <= 1'b0;
          peak_valid <= 1'b1;
          peak_fraction <= fraction;
        end
      end
    end
  end

endmodule
