// Peak-to-user matcher
module mud_matcher
  import mud_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [LANES-1:0] report_valid,
  input  logic [38:0]      report_data [LANES],

  input  logic             us_req,
  input  logic [5:0]       us_user,
  output logic             us_grant,

  input  logic             fifo_full,
  input  logic [7:0]       tolerance,

  input  logic             dispatch_valid,
  input  logic [2:0]       dispatch_slot,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0] lane_done_tag,

  input  logic [5:0]       update_user,
  input  logic             update_residue_valid,
  input  logic [7:0]       update_residue,
  input  logic             update_take,
  input  logic             update_clear,
  input  logic             update_config_valid,
  input  logic             update_active,
  input  logic [2:0]       update_channel,

  output logic             lookup_valid,
  output logic [5:0]       lookup_user,

  output logic             request_report,
  output logic [1:0]       request_lane,
  output logic             request_waited,
  output logic [15:0]      request_seq,
  output logic [1:0]       request_sf,
  output logic             request_half,
  output logic [1:0]       request_rank,
  output logic [9:0]       request_bin,
  output logic [3:0]       request_frac,
  output logic [7:0]       request_residue,

  output logic             s3_valid,
  output logic [5:0]       s3_user,
  output logic             s3_matched,
  output logic [7:0]       s3_residue,
  output logic             s3_seen,
  output logic             s3_active,
  output logic [2:0]       s3_channel
);

  localparam int REQUESTERS = LANES + 1;
  localparam int GROUPS = USERS / 8;

  // Per-user state
  logic [7:0]       residue [USERS];
  logic [USERS-1:0] active;
  logic [2:0]       channel [USERS];
  logic [7:0]       seen_set [USERS];

  // Window slots (lane, buffer tag) in the lanes and their dispatch order
  logic [7:0] live;
  logic [7:0] older [8];
  logic [2:0] request_slot;

  // Stage valid bits
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;

  // Requests: reports held while they wait, and the register port
  logic [LANES-1:0] pending;
  logic [38:0]      pending_data [LANES];
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] eligible;
  logic [REQUESTERS-1:0] grant;
  logic                  idle;
  logic                  grant_any;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      request[lane] = report_valid[lane] | pending[lane];
    end
    request[LANES] = us_req;
  end

  // Hold the next grant until the previous request has written back, and
  // keep reports back while the result FIFO has no room for their word.
  // The stages are a shift register, so idle is known a cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(grant_any || s0_valid || s1_valid || s2_valid || s3_valid);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = request[lane] && idle && !fifo_full;
    end
    eligible[LANES] = request[LANES] && idle;
  end

  // Round robin: the requesters above the last one granted come first,
  // the lowest number first within each half
  logic [REQUESTERS-1:0] above_last;
  logic [REQUESTERS-1:0] eligible_above;
  logic [REQUESTERS-1:0] first_above;
  logic [REQUESTERS-1:0] first_any;

  assign eligible_above = eligible & above_last;
  assign first_above = eligible_above & (~eligible_above + REQUESTERS'(1));
  assign first_any = eligible & (~eligible + REQUESTERS'(1));
  assign grant = (|eligible_above) ? first_above : first_any;

  assign us_grant = grant[LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '1;
    end else if (grant_any) begin
      above_last <= ~((grant << 1) - REQUESTERS'(1));
    end
  end

  // Keep a report that was not granted at once. Its data is taken on
  // every report, granted or not, to keep the grant off the load enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pending_data[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          pending[lane] <= 1'b0;
        end else if (report_valid[lane]) begin
          pending[lane] <= 1'b1;
        end
        if (report_valid[lane]) begin
          pending_data[lane] <= report_data[lane];
        end
      end
    end
  end

  // Peak residue of each lane's report, and the same plus the tolerance,
  // added up ahead of the grant
  logic [38:0] candidate_data [LANES];
  logic [7:0]  candidate_residue [LANES];
  logic [7:0]  candidate_shifted [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_data[lane] = pending[lane] ? pending_data[lane] : report_data[lane];
      candidate_residue[lane] = {candidate_data[lane][28:25], 4'b0000}
                                + {{4{candidate_data[lane][38]}}, candidate_data[lane][38:35]};
      candidate_shifted[lane] = candidate_residue[lane] + tolerance;
    end
  end

  // Select the granted report
  logic [38:0] granted_data;
  logic        granted_waited;
  logic [1:0]  granted_lane;
  logic [7:0]  granted_residue;
  logic [7:0]  granted_shifted;

  always_comb begin
    granted_data = '0;
    granted_waited = 1'b0;
    granted_lane = '0;
    granted_residue = '0;
    granted_shifted = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        granted_data = granted_data | candidate_data[lane];
        granted_waited = granted_waited | pending[lane];
        granted_lane = granted_lane | 2'(lane);
        granted_residue = granted_residue | candidate_residue[lane];
        granted_shifted = granted_shifted | candidate_shifted[lane];
      end
    end
  end

  // Request register, held from grant to write-back
  logic       request_clk;
  logic [2:0] request_channel;
  logic [7:0] residue_plus_tolerance;
  logic [7:0] tolerance_window;
  logic       tolerance_all;

  assign grant_any = |grant;

  mud_clock_gate u_request_gate (
    .clk(clk),
    .enable(grant_any),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_report <= 1'b0;
      request_lane <= '0;
      request_waited <= 1'b0;
      request_slot <= '0;
      request_seq <= '0;
      request_sf <= '0;
      request_half <= 1'b0;
      request_rank <= '0;
      request_bin <= '0;
      request_frac <= '0;
      request_channel <= '0;
      request_residue <= '0;
      residue_plus_tolerance <= '0;
      tolerance_window <= '0;
      tolerance_all <= 1'b0;
    end else begin
      request_report <= !grant[LANES];
      request_lane <= granted_lane;
      request_waited <= granted_waited;
      request_slot <= {granted_lane, granted_data[22]};
      request_seq <= granted_data[15:0];
      request_sf <= granted_data[17:16];
      request_half <= granted_data[21];
      request_rank <= granted_data[24:23];
      request_bin <= granted_data[34:25];
      request_frac <= granted_data[38:35];
      request_channel <= granted_data[20:18];
      request_residue <= granted_residue;
      residue_plus_tolerance <= granted_shifted;
      tolerance_window <= {tolerance[6:0], 1'b0};
      tolerance_all <= tolerance[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= grant_any;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Distance of every user from the peak residue
  logic [8:0] distance [USERS];
  logic [8:0] distance_next [USERS];
  logic       distance_clk;

  // A user is within the tolerance T when rho - P + T lies in 0..2T, taken
  // modulo 256, which keeps the negation of the error off the candidate
  // path; T of 128 and more passes every error
  always_comb begin
    for (int user = 0; user < USERS; user++) begin
      logic [7:0] error;
      logic [7:0] magnitude;
      logic [7:0] shifted;
      logic       candidate;
      error = request_residue - residue[user];
      magnitude = error[7] ? 8'(-error) : error;
      shifted = residue_plus_tolerance - residue[user];
      candidate = active[user] && channel[user] == request_channel
                  && (tolerance_all || shifted <= tolerance_window);
      distance_next[user] = {!candidate, magnitude};
    end
  end

  mud_clock_gate u_distance_gate (
    .clk(clk),
    .enable(s0_valid),
    .scan_en(scan_en),
    .gated_clk(distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < USERS; user++) begin
        distance[user] <= '1;
      end
    end else begin
      distance <= distance_next;
    end
  end

  // Nearest user in each group of eight, the lower number on a tie
  logic [8:0] group_distance [GROUPS];
  logic [2:0] group_index [GROUPS];
  logic [8:0] group_distance_next [GROUPS];
  logic [2:0] group_index_next [GROUPS];
  logic       group_clk;

  // Compare every pair at once rather than in three rounds, so that one
  // comparator and a select lie between the registers
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] wins;
      for (int member = 0; member < 8; member++) begin
        wins[member] = 1'b1;
        for (int other = 0; other < 8; other++) begin
          if (other < member) begin
            wins[member] = wins[member] && distance[8*group + member] < distance[8*group + other];
          end else if (other > member) begin
            wins[member] = wins[member] && distance[8*group + member] <= distance[8*group + other];
          end
        end
      end
      group_distance_next[group] = '0;
      group_index_next[group] = '0;
      for (int member = 0; member < 8; member++) begin
        if (wins[member]) begin
          group_distance_next[group] = group_distance_next[group] | distance[8*group + member];
          group_index_next[group] = group_index_next[group] | 3'(member);
        end
      end
    end
  end

  mud_clock_gate u_group_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_distance[group] <= '1;
        group_index[group] <= '0;
      end
    end else begin
      group_distance <= group_distance_next;
      group_index <= group_index_next;
    end
  end

  // Nearest user of all, again by pairwise compares, straight into the
  // user-state SRAM address pins
  logic [GROUPS-1:0] group_wins;
  logic [5:0]        winner;
  logic              winner_matched;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_wins[group] = 1'b1;
      for (int other = 0; other < GROUPS; other++) begin
        if (other < group) begin
          group_wins[group] = group_wins[group] && group_distance[group] < group_distance[other];
        end else if (other > group) begin
          group_wins[group] = group_wins[group] && group_distance[group] <= group_distance[other];
        end
      end
    end
    winner = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_wins[group]) begin
        winner = winner | {3'(group), group_index[group]};
      end
    end
  end

  // The nearest user is within the tolerance exactly when any group's nearest is, so the
  // match flag skips the compares
  always_comb begin
    winner_matched = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      winner_matched = winner_matched | !group_distance[group][8];
    end
  end

  assign lookup_valid = s2_valid;
  assign lookup_user = request_report ? winner : us_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_user <= '0;
      s3_matched <= 1'b0;
    end else if (s2_valid) begin
      s3_user <= lookup_user;
      s3_matched <= request_report && winner_matched;
    end
  end

  // State of the chosen user for the tracker
  assign s3_residue = residue[s3_user];
  assign s3_seen = seen_set[s3_user][request_slot];
  assign s3_active = active[s3_user];
  assign s3_channel = channel[s3_user];

  // Predicted residues, one clock gate per user
  for (genvar user = 0; user < USERS; user++) begin : g_residue
    logic       residue_clk;
    logic [7:0] value;

    mud_clock_gate u_residue_gate (
      .clk(clk),
      .enable(update_residue_valid && update_user == 6'(user)),
      .scan_en(scan_en),
      .gated_clk(residue_clk)
    );

    always_ff @(posedge residue_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= update_residue;
      end
    end

    assign residue[user] = value;
  end

  // User configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      for (int user = 0; user < USERS; user++) begin
        channel[user] <= '0;
      end
    end else if (update_config_valid) begin
      active[update_user] <= update_active;
      channel[update_user] <= update_channel;
    end
  end

  // Window slots leaving and entering the lanes
  logic [7:0] leave;
  logic [7:0] enter;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      leave[slot] = lane_done[slot / 2] && lane_done_tag[slot / 2] == 1'(slot % 2);
      enter[slot] = dispatch_valid && dispatch_slot == 3'(slot);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      for (int slot = 0; slot < 8; slot++) begin
        older[slot] <= '0;
      end
    end else begin
      live <= (live & ~leave) | enter;
      for (int slot = 0; slot < 8; slot++) begin
        if (enter[slot]) begin
          older[slot] <= live & ~leave & ~enter;
        end else begin
          older[slot] <= older[slot] & ~enter;
        end
      end
    end
  end

  // Window-age sets: a taken measurement replaces the set by its window and
  // every window in the lanes dispatched before it
  logic [7:0] taken_set;

  assign taken_set = ((8'b1 << request_slot) | older[request_slot]) & live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < USERS; user++) begin
        seen_set[user] <= '0;
      end
    end else begin
      for (int user = 0; user < USERS; user++) begin
        if (update_clear && update_user == 6'(user)) begin
          seen_set[user] <= '0;
        end else if (update_take && update_user == 6'(user)) begin
          seen_set[user] <= taken_set & ~leave & ~enter;
        end else begin
          seen_set[user] <= seen_set[user] & ~leave & ~enter;
        end
      end
    end
  end

endmodule
