module mdet_lane (
  input             clk,
  input             rst,
  input             issue,
  input             source_valid,
  input      [15:0] source_metric,
  input      [17:0] source_residual,
  input             symbol_valid,
  input      [15:0] symbol_product,
  input      [14:0] symbol_prior,
  output            out_valid,
  output     [15:0] out_metric
);

  // residual against the symbol, magnitude and saturation
  wire signed [18:0] residual = {source_residual[17], source_residual};
  wire signed [18:0] product = {{3{symbol_product[15]}}, symbol_product};
  wire signed [18:0] difference = residual - product;
  wire signed [18:0] negated = product - residual;
  wire [18:0] magnitude = difference[18] ? negated : difference;
  wire saturated = |magnitude[18:12];
  wire [16:0] metric_prior = {1'b0, source_metric} + {2'b0, symbol_prior};

  // square as folded partial products, plus the metric and prior at bit 8
  wire [11:0] m = magnitude[11:0];
  wire [25:0] row [0:12];

  genvar i;
  integer j;
  generate
    for (i = 0; i < 11; i = i + 1) begin : rows
      wire [25:0] products = {14'b0, m[11:i+1]} << (2 * i + 2);
      wire [25:0] diagonal = 26'b1 << (2 * i);
      assign row[i] = m[i] ? (products | diagonal) : 26'b0;
    end
  endgenerate

  assign row[11] = {3'b0, m[11], 22'b0};
  assign row[12] = {1'b0, metric_prior, 8'b0};

  // carry-save reduction, 13 rows to 6 in two levels
  wire [25:0] level1 [0:8];
  wire [25:0] level2 [0:5];

  generate
    for (i = 0; i < 4; i = i + 1) begin : csa1
      assign level1[2*i] = row[3*i] ^ row[3*i+1] ^ row[3*i+2];
      assign level1[2*i+1] = ((row[3*i] & row[3*i+1]) | (row[3*i] & row[3*i+2]) | (row[3*i+1] & row[3*i+2])) << 1;
    end
    for (i = 0; i < 3; i = i + 1) begin : csa2
      assign level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      assign level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
    end
  endgenerate

  assign level1[8] = row[12];

  reg        stage1_valid;
  reg        stage1_saturated;
  reg [25:0] stage1_rows [0:5];

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & source_valid & symbol_valid;
    end
    stage1_saturated <= saturated;
    for (j = 0; j < 6; j = j + 1) begin
      stage1_rows[j] <= level2[j];
    end
  end

  // last three levels, final add, shift by 8 and saturate
  wire [25:0] level3 [0:3];
  wire [25:0] level4 [0:2];
  wire [25:0] level5 [0:1];

  generate
    for (i = 0; i < 2; i = i + 1) begin : csa3
      assign level3[2*i] = stage1_rows[3*i] ^ stage1_rows[3*i+1] ^ stage1_rows[3*i+2];
      assign level3[2*i+1] = ((stage1_rows[3*i] & stage1_rows[3*i+1]) | (stage1_rows[3*i] & stage1_rows[3*i+2])
                             | (stage1_rows[3*i+1] & stage1_rows[3*i+2])) << 1;
    end
  endgenerate

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  assign level4[2] = level3[3];
  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;

  wire [25:0] total = level5[0] + level5[1];
  wire overflow = stage1_saturated | (|total[25:24]);

  reg        stage2_valid;
  reg [15:0] stage2_metric;

  always @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_metric <= (overflow | ~stage1_valid) ? 16'hffff : total[23:8];
  end

  assign out_valid = stage2_valid;
  assign out_metric = stage2_metric;

endmodule
