// Peak cancellation against its mutant
module proof (
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic [1:0]  sf_code,
  input logic        source,
  input logic        matched,
  input logic [11:0] tau,
  input logic [11:0] nu,
  input logic [9:0]  peak_bin,
  input logic [3:0]  peak_fraction,
  input logic [63:0] a_rdata,
  input logic [63:0] b_rdata
);

  // Clock toggling in every solver step, so that no step stalls it
  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Hold reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  localparam int OUTPUTS = 1 + 1 + 9 + 64 + 1 + 1 + 9 + 64 + 1 + 1 + 9 + 64;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  lane_cancel gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .source(source),
    .matched(matched),
    .tau(tau),
    .nu(nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(gold_outputs[0]),
    .a_write(gold_outputs[1]),
    .a_addr(gold_outputs[10:2]),
    .a_wdata(gold_outputs[74:11]),
    .b_en(gold_outputs[75]),
    .b_write(gold_outputs[76]),
    .b_addr(gold_outputs[85:77]),
    .b_wdata(gold_outputs[149:86]),
    .stream_valid(gold_outputs[150]),
    .stream_last(gold_outputs[151]),
    .stream_addr(gold_outputs[160:152]),
    .stream_data(gold_outputs[224:161])
  );

  lane_cancel_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(start),
    .sf_code(sf_code),
    .source(source),
    .matched(matched),
    .tau(tau),
    .nu(nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(mutant_outputs[0]),
    .a_write(mutant_outputs[1]),
    .a_addr(mutant_outputs[10:2]),
    .a_wdata(mutant_outputs[74:11]),
    .b_en(mutant_outputs[75]),
    .b_write(mutant_outputs[76]),
    .b_addr(mutant_outputs[85:77]),
    .b_wdata(mutant_outputs[149:86]),
    .stream_valid(mutant_outputs[150]),
    .stream_last(mutant_outputs[151]),
    .stream_addr(mutant_outputs[160:152]),
    .stream_data(mutant_outputs[224:161])
  );

  // Compare every output after the first cycle
  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

  // Lemmas, proved with the outputs. Mark the first load of center since
  // reset; until then no pass has reached its setup steps 2 and 3.
  logic loaded;

  always_ff @(posedge gold.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (gold.setup[1]) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      if (loaded) begin
        assert (mutant.center == gold.center);
      end else begin
        assert (gold.setup[3:2] == '0 && !gold.reading && gold.read_pipe == '0 && gold.fetch_pipe == '0
                && gold.write_pipe == '0);
        assert (gold.setup[1:0] == '0 || gold.busy);
      end
    end
  end

  // Every other register is equal in both copies
  `define SAME(name) assert (mutant.name == gold.name)

  always_comb begin
    if (started) begin
      `SAME(setup);
      `SAME(busy);
      `SAME(reading);
      `SAME(read_word);
      `SAME(read_phase);
      `SAME(source_b);
      `SAME(is_matched);
      `SAME(position);
      `SAME(residue);
      `SAME(fine_center);
      `SAME(center_bin);
      `SAME(delta);
      `SAME(read_pipe);
      `SAME(fetch_pipe);
      `SAME(tap_pipe);
      `SAME(p_re);
      `SAME(p_im);
      `SAME(gain);
      `SAME(chosen_1);
      `SAME(chosen_2);
      `SAME(u_re.partial_high);
      `SAME(u_re.partial_low);
      `SAME(u_im.partial_high);
      `SAME(u_im.partial_low);
      `SAME(write_pipe);
      `SAME(write_word);
      `SAME(u_gate.u_cell.enable_latched);
    end
  end

  for (genvar lane = 0; lane < mud_pkg::BINS_PER_CYCLE; lane++) begin : g_same
    always_comb begin
      if (started) begin
        `SAME(g_lane[lane].data_1);
        `SAME(g_lane[lane].data_2);
        `SAME(element_result[lane]);
      end
    end
  end

  if (mud_pkg::BINS_PER_CYCLE == 1) begin : g_narrow
    always_comb begin
      if (started) begin
        `SAME(g_select_narrow.held_high);
        `SAME(g_write_narrow.low_result);
      end
    end
  end

endmodule
