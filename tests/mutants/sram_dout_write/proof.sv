// SRAM wrapper whose macro also reads on writes
module proof (
  input logic        any_rst_n,
  input logic        any_enable,
  input logic        any_write,
  input logic [8:0]  any_addr,
  input logic [63:0] any_wdata
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic        rst_n_input;
  logic        enable;
  logic        write;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    enable <= any_enable;
    write <= any_write;
    addr <= any_addr;
    wdata <= any_wdata;
  end

  assign rst_n = rst_n_input & started;

  logic [63:0] reference_rdata;
  logic [63:0] mutant_rdata;

  mud_sram_512x64 reference (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(reference_rdata)
  );

  mud_sram_512x64_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .write(write),
    .addr(addr),
    .wdata(wdata),
    .rdata(mutant_rdata)
  );

  // Track each read to its data at the wrapper's output
  logic [1:0] read_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], enable & ~write};
    end
  end

  // Read data agrees two cycles after every read
  always @* begin
    if (started && read_pipe[1]) begin
      assert (mutant_rdata == reference_rdata);
    end
  end

endmodule
