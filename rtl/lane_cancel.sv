// Peak cancellation
module lane_cancel
  import lane_tables_pkg::*;
(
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

  localparam int LANES = mud_pkg::BINS_PER_CYCLE;
  localparam int SLOT = 2 / LANES;
  localparam int RESULT_DELAY = (SLOT == 1) ? 6 : 7;

  function automatic logic [9:0] reverse(input logic [9:0] value, input logic [1:0] code);
    logic [9:0] aligned;
    logic [9:0] result;
    aligned = value << (3 - code);
    for (int i = 0; i < 10; i++) begin
      result[i] = aligned[9-i];
    end
    return result;
  endfunction

  logic [9:0]  bin_mask;
  logic [13:0] position_mask;
  logic [17:0] fine_mask;
  logic [8:0]  last_word;

  assign bin_mask = (10'd1 << (4'd7 + {2'b00, sf_code})) - 10'd1;
  assign position_mask = {bin_mask, 4'hf};
  assign fine_mask = {bin_mask, 8'hff};
  assign last_word = bin_mask[9:1];

  // Setup steps: center, bin and offset, then the fetch of P
  logic [3:0]  setup;
  logic        busy;
  logic        reading;
  logic        source_b;
  logic        is_matched;
  logic [13:0] position;
  logic [11:0] residue;
  logic [17:0] fine_center;
  logic [13:0] center;
  logic [9:0]  center_bin;
  logic [3:0]  delta;

  logic [11:0] error;
  logic [17:0] fine_position;
  logic [13:0] rounded_center;
  logic [13:0] rounded_bin;

  assign fine_position = {position, 4'h0};
  assign error = {position[7:0], 4'h0} - residue;
  assign rounded_center = 14'((fine_center + 18'd8) >> 4);
  assign rounded_bin = center + 14'd8;

  logic gated_clk;

  mud_clock_gate u_gate (
    .clk(clk),
    .enable(start | busy),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_b <= 1'b0;
      is_matched <= 1'b0;
      position <= '0;
      residue <= '0;
      fine_center <= '0;
      center <= '0;
      center_bin <= '0;
      delta <= '0;
    end else begin
      if (start) begin
        source_b <= source;
        is_matched <= matched;
        position <= ({peak_bin, 4'h0} + {{10{peak_fraction[3]}}, peak_fraction}) & position_mask;
        residue <= tau + nu;
      end
      if (setup[0]) begin
        fine_center <= (fine_position - {{6{error[11]}}, error}) & fine_mask;
      end
      if (setup[1]) begin
        center <= is_matched ? rounded_center & position_mask : position;
      end
      if (setup[2]) begin
        center_bin <= rounded_bin[13:4] & bin_mask;
        delta <= center[3:0];
      end
    end
  end

  // Read P, then stream the source memory
  logic [8:0]  read_word;
  logic        read_issue;
  logic        fetch_issue;
  logic [9:0]  center_position;
  logic [1:0]  read_phase;

  assign center_position = reverse(center_bin, sf_code);
  assign fetch_issue = setup[3];
  assign read_issue = reading & (read_phase == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= '0;
      busy <= 1'b0;
      reading <= 1'b0;
      read_word <= '0;
      read_phase <= '0;
    end else begin
      setup <= {setup[2:0], start};
      if (start) begin
        busy <= 1'b1;
      end
      if (setup[3]) begin
        reading <= 1'b1;
        read_word <= '0;
        read_phase <= '0;
      end else if (reading) begin
        read_phase <= (read_phase == 2'(SLOT - 1)) ? 2'd0 : read_phase + 2'd1;
        if (read_issue) begin
          read_word <= read_word + 9'd1;
          if (read_word == last_word) begin
            reading <= 1'b0;
          end
        end
      end
      if (stream_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Taps of both elements of the word being read, carried with the read
  logic [3:0] tap_now [2];
  logic [3:0] tap_pipe [4][2];
  logic [3:0] read_pipe;
  logic [2:0] fetch_pipe;

  for (genvar element = 0; element < 2; element++) begin : g_tap
    logic [9:0] bin;
    logic [9:0] offset;

    assign bin = reverse({read_word, 1'(element)}, sf_code);
    assign offset = (bin - center_bin + 10'd4) & bin_mask;
    assign tap_now[element] = (offset <= 10'd8) ? offset[3:0] : 4'hf;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      fetch_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], read_issue};
      fetch_pipe <= {fetch_pipe[1:0], fetch_issue};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        tap_pipe[stage][0] <= '0;
        tap_pipe[stage][1] <= '0;
      end
    end else begin
      tap_pipe[0] <= tap_now;
      for (int stage = 1; stage < 4; stage++) begin
        tap_pipe[stage] <= tap_pipe[stage-1];
      end
    end
  end

  // Capture P when its word arrives
  logic [63:0] source_word;
  logic signed [15:0] p_re;
  logic signed [15:0] p_im;

  assign source_word = source_b ? b_rdata : a_rdata;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_re <= '0;
      p_im <= '0;
    end else if (fetch_pipe[2]) begin
      if (center_position[0]) begin
        p_re <= source_word[47:32];
        p_im <= source_word[63:48];
      end else begin
        p_re <= source_word[15:0];
        p_im <= source_word[31:16];
      end
    end
  end

  // Subtract P*G per element: kernel, products, rounding and saturation
  logic [31:0] element_data [LANES];
  logic [3:0]  element_tap [LANES];
  logic [31:0] element_result [LANES];
  if (LANES == 2) begin : g_select_wide
    assign element_data[0] = source_word[31:0];
    assign element_data[1] = source_word[63:32];
    assign element_tap[0] = tap_pipe[2][0];
    assign element_tap[1] = tap_pipe[2][1];
  end else begin : g_select_narrow
    logic [31:0] held_high;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_high <= '0;
      end else begin
        held_high <= source_word[63:32];
      end
    end

    assign element_data[0] = read_pipe[3] ? held_high : source_word[31:0];
    assign element_tap[0] = read_pipe[3] ? tap_pipe[3][1] : tap_pipe[2][0];
  end

  function automatic logic signed [15:0] subtract_sat(input logic signed [15:0] value, input logic signed [31:0] product);
    logic signed [31:0] correction;
    logic signed [32:0] difference;
    correction = (product + 32'sd8192) >>> 14;
    difference = 33'(value) - 33'(correction);
    if (difference > 33'sd32767) begin
      return 16'sh7fff;
    end else if (difference < -33'sd32768) begin
      return 16'sh8000;
    end else begin
      return difference[15:0];
    end
  endfunction

  // At most one element of a word lies within four bins of k0, because the two are N/2 bins apart
  logic [3:0]         chosen_tap;
  logic               chosen;
  logic               chosen_1;
  logic               chosen_2;
  logic signed [15:0] gain;
  logic signed [23:0] re_high;
  logic signed [24:0] re_low;
  logic signed [23:0] im_high;
  logic signed [24:0] im_low;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  if (LANES == 2) begin : g_choose_wide
    assign chosen = (element_tap[1] != 4'hf);
    assign chosen_tap = chosen ? element_tap[1] : element_tap[0];
  end else begin : g_choose_narrow
    assign chosen = 1'b0;
    assign chosen_tap = element_tap[0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      chosen_1 <= 1'b0;
      chosen_2 <= 1'b0;
    end else begin
      gain <= kernel(delta, chosen_tap);
      chosen_1 <= chosen;
      chosen_2 <= chosen_1;
    end
  end

  lane_multiply #(
    .WIDTH(16)
  ) u_re (
    .clk(gated_clk),
    .rst_n(rst_n),
    .a(p_re),
    .b(gain),
    .partial_high(re_high),
    .partial_low(re_low)
  );

  lane_multiply #(
    .WIDTH(16)
  ) u_im (
    .clk(gated_clk),
    .rst_n(rst_n),
    .a(p_im),
    .b(gain),
    .partial_high(im_high),
    .partial_low(im_low)
  );

  assign product_re = (32'(re_high) <<< 8) + 32'(re_low);
  assign product_im = (32'(im_high) <<< 8) + 32'(im_low);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0]        data_1;
    logic [31:0]        data_2;
    logic               apply;

    assign apply = (chosen_2 == 1'(lane));

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_1 <= '0;
        data_2 <= '0;
        element_result[lane] <= '0;
      end else begin
        data_1 <= element_data[lane];
        data_2 <= data_1;
        element_result[lane] <= {subtract_sat(data_2[31:16], apply ? product_im : 32'sd0),
                                 subtract_sat(data_2[15:0], apply ? product_re : 32'sd0)};
      end
    end
  end

  // Write the result word to the other memory
  logic [RESULT_DELAY-1:0] write_pipe;
  logic [8:0]  write_word;
  logic        write_now;
  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pipe <= '0;
      write_word <= '0;
    end else begin
      write_pipe <= {write_pipe[RESULT_DELAY-2:0], read_issue};
      if (setup[3]) begin
        write_word <= '0;
      end else if (write_now) begin
        write_word <= write_word + 9'd1;
      end
    end
  end

  assign write_now = write_pipe[RESULT_DELAY-1];

  if (LANES == 2) begin : g_write_wide
    assign write_data = {element_result[1], element_result[0]};
  end else begin : g_write_narrow
    logic [31:0] low_result;

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_result <= '0;
      end else begin
        low_result <= element_result[0];
      end
    end

    assign write_data = {element_result[0], low_result};
  end

  logic source_read;

  assign source_read = fetch_issue | read_issue;

  assign a_en = (source_read & ~source_b) | (write_now & source_b);
  assign a_write = write_now & source_b;
  assign a_addr = (source_read & ~source_b) ? (fetch_issue ? center_position[9:1] : read_word) : ((write_now & source_b) ? write_word : '0);
  assign a_wdata = (write_now & source_b) ? write_data : '0;
  assign b_en = (source_read & source_b) | (write_now & ~source_b);
  assign b_write = write_now & ~source_b;
  assign b_addr = (source_read & source_b) ? (fetch_issue ? center_position[9:1] : read_word) : ((write_now & ~source_b) ? write_word : '0);
  assign b_wdata = (write_now & ~source_b) ? write_data : '0;

  assign stream_valid = write_now;
  assign stream_last = write_now & (write_word == last_word);
  assign stream_addr = write_now ? write_word : '0;
  assign stream_data = write_now ? write_data : '0;

endmodule
