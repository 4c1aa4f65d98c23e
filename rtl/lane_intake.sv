// Lane window intake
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

  typedef enum logic [1:0] {
    EMPTY,
    FILL,
    FULL,
    READING
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [8:0]  count;
  logic [8:0]  last_beat;
  logic        take_descriptor;
  logic        take_sample;

  // Count N/2 sample beats from the descriptor's SF
  always_comb begin
    case (descriptor[17:16])
      2'd0: last_beat = 9'd63;
      2'd1: last_beat = 9'd127;
      2'd2: last_beat = 9'd255;
      default: last_beat = 9'd511;
    endcase
  end

  // A descriptor only starts a window while the memory is free or still filling
  assign take_descriptor = beat_valid & beat_first & ((state == EMPTY) | (state == FILL));
  assign take_sample = beat_valid & ~beat_first & (state == FILL);

  always_comb begin
    state_next = state;
    case (state)
      EMPTY: begin
        if (take_descriptor) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (take_sample && count == last_beat) begin
          state_next = FULL;
        end
      end
      FULL: begin
        if (window_take) begin
          state_next = READING;
        end
      end
      default: begin
        if (window_read_done) begin
          state_next = EMPTY;
        end
      end
    endcase
    if (take_descriptor) begin
      state_next = FILL;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EMPTY;
      win_ready <= 1'b0;
      count <= '0;
      descriptor <= '0;
    end else begin
      state <= state_next;
      win_ready <= (state_next == EMPTY);
      if (take_descriptor) begin
        descriptor <= beat_data;
        count <= '0;
      end else if (take_sample) begin
        count <= count + 9'd1;
      end
    end
  end

  assign window_full = (state == FULL);

  // Write each sample beat straight from the input register
  assign mem_en = take_sample;
  assign mem_addr = take_sample ? count : '0;
  assign mem_wdata = take_sample ? beat_data : '0;

endmodule
