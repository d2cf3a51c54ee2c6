module mdet_chain (
  input          clk,
  input          rst,
  input          active,
  input          scan_en,

  input          in_valid,
  input          in_par,
  input  [3:0]   in_layer,
  input  [2:0]   in_node,
  input  [15:0]  in_metric,
  input  [107:0] in_res,

  input  [169:0] diagonal0,
  input  [169:0] diagonal1,
  input  [169:0] diagonal2,
  input  [239:0] column1,
  input  [479:0] column2,
  input  [239:0] prior1,
  input  [239:0] prior2,
  input  [239:0] prior3,
  input  [239:0] prior4,
  input  [239:0] prior5,
  input  [239:0] prior6,
  input  [47:0]  neighbour1,
  input  [47:0]  neighbour2,
  input  [47:0]  neighbour3,
  input  [47:0]  neighbour4,
  input  [47:0]  neighbour5,
  input  [47:0]  neighbour6,
  input  [3:0]   modulation1,
  input  [3:0]   modulation2,
  input  [3:0]   modulation3,
  input  [3:0]   modulation4,
  input  [3:0]   modulation5,
  input  [3:0]   modulation6,

  output         out_valid,
  output         out_par,
  output [3:0]   out_layer,
  output [2:0]   out_node,
  output [15:0]  out_metric
);

  // path word {par, layer, node, metric}
  localparam PAR = 23;

  // per-parity constant selection
  function automatic [84:0] diagonal_of;
    input         par;
    input [169:0] bus;
    diagonal_of = par ? bus[169:85] : bus[84:0];
  endfunction

  function automatic [119:0] priors_of;
    input         par;
    input [239:0] bus;
    priors_of = par ? bus[239:120] : bus[119:0];
  endfunction

  function automatic [23:0] neighbours_of;
    input        par;
    input [47:0] bus;
    neighbours_of = par ? bus[47:24] : bus[23:0];
  endfunction


  function automatic [1:0] modulation_of;
    input       par;
    input [3:0] bus;
    modulation_of = par ? bus[3:2] : bus[1:0];
  endfunction

  // amplitude 2m-(M-1) of symbol m as {negative, magnitude index}
  function automatic [2:0] amplitude;
    input [2:0] symbol;
    input [1:0] modulation;
    begin
      case (modulation)
        2'd0:    amplitude = {~symbol[0], 2'd0};
        2'd1:    amplitude = {~symbol[1], 1'b0, symbol[0] ~^ symbol[1]};
        default: amplitude = {~symbol[2], symbol[1:0] ^ {2{~symbol[2]}}};
      endcase
    end
  endfunction

  // sign of h + b + c - bound - 1, which is clear where h + b + c > bound
  function automatic below_bound;
    input [17:0] half;
    input [17:0] bound;
    input        b;
    input        c;
    reg   [18:0] sum;
    begin
      sum = {1'b0, half} + {1'b1, ~bound} + {18'd0, b} + {18'd0, c};
      below_bound = sum[18];
    end
  endfunction

  // the thresholds r(2k-M) are symmetric about zero, so only R = |r| is needed; with f = e ^ sign,
  // e > 2jR is ceil(f/2) > jR for e > 0, and e > -2jR is ceil(f/2) + 1 > jR for e <= 0
  function automatic [2:0] nearest_symbol;
    input [17:0] residual;
    input [24:0] bounds;
    input [1:0]  modulation;
    reg          below;
    reg   [17:0] folded;
    reg   [2:0]  over;
    reg   [1:0]  count;
    begin
      below = residual[17] || residual == 18'd0;
      folded = residual ^ {18{residual[17]}};
      over[0] = !below_bound({1'b0, folded[17:1]}, {6'd0, bounds[11:0]}, folded[0], below);
      over[1] = !below_bound({1'b0, folded[17:1]}, {5'd0, bounds[11:0], 1'b0}, folded[0], below);
      over[2] = !below_bound({1'b0, folded[17:1]}, {5'd0, bounds[24:12]}, folded[0], below);
      count = {over[1], (over[0] ^ over[1]) | over[2]};
      case (modulation)
        2'd0:    nearest_symbol = {2'd0, ~below};
        2'd1:    nearest_symbol = {1'b0, ~below, over[0] ^ below};
        default: nearest_symbol = {~below, count ^ {2{below}}};
      endcase
    end
  endfunction

  // e - r a(m) as {saturated, negative, magnitude}; the magnitude is one short when negative
  function automatic [13:0] symbol_error;
    input [17:0] residual;
    input [59:0] terms;
    input [2:0]  symbol;
    input [1:0]  modulation;
    reg   [2:0]  amp;
    reg   [14:0] operand;
    reg   [18:0] error;
    begin
      amp = amplitude(symbol, modulation);
      operand = terms[amp[1:0]*15 +: 15];
      if (!amp[2]) begin
        operand = ~operand;
      end
      error = {residual[17], residual} + {{4{operand[14]}}, operand} + {18'd0, ~amp[2]};
      symbol_error = {error[18:12] != {7{error[18]}}, error[18], error[11:0] ^ {12{error[18]}}};
    end
  endfunction

  // min(65535, d + p) from a folded square; a negative error arrives as x = |e| - 1 and is
  // restored with (x + 1)^2 = x^2 + 2x + 1
  function automatic [15:0] layer_metric;
    input [13:0] error;
    input [14:0] prior;
    reg   [11:0] magnitude;
    reg   [24:0] row;
    reg   [24:0] total;
    integer      i;
    begin
      magnitude = error[11:0];
      total = {2'd0, prior, 8'd0} + (error[12] ? {12'd0, magnitude, 1'b1} : 25'd0);
      for (i = 0; i < 12; i = i + 1) begin
        row = {13'd0, magnitude & ~((12'd1 << (i + 1)) - 12'd1)} << (i + 1);
        row = row | (25'd1 << (2 * i));
        total = total + (magnitude[i] ? row : 25'd0);
      end
      layer_metric = (error[13] || total[24]) ? 16'hFFFF : total[23:8];
    end
  endfunction

  // winner of a position as {enable, negative, one-hot product of par*4 + magnitude index}
  function automatic [9:0] winner_pick;
    input       par;
    input [2:0] symbol;
    input [1:0] modulation;
    input       enable;
    reg   [2:0] amp;
    begin
      amp = amplitude(symbol, modulation);
      winner_pick = {enable, amp[2], 8'd1 << {par, amp[1:0]}};
    end
  endfunction

  // residual minus r(k,n) a(w), with r(k,n) = -c where flip is set; the bus holds both parities of the products
  function automatic [17:0] cancel;
    input [17:0]  residual;
    input [119:0] bus;
    input         flip;
    input [9:0]   winner;
    reg           add;
    reg   [14:0]  operand;
    integer       i;
    begin
      operand = 15'd0;
      for (i = 0; i < 8; i = i + 1) begin
        operand = operand | (bus[i*15 +: 15] & {15{winner[i]}});
      end
      add = winner[8] ^ flip;
      if (!add) begin
        operand = ~operand;
      end
      if (!winner[9]) begin
        operand = 15'd0;
      end
      cancel = residual + {{3{operand[14]}}, operand} + {17'd0, winner[9] & ~add};
    end
  endfunction

  function automatic [15:0] saturate_add;
    input [15:0] metric;
    input [15:0] value;
    reg   [16:0] sum;
    begin
      sum = metric + value;
      saturate_add = sum[16] ? 16'hFFFF : sum[15:0];
    end
  endfunction

  wire gated_clk;

  mdet_clock_gate gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // position 6

  reg         pos6_stage1_valid;
  reg [23:0]  pos6_stage1_path;
  reg [107:0] pos6_stage1_res;
  reg [2:0]   pos6_stage1_nearest;
  reg [2:0]   pos6_stage1_neighbour;
  reg [59:0]  pos6_stage1_terms;
  reg [1:0]   pos6_stage1_modulation;

  wire [1:0]  pos6_modulation1 = modulation_of(in_par, modulation6);
  wire [84:0] pos6_diagonal1 = diagonal_of(in_par, diagonal2);
  wire [23:0] pos6_neighbours = neighbours_of(in_par, neighbour6);
  wire [2:0]  pos6_nearest = nearest_symbol(in_res[90 +: 18], pos6_diagonal1[84:60], pos6_modulation1);

  always @(posedge gated_clk) begin
    pos6_stage1_valid <= in_valid & ~rst;
    pos6_stage1_path <= {in_par, in_layer, in_node, in_metric};
    pos6_stage1_res <= in_res;
    pos6_stage1_nearest <= pos6_nearest;
    pos6_stage1_neighbour <= pos6_neighbours[pos6_nearest*3 +: 3];
    pos6_stage1_terms <= pos6_diagonal1[59:0];
    pos6_stage1_modulation <= pos6_modulation1;
  end

  reg         pos6_stage2_valid;
  reg [23:0]  pos6_stage2_path;
  reg [89:0]  pos6_stage2_res;
  reg [2:0]   pos6_stage2_low;
  reg [2:0]   pos6_stage2_high;
  reg [13:0]  pos6_stage2_error_low;
  reg [13:0]  pos6_stage2_error_high;
  reg [14:0]  pos6_stage2_prior_low;
  reg [14:0]  pos6_stage2_prior_high;

  wire       pos6_par2 = pos6_stage1_path[PAR];
  wire       pos6_swap = pos6_stage1_neighbour < pos6_stage1_nearest;
  wire [2:0] pos6_low = pos6_swap ? pos6_stage1_neighbour : pos6_stage1_nearest;
  wire [2:0] pos6_high = pos6_swap ? pos6_stage1_nearest : pos6_stage1_neighbour;

  wire [119:0] pos6_priors = priors_of(pos6_par2, prior6);

  always @(posedge gated_clk) begin
    pos6_stage2_valid <= pos6_stage1_valid & ~rst;
    pos6_stage2_path <= pos6_stage1_path;
    pos6_stage2_res <= pos6_stage1_res[89:0];
    pos6_stage2_low <= pos6_low;
    pos6_stage2_high <= pos6_high;
    pos6_stage2_error_low <= symbol_error(pos6_stage1_res[90 +: 18], pos6_stage1_terms, pos6_low, pos6_stage1_modulation);
    pos6_stage2_error_high <= symbol_error(pos6_stage1_res[90 +: 18], pos6_stage1_terms, pos6_high, pos6_stage1_modulation);
    pos6_stage2_prior_low <= pos6_priors[pos6_low*15 +: 15];
    pos6_stage2_prior_high <= pos6_priors[pos6_high*15 +: 15];
  end

  reg         pos6_stage3_valid;
  reg [23:0]  pos6_stage3_path;
  reg [89:0]  pos6_stage3_res;
  reg [2:0]   pos6_stage3_low;
  reg [2:0]   pos6_stage3_high;
  reg [15:0]  pos6_stage3_metric_low;
  reg [15:0]  pos6_stage3_metric_high;

  always @(posedge gated_clk) begin
    pos6_stage3_valid <= pos6_stage2_valid & ~rst;
    pos6_stage3_path <= pos6_stage2_path;
    pos6_stage3_res <= pos6_stage2_res;
    pos6_stage3_low <= pos6_stage2_low;
    pos6_stage3_high <= pos6_stage2_high;
    pos6_stage3_metric_low <= layer_metric(pos6_stage2_error_low, pos6_stage2_prior_low);
    pos6_stage3_metric_high <= layer_metric(pos6_stage2_error_high, pos6_stage2_prior_high);
  end

  reg         pos6_stage4_valid;
  reg [23:0]  pos6_stage4_path;
  reg [89:0]  pos6_stage4_res;
  reg [24:0]  pos6_stage4_bounds;
  reg [23:0]  pos6_stage4_neighbours;
  reg [1:0]   pos6_stage4_modulation;
  reg [9:0]   pos6_stage4_winner;

  wire [84:0] pos6_next_diagonal = diagonal_of(pos6_stage3_path[PAR], diagonal2);
  wire        pos6_compute = pos6_stage3_path[22:19] >= 4'd8;
  wire        pos6_high_wins = pos6_stage3_metric_high < pos6_stage3_metric_low;
  wire [15:0] pos6_value = pos6_high_wins ? pos6_stage3_metric_high : pos6_stage3_metric_low;

  always @(posedge gated_clk) begin
    pos6_stage4_valid <= pos6_stage3_valid & ~rst;
    pos6_stage4_path[23:16] <= pos6_stage3_path[23:16];
    pos6_stage4_path[15:0] <= pos6_compute ? saturate_add(pos6_stage3_path[15:0], pos6_value) : pos6_stage3_path[15:0];
    pos6_stage4_res <= pos6_stage3_res;
    pos6_stage4_winner <= winner_pick(pos6_stage3_path[PAR], pos6_high_wins ? pos6_stage3_high : pos6_stage3_low, modulation_of(pos6_stage3_path[PAR], modulation5), pos6_compute);
    pos6_stage4_bounds <= pos6_next_diagonal[84:60];
    pos6_stage4_neighbours <= neighbours_of(pos6_stage3_path[PAR], neighbour5);
    pos6_stage4_modulation <= modulation_of(pos6_stage3_path[PAR], modulation5);
  end

  // position 5

  reg         pos5_stage1_valid;
  reg [23:0]  pos5_stage1_path;
  reg [89:0]  pos5_stage1_res;
  reg [2:0]   pos5_stage1_nearest;
  reg [2:0]   pos5_stage1_neighbour;
  reg [59:0]  pos5_stage1_terms;
  reg [1:0]   pos5_stage1_modulation;

  wire       pos5_par1 = pos6_stage4_path[PAR];
  wire [1:0] pos5_modulation1 = pos6_stage4_modulation;
  wire [84:0] pos5_diagonal1 = diagonal_of(pos5_par1, diagonal2);
  wire [2:0] pos5_nearest = nearest_symbol(pos6_stage4_res[72 +: 18], pos6_stage4_bounds, pos5_modulation1);

  always @(posedge gated_clk) begin
    pos5_stage1_valid <= pos6_stage4_valid & ~rst;
    pos5_stage1_path <= pos6_stage4_path;
    pos5_stage1_res[72 +: 18] <= pos6_stage4_res[72 +: 18];
    pos5_stage1_res[54 +: 18] <= cancel(pos6_stage4_res[54 +: 18], column2[359:240], 1'b0, pos6_stage4_winner);
    pos5_stage1_res[36 +: 18] <= cancel(pos6_stage4_res[36 +: 18], column2[479:360], 1'b0, pos6_stage4_winner);
    pos5_stage1_res[18 +: 18] <= cancel(pos6_stage4_res[18 +: 18], column2[119:0], 1'b0, pos6_stage4_winner);
    pos5_stage1_res[0 +: 18] <= cancel(pos6_stage4_res[0 +: 18], column2[239:120], 1'b0, pos6_stage4_winner);
    pos5_stage1_nearest <= pos5_nearest;
    pos5_stage1_neighbour <= pos6_stage4_neighbours[pos5_nearest*3 +: 3];
    pos5_stage1_terms <= pos5_diagonal1[59:0];
    pos5_stage1_modulation <= pos5_modulation1;
  end

  reg         pos5_stage2_valid;
  reg [23:0]  pos5_stage2_path;
  reg [71:0]  pos5_stage2_res;
  reg [2:0]   pos5_stage2_low;
  reg [2:0]   pos5_stage2_high;
  reg [13:0]  pos5_stage2_error_low;
  reg [13:0]  pos5_stage2_error_high;
  reg [14:0]  pos5_stage2_prior_low;
  reg [14:0]  pos5_stage2_prior_high;

  wire       pos5_par2 = pos5_stage1_path[PAR];
  wire       pos5_swap = pos5_stage1_neighbour < pos5_stage1_nearest;
  wire [2:0] pos5_low = pos5_swap ? pos5_stage1_neighbour : pos5_stage1_nearest;
  wire [2:0] pos5_high = pos5_swap ? pos5_stage1_nearest : pos5_stage1_neighbour;

  wire [119:0] pos5_priors = priors_of(pos5_par2, prior5);

  always @(posedge gated_clk) begin
    pos5_stage2_valid <= pos5_stage1_valid & ~rst;
    pos5_stage2_path <= pos5_stage1_path;
    pos5_stage2_res <= pos5_stage1_res[71:0];
    pos5_stage2_low <= pos5_low;
    pos5_stage2_high <= pos5_high;
    pos5_stage2_error_low <= symbol_error(pos5_stage1_res[72 +: 18], pos5_stage1_terms, pos5_low, pos5_stage1_modulation);
    pos5_stage2_error_high <= symbol_error(pos5_stage1_res[72 +: 18], pos5_stage1_terms, pos5_high, pos5_stage1_modulation);
    pos5_stage2_prior_low <= pos5_priors[pos5_low*15 +: 15];
    pos5_stage2_prior_high <= pos5_priors[pos5_high*15 +: 15];
  end

  reg         pos5_stage3_valid;
  reg [23:0]  pos5_stage3_path;
  reg [71:0]  pos5_stage3_res;
  reg [2:0]   pos5_stage3_low;
  reg [2:0]   pos5_stage3_high;
  reg [15:0]  pos5_stage3_metric_low;
  reg [15:0]  pos5_stage3_metric_high;

  always @(posedge gated_clk) begin
    pos5_stage3_valid <= pos5_stage2_valid & ~rst;
    pos5_stage3_path <= pos5_stage2_path;
    pos5_stage3_res <= pos5_stage2_res;
    pos5_stage3_low <= pos5_stage2_low;
    pos5_stage3_high <= pos5_stage2_high;
    pos5_stage3_metric_low <= layer_metric(pos5_stage2_error_low, pos5_stage2_prior_low);
    pos5_stage3_metric_high <= layer_metric(pos5_stage2_error_high, pos5_stage2_prior_high);
  end

  reg         pos5_stage4_valid;
  reg [23:0]  pos5_stage4_path;
  reg [71:0]  pos5_stage4_res;
  reg [24:0]  pos5_stage4_bounds;
  reg [23:0]  pos5_stage4_neighbours;
  reg [1:0]   pos5_stage4_modulation;
  reg [9:0]   pos5_stage4_winner;

  wire        pos5_par4 = pos5_stage3_path[PAR];
  wire [84:0] pos5_next_diagonal = diagonal_of(pos5_stage3_path[PAR], diagonal1);
  wire        pos5_compute = pos5_stage3_path[22:19] >= 4'd7;
  wire        pos5_high_wins = pos5_stage3_metric_high < pos5_stage3_metric_low;
  wire [15:0] pos5_value = pos5_high_wins ? pos5_stage3_metric_high : pos5_stage3_metric_low;
  wire [2:0]  pos5_winner = pos5_high_wins ? pos5_stage3_high : pos5_stage3_low;

  always @(posedge gated_clk) begin
    pos5_stage4_valid <= pos5_stage3_valid & ~rst;
    pos5_stage4_path[23:16] <= pos5_stage3_path[23:16];
    pos5_stage4_path[15:0] <= pos5_compute ? saturate_add(pos5_stage3_path[15:0], pos5_value) : pos5_stage3_path[15:0];
    pos5_stage4_res[54 +: 18] <= cancel(pos5_stage3_res[54 +: 18], column2[479:360], 1'b1, winner_pick(pos5_par4, pos5_winner, modulation_of(pos5_par4, modulation5), pos5_compute));
    pos5_stage4_res[53:0] <= pos5_stage3_res[53:0];
    pos5_stage4_winner <= winner_pick(pos5_stage3_path[PAR], pos5_winner, modulation_of(pos5_stage3_path[PAR], modulation4), pos5_compute);
    pos5_stage4_bounds <= pos5_next_diagonal[84:60];
    pos5_stage4_neighbours <= neighbours_of(pos5_stage3_path[PAR], neighbour4);
    pos5_stage4_modulation <= modulation_of(pos5_stage3_path[PAR], modulation4);
  end

  // position 4

  reg         pos4_stage1_valid;
  reg [23:0]  pos4_stage1_path;
  reg [71:0]  pos4_stage1_res;
  reg [2:0]   pos4_stage1_nearest;
  reg [2:0]   pos4_stage1_neighbour;
  reg [59:0]  pos4_stage1_terms;
  reg [1:0]   pos4_stage1_modulation;

  wire       pos4_par1 = pos5_stage4_path[PAR];
  wire [1:0] pos4_modulation1 = pos5_stage4_modulation;
  wire [84:0] pos4_diagonal1 = diagonal_of(pos4_par1, diagonal1);
  wire [2:0] pos4_nearest = nearest_symbol(pos5_stage4_res[54 +: 18], pos5_stage4_bounds, pos4_modulation1);

  always @(posedge gated_clk) begin
    pos4_stage1_valid <= pos5_stage4_valid & ~rst;
    pos4_stage1_path <= pos5_stage4_path;
    pos4_stage1_res[54 +: 18] <= pos5_stage4_res[54 +: 18];
    pos4_stage1_res[36 +: 18] <= cancel(pos5_stage4_res[36 +: 18], column2[359:240], 1'b0, pos5_stage4_winner);
    pos4_stage1_res[18 +: 18] <= cancel(pos5_stage4_res[18 +: 18], column2[239:120], 1'b1, pos5_stage4_winner);
    pos4_stage1_res[0 +: 18] <= cancel(pos5_stage4_res[0 +: 18], column2[119:0], 1'b0, pos5_stage4_winner);
    pos4_stage1_nearest <= pos4_nearest;
    pos4_stage1_neighbour <= pos5_stage4_neighbours[pos4_nearest*3 +: 3];
    pos4_stage1_terms <= pos4_diagonal1[59:0];
    pos4_stage1_modulation <= pos4_modulation1;
  end

  reg         pos4_stage2_valid;
  reg [23:0]  pos4_stage2_path;
  reg [53:0]  pos4_stage2_res;
  reg [2:0]   pos4_stage2_low;
  reg [2:0]   pos4_stage2_high;
  reg [13:0]  pos4_stage2_error_low;
  reg [13:0]  pos4_stage2_error_high;
  reg [14:0]  pos4_stage2_prior_low;
  reg [14:0]  pos4_stage2_prior_high;

  wire       pos4_par2 = pos4_stage1_path[PAR];
  wire       pos4_swap = pos4_stage1_neighbour < pos4_stage1_nearest;
  wire [2:0] pos4_low = pos4_swap ? pos4_stage1_neighbour : pos4_stage1_nearest;
  wire [2:0] pos4_high = pos4_swap ? pos4_stage1_nearest : pos4_stage1_neighbour;

  wire [119:0] pos4_priors = priors_of(pos4_par2, prior4);

  always @(posedge gated_clk) begin
    pos4_stage2_valid <= pos4_stage1_valid & ~rst;
    pos4_stage2_path <= pos4_stage1_path;
    pos4_stage2_res <= pos4_stage1_res[53:0];
    pos4_stage2_low <= pos4_low;
    pos4_stage2_high <= pos4_high;
    pos4_stage2_error_low <= symbol_error(pos4_stage1_res[54 +: 18], pos4_stage1_terms, pos4_low, pos4_stage1_modulation);
    pos4_stage2_error_high <= symbol_error(pos4_stage1_res[54 +: 18], pos4_stage1_terms, pos4_high, pos4_stage1_modulation);
    pos4_stage2_prior_low <= pos4_priors[pos4_low*15 +: 15];
    pos4_stage2_prior_high <= pos4_priors[pos4_high*15 +: 15];
  end

  reg         pos4_stage3_valid;
  reg [23:0]  pos4_stage3_path;
  reg [53:0]  pos4_stage3_res;
  reg [2:0]   pos4_stage3_low;
  reg [2:0]   pos4_stage3_high;
  reg [15:0]  pos4_stage3_metric_low;
  reg [15:0]  pos4_stage3_metric_high;

  always @(posedge gated_clk) begin
    pos4_stage3_valid <= pos4_stage2_valid & ~rst;
    pos4_stage3_path <= pos4_stage2_path;
    pos4_stage3_res <= pos4_stage2_res;
    pos4_stage3_low <= pos4_stage2_low;
    pos4_stage3_high <= pos4_stage2_high;
    pos4_stage3_metric_low <= layer_metric(pos4_stage2_error_low, pos4_stage2_prior_low);
    pos4_stage3_metric_high <= layer_metric(pos4_stage2_error_high, pos4_stage2_prior_high);
  end

  reg         pos4_stage4_valid;
  reg [23:0]  pos4_stage4_path;
  reg [53:0]  pos4_stage4_res;
  reg [24:0]  pos4_stage4_bounds;
  reg [23:0]  pos4_stage4_neighbours;
  reg [1:0]   pos4_stage4_modulation;
  reg [9:0]   pos4_stage4_winner;

  wire [84:0] pos4_next_diagonal = diagonal_of(pos4_stage3_path[PAR], diagonal1);
  wire        pos4_compute = pos4_stage3_path[22:19] >= 4'd6;
  wire        pos4_high_wins = pos4_stage3_metric_high < pos4_stage3_metric_low;
  wire [15:0] pos4_value = pos4_high_wins ? pos4_stage3_metric_high : pos4_stage3_metric_low;

  always @(posedge gated_clk) begin
    pos4_stage4_valid <= pos4_stage3_valid & ~rst;
    pos4_stage4_path[23:16] <= pos4_stage3_path[23:16];
    pos4_stage4_path[15:0] <= pos4_compute ? saturate_add(pos4_stage3_path[15:0], pos4_value) : pos4_stage3_path[15:0];
    pos4_stage4_res <= pos4_stage3_res;
    pos4_stage4_winner <= winner_pick(pos4_stage3_path[PAR], pos4_high_wins ? pos4_stage3_high : pos4_stage3_low, modulation_of(pos4_stage3_path[PAR], modulation3), pos4_compute);
    pos4_stage4_bounds <= pos4_next_diagonal[84:60];
    pos4_stage4_neighbours <= neighbours_of(pos4_stage3_path[PAR], neighbour3);
    pos4_stage4_modulation <= modulation_of(pos4_stage3_path[PAR], modulation3);
  end

  // position 3

  reg         pos3_stage1_valid;
  reg [23:0]  pos3_stage1_path;
  reg [53:0]  pos3_stage1_res;
  reg [2:0]   pos3_stage1_nearest;
  reg [2:0]   pos3_stage1_neighbour;
  reg [59:0]  pos3_stage1_terms;
  reg [1:0]   pos3_stage1_modulation;

  wire       pos3_par1 = pos4_stage4_path[PAR];
  wire [1:0] pos3_modulation1 = pos4_stage4_modulation;
  wire [84:0] pos3_diagonal1 = diagonal_of(pos3_par1, diagonal1);
  wire [2:0] pos3_nearest = nearest_symbol(pos4_stage4_res[36 +: 18], pos4_stage4_bounds, pos3_modulation1);

  always @(posedge gated_clk) begin
    pos3_stage1_valid <= pos4_stage4_valid & ~rst;
    pos3_stage1_path <= pos4_stage4_path;
    pos3_stage1_res[36 +: 18] <= pos4_stage4_res[36 +: 18];
    pos3_stage1_res[18 +: 18] <= cancel(pos4_stage4_res[18 +: 18], column1[119:0], 1'b0, pos4_stage4_winner);
    pos3_stage1_res[0 +: 18] <= cancel(pos4_stage4_res[0 +: 18], column1[239:120], 1'b0, pos4_stage4_winner);
    pos3_stage1_nearest <= pos3_nearest;
    pos3_stage1_neighbour <= pos4_stage4_neighbours[pos3_nearest*3 +: 3];
    pos3_stage1_terms <= pos3_diagonal1[59:0];
    pos3_stage1_modulation <= pos3_modulation1;
  end

  reg         pos3_stage2_valid;
  reg [23:0]  pos3_stage2_path;
  reg [35:0]  pos3_stage2_res;
  reg [2:0]   pos3_stage2_low;
  reg [2:0]   pos3_stage2_high;
  reg [13:0]  pos3_stage2_error_low;
  reg [13:0]  pos3_stage2_error_high;
  reg [14:0]  pos3_stage2_prior_low;
  reg [14:0]  pos3_stage2_prior_high;

  wire       pos3_par2 = pos3_stage1_path[PAR];
  wire       pos3_swap = pos3_stage1_neighbour < pos3_stage1_nearest;
  wire [2:0] pos3_low = pos3_swap ? pos3_stage1_neighbour : pos3_stage1_nearest;
  wire [2:0] pos3_high = pos3_swap ? pos3_stage1_nearest : pos3_stage1_neighbour;

  wire [119:0] pos3_priors = priors_of(pos3_par2, prior3);

  always @(posedge gated_clk) begin
    pos3_stage2_valid <= pos3_stage1_valid & ~rst;
    pos3_stage2_path <= pos3_stage1_path;
    pos3_stage2_res <= pos3_stage1_res[35:0];
    pos3_stage2_low <= pos3_low;
    pos3_stage2_high <= pos3_high;
    pos3_stage2_error_low <= symbol_error(pos3_stage1_res[36 +: 18], pos3_stage1_terms, pos3_low, pos3_stage1_modulation);
    pos3_stage2_error_high <= symbol_error(pos3_stage1_res[36 +: 18], pos3_stage1_terms, pos3_high, pos3_stage1_modulation);
    pos3_stage2_prior_low <= pos3_priors[pos3_low*15 +: 15];
    pos3_stage2_prior_high <= pos3_priors[pos3_high*15 +: 15];
  end

  reg         pos3_stage3_valid;
  reg [23:0]  pos3_stage3_path;
  reg [35:0]  pos3_stage3_res;
  reg [2:0]   pos3_stage3_low;
  reg [2:0]   pos3_stage3_high;
  reg [15:0]  pos3_stage3_metric_low;
  reg [15:0]  pos3_stage3_metric_high;

  always @(posedge gated_clk) begin
    pos3_stage3_valid <= pos3_stage2_valid & ~rst;
    pos3_stage3_path <= pos3_stage2_path;
    pos3_stage3_res <= pos3_stage2_res;
    pos3_stage3_low <= pos3_stage2_low;
    pos3_stage3_high <= pos3_stage2_high;
    pos3_stage3_metric_low <= layer_metric(pos3_stage2_error_low, pos3_stage2_prior_low);
    pos3_stage3_metric_high <= layer_metric(pos3_stage2_error_high, pos3_stage2_prior_high);
  end

  reg         pos3_stage4_valid;
  reg [23:0]  pos3_stage4_path;
  reg [35:0]  pos3_stage4_res;
  reg [24:0]  pos3_stage4_bounds;
  reg [23:0]  pos3_stage4_neighbours;
  reg [1:0]   pos3_stage4_modulation;
  reg [9:0]   pos3_stage4_winner;

  wire        pos3_par4 = pos3_stage3_path[PAR];
  wire [84:0] pos3_next_diagonal = diagonal_of(pos3_stage3_path[PAR], diagonal0);
  wire        pos3_compute = pos3_stage3_path[22:19] >= 4'd5;
  wire        pos3_high_wins = pos3_stage3_metric_high < pos3_stage3_metric_low;
  wire [15:0] pos3_value = pos3_high_wins ? pos3_stage3_metric_high : pos3_stage3_metric_low;
  wire [2:0]  pos3_winner = pos3_high_wins ? pos3_stage3_high : pos3_stage3_low;

  always @(posedge gated_clk) begin
    pos3_stage4_valid <= pos3_stage3_valid & ~rst;
    pos3_stage4_path[23:16] <= pos3_stage3_path[23:16];
    pos3_stage4_path[15:0] <= pos3_compute ? saturate_add(pos3_stage3_path[15:0], pos3_value) : pos3_stage3_path[15:0];
    pos3_stage4_res[18 +: 18] <= cancel(pos3_stage3_res[18 +: 18], column1[239:120], 1'b1, winner_pick(pos3_par4, pos3_winner, modulation_of(pos3_par4, modulation3), pos3_compute));
    pos3_stage4_res[17:0] <= pos3_stage3_res[17:0];
    pos3_stage4_winner <= winner_pick(pos3_stage3_path[PAR], pos3_winner, modulation_of(pos3_stage3_path[PAR], modulation2), pos3_compute);
    pos3_stage4_bounds <= pos3_next_diagonal[84:60];
    pos3_stage4_neighbours <= neighbours_of(pos3_stage3_path[PAR], neighbour2);
    pos3_stage4_modulation <= modulation_of(pos3_stage3_path[PAR], modulation2);
  end

  // position 2

  reg         pos2_stage1_valid;
  reg [23:0]  pos2_stage1_path;
  reg [35:0]  pos2_stage1_res;
  reg [2:0]   pos2_stage1_nearest;
  reg [2:0]   pos2_stage1_neighbour;
  reg [59:0]  pos2_stage1_terms;
  reg [1:0]   pos2_stage1_modulation;

  wire       pos2_par1 = pos3_stage4_path[PAR];
  wire [1:0] pos2_modulation1 = pos3_stage4_modulation;
  wire [84:0] pos2_diagonal1 = diagonal_of(pos2_par1, diagonal0);
  wire [2:0] pos2_nearest = nearest_symbol(pos3_stage4_res[18 +: 18], pos3_stage4_bounds, pos2_modulation1);

  always @(posedge gated_clk) begin
    pos2_stage1_valid <= pos3_stage4_valid & ~rst;
    pos2_stage1_path <= pos3_stage4_path;
    pos2_stage1_res[18 +: 18] <= pos3_stage4_res[18 +: 18];
    pos2_stage1_res[0 +: 18] <= cancel(pos3_stage4_res[0 +: 18], column1[119:0], 1'b0, pos3_stage4_winner);
    pos2_stage1_nearest <= pos2_nearest;
    pos2_stage1_neighbour <= pos3_stage4_neighbours[pos2_nearest*3 +: 3];
    pos2_stage1_terms <= pos2_diagonal1[59:0];
    pos2_stage1_modulation <= pos2_modulation1;
  end

  reg         pos2_stage2_valid;
  reg [23:0]  pos2_stage2_path;
  reg [17:0]  pos2_stage2_res;
  reg [2:0]   pos2_stage2_low;
  reg [2:0]   pos2_stage2_high;
  reg [13:0]  pos2_stage2_error_low;
  reg [13:0]  pos2_stage2_error_high;
  reg [14:0]  pos2_stage2_prior_low;
  reg [14:0]  pos2_stage2_prior_high;

  wire       pos2_par2 = pos2_stage1_path[PAR];
  wire       pos2_swap = pos2_stage1_neighbour < pos2_stage1_nearest;
  wire [2:0] pos2_low = pos2_swap ? pos2_stage1_neighbour : pos2_stage1_nearest;
  wire [2:0] pos2_high = pos2_swap ? pos2_stage1_nearest : pos2_stage1_neighbour;

  wire [119:0] pos2_priors = priors_of(pos2_par2, prior2);

  always @(posedge gated_clk) begin
    pos2_stage2_valid <= pos2_stage1_valid & ~rst;
    pos2_stage2_path <= pos2_stage1_path;
    pos2_stage2_res <= pos2_stage1_res[17:0];
    pos2_stage2_low <= pos2_low;
    pos2_stage2_high <= pos2_high;
    pos2_stage2_error_low <= symbol_error(pos2_stage1_res[18 +: 18], pos2_stage1_terms, pos2_low, pos2_stage1_modulation);
    pos2_stage2_error_high <= symbol_error(pos2_stage1_res[18 +: 18], pos2_stage1_terms, pos2_high, pos2_stage1_modulation);
    pos2_stage2_prior_low <= pos2_priors[pos2_low*15 +: 15];
    pos2_stage2_prior_high <= pos2_priors[pos2_high*15 +: 15];
  end

  reg         pos2_stage3_valid;
  reg [23:0]  pos2_stage3_path;
  reg [17:0]  pos2_stage3_res;
  reg [2:0]   pos2_stage3_low;
  reg [2:0]   pos2_stage3_high;
  reg [15:0]  pos2_stage3_metric_low;
  reg [15:0]  pos2_stage3_metric_high;

  always @(posedge gated_clk) begin
    pos2_stage3_valid <= pos2_stage2_valid & ~rst;
    pos2_stage3_path <= pos2_stage2_path;
    pos2_stage3_res <= pos2_stage2_res;
    pos2_stage3_low <= pos2_stage2_low;
    pos2_stage3_high <= pos2_stage2_high;
    pos2_stage3_metric_low <= layer_metric(pos2_stage2_error_low, pos2_stage2_prior_low);
    pos2_stage3_metric_high <= layer_metric(pos2_stage2_error_high, pos2_stage2_prior_high);
  end

  reg         pos2_stage4_valid;
  reg [23:0]  pos2_stage4_path;
  reg [17:0]  pos2_stage4_res;
  reg [24:0]  pos2_stage4_bounds;
  reg [23:0]  pos2_stage4_neighbours;
  reg [1:0]   pos2_stage4_modulation;

  wire [84:0] pos2_next_diagonal = diagonal_of(pos2_stage3_path[PAR], diagonal0);
  wire        pos2_compute = pos2_stage3_path[22:19] >= 4'd4;
  wire        pos2_high_wins = pos2_stage3_metric_high < pos2_stage3_metric_low;
  wire [15:0] pos2_value = pos2_high_wins ? pos2_stage3_metric_high : pos2_stage3_metric_low;

  always @(posedge gated_clk) begin
    pos2_stage4_valid <= pos2_stage3_valid & ~rst;
    pos2_stage4_path[23:16] <= pos2_stage3_path[23:16];
    pos2_stage4_path[15:0] <= pos2_compute ? saturate_add(pos2_stage3_path[15:0], pos2_value) : pos2_stage3_path[15:0];
    pos2_stage4_res <= pos2_stage3_res;
    pos2_stage4_bounds <= pos2_next_diagonal[84:60];
    pos2_stage4_neighbours <= neighbours_of(pos2_stage3_path[PAR], neighbour1);
    pos2_stage4_modulation <= modulation_of(pos2_stage3_path[PAR], modulation1);
  end

  // position 1

  reg         pos1_stage1_valid;
  reg [23:0]  pos1_stage1_path;
  reg [17:0]  pos1_stage1_res;
  reg [2:0]   pos1_stage1_nearest;
  reg [2:0]   pos1_stage1_neighbour;
  reg [59:0]  pos1_stage1_terms;
  reg [1:0]   pos1_stage1_modulation;

  wire       pos1_par1 = pos2_stage4_path[PAR];
  wire [1:0] pos1_modulation1 = pos2_stage4_modulation;
  wire [84:0] pos1_diagonal1 = diagonal_of(pos1_par1, diagonal0);
  wire [2:0] pos1_nearest = nearest_symbol(pos2_stage4_res, pos2_stage4_bounds, pos1_modulation1);

  always @(posedge gated_clk) begin
    pos1_stage1_valid <= pos2_stage4_valid & ~rst;
    pos1_stage1_path <= pos2_stage4_path;
    pos1_stage1_res <= pos2_stage4_res;
    pos1_stage1_nearest <= pos1_nearest;
    pos1_stage1_neighbour <= pos2_stage4_neighbours[pos1_nearest*3 +: 3];
    pos1_stage1_terms <= pos1_diagonal1[59:0];
    pos1_stage1_modulation <= pos1_modulation1;
  end

  reg         pos1_stage2_valid;
  reg [23:0]  pos1_stage2_path;
  reg [2:0]   pos1_stage2_low;
  reg [2:0]   pos1_stage2_high;
  reg [13:0]  pos1_stage2_error_low;
  reg [13:0]  pos1_stage2_error_high;
  reg [14:0]  pos1_stage2_prior_low;
  reg [14:0]  pos1_stage2_prior_high;

  wire       pos1_par2 = pos1_stage1_path[PAR];
  wire       pos1_swap = pos1_stage1_neighbour < pos1_stage1_nearest;
  wire [2:0] pos1_low = pos1_swap ? pos1_stage1_neighbour : pos1_stage1_nearest;
  wire [2:0] pos1_high = pos1_swap ? pos1_stage1_nearest : pos1_stage1_neighbour;

  wire [119:0] pos1_priors = priors_of(pos1_par2, prior1);

  always @(posedge gated_clk) begin
    pos1_stage2_valid <= pos1_stage1_valid & ~rst;
    pos1_stage2_path <= pos1_stage1_path;
    pos1_stage2_low <= pos1_low;
    pos1_stage2_high <= pos1_high;
    pos1_stage2_error_low <= symbol_error(pos1_stage1_res, pos1_stage1_terms, pos1_low, pos1_stage1_modulation);
    pos1_stage2_error_high <= symbol_error(pos1_stage1_res, pos1_stage1_terms, pos1_high, pos1_stage1_modulation);
    pos1_stage2_prior_low <= pos1_priors[pos1_low*15 +: 15];
    pos1_stage2_prior_high <= pos1_priors[pos1_high*15 +: 15];
  end

  reg         pos1_stage3_valid;
  reg [23:0]  pos1_stage3_path;
  reg [15:0]  pos1_stage3_metric_low;
  reg [15:0]  pos1_stage3_metric_high;

  always @(posedge gated_clk) begin
    pos1_stage3_valid <= pos1_stage2_valid & ~rst;
    pos1_stage3_path <= pos1_stage2_path;
    pos1_stage3_metric_low <= layer_metric(pos1_stage2_error_low, pos1_stage2_prior_low);
    pos1_stage3_metric_high <= layer_metric(pos1_stage2_error_high, pos1_stage2_prior_high);
  end

  reg         pos1_stage4_valid;
  reg [23:0]  pos1_stage4_path;

  wire        pos1_high_wins = pos1_stage3_metric_high < pos1_stage3_metric_low;
  wire [15:0] pos1_value = pos1_high_wins ? pos1_stage3_metric_high : pos1_stage3_metric_low;

  // every path entering the chain has layer 1 open
  always @(posedge gated_clk) begin
    pos1_stage4_valid <= pos1_stage3_valid & ~rst;
    pos1_stage4_path[23:16] <= pos1_stage3_path[23:16];
    pos1_stage4_path[15:0] <= saturate_add(pos1_stage3_path[15:0], pos1_value);
  end

  assign out_valid = pos1_stage4_valid;
  assign out_par = pos1_stage4_path[PAR];
  assign out_layer = pos1_stage4_path[22:19];
  assign out_node = pos1_stage4_path[18:16];
  assign out_metric = pos1_stage4_path[15:0];

endmodule
