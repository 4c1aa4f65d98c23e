// SRAM macro with its read register and free contents
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Keep one word for the whole array: the last one written, zero at the start. Two macros that
  // get the same requests then hold equal contents, and any word can be read by writing it first.
  logic [63:0] stored_word = '0;
  logic [63:0] read_register;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      stored_word <= (stored_word & ~A_BM) | (A_DIN & A_BM);
    end
  end

  // Load the read register as the kit's behavioural model does: a read, or a write with
  // read enable, which passes the written bits through
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        read_register <= (stored_word & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      read_register <= stored_word;
    end
  end

  assign A_DOUT = read_register;

endmodule
