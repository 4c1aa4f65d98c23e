// Sine table lookup, two cycles
module lane_sine
  import lane_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [8:0] cosine_address;
  logic       cosine_negate;
  logic [8:0] sine_address;
  logic       sine_negate;
  logic [9:0] sine_index;
  logic [14:0] cosine_entry;
  logic [14:0] sine_entry;
  logic signed [15:0] cosine_magnitude;
  logic signed [15:0] sine_magnitude;

  // Fold both lookups onto the quarter wave; Ts[i] is Tc[i + 256]
  assign sine_index = index + 10'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_address <= '0;
      cosine_negate <= 1'b0;
      sine_address <= '0;
      sine_negate <= 1'b0;
    end else begin
      cosine_address <= index[8] ? 9'd256 - {1'b0, index[7:0]} : {1'b0, index[7:0]};
      cosine_negate <= index[9] ^ index[8];
      sine_address <= sine_index[8] ? 9'd256 - {1'b0, sine_index[7:0]} : {1'b0, sine_index[7:0]};
      sine_negate <= sine_index[9] ^ sine_index[8];
    end
  end

  // Read the table and restore the sign
  assign cosine_entry = quarter_cosine(cosine_address);
  assign sine_entry = quarter_cosine(sine_address);
  assign cosine_magnitude = {1'b0, cosine_entry};
  assign sine_magnitude = {1'b0, sine_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= cosine_negate ? -cosine_magnitude : cosine_magnitude;
      sine <= sine_negate ? -sine_magnitude : sine_magnitude;
    end
  end

endmodule
