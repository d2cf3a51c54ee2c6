module mdet_group (
  input          clk,
  input          rst,
  input          scan_en,
  input          window,
  input          issue_next,
  input  [127:0] constants_next,
  input          source_valid,
  input  [15:0]  source_metric,
  input  [17:0]  source_residual,
  output [3:0]   out_valid,
  output [63:0]  out_metric
);

  // enable and constants are cloned here so that placement can keep them with the lanes
  (* keep *) reg active;

  always @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= window;
    end
  end

  wire group_clk;

  mdet_clock_gate gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  (* keep *) reg issue;
  (* keep *) reg [127:0] constants;

  always @(posedge group_clk) begin
    if (rst) begin
      issue <= 1'b0;
    end else begin
      issue <= issue_next;
    end
    constants <= constants_next;
  end

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : lanes
      mdet_lane lane (
        .clk             (group_clk),
        .rst             (rst),
        .issue           (issue),
        .source_valid    (source_valid),
        .source_metric   (source_metric),
        .source_residual (source_residual),
        .symbol_valid    (constants[j*32+31]),
        .symbol_product  (constants[j*32+15 +: 16]),
        .symbol_prior    (constants[j*32 +: 15]),
        .out_valid       (out_valid[j]),
        .out_metric      (out_metric[j*16 +: 16])
      );
    end
  endgenerate

endmodule
