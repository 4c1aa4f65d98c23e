// Window dispatcher
module mud_dispatch
  import mud_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             win_valid,
  input  logic             win_first,
  input  logic [63:0]      win_data,
  output logic             win_ready,

  input  logic [19:0]      chan_freq [CHANNELS],

  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_busy,

  output logic [LANES-1:0] lane_valid,
  output logic             lane_first,
  output logic [63:0]      lane_data,

  output logic             dispatch_valid,
  output logic [2:0]       dispatch_slot
);

  // Input register
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        accept;
  logic        beat_taken;
  logic        beat_free;

  assign accept = win_valid && win_ready;
  assign beat_free = !beat_valid || beat_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_data <= '0;
    end else if (beat_free) begin
      beat_valid <= accept;
      beat_first <= win_first;
      beat_data <= win_data;
    end
  end

  // Lane choice: an idle lane, the lowest first, otherwise the lane with a
  // free window memory whose last window was dispatched earliest
  logic [LANES-1:0] claimed;
  logic [LANES-1:0] free;
  logic [LANES-1:0] idle;
  logic [LANES-1:0] earlier [LANES];
  logic [LANES-1:0] oldest;
  logic             any_free;
  logic [1:0]       chosen;

  always_comb begin
    free = lane_ready & ~claimed;
    idle = free & ~lane_busy;
    any_free = |free;
    for (int lane = 0; lane < LANES; lane++) begin
      oldest[lane] = free[lane] && ((earlier[lane] | ~free | (LANES'(1) << lane)) == '1);
    end
    chosen = '0;
    if (|idle) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (idle[lane]) begin
          chosen = 2'(lane);
        end
      end
    end else begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (oldest[lane]) begin
          chosen = 2'(lane);
        end
      end
    end
  end

  // Framing: a descriptor always opens a window; samples past the count
  // and before the first descriptor after reset are dropped
  logic [9:0]       remaining;
  logic [1:0]       current_lane;
  logic [LANES-1:0] tag;
  logic             cut;
  logic             descriptor;
  logic             descriptor_go;
  logic [1:0]       target;
  logic             target_tag;
  logic             sample_go;

  assign cut = remaining != 10'd0;
  assign descriptor = beat_valid && beat_first;
  assign descriptor_go = descriptor && (cut || any_free);
  assign sample_go = beat_valid && !beat_first && cut;
  assign beat_taken = beat_valid && (!beat_first || descriptor_go);

  // A cut window's lane takes the next window in its place, because its
  // window memory is already claimed
  assign target = cut ? current_lane : chosen;
  assign target_tag = cut ? tag[target] : !tag[target];

  // Lower win_ready right after a descriptor that will find no free lane,
  // so that no sample beat of its window is taken before it has a lane. A
  // lane that is free now stays free until a descriptor claims it, and a
  // descriptor that claims one leaves a window open, which the next
  // descriptor replaces in the same lane.
  logic [9:0] remaining_next;
  logic       hold_next;

  always_comb begin
    remaining_next = remaining;
    if (descriptor_go) begin
      remaining_next = 10'(10'd64 << beat_data[17:16]);
    end else if (sample_go) begin
      remaining_next = remaining - 10'd1;
    end
  end

  assign hold_next = (beat_free ? accept && win_first : descriptor) && remaining_next == 10'd0 && !any_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= !hold_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      current_lane <= '0;
      tag <= '1;
      claimed <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        earlier[lane] <= '0;
      end
    end else begin
      remaining <= remaining_next;
      if (descriptor_go) begin
        current_lane <= target;
        tag[target] <= target_tag;
        for (int lane = 0; lane < LANES; lane++) begin
          earlier[lane][target] <= lane != 32'(target);
        end
        earlier[target] <= '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (descriptor_go && target == 2'(lane)) begin
          claimed[lane] <= 1'b1;
        end else if (!lane_ready[lane]) begin
          claimed[lane] <= 1'b0;
        end
      end
    end
  end

  // Beats to the lanes, descriptors with the buffer tag and F[c]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_first <= 1'b0;
      lane_data <= '0;
      dispatch_valid <= 1'b0;
      dispatch_slot <= '0;
    end else begin
      lane_valid <= '0;
      if (descriptor_go) begin
        lane_valid[target] <= 1'b1;
      end else if (sample_go) begin
        lane_valid[current_lane] <= 1'b1;
      end
      lane_first <= beat_first;
      if (beat_first) begin
        lane_data <= {chan_freq[beat_data[20:18]], 21'd0, target_tag, beat_data[21:0]};
      end else begin
        lane_data <= beat_data;
      end
      dispatch_valid <= descriptor_go;
      dispatch_slot <= {target, target_tag};
    end
  end

endmodule
