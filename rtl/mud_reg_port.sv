// Register port handshake between reg_clk and clk
module mud_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access_start,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // Levels crossing between the domains
  logic request;
  logic clk_ack;
  logic ack_seen;
  logic clk_up;
  logic request_seen;

  // Report the clk side busy until its first real sample arrives
  mud_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(clk_ack),
    .q(ack_seen)
  );

  mud_sync #(.RESET_VALUE(1'b0)) u_clk_up_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(clk_rst_n),
    .q(clk_up)
  );

  mud_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(request),
    .q(request_seen)
  );

  // reg_clk side
  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    BUSY,
    DONE
  } port_state_t;

  port_state_t state;
  logic        withdrawn;
  logic        hold_write;
  logic [15:2] hold_addr;
  logic [31:0] hold_wdata;

  // reg_ack comes straight from this register, so it never moves against reg_clk. An access
  // that the clk side finished just before rst_n can therefore still be acknowledged in the
  // first reg_clk cycles of that reset, until clk_up falls.
  //
  // withdrawn notes that reg_req fell while the transfer was in BUSY. Such a transfer may still
  // take effect, but its completion is not acknowledged: the port goes back through WAIT_IDLE,
  // so that a later request is taken afresh, with its own fields, once the clk side is idle.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= WAIT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      withdrawn <= 1'b0;
    end else if (!clk_up) begin
      state <= WAIT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          withdrawn <= 1'b0;
          if (reg_req) begin
            state <= BUSY;
            request <= 1'b1;
          end
        end
        BUSY: begin
          if (ack_seen) begin
            request <= 1'b0;
            if (withdrawn || !reg_req) begin
              state <= WAIT_IDLE;
            end else begin
              state <= DONE;
              reg_ack <= 1'b1;
            end
          end else if (!reg_req) begin
            withdrawn <= 1'b1;
          end
        end
        default: begin
          if (!reg_req) begin
            state <= WAIT_IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the request fields and the read data without reset
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && reg_req) begin
      hold_write <= reg_we;
      hold_addr <= reg_addr[15:2];
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == BUSY && ack_seen) begin
      reg_rdata <= access_rdata;
    end
  end

  // clk side
  logic busy;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      busy <= 1'b0;
      clk_ack <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (!busy && !clk_ack && request_seen) begin
        busy <= 1'b1;
        access_start <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      // Hold the acknowledge high while an abandoned access is still
      // running, so that the reg_clk side does not see the clk side idle
      if (access_done || (busy && !request_seen)) begin
        clk_ack <= 1'b1;
      end else if (!busy && !request_seen) begin
        clk_ack <= 1'b0;
      end
    end
  end

  // Take the fields once the synchronized request shows them stable
  always_ff @(posedge clk) begin
    if (!busy && !clk_ack && request_seen) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
