// Register file
module mud_regs
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic [16:0] cfg_threshold,
  output logic [2:0]  cfg_users,
  output logic [7:0]  cfg_tolerance,
  output logic [3:0]  cfg_gain_timing,
  output logic [3:0]  cfg_gain_freq,
  output logic [19:0] chan_freq [CHANNELS],

  input  logic [15:0] lane_windows [LANES],
  input  logic [15:0] lane_cycles [LANES],
  input  logic [7:0]  lane_trip [LANES],
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] lane_ready,

  output logic        us_req,
  output logic        us_write,
  output logic [1:0]  us_field,
  output logic [5:0]  us_user,
  output logic [31:0] us_wdata,
  input  logic        us_grant,
  input  logic        us_done,
  input  logic [31:0] us_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4D55_4401;
  localparam logic [31:0] PARAMETERS = {8'd0, 8'(USERS), 8'(LANES), 6'd0, 2'(BINS_PER_CYCLE)};

  // Address decode
  logic [15:0] byte_addr;
  logic        user_state;

  assign byte_addr = {access_addr, 2'b00};
  assign user_state = access_addr[15:10] == 6'b000100;

  // Settings
  logic [2:0] users_raw;
  logic [7:0] loop_gains;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= 17'h00400;
      users_raw <= 3'd4;
      cfg_tolerance <= 8'h18;
      loop_gains <= 8'h31;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        chan_freq[channel] <= '0;
      end
    end else if (access_start && access_write) begin
      case (byte_addr)
        16'h0008: cfg_threshold <= access_wdata[16:0];
        16'h000C: users_raw <= access_wdata[2:0];
        16'h0010: cfg_tolerance <= access_wdata[7:0];
        16'h0014: loop_gains <= access_wdata[7:0];
        default: begin
          if (byte_addr[15:5] == 11'h008) begin
            chan_freq[byte_addr[4:2]] <= access_wdata[19:0];
          end
        end
      endcase
    end
  end

  assign cfg_gain_timing = loop_gains[3:0];
  assign cfg_gain_freq = loop_gains[7:4];

  // Limit the peaks per window to 1..4
  always_comb begin
    if (users_raw == 3'd0) begin
      cfg_users = 3'd1;
    end else if (users_raw > 3'd4) begin
      cfg_users = 3'd4;
    end else begin
      cfg_users = users_raw;
    end
  end

  // Local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    case (byte_addr)
      16'h0000: local_rdata = IDENTIFICATION;
      16'h0004: local_rdata = PARAMETERS;
      16'h0008: local_rdata = {15'd0, cfg_threshold};
      16'h000C: local_rdata = {29'd0, users_raw};
      16'h0010: local_rdata = {24'd0, cfg_tolerance};
      16'h0014: local_rdata = {24'd0, loop_gains};
      default: begin
        if (byte_addr[15:6] == 10'h001) begin
          case (byte_addr[3:2])
            2'd0: local_rdata = {16'd0, lane_windows[byte_addr[5:4]]};
            2'd1: local_rdata = {16'd0, lane_cycles[byte_addr[5:4]]};
            2'd2: local_rdata = {24'd0, lane_trip[byte_addr[5:4]]};
            default: local_rdata = {30'd0, !lane_ready[byte_addr[5:4]], lane_busy[byte_addr[5:4]]};
          endcase
        end else if (byte_addr[15:5] == 11'h008) begin
          local_rdata = {12'd0, chan_freq[byte_addr[4:2]]};
        end
      end
    endcase
  end

  // User state goes through the matcher; the fields stay unchanged until
  // the access is done, so the matcher and tracker read them directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_req <= 1'b0;
    end else if (us_grant) begin
      us_req <= 1'b0;
    end else if (access_start && user_state) begin
      us_req <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      us_write <= 1'b0;
      us_field <= '0;
      us_user <= '0;
      us_wdata <= '0;
    end else if (access_start && user_state) begin
      us_write <= access_write;
      us_field <= access_addr[9:8];
      us_user <= access_addr[7:2];
      us_wdata <= access_wdata;
    end
  end

  // Completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_start && !user_state) || us_done;
    end
  end

  // Keep read data without reset, since the register port samples it from
  // the other clock domain after the handshake
  always_ff @(posedge clk) begin
    if (us_done) begin
      access_rdata <= us_rdata;
    end else if (access_start && !user_state) begin
      access_rdata <= local_rdata;
    end
  end

endmodule
