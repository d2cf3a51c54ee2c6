module mdet_llr (
  input          clk,
  input          rst,
  input          active,
  input          scan_en,

  input          in0_valid,
  input          in0_par,
  input  [3:0]   in0_layer,
  input  [2:0]   in0_node,
  input  [15:0]  in0_metric,
  input          in1_valid,
  input          in1_par,
  input  [3:0]   in1_layer,
  input  [2:0]   in1_node,
  input  [15:0]  in1_metric,

  input          s2_valid,
  input          s2_par,
  input  [255:0] s2_metric,

  input          finish,
  input          finish_par,

  input  [359:0] ctx_gval0,
  input  [359:0] ctx_gval1,
  input  [1:0]   ctx_mod0,
  input  [1:0]   ctx_mod1,
  input  [11:0]  ctx_rcp0,
  input  [11:0]  ctx_rcp1,
  input  [7:0]   ctx_order0,
  input  [7:0]   ctx_order1,
  input  [8:0]   ctx_tag0,
  input  [8:0]   ctx_tag1,

  output reg         llr_valid,
  output reg [143:0] llr_data,
  output reg [8:0]   llr_tag
);

  // gray label bits of a node, b0 in bit 0; a layer with fewer than three bits uses the last ones
  function automatic [2:0] gray_label;
    input [2:0] node;
    gray_label = {node[1] ^ node[0], node[2] ^ node[1], node[2]};
  endfunction

  // bits per layer, one-hot {3, 2, 1}
  function automatic [2:0] bits_of;
    input [1:0] modulation;
    case (modulation)
      2'd0:    bits_of = 3'b001;
      2'd1:    bits_of = 3'b010;
      default: bits_of = 3'b100;
    endcase
  endfunction

  function automatic [15:0] least;
    input [15:0] a;
    input [15:0] b;
    least = (b < a) ? b : a;
  endfunction

  // one-hot entry group (par*6 + layer-3) of a path, clear for layers 1 and 2
  function automatic [11:0] group_of;
    input       valid;
    input       par;
    input [3:0] layer;
    integer     group;
    begin
      for (group = 0; group < 12; group = group + 1) begin
        group_of[group] = valid && par == group / 6 && layer == group % 6 + 3;
      end
    end
  endfunction

  // pair minima of one layer {56, 47, 12, 03, 67, 45, 23, 01}
  function automatic [127:0] pair_minima;
    input [127:0] node_min;
    pair_minima = {least(node_min[80 +: 16], node_min[96 +: 16]), least(node_min[64 +: 16], node_min[112 +: 16]),
                   least(node_min[16 +: 16], node_min[32 +: 16]), least(node_min[0 +: 16], node_min[48 +: 16]),
                   least(node_min[96 +: 16], node_min[112 +: 16]), least(node_min[64 +: 16], node_min[80 +: 16]),
                   least(node_min[32 +: 16], node_min[48 +: 16]), least(node_min[0 +: 16], node_min[16 +: 16])};
  endfunction

  // label minima of one layer {u2v1, u2v0, u1v1, u1v0, u0v1, u0v0} from its pairs
  function automatic [95:0] label_minima;
    input [127:0] pair;
    label_minima = {least(pair[80 +: 16], pair[112 +: 16]), least(pair[64 +: 16], pair[96 +: 16]),
                    least(pair[16 +: 16], pair[32 +: 16]), least(pair[0 +: 16], pair[48 +: 16]),
                    least(pair[32 +: 16], pair[48 +: 16]), least(pair[0 +: 16], pair[16 +: 16])};
  endfunction

  // finish sequence, on the free-running clock so that llr_valid drops in reset while the unit is gated
  reg [3:0] step;

  always @(posedge clk) begin
    if (rst) begin
      step <= 4'd0;
      llr_valid <= 1'b0;
    end else begin
      if (finish) begin
        step <= 4'd1;
      end else if (step == 4'd14) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
      llr_valid <= step == 4'd14;
    end
  end

  reg capture0_valid;
  reg capture1_valid;
  reg capture_s2_valid;
  reg s2_first;
  reg s2_second;

  wire gated_clk;

  mdet_clock_gate gate (
    .clk         (clk),
    .enable      (active | rst | in0_valid | in1_valid | capture0_valid | capture1_valid | s2_valid | capture_s2_valid
                  | s2_first | s2_second | finish | (|step)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // path capture

  reg [11:0]  capture0_group;
  reg [2:0]   capture0_label;
  reg [15:0]  capture0_metric;
  reg [11:0]  capture1_group;
  reg [2:0]   capture1_label;
  reg [15:0]  capture1_metric;

  always @(posedge gated_clk) begin
    capture0_valid <= in0_valid & ~rst;
    capture1_valid <= in1_valid & ~rst;
    capture0_group <= group_of(in0_valid & ~rst, in0_par, in0_layer);
    capture0_label <= gray_label(in0_node);
    capture0_metric <= in0_metric;
    capture1_group <= group_of(in1_valid & ~rst, in1_par, in1_layer);
    capture1_label <= gray_label(in1_node);
    capture1_metric <= in1_metric;
  end

  // list heads of layers 1 and 2, held on their own gate for the two cycles that share the minimum tree
  wire s2_clk;

  mdet_clock_gate s2_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  reg         capture_s2_par;
  reg [255:0] capture_s2_min;

  always @(posedge s2_clk) begin
    capture_s2_par <= s2_par;
    capture_s2_min <= s2_metric;
  end

  // label minima of layers 3 to 8, entry (par*6 + layer-3)*6 + u*2 + v; each entry has its own
  // clock gate in place of a hold mux, since a cycle writes at most six of the 72
  reg  [1151:0] bit_min;
  reg           par;

  wire clear = step == 4'd12;

  reg  [11:0] select0;
  reg  [11:0] select1;
  reg  [95:0] layer0_min;
  reg  [95:0] layer1_min;
  reg  [15:0] current0 [0:2];
  reg  [15:0] current1 [0:2];
  reg  [2:0]  better0;
  reg  [2:0]  better1;
  reg  [2:0]  same_entry;
  reg  [71:0] take0;
  reg  [71:0] take1;
  reg  [71:0] entry_enable;
  reg  [15:0] value0 [0:2];
  integer group;
  integer u;
  integer entry;

  wire [15:0] both_least = least(capture0_metric, capture1_metric);

  always @* begin
    select0 = capture0_group;
    select1 = capture1_group;
    layer0_min = 96'd0;
    layer1_min = 96'd0;
    for (group = 0; group < 12; group = group + 1) begin
      layer0_min = layer0_min | (bit_min[group*96 +: 96] & {96{select0[group]}});
      layer1_min = layer1_min | (bit_min[group*96 +: 96] & {96{select1[group]}});
    end
    for (u = 0; u < 3; u = u + 1) begin
      current0[u] = capture0_label[u] ? layer0_min[(u*2+1)*16 +: 16] : layer0_min[(u*2)*16 +: 16];
      current1[u] = capture1_label[u] ? layer1_min[(u*2+1)*16 +: 16] : layer1_min[(u*2)*16 +: 16];
      better0[u] = capture0_metric < current0[u];
      better1[u] = capture1_metric < current1[u];
      same_entry[u] = select0 == select1 && capture0_label[u] == capture1_label[u];
      value0[u] = (same_entry[u] && better1[u]) ? both_least : capture0_metric;
    end
    for (entry = 0; entry < 72; entry = entry + 1) begin
      take0[entry] = select0[entry / 6] && capture0_label[(entry / 2) % 3] == entry % 2 && better0[(entry / 2) % 3];
      take1[entry] = select1[entry / 6] && capture1_label[(entry / 2) % 3] == entry % 2 && better1[(entry / 2) % 3];
      entry_enable[entry] = take0[entry] || take1[entry] || rst || (clear && par == entry / 36);
    end
  end

  genvar gate_entry;
  generate
    for (gate_entry = 0; gate_entry < 72; gate_entry = gate_entry + 1) begin : minimum
      wire entry_clk;

      mdet_clock_gate gate (
        .clk         (clk),
        .enable      (entry_enable[gate_entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rst || (clear && par == gate_entry / 36)) begin
          bit_min[gate_entry*16 +: 16] <= 16'hFFFF;
        end else if (take0[gate_entry]) begin
          bit_min[gate_entry*16 +: 16] <= value0[(gate_entry / 2) % 3];
        end else begin
          bit_min[gate_entry*16 +: 16] <= capture1_metric;
        end
      end
    end
  endgenerate

  // label minima of layers 1 and 2, entry (par*2 + layer-1)*6 + u*2 + v, one layer a cycle
  reg [127:0] s2_pair;
  reg [383:0] head_min;

  wire [95:0] s2_label = label_minima(s2_pair);

  always @(posedge gated_clk) begin
    capture_s2_valid <= s2_valid & ~rst;
    s2_first <= capture_s2_valid & ~rst;
    s2_second <= s2_first & ~rst;
    s2_pair <= pair_minima(capture_s2_valid ? capture_s2_min[127:0] : capture_s2_min[255:128]);
    case ({s2_first, capture_s2_par})
      2'b10: head_min[95:0] <= s2_label;
      2'b11: head_min[287:192] <= s2_label;
      default: ;
    endcase
    case ({s2_second, capture_s2_par})
      2'b10: head_min[191:96] <= s2_label;
      2'b11: head_min[383:288] <= s2_label;
      default: ;
    endcase
  end

  // detection values at finish
  reg [2:0]  bits;
  reg [15:0] source;
  reg [8:0]  tag;
  reg [11:0] rcp;
  reg [13:0] rcp3;

  wire [2:0]  finish_bits = bits_of(finish_par ? ctx_mod1 : ctx_mod0);
  wire [7:0]  finish_order = finish_par ? ctx_order1 : ctx_order0;
  wire [11:0] finish_rcp = finish_par ? ctx_rcp1 : ctx_rcp0;

  integer stream;
  integer sorted;

  // original stream p takes the lowest sorted stream s with order[s] = p
  reg [15:0] finish_source;

  always @* begin
    finish_source = 16'd0;
    for (stream = 0; stream < 4; stream = stream + 1) begin
      for (sorted = 3; sorted >= 0; sorted = sorted - 1) begin
        if (finish_order[sorted*2 +: 2] == stream) begin
          finish_source[stream*4 +: 4] = 4'd1 << sorted;
        end
      end
    end
  end

  always @(posedge gated_clk) begin
    if (finish) begin
      par <= finish_par;
      bits <= finish_bits;
      source <= finish_source;
      tag <= finish_par ? ctx_tag1 : ctx_tag0;
      rcp <= finish_rcp;
      rcp3 <= {2'd0, finish_rcp} + {1'b0, finish_rcp, 1'b0};
    end
  end

  // slot i of 12, set up in cycle F+i: bit j = i % 3 of layer (i/3 ^ 2) + 1 on the low side and of the layer four
  // above on the high side, read from label bit u = j + 3 - K; layers 1 and 2 come last to give the list heads time
  wire [1:0] setup_layer = step / 3 ^ 2;
  wire [1:0] setup_bit = step % 3;
  wire [2:0] setup_label = setup_bit + (bits[2] ? 3'd0 : bits[1] ? 3'd1 : 3'd2);
  wire       setup_on = step != 4'd0 && step < 4'd12 && setup_label < 3'd3;
  wire [359:0] setup_gval = par ? ctx_gval1 : ctx_gval0;

  // slot 0 in the finish cycle itself is bit 0 of layer 3, decoded apart so that finish only drives the last mux
  wire [2:0]   first_label = finish_bits[2] ? 3'd0 : finish_bits[1] ? 3'd1 : 3'd2;
  wire [359:0] first_gval = finish_par ? ctx_gval1 : ctx_gval0;

  reg [23:0] read_select;
  reg [14:0] low_gval;
  reg [14:0] high_gval;

  always @(posedge gated_clk) begin
    if (finish) begin
      read_select <= 24'd1 << (finish_par * 12 + 6 + first_label);
      low_gval <= first_gval[90 +: 15];
      high_gval <= first_gval[270 +: 15];
    end else begin
      read_select <= {23'd0, setup_on} << (par * 12 + setup_layer * 3 + setup_label);
      low_gval <= setup_gval[(setup_layer * 3 + setup_bit) * 15 +: 15];
      high_gval <= setup_gval[((setup_layer + 4) * 3 + setup_bit) * 15 +: 15];
    end
  end

  // read and subtract; E is clamped to 14 bits, which is exact because rcp is at least 256 and a larger
  // magnitude saturates the LLR anyway
  // one - zero - G is one + ~zero + ~G + 2, taken as one carry-save row and a single subtraction,
  // since s + 2c + 2 = {s[17:1] - ~c, s[0]}
  function automatic [13:0] clamp_difference;
    input [15:0] one;
    input [15:0] zero;
    input [14:0] gval;
    reg   [17:0] plus;
    reg   [17:0] minus_zero;
    reg   [17:0] minus_gval;
    reg   [17:0] sum;
    reg   [17:0] carry;
    reg   [17:0] difference;
    begin
      plus = {2'd0, one};
      minus_zero = ~{2'd0, zero};
      minus_gval = ~{{3{gval[14]}}, gval};
      sum = plus ^ minus_zero ^ minus_gval;
      carry = (plus & minus_zero) | (plus & minus_gval) | (minus_zero & minus_gval);
      difference = {sum[17:1] - ~carry[16:0], sum[0]};
      if (!difference[17] && difference[16:13] != 4'd0) begin
        clamp_difference = 14'h1FFF;
      end else if (difference[17] && difference[16:13] != 4'hF) begin
        clamp_difference = 14'h2000;
      end else begin
        clamp_difference = difference[13:0];
      end
    end
  endfunction

  reg [31:0] low_read;
  reg [31:0] high_read;
  integer    choice;
  integer    side;

  always @* begin
    low_read = 32'd0;
    high_read = 32'd0;
    for (choice = 0; choice < 24; choice = choice + 1) begin
      for (side = 0; side < 2; side = side + 1) begin
        if (choice % 12 < 6) begin
          low_read[side*16 +: 16] = low_read[side*16 +: 16]
            | head_min[(((choice / 12) * 2 + (choice % 12) / 3) * 6 + (choice % 3) * 2 + 1 - side)*16 +: 16] & {16{read_select[choice]}};
        end else begin
          low_read[side*16 +: 16] = low_read[side*16 +: 16]
            | bit_min[(((choice / 12) * 6 + (choice % 12) / 3 - 2) * 6 + (choice % 3) * 2 + 1 - side)*16 +: 16] & {16{read_select[choice]}};
        end
        high_read[side*16 +: 16] = high_read[side*16 +: 16]
          | bit_min[(((choice / 12) * 6 + (choice % 12) / 3 + 2) * 6 + (choice % 3) * 2 + 1 - side)*16 +: 16] & {16{read_select[choice]}};
      end
    end
  end

  reg [13:0] low_extrinsic;
  reg [13:0] high_extrinsic;

  always @(posedge gated_clk) begin
    low_extrinsic <= clamp_difference(low_read[15:0], low_read[31:16], low_gval);
    high_extrinsic <= clamp_difference(high_read[15:0], high_read[31:16], high_gval);
  end

  // rescale in radix 4 on rcp and 3 rcp, round half up and saturate; the sign bit of E weighs -2^13
  function automatic [5:0] rescale;
    input [13:0] extrinsic;
    input [11:0] rcp;
    input [13:0] rcp3;
    reg   [26:0] scaled;
    reg   [13:0] row;
    integer      digit;
    begin
      scaled = 27'd32768 + ({27{extrinsic[12]}} & {15'd0, rcp}) * 27'd4096 - ({27{extrinsic[13]}} & {15'd0, rcp}) * 27'd8192;
      for (digit = 0; digit < 6; digit = digit + 1) begin
        case (extrinsic[digit*2 +: 2])
          2'd0:    row = 14'd0;
          2'd1:    row = {2'd0, rcp};
          2'd2:    row = {1'b0, rcp, 1'b0};
          default: row = rcp3;
        endcase
        scaled = scaled + ({13'd0, row} << (digit * 2));
      end
      if (!scaled[26] && scaled[25:21] != 5'd0) begin
        rescale = 6'd31;
      end else if (scaled[26] && scaled[25:21] != 5'h1F) begin
        rescale = 6'h20;
      end else begin
        rescale = scaled[21:16];
      end
    end
  endfunction

  reg [5:0] low_result;
  reg [5:0] high_result;

  always @(posedge gated_clk) begin
    low_result <= rescale(low_extrinsic, rcp, rcp3);
    high_result <= rescale(high_extrinsic, rcp, rcp3);
  end

  // output fields of slot i in cycle F+i+3; the first slot also clears the fields that no slot writes
  wire       write_first = step == 4'd3;
  wire       write_on = step >= 4'd3;
  wire [3:0] write_slot = step - 4'd3;
  wire [1:0] write_row = write_slot / 3;
  wire [1:0] write_bit = write_slot % 3;
  wire [1:0] write_count = bits[2] ? 2'd3 : bits[1] ? 2'd2 : 2'd1;
  wire [2:0] write_field = write_bit + (write_row[0] ? write_count : 2'd0);
  wire       write_used = write_on && write_bit < write_count;
  wire [1:0] low_stream = {1'b0, ~write_row[1]};
  wire [1:0] high_stream = {1'b1, ~write_row[1]};
  integer    field;

  always @(posedge gated_clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      for (field = 0; field < 6; field = field + 1) begin
        if (write_used && write_field == field && source[stream*4 + low_stream]) begin
          llr_data[(stream*6 + field)*6 +: 6] <= low_result;
        end else if (write_used && write_field == field && source[stream*4 + high_stream]) begin
          llr_data[(stream*6 + field)*6 +: 6] <= high_result;
        end else if (write_first) begin
          llr_data[(stream*6 + field)*6 +: 6] <= 6'd0;
        end
      end
    end
    if (write_first) begin
      llr_tag <= tag;
    end
  end

endmodule
