module mdet_select #(
  parameter LANES = 16
) (
  input                      clk,
  input                      rst,
  input                      scan_en,
  input                      window,
  input                      lane_issue,
  input      [2:0]           lane_stage,
  input      [5:0]           lane_cycle,
  output     [LANES/4-1:0]   source_valid,
  output     [LANES*4-1:0]   source_metric,
  output     [LANES*9/2-1:0] source_residual,
  input      [LANES-1:0]     candidate_valid,
  input      [LANES*16-1:0]  candidate_metric,
  input                      drain_run,
  input                      drain_par,
  input      [2:0]           drain_stage,
  input      [5:0]           drain_cycle,
  input                      narrow_run,
  input                      narrow_par,
  input      [2:0]           narrow_stage,
  input      [5:0]           narrow_cycle,
  input                      full_run,
  input                      full_par,
  input      [2:0]           full_stage,
  input      [5:0]           full_cycle,
  input                      s2_valid,
  input                      table_valid,
  input      [1:0]           table_field,
  input      [185:0]         table_data,
  output reg [1:0]           chain_valid,
  output reg [1:0]           chain_par,
  output reg [7:0]           chain_layer,
  output reg [5:0]           chain_node,
  output reg [31:0]          chain_metric,
  output reg [215:0]         chain_res,
  output     [255:0]         s2_metric
);

  localparam GROUPS = LANES / 4;
  localparam CHAINS = LANES / 8;
  localparam ISSUE = 256 / LANES;
  localparam PERIOD = ISSUE + 4;
  localparam GROUP_BITS = (GROUPS == 4) ? 2 : 1;

  wire select_clk;

  mdet_clock_gate gate (
    .clk         (clk),
    .enable      (window | rst),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  // symbol amplitude as {negative, magnitude index}
  function [2:0] amplitude;
    input [2:0] symbol;
    input [1:0] modulation;
    reg [2:0] half;
    begin
      half = (modulation == 2'd0) ? 3'd1 : (modulation == 2'd1) ? 3'd2 : 3'd4;
      amplitude[2] = symbol < half;
      amplitude[1:0] = (symbol < half) ? half - 3'd1 - symbol : symbol - half;
    end
  endfunction

  function symbol_in_range;
    input [2:0] symbol;
    input [1:0] modulation;
    symbol_in_range = (modulation == 2'd0) ? symbol < 3'd2 : (modulation == 2'd1) ? symbol < 3'd4 : 1'b1;
  endfunction

  // product term {zero, add, value}
  function [16:0] term;
    input [61:0] slot;
    input flip;
    input [2:0] amp;
    reg [14:0] value;
    integer i;
    begin
      value = 15'd0;
      for (i = 0; i < 4; i = i + 1) begin
        value = value | ({15{amp[1:0] == i}} & slot[i*15 +: 15]);
      end
      term = {slot[61], slot[60] ^ flip ^ amp[2], value};
    end
  endfunction

  // one adder for either sign
  function [17:0] apply;
    input [17:0] residual;
    input [16:0] product;
    reg [17:0] value;
    begin
      value = {{3{product[14]}}, product[14:0]} & {18{~product[16]}};
      apply = residual + (product[15] ? value : ~value) + {17'd0, ~product[15]};
    end
  endfunction

  function [15:0] saturated_sum;
    input [15:0] a;
    input [15:0] b;
    reg [16:0] sum;
    begin
      sum = {1'b0, a} + {1'b0, b};
      saturated_sum = sum[16] ? 16'hffff : sum[15:0];
    end
  endfunction

  function [31:0] one_hot;
    input [4:0] index;
    integer i;
    begin
      for (i = 0; i < 32; i = i + 1) begin
        one_hot[i] = index == i;
      end
    end
  endfunction

  // lane-aligned and batch control
  reg       stage0_issue;
  reg [2:0] stage0_stage;
  reg [5:0] stage0_cycle;
  reg [9:0] stage1_batch;
  reg [9:0] stage2_batch;
  reg [9:0] stage3_batch;

  always @(posedge select_clk) begin
    if (rst) begin
      stage0_issue <= 1'b0;
      stage1_batch <= 10'd0;
      stage2_batch <= 10'd0;
      stage3_batch <= 10'd0;
    end else begin
      stage0_issue <= lane_issue;
      stage1_batch <= {stage0_issue, stage0_stage, stage0_cycle};
      stage2_batch <= stage1_batch;
      stage3_batch <= stage2_batch;
    end
    stage0_stage <= lane_stage;
    stage0_cycle <= lane_cycle;
  end

  wire       batch_issue = stage3_batch[9];
  wire [5:0] batch_cycle = stage3_batch[5:0];
  wire       next_issue = stage2_batch[9];
  wire [5:0] next_cycle = stage2_batch[5:0];

  // source store, entry = 4 * node + rank
  //   narrow bank: valid, metric, tag (source node and rank), next residual
  //   rest bank A (stages 7, 5, 3) and B (stages 6, 4): residuals of the layers below,
  //   highest first; a slot holds fewer than 18 bits where its paths cannot need more
  wire [31:0]  bank_valid;
  wire [511:0] bank_metric;
  wire [159:0] bank_tag;
  wire [575:0] bank_next;
  wire [575:0] rest_a0;
  wire [543:0] rest_a1;
  wire [543:0] rest_a2;
  wire [511:0] rest_a3;
  wire [511:0] rest_a4;
  wire [575:0] rest_b0;
  wire [575:0] rest_b1;
  wire [543:0] rest_b2;
  wire [543:0] rest_b3;

  // residual slots 0 to 4 of one entry; the bank is folded into the one-hot selects
  // so that no single select bit fans out to both banks
  function [89:0] rest;
    input [31:0] hot_a;
    input [31:0] hot_b;
    input [575:0] bank_a0;
    input [543:0] bank_a1;
    input [543:0] bank_a2;
    input [511:0] bank_a3;
    input [511:0] bank_a4;
    input [575:0] bank_b0;
    input [575:0] bank_b1;
    input [543:0] bank_b2;
    input [543:0] bank_b3;
    reg [17:0] a0;
    reg [16:0] a1;
    reg [16:0] a2;
    reg [15:0] a3;
    reg [15:0] a4;
    reg [17:0] b0;
    reg [17:0] b1;
    reg [16:0] b2;
    reg [16:0] b3;
    integer i;
    begin
      a0 = 18'd0;
      a1 = 17'd0;
      a2 = 17'd0;
      a3 = 16'd0;
      a4 = 16'd0;
      b0 = 18'd0;
      b1 = 18'd0;
      b2 = 17'd0;
      b3 = 17'd0;
      for (i = 0; i < 32; i = i + 1) begin
        a0 = a0 | ({18{hot_a[i]}} & bank_a0[i*18 +: 18]);
        a1 = a1 | ({17{hot_a[i]}} & bank_a1[i*17 +: 17]);
        a2 = a2 | ({17{hot_a[i]}} & bank_a2[i*17 +: 17]);
        a3 = a3 | ({16{hot_a[i]}} & bank_a3[i*16 +: 16]);
        a4 = a4 | ({16{hot_a[i]}} & bank_a4[i*16 +: 16]);
        b0 = b0 | ({18{hot_b[i]}} & bank_b0[i*18 +: 18]);
        b1 = b1 | ({18{hot_b[i]}} & bank_b1[i*18 +: 18]);
        b2 = b2 | ({17{hot_b[i]}} & bank_b2[i*17 +: 17]);
        b3 = b3 | ({17{hot_b[i]}} & bank_b3[i*17 +: 17]);
      end
      rest[17:0] = a0 | b0;
      rest[35:18] = {a1[16], a1} | b1;
      rest[53:36] = {a2[16], a2} | {b2[16], b2};
      rest[71:54] = {{2{a3[15]}}, a3} | {b3[16], b3};
      rest[89:72] = {{2{a4[15]}}, a4};
    end
  endfunction

  // source read for the lane groups; the read select is registered and the
  // read itself belongs to the first lane stage
  genvar g;
  genvar h;
  genvar e;
  genvar m;
  genvar s;
  genvar u;
  genvar f;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : sources
      localparam [1:0] GROUP = g;
      wire [2:0]  node = (GROUPS == 4) ? {lane_cycle[3], GROUP} : {lane_cycle[4:3], GROUP[0]};
      reg  [31:0] hot;
      reg         read_valid;
      reg [15:0]  read_metric;
      reg [17:0]  read_residual;
      integer i;

      always @(posedge select_clk) begin
        hot <= one_hot({node, lane_cycle[1:0]});
      end

      always @(*) begin
        read_valid = 1'b0;
        read_metric = 16'd0;
        read_residual = 18'd0;
        for (i = 0; i < 32; i = i + 1) begin
          read_valid = read_valid | (hot[i] & bank_valid[i]);
          read_metric = read_metric | ({16{hot[i]}} & bank_metric[i*16 +: 16]);
          read_residual = read_residual | ({18{hot[i]}} & bank_next[i*18 +: 18]);
        end
      end

      assign source_valid[g] = read_valid;
      assign source_metric[g*16 +: 16] = read_metric;
      assign source_residual[g*18 +: 18] = read_residual;
    end
  endgenerate

  // sorted candidates
  wire [LANES-1:0]            stage3_out_valid;
  wire [LANES*16-1:0]         stage3_out_metric;
  wire [LANES*2-1:0]          stage3_out_index;
  wire [LANES-1:0]            stage3_in_valid;
  wire [LANES*16-1:0]         stage3_in_metric;
  wire [LANES*GROUP_BITS-1:0] stage3_in_index;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : out_sorts
      wire [3:0]  valid;
      wire [63:0] metric;
      wire [7:0]  index;

      mdet_sort #(
        .COUNT      (4),
        .INDEX_BITS (2)
      ) sort (
        .in_valid   (candidate_valid[g*4 +: 4]),
        .in_metric  (candidate_metric[g*64 +: 64]),
        .out_valid  (valid),
        .out_metric (metric),
        .out_index  (index)
      );

      reg [3:0]  stage3_valid;
      reg [63:0] stage3_metric;
      reg [7:0]  stage3_index;

      always @(posedge select_clk) begin
        stage3_valid <= valid;
        stage3_metric <= metric;
        stage3_index <= index;
      end

      assign stage3_out_valid[g*4 +: 4] = stage3_valid;
      assign stage3_out_metric[g*64 +: 64] = stage3_metric;
      assign stage3_out_index[g*8 +: 8] = stage3_index;
    end

    for (g = 0; g < 4; g = g + 1) begin : in_sorts
      wire [GROUPS-1:0]            lane_valid;
      wire [GROUPS*16-1:0]         lane_metric;
      wire [GROUPS-1:0]            valid;
      wire [GROUPS*16-1:0]         metric;
      wire [GROUPS*GROUP_BITS-1:0] index;
      for (h = 0; h < GROUPS; h = h + 1) begin : gather
        assign lane_valid[h] = candidate_valid[h*4+g];
        assign lane_metric[h*16 +: 16] = candidate_metric[(h*4+g)*16 +: 16];
      end

      mdet_sort #(
        .COUNT      (GROUPS),
        .INDEX_BITS (GROUP_BITS)
      ) sort (
        .in_valid   (lane_valid),
        .in_metric  (lane_metric),
        .out_valid  (valid),
        .out_metric (metric),
        .out_index  (index)
      );

      reg [GROUPS-1:0]            stage3_valid;
      reg [GROUPS*16-1:0]         stage3_metric;
      reg [GROUPS*GROUP_BITS-1:0] stage3_index;

      always @(posedge select_clk) begin
        stage3_valid <= valid;
        stage3_metric <= metric;
        stage3_index <= index;
      end

      assign stage3_in_valid[g*GROUPS +: GROUPS] = stage3_valid;
      assign stage3_in_metric[g*GROUPS*16 +: GROUPS*16] = stage3_metric;
      assign stage3_in_index[g*GROUPS*GROUP_BITS +: GROUPS*GROUP_BITS] = stage3_index;
    end
  endgenerate

  // best-four lists
  wire [31:0]  out_valid;
  wire [511:0] out_metric;
  wire [159:0] out_tag;
  wire [31:0]  in_valid;
  wire [511:0] in_metric;
  wire [159:0] in_tag;

  // a group's outgoing lists share one merge, and so do the two incoming lists of a lane position
  localparam PARTS = 8 / GROUPS;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : outgoing
      integer i;
      wire [19:0]         tags;
      wire [PARTS-1:0]    enable;
      wire [PARTS*4-1:0]  valid;
      wire [PARTS*64-1:0] metric;
      wire [PARTS*20-1:0] tag;
      for (e = 0; e < 4; e = e + 1) begin : tag_fields
        assign tags[e*5 +: 5] = {batch_cycle[2], stage3_out_index[g*8+e*2 +: 2], batch_cycle[1:0]};
      end
      reg [PARTS-1:0] stage3_enable;
      reg             stage3_first;

      always @(posedge select_clk) begin
        for (i = 0; i < PARTS; i = i + 1) begin
          stage3_enable[i] <= ~rst & next_issue & (next_cycle[5:3] == i);
        end
        stage3_first <= next_cycle[2:0] == 3'd0;
      end

      assign enable = stage3_enable;

      for (h = 0; h < PARTS; h = h + 1) begin : parts
        assign out_valid[(h*GROUPS+g)*4 +: 4] = valid[h*4 +: 4];
        assign out_metric[(h*GROUPS+g)*64 +: 64] = metric[h*64 +: 64];
        assign out_tag[(h*GROUPS+g)*20 +: 20] = tag[h*20 +: 20];
      end

      mdet_list #(
        .NEW   (4),
        .LISTS (PARTS)
      ) list (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .enable      (enable),
        .first       (stage3_first),
        .new_valid   (stage3_out_valid[g*4 +: 4]),
        .new_metric  (stage3_out_metric[g*64 +: 64]),
        .new_tag     (tags),
        .list_valid  (valid),
        .list_metric (metric),
        .list_tag    (tag)
      );
    end

    for (g = 0; g < 4; g = g + 1) begin : incoming
      wire [GROUPS*5-1:0] tags;
      wire [1:0]          enable;
      wire [7:0]          valid;
      wire [127:0]        metric;
      wire [39:0]         tag;
      for (e = 0; e < GROUPS; e = e + 1) begin : tag_fields
        wire [GROUP_BITS-1:0] index = stage3_in_index[(g*GROUPS+e)*GROUP_BITS +: GROUP_BITS];
        if (GROUPS == 4) begin : four
          assign tags[e*5 +: 5] = {batch_cycle[3], index, batch_cycle[1:0]};
        end else begin : two
          assign tags[e*5 +: 5] = {batch_cycle[4:3], index, batch_cycle[1:0]};
        end
      end
      reg [1:0] stage3_enable;
      reg       stage3_first;

      always @(posedge select_clk) begin
        if (rst) begin
          stage3_enable <= 2'b00;
        end else begin
          stage3_enable <= {next_issue & next_cycle[2], next_issue & ~next_cycle[2]};
        end
        stage3_first <= next_cycle < 6'd8 && next_cycle[1:0] == 2'd0;
      end

      assign enable = stage3_enable;

      for (h = 0; h < 2; h = h + 1) begin : blocks
        assign in_valid[(h*4+g)*4 +: 4] = valid[h*4 +: 4];
        assign in_metric[(h*4+g)*64 +: 64] = metric[h*64 +: 64];
        assign in_tag[(h*4+g)*20 +: 20] = tag[h*20 +: 20];
      end

      mdet_list #(
        .NEW   (GROUPS),
        .LISTS (2)
      ) list (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .enable      (enable),
        .first       (stage3_first),
        .new_valid   (stage3_in_valid[g*GROUPS +: GROUPS]),
        .new_metric  (stage3_in_metric[g*GROUPS*16 +: GROUPS*16]),
        .new_tag     (tags),
        .list_valid  (valid),
        .list_metric (metric),
        .list_tag    (tag)
      );
    end

    // an empty list reads as the largest metric
    for (m = 0; m < 8; m = m + 1) begin : heads
      assign s2_metric[m*16 +: 16] = in_metric[m*64 +: 16] | {16{~in_valid[m*4]}};
      assign s2_metric[(8+m)*16 +: 16] = out_metric[m*64 +: 16] | {16{~out_valid[m*4]}};
    end
  endgenerate

  // table bus: fields 0 and 1 are the halves of the column table, 2 and 3 the top-layer fields
  wire [3:0] table_clk;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : table_gates
      mdet_clock_gate gate (
        .clk         (clk),
        .enable      ((table_valid && table_field == t) | rst),
        .test_enable (scan_en),
        .gated_clk   (table_clk[t])
      );
    end
  endgenerate

  (* keep *) reg [1:0]   top_modulation;
  (* keep *) reg [1:0]   drain_modulation;
  (* keep *) reg [1:0]   narrow_modulation;
  (* keep *) reg [1:0]   full_modulation;
  (* keep *) reg [185:0] top_metric_low;
  (* keep *) reg [69:0]  top_metric_high;
  (* keep *) reg [31:0]  top_list;
  (* keep *) reg [71:0]  top_y;
  reg [185:0] drain_table_low;
  reg [185:0] drain_table_high;
  wire [255:0] top_metric = {top_metric_high, top_metric_low};
  wire [371:0] drain_table = {drain_table_high, drain_table_low};

  always @(posedge table_clk[0]) begin
    drain_table_low <= table_data;
  end

  always @(posedge table_clk[1]) begin
    drain_table_high <= table_data;
  end

  always @(posedge table_clk[2]) begin
    top_metric_low <= table_data;
  end

  always @(posedge table_clk[3]) begin
    top_metric_high <= table_data[69:0];
    top_y <= table_data[141:70];
    top_list <= table_data[173:142];
    top_modulation <= table_data[175:174];
    drain_modulation <= table_data[175:174];
    narrow_modulation <= table_data[175:174];
    full_modulation <= table_data[175:174];
  end

  // metrics and amplitudes of the top-layer ranks, one cycle after the copies
  reg [63:0] rank_metric7;
  reg [63:0] rank_metric8;
  reg [11:0] rank_amplitude8;
  integer r;

  always @(posedge select_clk) begin
    for (r = 0; r < 4; r = r + 1) begin
      rank_metric7[r*16 +: 16] <= top_metric[top_list[r*4 +: 3]*16 +: 16];
      rank_metric8[r*16 +: 16] <= top_metric[(8+top_list[(4+r)*4 +: 3])*16 +: 16];
      rank_amplitude8[r*3 +: 3] <= amplitude(top_list[(4+r)*4 +: 3], top_modulation);
    end
  end

  // the column table of a stage arrives in drain cycles 35 and 0, and the label follows it
  wire [2:0] drain_table_stage = (drain_cycle == PERIOD - 1) ? drain_stage + 3'd1 : drain_stage;
  reg  [2:0] drain_table_loaded;

  always @(posedge select_clk) begin
    drain_table_loaded <= drain_table_stage;
  end

  // the full pickup lags the drain, so it keeps its own copy, taken while the
  // drain table holds the full pickup's stage and before the next table arrives
  wire [2:0] full_table_stage = (full_cycle == PERIOD - 1) ? full_stage + 3'd1 : full_stage;
  wire full_table_clk;
  reg [371:0] full_table;

  mdet_clock_gate full_table_gate (
    .clk         (clk),
    .enable      ((window && drain_table_loaded == full_table_stage && drain_cycle != PERIOD - 1) | rst),
    .test_enable (scan_en),
    .gated_clk   (full_table_clk)
  );

  always @(posedge full_table_clk) begin
    full_table <= drain_table;
  end

  function [17:0] top_residual;
    input [71:0] y;
    input [2:0] layer;
    begin
      top_residual = {{6{y[(layer-1)*12+11]}}, y[(layer-1)*12 +: 12]};
    end
  endfunction

  // column 8 from the column-7 slots: r(k,8) is -r(k+1,7) for odd k and r(k-1,7) for even k
  function [17:0] top_extend;
    input [71:0] y;
    input [371:0] terms;
    input [2:0] slot;
    input [2:0] amp;
    begin
      if (slot[0]) begin
        top_extend = apply(top_residual(y, 3'd6 - slot), term(terms[(slot-1)*62 +: 62], 1'b1, amp));
      end else begin
        top_extend = apply(top_residual(y, 3'd6 - slot), term(terms[(slot+1)*62 +: 62], 1'b0, amp));
      end
    end
  endfunction

  // narrow pickup, one rank of four incoming lists a cycle
  wire        narrow_active = narrow_run && narrow_stage != 3'd7 && narrow_cycle < 6'd8;
  wire        narrow_top = narrow_stage == 3'd0;
  wire [1:0]  narrow_rank = narrow_cycle[1:0];
  wire [3:0]  narrow_t8 = top_list[(4+narrow_rank)*4 +: 4];
  wire [1:0]  narrow_next_rank = (narrow_cycle == PERIOD - 1) ? 2'd0 : narrow_rank + 2'd1;
  reg  [2:0]  narrow_rank_amplitude;
  reg  [15:0] narrow_rank_metric;

  always @(posedge select_clk) begin
    narrow_rank_amplitude <= rank_amplitude8[narrow_next_rank*3 +: 3];
    narrow_rank_metric <= rank_metric8[narrow_next_rank*16 +: 16];
  end

  wire [17:0] narrow_top_residual = top_extend(top_y, drain_table, 3'd0, narrow_rank_amplitude);

  // the list read, the store read and the add take a cycle each, so the
  // next residual lands one cycle ahead of the next stage's source read
  reg         narrow_stage_a_active;
  reg         narrow_stage_a_top;
  reg         narrow_stage_a_bank_a;
  reg [2:0]   narrow_stage_a_cycle;
  reg [17:0]  narrow_stage_a_top_residual;
  reg         narrow_stage_b_active;
  reg [2:0]   narrow_stage_b_cycle;

  always @(posedge select_clk) begin
    if (rst) begin
      narrow_stage_a_active <= 1'b0;
      narrow_stage_b_active <= 1'b0;
    end else begin
      narrow_stage_a_active <= narrow_active;
      narrow_stage_b_active <= narrow_stage_a_active;
    end
    narrow_stage_a_top <= narrow_top;
    narrow_stage_a_bank_a <= narrow_stage[0];
    narrow_stage_a_cycle <= narrow_cycle[2:0];
    narrow_stage_a_top_residual <= narrow_top_residual;
    narrow_stage_b_cycle <= narrow_stage_a_cycle;
  end

  wire [3:0]  narrow_write_valid;
  wire [63:0] narrow_write_metric;
  wire [19:0] narrow_write_tag;
  wire [71:0] narrow_write_next;

  generate
    for (u = 0; u < 4; u = u + 1) begin : narrow
      localparam [1:0] UNIT = u;
      wire [2:0]  node = {narrow_cycle[2], UNIT};
      reg         list_valid;
      reg [15:0]  list_metric;
      reg [4:0]   list_tag;
      integer i;

      always @(*) begin
        list_valid = 1'b0;
        list_metric = 16'd0;
        list_tag = 5'd0;
        for (i = 0; i < 8; i = i + 1) begin
          list_valid = list_valid | ({narrow_cycle[2], narrow_rank} == i && in_valid[(i/4*4+UNIT)*4+i%4]);
          list_metric = list_metric | ({16{{narrow_cycle[2], narrow_rank} == i}} & in_metric[((i/4*4+UNIT)*4+i%4)*16 +: 16]);
          list_tag = list_tag | ({5{{narrow_cycle[2], narrow_rank} == i}} & in_tag[((i/4*4+UNIT)*4+i%4)*5 +: 5]);
        end
      end

      wire        top_valid = narrow_t8[3] & symbol_in_range(node, narrow_modulation);
      wire [15:0] top_sum = saturated_sum(top_metric[node*16 +: 16], narrow_rank_metric);

      reg        stage_a_valid;
      reg [15:0] stage_a_metric;
      reg [4:0]  stage_a_tag;

      always @(posedge select_clk) begin
        stage_a_valid <= narrow_top ? top_valid : list_valid;
        stage_a_metric <= narrow_top ? top_sum : list_metric;
        stage_a_tag <= narrow_top ? {narrow_t8[2:0], narrow_rank} : list_tag;
      end

      assign narrow_write_valid[u] = stage_a_valid;
      assign narrow_write_metric[u*16 +: 16] = stage_a_metric;
      assign narrow_write_tag[u*5 +: 5] = stage_a_tag;

      // slot 0 of the source, from the bank of this stage
      wire [31:0] hot = one_hot(stage_a_tag);
      reg  [17:0] stored;

      always @(*) begin
        stored = 18'd0;
        for (i = 0; i < 32; i = i + 1) begin
          stored = stored | ({18{hot[i] & narrow_stage_a_bank_a}} & rest_a0[i*18 +: 18])
                          | ({18{hot[i] & ~narrow_stage_a_bank_a}} & rest_b0[i*18 +: 18]);
        end
      end

      reg [17:0] stage_b_source;
      reg [16:0] stage_b_product;

      always @(posedge select_clk) begin
        stage_b_source <= narrow_stage_a_top ? narrow_stage_a_top_residual : stored;
        stage_b_product <= term(drain_table[61:0], 1'b0, amplitude({narrow_stage_a_cycle[2], UNIT}, narrow_modulation));
      end

      assign narrow_write_next[u*18 +: 18] = apply(stage_b_source, stage_b_product);
    end
  endgenerate

  // full pickup: tag read, source read, extension
  wire       full_active = full_run && full_stage != 3'd7 && full_cycle < ISSUE;
  wire       full_top = full_stage == 3'd0;
  wire [1:0] full_rank = full_cycle[2:1];
  reg                  full_stage_a_top;
  reg  [2:0]           full_stage_a_amplitude;
  wire [89:0]          full_top_residual;

  generate
    for (s = 0; s < 5; s = s + 1) begin : full_top_slots
      assign full_top_residual[s*18 +: 18] = top_extend(top_y, full_table, s + 1, full_stage_a_amplitude);
    end
  endgenerate

  reg                  full_stage_b_bank_b;
  wire [CHAINS-1:0]    full_stage_b_active;
  wire [CHAINS*5-1:0]  full_stage_b_entry;
  wire [CHAINS*90-1:0] full_write;

  always @(posedge select_clk) begin
    full_stage_a_top <= full_top;
    full_stage_a_amplitude <= rank_amplitude8[full_rank*3 +: 3];
  end

  generate
    for (f = 0; f < CHAINS; f = f + 1) begin : full
      localparam [0:0] UNIT = f;
      wire [2:0]  node = (CHAINS == 2) ? {full_cycle[3], full_cycle[0], UNIT} : {full_cycle[4:3], full_cycle[0]};
      wire [4:0]  entry = {node, full_rank};
      wire [31:0] entry_hot = one_hot(entry);
      reg  [4:0]  source_entry;
      integer i;

      always @(*) begin
        source_entry = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
          source_entry = source_entry | ({5{entry_hot[i]}} & bank_tag[i*5 +: 5]);
        end
      end

      wire [31:0] source_hot = one_hot(source_entry);
      reg         stage_a_active;
      reg [4:0]   stage_a_entry;
      reg [31:0]  stage_a_hot_a;
      reg [31:0]  stage_a_hot_b;

      always @(posedge select_clk) begin
        if (rst) begin
          stage_a_active <= 1'b0;
        end else begin
          stage_a_active <= full_active;
        end
        stage_a_entry <= entry;
        stage_a_hot_a <= source_hot & {32{full_stage[0]}};
        stage_a_hot_b <= source_hot & {32{~full_stage[0]}};
      end

      wire [89:0] stored = rest(stage_a_hot_a, stage_a_hot_b, rest_a0, rest_a1, rest_a2, rest_a3, rest_a4,
                                rest_b0, rest_b1, rest_b2, rest_b3);
      reg         stage_b_active;
      reg [4:0]   stage_b_entry;
      reg [89:0]  stage_b_residual;
      reg [84:0]  stage_b_product;

      always @(posedge select_clk) begin
        if (rst) begin
          stage_b_active <= 1'b0;
        end else begin
          stage_b_active <= stage_a_active;
        end
        stage_b_entry <= stage_a_entry;
        stage_b_residual <= full_stage_a_top ? full_top_residual : {18'd0, stored[89:18]};
        for (i = 0; i < 5; i = i + 1) begin
          stage_b_product[i*17 +: 17] <= term(full_table[(i+1)*62 +: 62], 1'b0, amplitude(stage_a_entry[4:2], full_modulation));
        end
      end

      assign full_stage_b_active[f] = stage_b_active;
      assign full_stage_b_entry[f*5 +: 5] = stage_b_entry;

      for (s = 0; s < 5; s = s + 1) begin : results
        assign full_write[f*90+s*18 +: 18] = apply(stage_b_residual[s*18 +: 18], stage_b_product[s*17 +: 17]);
      end
    end
  endgenerate

  reg full_stage_a_bank_b;

  always @(posedge select_clk) begin
    full_stage_a_bank_b <= full_stage[0];
    full_stage_b_bank_b <= full_stage_a_bank_b;
  end

  // store entries, each field group behind its own clock gate
  generate
    for (m = 0; m < 32; m = m + 1) begin : store
      localparam [4:0] ENTRY = m;
      localparam UNIT = ENTRY[3:2];
      localparam FULL_UNIT = (CHAINS == 2) ? ENTRY[2] : 0;
      wire tag_write = narrow_stage_a_active && narrow_stage_a_cycle == {ENTRY[4], ENTRY[1:0]};
      wire next_write = narrow_stage_b_active && narrow_stage_b_cycle == {ENTRY[4], ENTRY[1:0]};
      wire rest_write = full_stage_b_active[FULL_UNIT] && full_stage_b_entry[FULL_UNIT*5 +: 5] == ENTRY;
      wire rest_a_write = rest_write && !full_stage_b_bank_b;
      wire rest_b_write = rest_write && full_stage_b_bank_b;
      wire tag_clk;
      wire next_clk;
      wire rest_a_clk;
      wire rest_b_clk;
      wire [89:0] value = full_write[FULL_UNIT*90 +: 90];

      mdet_clock_gate tag_gate (
        .clk         (clk),
        .enable      (tag_write | rst),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      mdet_clock_gate next_gate (
        .clk         (clk),
        .enable      (next_write | rst),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
      );

      mdet_clock_gate rest_a_gate (
        .clk         (clk),
        .enable      (rest_a_write | rst),
        .test_enable (scan_en),
        .gated_clk   (rest_a_clk)
      );

      mdet_clock_gate rest_b_gate (
        .clk         (clk),
        .enable      (rest_b_write | rst),
        .test_enable (scan_en),
        .gated_clk   (rest_b_clk)
      );

      reg        valid;
      reg [15:0] metric;
      reg [4:0]  tag;
      reg [17:0] next;
      reg [17:0] a0;
      reg [16:0] a1;
      reg [16:0] a2;
      reg [15:0] a3;
      reg [15:0] a4;
      reg [17:0] b0;
      reg [17:0] b1;
      reg [16:0] b2;
      reg [16:0] b3;

      always @(posedge tag_clk) begin
        valid <= narrow_write_valid[UNIT];
        metric <= narrow_write_metric[UNIT*16 +: 16];
        tag <= narrow_write_tag[UNIT*5 +: 5];
      end

      always @(posedge next_clk) begin
        next <= narrow_write_next[UNIT*18 +: 18];
      end

      always @(posedge rest_a_clk) begin
        a0 <= value[17:0];
        a1 <= value[34:18];
        a2 <= value[52:36];
        a3 <= value[69:54];
        a4 <= value[87:72];
      end

      always @(posedge rest_b_clk) begin
        b0 <= value[17:0];
        b1 <= value[35:18];
        b2 <= value[52:36];
        b3 <= value[70:54];
      end

      assign bank_valid[m] = valid;
      assign bank_metric[m*16 +: 16] = metric;
      assign bank_tag[m*5 +: 5] = tag;
      assign bank_next[m*18 +: 18] = next;
      assign rest_a0[m*18 +: 18] = a0;
      assign rest_a1[m*17 +: 17] = a1;
      assign rest_a2[m*17 +: 17] = a2;
      assign rest_a3[m*16 +: 16] = a3;
      assign rest_a4[m*16 +: 16] = a4;
      assign rest_b0[m*18 +: 18] = b0;
      assign rest_b1[m*18 +: 18] = b1;
      assign rest_b2[m*17 +: 17] = b2;
      assign rest_b3[m*17 +: 17] = b3;
    end
  endgenerate

  // drain: list read, source read, extension into the chain record
  wire       drain_active = drain_run && drain_stage != 3'd7 && drain_cycle < ISSUE;
  wire       drain_top = drain_stage == 3'd0;
  wire [2:0] drain_top_node = (CHAINS == 2) ? drain_cycle[3:1] : drain_cycle[4:2];
  reg          drain_stage_a_top;
  reg  [2:0]   drain_stage_a_amplitude;
  wire [107:0] drain_top_residual;

  generate
    for (s = 0; s < 6; s = s + 1) begin : drain_top_slots
      assign drain_top_residual[s*18 +: 18] = top_extend(top_y, drain_table, s, drain_stage_a_amplitude);
    end
  endgenerate

  reg  [2:0]   drain_stage_a_stage;
  reg          drain_stage_a_par;
  reg  [2:0]   drain_stage_b_stage;
  reg          drain_stage_b_par;

  always @(posedge select_clk) begin
    drain_stage_a_top <= drain_top;
    drain_stage_a_amplitude <= amplitude(drain_top_node, drain_modulation);
    drain_stage_a_stage <= drain_stage;
    drain_stage_a_par <= drain_par;
    drain_stage_b_stage <= drain_stage_a_stage;
    drain_stage_b_par <= drain_stage_a_par;
  end

  wire [CHAINS-1:0]     drain_stage_b_active;
  wire [CHAINS-1:0]     drain_stage_b_valid;
  wire [CHAINS*16-1:0]  drain_stage_b_metric;
  wire [CHAINS*3-1:0]   drain_stage_b_node;
  wire [CHAINS*102-1:0] drain_stage_b_product;
  wire [CHAINS*108-1:0] drain_stage_b_residual;

  generate
    for (f = 0; f < CHAINS; f = f + 1) begin : drain
      localparam [0:0] UNIT = f;
      wire [2:0] list_node = (CHAINS == 2) ? {drain_cycle[3], UNIT, drain_cycle[2]} : {drain_cycle[4:3], drain_cycle[2]};
      wire [1:0] top_rank = (CHAINS == 2) ? {drain_cycle[0], UNIT} : drain_cycle[1:0];
      wire [3:0] t7 = top_list[top_rank*4 +: 4];
      wire [31:0] slot_hot = one_hot({list_node, drain_cycle[1:0]});
      reg         list_valid;
      reg [15:0]  list_metric;
      reg [4:0]   list_tag;
      integer i;

      always @(*) begin
        list_valid = 1'b0;
        list_metric = 16'd0;
        list_tag = 5'd0;
        for (i = 0; i < 32; i = i + 1) begin
          list_valid = list_valid | (slot_hot[i] & out_valid[i]);
          list_metric = list_metric | ({16{slot_hot[i]}} & out_metric[i*16 +: 16]);
          list_tag = list_tag | ({5{slot_hot[i]}} & out_tag[i*5 +: 5]);
        end
      end

      wire        top_valid = t7[3] & symbol_in_range(drain_top_node, drain_modulation);
      wire [15:0] top_sum = saturated_sum(top_metric[(8+drain_top_node)*16 +: 16], rank_metric7[top_rank*16 +: 16]);

      reg         stage_a_active;
      reg         stage_a_valid;
      reg [15:0]  stage_a_metric;
      reg [2:0]   stage_a_node;
      reg [2:0]   stage_a_target;
      reg [31:0]  stage_a_hot_a;
      reg [31:0]  stage_a_hot_b;
      wire [31:0] source_hot = one_hot({list_node, list_tag[1:0]});

      always @(posedge select_clk) begin
        if (rst) begin
          stage_a_active <= 1'b0;
        end else begin
          stage_a_active <= drain_active;
        end
        stage_a_valid <= drain_top ? top_valid : list_valid;
        stage_a_metric <= drain_top ? top_sum : list_metric;
        stage_a_node <= drain_top ? drain_top_node : list_node;
        stage_a_target <= drain_top ? t7[2:0] : list_tag[4:2];
        stage_a_hot_a <= source_hot & {32{drain_stage[0]}};
        stage_a_hot_b <= source_hot & {32{~drain_stage[0]}};
      end

      wire [89:0] stored = rest(stage_a_hot_a, stage_a_hot_b, rest_a0, rest_a1, rest_a2, rest_a3, rest_a4,
                                rest_b0, rest_b1, rest_b2, rest_b3);

      reg         stage_b_active;
      reg         stage_b_valid;
      reg [15:0]  stage_b_metric;
      reg [2:0]   stage_b_node;
      reg [107:0] stage_b_residual;
      reg [101:0] stage_b_product;

      always @(posedge select_clk) begin
        if (rst) begin
          stage_b_active <= 1'b0;
        end else begin
          stage_b_active <= stage_a_active;
        end
        stage_b_valid <= stage_a_valid;
        stage_b_metric <= stage_a_metric;
        stage_b_node <= stage_a_node;
        stage_b_residual <= drain_stage_a_top ? drain_top_residual : {18'd0, stored};
        for (i = 0; i < 6; i = i + 1) begin
          stage_b_product[i*17 +: 17] <= term(drain_table[i*62 +: 62], 1'b0, amplitude(stage_a_target, drain_modulation));
        end
      end

      assign drain_stage_b_active[f] = stage_b_active;
      assign drain_stage_b_valid[f] = stage_b_valid;
      assign drain_stage_b_metric[f*16 +: 16] = stage_b_metric;
      assign drain_stage_b_node[f*3 +: 3] = stage_b_node;
      assign drain_stage_b_product[f*102 +: 102] = stage_b_product;
      assign drain_stage_b_residual[f*108 +: 108] = stage_b_residual;
    end
  endgenerate

  integer c;

`ifndef SYNTHESIS
  // a list is complete after its last merge of the stage and must be read out
  // by the drain, the narrow pickup or the stage-2 heads before its next first merge
  reg [7:0] out_pending;
  reg [7:0] in_pending;
  reg reset_seen = 1'b0;
  integer l;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (rst || !reset_seen) begin
      out_pending <= 8'd0;
      in_pending <= 8'd0;
    end else begin
      for (l = 0; l < 8; l = l + 1) begin
        if (batch_issue && batch_cycle[5:3] == l / GROUPS) begin
          if (batch_cycle[2:0] == 3'd0) begin
            assert (!out_pending[l])
              else $error("%m: outgoing list %0d rewritten before it was drained", l);
          end
          if (batch_cycle[2:0] == 3'd7) begin
            out_pending[l] <= 1'b1;
          end
        end
        if (batch_issue && batch_cycle[2] == l / 4) begin
          if (batch_cycle < 8 && batch_cycle[1:0] == 2'd0) begin
            assert (!in_pending[l])
              else $error("%m: incoming list %0d rewritten before it was picked up", l);
          end
          if (batch_cycle == ISSUE - 8 + 4 * (l / 4) + 3) begin
            in_pending[l] <= 1'b1;
          end
        end
        if (narrow_active && !narrow_top && {narrow_cycle[2], 2'b00} + l % 4 == l) begin
          assert (in_pending[l])
            else $error("%m: incoming list %0d picked up before it was complete", l);
          if (narrow_rank == 2'd3) begin
            in_pending[l] <= 1'b0;
          end
        end
      end
      for (c = 0; c < CHAINS; c = c + 1) begin
        if (drain_active && !drain_top) begin
          l = (CHAINS == 2) ? drain_cycle[3] * 4 + c * 2 + drain_cycle[2] : drain_cycle[4:3] * 2 + drain_cycle[2];
          assert (out_pending[l])
            else $error("%m: outgoing list %0d drained before it was complete", l);
          if (drain_cycle[1:0] == 2'd3) begin
            out_pending[l] <= 1'b0;
          end
        end
      end
      if (s2_valid) begin
        out_pending <= 8'd0;
        in_pending <= 8'd0;
      end
    end
  end
`endif

  // chain records: residual slot j is layer n-1-j of the column n = 7 - stage
  wire [3:0] drain_column = 4'd7 - drain_stage_b_stage;
  reg  [CHAINS*108-1:0] drain_record;
  reg  [17:0] extended;
  integer j;
  integer k;

  always @(*) begin
    drain_record = {CHAINS*108{1'b0}};
    for (c = 0; c < CHAINS; c = c + 1) begin
      for (j = 0; j < 6; j = j + 1) begin
        extended = apply(drain_stage_b_residual[c*108+j*18 +: 18], drain_stage_b_product[c*102+j*17 +: 17]);
        for (k = 1; k <= 6; k = k + 1) begin
          drain_record[c*108+(k-1)*18 +: 18] = drain_record[c*108+(k-1)*18 +: 18] | ({18{drain_column == k + 1 + j}} & extended);
        end
      end
    end
  end

  always @(posedge select_clk) begin
    if (rst) begin
      chain_valid <= 2'b00;
    end else begin
      chain_valid <= {CHAINS == 2 && drain_stage_b_active[CHAINS-1] && drain_stage_b_valid[CHAINS-1],
                      drain_stage_b_active[0] && drain_stage_b_valid[0]};
    end
    for (c = 0; c < 2; c = c + 1) begin
      if (c < CHAINS) begin
        chain_par[c] <= drain_stage_b_par;
        chain_layer[c*4 +: 4] <= 4'd8 - drain_stage_b_stage;
        chain_node[c*3 +: 3] <= drain_stage_b_node[c*3 +: 3];
        chain_metric[c*16 +: 16] <= drain_stage_b_metric[c*16 +: 16];
        chain_res[c*108 +: 108] <= drain_record[c*108 +: 108];
      end else begin
        chain_par[c] <= 1'b0;
        chain_layer[c*4 +: 4] <= 4'd0;
        chain_node[c*3 +: 3] <= 3'd0;
        chain_metric[c*16 +: 16] <= 16'd0;
        chain_res[c*108 +: 108] <= 108'd0;
      end
    end
  end

`ifndef SYNTHESIS
  // a column table is whole before the drain reads it and stays until the full pickup has copied it;
  // the top-layer fields are whole before the first drain read and stay until the last stage's drain
  reg [1:0] table_fresh;
  reg [1:0] top_fresh;
  reg       top_reading;
  reg       table_seen = 1'b0;
  wire      table_reads = drain_run && drain_stage != 3'd7 && drain_cycle >= 6'd1 && drain_cycle < PERIOD - 2;

  always @(posedge clk) begin
    if (rst) begin
      table_seen <= 1'b1;
    end
    if (rst || !table_seen) begin
      table_fresh <= 2'b00;
      top_fresh <= 2'b00;
      top_reading <= 1'b0;
    end else begin
      if (table_valid && !table_field[1]) begin
        assert (!table_reads)
          else $error("%m: column table written during the reads of stage %0d", drain_stage);
        table_fresh[table_field[0]] <= 1'b1;
      end
      if (table_valid && table_field[1]) begin
        assert (!top_reading)
          else $error("%m: top-layer fields written between the first and the last read of their detection");
        top_fresh[table_field[0]] <= 1'b1;
      end
      if (drain_active && drain_cycle == 6'd1) begin
        assert (table_fresh == 2'b11)
          else $error("%m: column table of stage %0d read before it was complete", drain_stage);
        table_fresh <= 2'b00;
      end
      if (drain_active && drain_top && drain_cycle == 6'd0) begin
        assert (top_fresh == 2'b11)
          else $error("%m: top-layer fields read before they were complete");
        top_fresh <= 2'b00;
        top_reading <= 1'b1;
      end
      if (drain_run && drain_stage == 3'd5 && drain_cycle == ISSUE + 1) begin
        top_reading <= 1'b0;
      end
    end
  end
`endif

endmodule
