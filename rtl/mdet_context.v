module mdet_context (
  input              clk,
  input              rst,
  input              scan_en,
  input              start,
  input              start_par,
  input      [223:0] entry,
  input      [95:0]  y,
  input      [143:0] priors,
  input      [1:0]   modulation,
  input      [8:0]   tag,
  output             priors_taken,

  output reg [959:0] ctx_prod0,
  output reg [959:0] ctx_prod1,
  output reg [959:0] ctx_prior0,
  output reg [959:0] ctx_prior1,
  output reg [143:0] ctx_nbr0,
  output reg [143:0] ctx_nbr1,
  output reg [359:0] ctx_gval0,
  output reg [359:0] ctx_gval1,
  output reg [71:0]  ctx_y0,
  output reg [71:0]  ctx_y1,
  output reg [255:0] ctx_umet0,
  output reg [255:0] ctx_umet1,
  output reg [31:0]  ctx_top0,
  output reg [31:0]  ctx_top1,
  output reg [1:0]   ctx_mod0,
  output reg [1:0]   ctx_mod1,
  output reg [11:0]  ctx_rcp0,
  output reg [11:0]  ctx_rcp1,
  output reg [7:0]   ctx_order0,
  output reg [7:0]   ctx_order1,
  output reg [8:0]   ctx_tag0,
  output reg [8:0]   ctx_tag1
);

  // gray label bit b of symbol index m, b = 0 being the most significant of the axis bits
  function label_bit;
    input [2:0] m;
    input [1:0] b;
    input [1:0] mod;
    reg   [2:0] gray;
    begin
      gray = m ^ (m >> 1);
      label_bit = (b <= mod) ? gray[mod - b] : 1'b0;
    end
  endfunction

  function [2:0] index_of_label;
    input [2:0] label;
    begin
      index_of_label = label ^ (label >> 1) ^ (label >> 2);
    end
  endfunction

  // member of the prior-sign neighbour set nearest to centre, other than centre itself
  function [2:0] neighbour;
    input [2:0] hard;
    input [1:0] mod;
    input [2:0] centre;
    reg   [2:0] base;
    reg   [2:0] member;
    reg   [3:0] distance;
    reg   [3:0] best_distance;
    reg   [2:0] best;
    integer     position;
    integer     choice;
    begin
      base = 3'd0;
      for (position = 0; position < 3; position = position + 1)
        if (position <= mod)
          base[mod - position] = hard[position];
      best = 3'd0;
      best_distance = 4'd15;
      for (choice = 0; choice < 4; choice = choice + 1) begin
        if (choice == 0)
          member = index_of_label(base);
        else
          member = index_of_label(base ^ (3'd1 << (mod - (choice - 1))));
        distance = (member > centre) ? member - centre : centre - member;
        if ((choice <= mod + 1) && (member != centre)
            && ((distance < best_distance) || ((distance == best_distance) && (member < best)))) begin
          best = member;
          best_distance = distance;
        end
      end
      neighbour = best;
    end
  endfunction

  // the neighbour rule becomes a table indexed by {mod, hard, centre}, which maps to shallow logic
  function [767:0] neighbour_table;
    input unused;
    integer index;
    begin
      neighbour_table = 768'd0;
      for (index = 0; index < 192; index = index + 1)
        neighbour_table[3*index +: 3] = neighbour(index[5:3], index[7:6], index[2:0]);
    end
  endfunction

  localparam [767:0] NEIGHBOURS = neighbour_table(1'b0);

  // build sequence
  reg [3:0] step;
  reg       par;

  always @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
      par  <= 1'b0;
    end else if (start) begin
      step <= 4'd1;
      par  <= start_par;
    end else if (step == 4'd11) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  assign priors_taken = (step == 4'd5);

  // clock gates
  wire shifting = (step >= 4'd5) && (step <= 4'd8);
  wire summing  = (step >= 4'd6) && (step <= 4'd9);
  wire listing  = (step == 4'd9) || (step == 4'd11);
  wire shared_clk;
  wire stream_clk0;
  wire stream_clk1;
  wire sum_clk0;
  wire sum_clk1;
  wire list_clk0;
  wire list_clk1;

  mdet_clock_gate shared_gate (
    .clk         (clk),
    .enable      (((step >= 4'd1) && (step <= 4'd10)) || rst),
    .test_enable (scan_en),
    .gated_clk   (shared_clk)
  );

  mdet_clock_gate stream_gate0 (
    .clk         (clk),
    .enable      ((shifting && !par) || rst),
    .test_enable (scan_en),
    .gated_clk   (stream_clk0)
  );

  mdet_clock_gate stream_gate1 (
    .clk         (clk),
    .enable      ((shifting && par) || rst),
    .test_enable (scan_en),
    .gated_clk   (stream_clk1)
  );

  mdet_clock_gate sum_gate0 (
    .clk         (clk),
    .enable      ((summing && !par) || rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk0)
  );

  mdet_clock_gate sum_gate1 (
    .clk         (clk),
    .enable      ((summing && par) || rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk1)
  );

  mdet_clock_gate list_gate0 (
    .clk         (clk),
    .enable      ((listing && !par) || rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk0)
  );

  mdet_clock_gate list_gate1 (
    .clk         (clk),
    .enable      ((listing && par) || rst),
    .test_enable (scan_en),
    .gated_clk   (list_clk1)
  );

  // entry fields and modulation
  reg  [1:0]  mod;
  wire [3:0]  levels      = 4'd2 << mod;
  wire [11:0] noise_scale = entry[203:192];
  wire [11:0] reciprocal  = entry[215:204];
  wire [7:0]  order       = entry[223:216];
  wire [11:0] diagonal    = entry[47:36];

  always @(posedge clk)
    mod <= (modulation == 2'd3) ? 2'd2 : modulation;

  // odd multiples, four coefficients a step, picked a step ahead
  wire [1:0]   next_group = 2'd3 - step[1:0];
  reg  [47:0]  coefficients;
  wire [239:0] products;

  always @(posedge shared_clk)
    coefficients <= entry[48*next_group +: 48];

  genvar i;
  genvar k;
  genvar l;
  genvar m;
  genvar n;

  generate
    for (i = 0; i < 4; i = i + 1) begin : multiples
      wire [14:0] c = {{3{coefficients[12*i+11]}}, coefficients[12*i +: 12]};
      assign products[(4*i+0)*15 +: 15] = c;
      assign products[(4*i+1)*15 +: 15] = (c << 1) + c;
      assign products[(4*i+2)*15 +: 15] = (c << 2) + c;
      assign products[(4*i+3)*15 +: 15] = (c << 3) - c;
    end
  endgenerate

  // priors of one sorted stream, layer order
  wire [1:0]  prior_stream  = 2'd1 - step[1:0];
  wire [1:0]  source_stream = order[2*prior_stream +: 2];
  wire [35:0] fields        = priors[36*source_stream +: 36];
  reg  [35:0] stream_priors;

  always @(*) begin
    case (mod)
      2'd0:    stream_priors = {12'd0, fields[11:6], 12'd0, fields[5:0]};
      2'd1:    stream_priors = {6'd0, fields[23:12], 6'd0, fields[11:0]};
      default: stream_priors = fields;
    endcase
  end

  reg [35:0] stage1_priors;

  always @(posedge shared_clk)
    stage1_priors <= stream_priors;

  // scale by the noise scale, split in two partial sums
  wire [89:0] scaled_low;
  wire [83:0] scaled_high;
  wire [77:0] scaled;
  reg  [89:0] stage2_low;
  reg  [83:0] stage2_high;
  reg  [5:0]  stage2_hard;
  reg  [77:0] stage3_scaled;
  reg  [5:0]  stage3_hard;
  reg  [47:0] stage3_differ;
  wire [47:0] differ;

  generate
    for (k = 0; k < 6; k = k + 1) begin : scale
      wire [5:0]  value = stage1_priors[6*k +: 6];
      wire [4:0]  ones  = value[4:0] ^ {5{value[5]}};
      wire [17:0] sum   = {3'd0, stage2_low[15*k +: 15]} + {1'd0, stage2_high[14*k +: 14], 3'd0};
      assign scaled_low[15*k +: 15] = (ones[0] ? {3'd0, noise_scale} : 15'd0)
                                    + (ones[1] ? {2'd0, noise_scale, 1'b0} : 15'd0)
                                    + (ones[2] ? {1'd0, noise_scale, 2'b0} : 15'd0)
                                    + (value[5] ? {3'd0, noise_scale} : 15'd0);
      assign scaled_high[14*k +: 14] = (ones[3] ? {2'd0, noise_scale} : 14'd0)
                                     + (ones[4] ? {1'd0, noise_scale, 1'b0} : 14'd0);
      assign scaled[13*k +: 13] = sum[16:4];
    end
  endgenerate

  always @(posedge shared_clk) begin
    stage2_low    <= scaled_low;
    stage2_high   <= scaled_high;
    stage2_hard   <= {stage1_priors[35], stage1_priors[29], stage1_priors[23],
                      stage1_priors[17], stage1_priors[11], stage1_priors[5]};
    stage3_scaled <= scaled;
    stage3_hard   <= stage2_hard;
    stage3_differ <= differ;
  end

  // prior terms, signed priors and neighbour tables of the stream
  wire [239:0] stream_terms;
  wire [89:0]  stream_gval;
  wire [47:0]  stream_nbr;

  generate
    for (l = 0; l < 2; l = l + 1) begin : layer
      wire [2:0]  hard = stage3_hard[3*l +: 3];
      wire [12:0] s0   = stage3_scaled[13*(3*l+0) +: 13];
      wire [12:0] s1   = stage3_scaled[13*(3*l+1) +: 13];
      wire [12:0] s2   = stage3_scaled[13*(3*l+2) +: 13];
      for (m = 0; m < 8; m = m + 1) begin : symbol
        wire [2:0] early_hard = stage2_hard[3*l +: 3];
        wire [2:0] mismatch   = stage3_differ[3*(8*l+m) +: 3];
        assign differ[3*(8*l+m)+0] = label_bit(m, 2'd0, mod) ^ early_hard[0];
        assign differ[3*(8*l+m)+1] = label_bit(m, 2'd1, mod) ^ early_hard[1];
        assign differ[3*(8*l+m)+2] = label_bit(m, 2'd2, mod) ^ early_hard[2];
        assign stream_terms[(8*l+m)*15 +: 15] = (mismatch[0] ? {2'd0, s0} : 15'd0)
                                              + (mismatch[1] ? {2'd0, s1} : 15'd0)
                                              + (mismatch[2] ? {2'd0, s2} : 15'd0);
        wire [2:0] centre = m;
        assign stream_nbr[(8*l+m)*3 +: 3] = NEIGHBOURS[3*{mod, hard, centre} +: 3];
      end
      assign stream_gval[(3*l+0)*15 +: 15] = hard[0] ? -{2'd0, s0} : {2'd0, s0};
      assign stream_gval[(3*l+1)*15 +: 15] = hard[1] ? -{2'd0, s1} : {2'd0, s1};
      assign stream_gval[(3*l+2)*15 +: 15] = hard[2] ? -{2'd0, s2} : {2'd0, s2};
    end
  endgenerate

  // odd multiples of the top diagonal, step 2
  wire [14:0] diagonal_wide = {{3{diagonal[11]}}, diagonal};
  reg  [59:0] diagonal_multiple;

  always @(posedge shared_clk)
    diagonal_multiple <= {(diagonal_wide << 3) - diagonal_wide,
                          (diagonal_wide << 2) + diagonal_wide,
                          (diagonal_wide << 1) + diagonal_wide,
                          diagonal_wide};

  // top-layer residuals, four symbols a step from step 3
  // the symbol decode runs a step ahead, but y is read in its own step, because a second-pass y is captured in step 1
  wire [1:0]  batch      = step[1:0] + 2'd1;
  wire [1:0]  next_batch = step[1:0] - 2'd2;
  wire [11:0] top_y      = batch[1] ? y[83:72] : y[95:84];
  wire [2:0]  half       = 3'd1 << mod;
  wire [7:0]  level_next;
  wire [3:0]  negative_next;
  reg  [7:0]  symbol_level;
  reg  [3:0]  symbol_negative;
  wire [63:0] top_residual;
  wire [3:0]  residual_large;
  reg  [63:0] square_residual;
  wire [75:0] product_low;
  wire [71:0] product_high;
  reg  [75:0] square_low;
  reg  [71:0] square_high;
  reg  [3:0]  square_overflow;
  wire [63:0] batch_metric;
  reg  [63:0] layer_metric;

  generate
    for (i = 0; i < 4; i = i + 1) begin : top_symbol
      wire [1:0]  column   = i;
      wire [2:0]  symbol   = {~next_batch[0], column};
      wire        negative = symbol < half;
      wire [2:0]  level    = negative ? half - 3'd1 - symbol : symbol - half;

      assign level_next[2*i +: 2] = level[1:0];
      assign negative_next[i]     = negative;

      // e = y - r a(m), kept as its ones' complement, so the square takes the sign as a correction
      wire [14:0] multiple   = diagonal_multiple[15*symbol_level[2*i +: 2] +: 15];
      wire [15:0] term       = symbol_negative[i] ? {multiple[14], multiple} : ~{multiple[14], multiple};

      assign top_residual[16*i +: 16] = {{4{top_y[11]}}, top_y} + term + {15'd0, ~symbol_negative[i]};

      // (x + 1)^2 = x^2 + 2x + 1 for a negative residual with ones' complement x
      wire [15:0] residual   = square_residual[16*i +: 16];
      wire [15:0] complement = residual ^ {16{residual[15]}};
      wire [11:0] operand    = complement[11:0];
      wire [12:0] correction = residual[15] ? {operand, 1'b1} : 13'd0;

      assign residual_large[i] = (|complement[15:12]) | (residual[15] & (&complement[11:0]));

      assign product_low[19*i +: 19]  = operand * operand[5:0] + correction;
      assign product_high[18*i +: 18] = operand * operand[11:6];

      wire [23:0] square = {5'd0, square_low[19*i +: 19]} + {square_high[18*i +: 18], 6'd0};

      assign batch_metric[16*i +: 16] = square_overflow[i] ? 16'hFFFF : square[23:8];
    end
  endgenerate

  always @(posedge shared_clk) begin
    symbol_level     <= level_next;
    symbol_negative  <= negative_next;
    square_residual  <= top_residual;
    square_low       <= product_low;
    square_high      <= product_high;
    square_overflow  <= residual_large;
    layer_metric     <= batch_metric;
  end

  // prior terms of the batch, stream 3 taken from the build in step 5 and from the context after it
  wire [959:0] prior_select = par ? ctx_prior1 : ctx_prior0;
  reg  [59:0]  top_terms;

  always @(posedge shared_clk) begin
    case (step[1:0])
      2'd1:    top_terms <= stream_terms[239:180];
      2'd2:    top_terms <= prior_select[179:120];
      2'd3:    top_terms <= prior_select[359:300];
      default: top_terms <= prior_select[539:480];
    endcase
  end

  // u(8, m) in steps 6 and 7, u(7, m) in steps 8 and 9, upper symbols first
  wire [1:0]  sum_batch = step[1:0] - 2'd2;
  wire [63:0] top_sum;

  generate
    for (i = 0; i < 4; i = i + 1) begin : top_add
      wire [1:0]  column = i;
      wire [2:0]  symbol = {~sum_batch[0], column};
      wire [16:0] sum    = {1'd0, layer_metric[16*i +: 16]} + {2'd0, top_terms[15*i +: 15]};
      assign top_sum[16*i +: 16] = ((symbol >= levels) || sum[16]) ? 16'hFFFF : sum[15:0];
    end
  endgenerate

  always @(posedge sum_clk0)
    ctx_umet0 <= {ctx_umet0[191:0], top_sum};

  always @(posedge sum_clk1)
    ctx_umet1 <= {ctx_umet1[191:0], top_sum};

  // best four of layer 8 and then of layer 7 by (metric, index)
  wire [127:0] top_select = par ? ctx_umet1[127:0] : ctx_umet0[127:0];
  wire [63:0]  ahead_next;
  reg  [63:0]  ahead;
  wire [7:0]   rank_match [0:3];
  wire [15:0]  top_list;

  generate
    for (m = 0; m < 8; m = m + 1) begin : first
      for (k = 0; k < 8; k = k + 1) begin : second
        if (m < k) begin : compare
          assign ahead_next[8*m+k] = (k >= levels) || (top_select[16*m +: 16] <= top_select[16*k +: 16]);
        end else begin : unused
          assign ahead_next[8*m+k] = 1'b0;
        end
      end
    end
    for (m = 0; m < 8; m = m + 1) begin : rank
      wire [7:0] leading;
      for (k = 0; k < 8; k = k + 1) begin : other
        if (k < m) begin : lower
          assign leading[k] = ahead[8*k+m];
        end else if (k > m) begin : higher
          assign leading[k] = ~ahead[8*m+k];
        end else begin : self
          assign leading[k] = 1'b0;
        end
      end
      wire [2:0] count = leading[0] + leading[1] + leading[2] + leading[3]
                       + leading[4] + leading[5] + leading[6] + leading[7];
      for (l = 0; l < 4; l = l + 1) begin : place
        assign rank_match[l][m] = (count == l);
      end
    end
    for (l = 0; l < 4; l = l + 1) begin : list_entry
      wire [7:0] match = rank_match[l];
      wire       valid = (l < levels);
      assign top_list[4*l +: 4] = valid ? {1'b1, |(match & 8'hF0), |(match & 8'hCC), |(match & 8'hAA)} : 4'd0;
    end
  endgenerate

  always @(posedge shared_clk)
    ahead <= ahead_next;

  always @(posedge list_clk0)
    ctx_top0 <= {ctx_top0[15:0], top_list};

  always @(posedge list_clk1)
    ctx_top1 <= {ctx_top1[15:0], top_list};

  // groups and streams 3 down to 0 are shifted in and end at their own positions
  always @(posedge stream_clk0) begin
    ctx_prod0  <= {ctx_prod0[719:0], products};
    ctx_prior0 <= {ctx_prior0[719:0], stream_terms};
    ctx_gval0  <= {ctx_gval0[269:0], stream_gval};
    ctx_nbr0   <= {ctx_nbr0[95:0], stream_nbr};
    ctx_y0     <= y[71:0];
    ctx_mod0   <= mod;
    ctx_rcp0   <= reciprocal;
    ctx_order0 <= order;
    ctx_tag0   <= tag;
  end

  always @(posedge stream_clk1) begin
    ctx_prod1  <= {ctx_prod1[719:0], products};
    ctx_prior1 <= {ctx_prior1[719:0], stream_terms};
    ctx_gval1  <= {ctx_gval1[269:0], stream_gval};
    ctx_nbr1   <= {ctx_nbr1[95:0], stream_nbr};
    ctx_y1     <= y[71:0];
    ctx_mod1   <= mod;
    ctx_rcp1   <= reciprocal;
    ctx_order1 <= order;
    ctx_tag1   <= tag;
  end

endmodule
