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
  input  [15:0]  s2_node_valid,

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

  // label minima of one layer {u2v1, u2v0, u1v1, u1v0, u0v1, u0v0}
  function automatic [95:0] label_minima;
    input [127:0] node_min;
    reg   [15:0]  pair01;
    reg   [15:0]  pair23;
    reg   [15:0]  pair45;
    reg   [15:0]  pair67;
    reg   [15:0]  pair03;
    reg   [15:0]  pair12;
    reg   [15:0]  pair47;
    reg   [15:0]  pair56;
    begin
      pair01 = least(node_min[0 +: 16], node_min[16 +: 16]);
      pair23 = least(node_min[32 +: 16], node_min[48 +: 16]);
      pair45 = least(node_min[64 +: 16], node_min[80 +: 16]);
      pair67 = least(node_min[96 +: 16], node_min[112 +: 16]);
      pair03 = least(node_min[0 +: 16], node_min[48 +: 16]);
      pair12 = least(node_min[16 +: 16], node_min[32 +: 16]);
      pair47 = least(node_min[64 +: 16], node_min[112 +: 16]);
      pair56 = least(node_min[80 +: 16], node_min[96 +: 16]);
      label_minima = {least(pair12, pair56), least(pair03, pair47), least(pair23, pair45),
                      least(pair01, pair67), least(pair45, pair67), least(pair01, pair23)};
    end
  endfunction

  // kept on the free-running clock so that llr_valid drops in reset while the unit is gated
  reg [4:0] pending;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 5'd0;
      llr_valid <= 1'b0;
    end else begin
      pending <= {pending[3:0], finish};
      llr_valid <= pending[4];
    end
  end

  reg capture0_valid;
  reg capture1_valid;
  reg capture_s2_valid;

  wire gated_clk;

  mdet_clock_gate gate (
    .clk         (clk),
    .enable      (active | rst | in0_valid | in1_valid | capture0_valid | capture1_valid | s2_valid | capture_s2_valid
                  | finish | (|pending)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input capture

  reg         capture0_par;
  reg [3:0]   capture0_layer;
  reg [2:0]   capture0_label;
  reg [15:0]  capture0_metric;
  reg         capture1_par;
  reg [3:0]   capture1_layer;
  reg [2:0]   capture1_label;
  reg [15:0]  capture1_metric;
  reg         capture_s2_par;
  reg [255:0] capture_s2_min;

  integer node;

  always @(posedge gated_clk) begin
    capture0_valid <= in0_valid & ~rst;
    capture1_valid <= in1_valid & ~rst;
    capture_s2_valid <= s2_valid & ~rst;
    capture0_par <= in0_par;
    capture0_layer <= in0_layer;
    capture0_label <= gray_label(in0_node);
    capture0_metric <= in0_metric;
    capture1_par <= in1_par;
    capture1_layer <= in1_layer;
    capture1_label <= gray_label(in1_node);
    capture1_metric <= in1_metric;
    capture_s2_par <= s2_par;
    for (node = 0; node < 16; node = node + 1) begin
      capture_s2_min[node*16 +: 16] <= s2_node_valid[node] ? s2_metric[node*16 +: 16] : 16'hFFFF;
    end
  end

  // label minima of layers 3 to 8, entry (par*6 + layer-3)*6 + u*2 + v; each entry has its own
  // clock gate in place of a hold mux, since a cycle writes at most six of the 72
  reg  [1151:0] bit_min;
  reg           clear;
  reg           clear_par;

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
    for (group = 0; group < 12; group = group + 1) begin
      select0[group] = capture0_valid && capture0_par == group / 6 && capture0_layer == group % 6 + 3;
      select1[group] = capture1_valid && capture1_par == group / 6 && capture1_layer == group % 6 + 3;
    end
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
      entry_enable[entry] = take0[entry] || take1[entry] || rst || (clear && clear_par == entry / 36);
    end
  end

  genvar gate_entry;
  generate
    for (gate_entry = 0; gate_entry < 72; gate_entry = gate_entry + 1) begin : minimum
      wire entry_clk;

      mdet_clock_gate gate (
        .clk         (gated_clk),
        .enable      (entry_enable[gate_entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (rst || (clear && clear_par == gate_entry / 36)) begin
          bit_min[gate_entry*16 +: 16] <= 16'hFFFF;
        end else if (take0[gate_entry]) begin
          bit_min[gate_entry*16 +: 16] <= value0[(gate_entry / 2) % 3];
        end else begin
          bit_min[gate_entry*16 +: 16] <= capture1_metric;
        end
      end
    end
  endgenerate

  // label minima of layers 1 and 2, entry (par*2 + layer-1)*6 + u*2 + v
  reg [383:0] head_min;

  always @(posedge gated_clk) begin
    if (capture_s2_valid && !capture_s2_par) begin
      head_min[191:0] <= {label_minima(capture_s2_min[255:128]), label_minima(capture_s2_min[127:0])};
    end
    if (capture_s2_valid && capture_s2_par) begin
      head_min[383:192] <= {label_minima(capture_s2_min[255:128]), label_minima(capture_s2_min[127:0])};
    end
  end

  // detection values at finish
  reg        par;
  reg [2:0]  bits;
  reg [15:0] source;
  reg [8:0]  tag;
  reg [95:0] rcp;

  wire [2:0] finish_bits = bits_of(finish_par ? ctx_mod1 : ctx_mod0);
  wire [7:0] finish_order = finish_par ? ctx_order1 : ctx_order0;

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
      rcp <= {8{finish_par ? ctx_rcp1 : ctx_rcp0}};
    end
  end

  // group j takes bit j of every layer from label bit u = j + 3 - K; its selections are
  // registered one cycle ahead
  wire       setup_par = finish ? finish_par : par;
  wire [2:0] setup_bits = finish ? finish_bits : bits;
  wire [2:0] setup_group = {pending[1], pending[0], finish};
  wire [2:0] setup_label = setup_bits[2] ? setup_group
                         : setup_bits[1] ? {setup_group[1:0], 1'b0}
                         : {setup_group[0], 2'b00};
  wire [359:0] setup_gval = setup_par ? ctx_gval1 : ctx_gval0;

  reg [5:0]   read_select;
  reg [119:0] group_gval;
  integer     layer;

  always @(posedge gated_clk) begin
    if (|setup_group) begin
      read_select <= {setup_label & {3{setup_par}}, setup_label & {3{~setup_par}}};
      for (layer = 0; layer < 8; layer = layer + 1) begin
        group_gval[layer*15 +: 15] <= setup_gval[(layer*3)*15 +: 15] & {15{setup_group[0]}}
                                    | setup_gval[(layer*3+1)*15 +: 15] & {15{setup_group[1]}}
                                    | setup_gval[(layer*3+2)*15 +: 15] & {15{setup_group[2]}};
      end
    end
  end

  // the extrinsic value is clamped to 14 bits, which is exact because rcp is at least 256 and a
  // larger magnitude saturates the LLR anyway
  reg [111:0] extrinsic;

  reg [15:0]  one;
  reg [15:0]  zero;
  reg [17:0]  difference;
  reg [111:0] extrinsic_next;
  integer     choice;

  always @* begin
    for (layer = 0; layer < 8; layer = layer + 1) begin
      one = 16'd0;
      zero = 16'd0;
      for (choice = 0; choice < 6; choice = choice + 1) begin
        if (layer < 2) begin
          one = one | head_min[(((choice / 3) * 2 + layer) * 6 + (choice % 3) * 2 + 1)*16 +: 16] & {16{read_select[choice]}};
          zero = zero | head_min[(((choice / 3) * 2 + layer) * 6 + (choice % 3) * 2)*16 +: 16] & {16{read_select[choice]}};
        end else begin
          one = one | bit_min[(((choice / 3) * 6 + layer - 2) * 6 + (choice % 3) * 2 + 1)*16 +: 16] & {16{read_select[choice]}};
          zero = zero | bit_min[(((choice / 3) * 6 + layer - 2) * 6 + (choice % 3) * 2)*16 +: 16] & {16{read_select[choice]}};
        end
      end
      difference = {2'd0, one} - {2'd0, zero} - {{3{group_gval[layer*15 + 14]}}, group_gval[layer*15 +: 15]};
      if (!difference[17] && difference[16:13] != 4'd0) begin
        extrinsic_next[layer*14 +: 14] = 14'h1FFF;
      end else if (difference[17] && difference[16:13] != 4'hF) begin
        extrinsic_next[layer*14 +: 14] = 14'h2000;
      end else begin
        extrinsic_next[layer*14 +: 14] = difference[13:0];
      end
    end
  end

  always @(posedge gated_clk) begin
    extrinsic <= extrinsic_next;
  end

  // rescale, round and saturate
  reg [47:0] result;

  reg [26:0] scaled;
  reg [47:0] result_next;
  integer    position;

  always @* begin
    for (layer = 0; layer < 8; layer = layer + 1) begin
      scaled = 27'd32768;
      for (position = 0; position < 12; position = position + 1) begin
        scaled = scaled + ((rcp[layer*12 + position] ? {{13{extrinsic[layer*14 + 13]}}, extrinsic[layer*14 +: 14]} : 27'd0) << position);
      end
      if (!scaled[26] && scaled[25:21] != 5'd0) begin
        result_next[layer*6 +: 6] = 6'd31;
      end else if (scaled[26] && scaled[25:21] != 5'h1F) begin
        result_next[layer*6 +: 6] = 6'h20;
      end else begin
        result_next[layer*6 +: 6] = scaled[21:16];
      end
    end
  end

  always @(posedge gated_clk) begin
    result <= result_next;
  end

  // output fields, group 0 also clears the fields nobody writes
  wire [2:0] write_group = pending[4:2];
  integer    field;
  reg        in_phase;
  reg        produced;
  reg [1:0]  bit_index;
  reg [5:0]  value;

  always @(posedge gated_clk) begin
    for (stream = 0; stream < 4; stream = stream + 1) begin
      for (field = 0; field < 6; field = field + 1) begin
        in_phase = bits[2] ? field < 3 : bits[1] ? field < 2 : field < 1;
        produced = bits[2] || (bits[1] && field < 4) || (bits[0] && field < 2);
        bit_index = bits[2] ? field % 3 : bits[1] ? field % 2 : 2'd0;
        value = 6'd0;
        for (sorted = 0; sorted < 4; sorted = sorted + 1) begin
          value = value | result[(2 * sorted + (in_phase ? 0 : 1))*6 +: 6] & {6{source[stream*4 + sorted]}};
        end
        if (write_group[bit_index] && produced) begin
          llr_data[(stream*6 + field)*6 +: 6] <= value;
        end else if (write_group[0]) begin
          llr_data[(stream*6 + field)*6 +: 6] <= 6'd0;
        end
      end
    end
    if (write_group[0]) begin
      llr_tag <= tag;
    end
  end

  // clear after the last group has read
  always @(posedge gated_clk) begin
    clear <= pending[1] & ~rst;
    clear_par <= par;
  end

endmodule
