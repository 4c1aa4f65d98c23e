// Result FIFO on a single-port SRAM
module mud_result_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_next,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        full,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready
);

  localparam int DEPTH = 256;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  occupancy;
  logic        read_issued;
  logic        read_returned;
  logic [31:0] memory_rdata;

  // Output register with one spare place behind it
  logic        spare_valid;
  logic [31:0] spare_data;

  // Words in the output stage or on their way there
  logic [2:0] staged;

  assign staged = 3'(res_valid) + 3'(spare_valid) + 3'(read_issued) + 3'(read_returned);

  // Send a word straight to the output stage when nothing is ahead of it,
  // and read only while no word is written, because the write comes first
  logic bypass;
  logic memory_write;
  logic memory_read;

  assign bypass = write_valid && stored == 9'd0 && !read_issued && !read_returned
                  && !(res_valid && spare_valid);
  assign memory_write = write_valid && !bypass;
  assign memory_read = !write_valid && stored != 9'd0 && staged <= 3'd1;

  mud_sram_256x32 u_memory (
    .clk(clk),
    .rst_n(rst_n),
    .enable(memory_write || memory_read),
    .write(memory_write),
    .addr(memory_write ? write_pointer : read_pointer),
    .wdata(write_data),
    .rdata(memory_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      if (memory_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (memory_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored + 9'(memory_write) - 9'(memory_read);
      read_issued <= memory_read;
      read_returned <= read_issued;
    end
  end

  // Output stage
  logic        arriving;
  logic [31:0] arriving_data;
  logic        leaving;

  assign arriving = read_returned || bypass;
  assign arriving_data = read_returned ? memory_rdata : write_data;
  assign leaving = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      spare_valid <= 1'b0;
    end else begin
      if (!res_valid || leaving) begin
        res_valid <= spare_valid || arriving;
        res_data <= spare_valid ? spare_data : arriving_data;
        spare_valid <= spare_valid && arriving;
      end else if (arriving) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Take every arriving word into the spare place; it only counts where
  // spare_valid says so, and res_ready stays off its enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (arriving) begin
      spare_data <= arriving_data;
    end
  end

  // Count every word from its write to its transfer at the port. The
  // transfer counts one cycle late to keep res_ready off the adder, which
  // only holds back a grant for that cycle. The full flag is registered and
  // counts the word that the tracker announces for the next cycle.
  logic       left;
  logic [8:0] occupancy_next;

  assign occupancy_next = occupancy + 9'(write_valid) - 9'(left);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= 1'b0;
      occupancy <= '0;
      full <= 1'b0;
    end else begin
      left <= leaving;
      occupancy <= occupancy_next;
      full <= occupancy_next + 9'(write_next) >= 9'(DEPTH);
    end
  end

endmodule
