module mdet_feed #(
  parameter LANES = 8
) (
  input              clk,
  input              rst,
  input              start,
  input              start_par,
  output reg         start_allow,
  output             busy,

  input      [959:0] ctx_prod0,
  input      [959:0] ctx_prod1,
  input      [959:0] ctx_prior0,
  input      [959:0] ctx_prior1,
  input      [71:0]  ctx_y0,
  input      [71:0]  ctx_y1,
  input      [255:0] ctx_umet0,
  input      [255:0] ctx_umet1,
  input      [31:0]  ctx_top0,
  input      [31:0]  ctx_top1,
  input      [1:0]   ctx_mod0,
  input      [1:0]   ctx_mod1,

  output reg [127:0] lane_constants,
  output reg         table_valid,
  output reg [1:0]   table_field,
  output reg [185:0] table_data
);

  localparam ISSUE = 256 / LANES;
  localparam PERIOD = ISSUE + 4;
  localparam SPACING = (6 * PERIOD + 1 > 1800 / LANES - 1) ? 6 * PERIOD + 1 : 1800 / LANES - 1;
  localparam FIELD_AGE = 11;
  localparam TABLE_AGE = 13;
  localparam LANE_AGE = ISSUE + 5;
  localparam END_AGE = 273;

  wire [1:0]  active;
  wire [17:0] ages;

  mdet_timeline #(
    .END_AGE (END_AGE)
  ) timeline (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .start_par (start_par),
    .active    (active),
    .ages      (ages)
  );

  assign busy = |active;

  // start_allow stays high while a start in the next cycle keeps the spacing and finds its parity idle
  reg [7:0] since;
  reg       allowed;
  reg       last_par;

  wire [7:0] since_start = start ? 8'd0 : since;

  always @(posedge clk) begin
    if (rst) begin
      since <= 8'hff;
      allowed <= 1'b0;
      last_par <= 1'b1;
      start_allow <= 1'b0;
    end else begin
      if (start) begin
        since <= 8'd1;
        last_par <= start_par;
      end else if (since != 8'hff) begin
        since <= since + 8'd1;
      end
      allowed <= start_allow;
      start_allow <= (since_start >= SPACING - 2) & ~active[~(start ? start_par : last_par)];
    end
  end

  // events of the top's copy of the timeline
  wire [1:0] field_due;
  wire [1:0] table_kick;
  wire [1:0] lane_kick;

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : events
      wire [8:0] age = ages[q*9 +: 9];
      assign field_due[q] = active[q] && (age == FIELD_AGE || age == FIELD_AGE + 1);
      assign table_kick[q] = active[q] && age == TABLE_AGE - 2;
      assign lane_kick[q] = active[q] && age == LANE_AGE - 4;
    end
  endgenerate

  // the lane timer runs three cycles ahead of issue, one for this register and one for the engine's input
  wire       lane_run;
  wire       lane_par;
  wire [2:0] lane_stage;
  wire [5:0] lane_cycle;

  mdet_timer #(
    .PERIOD (PERIOD),
    .STAGES (6)
  ) lane_timer (
    .clk      (clk),
    .rst      (rst),
    .kick     (|lane_kick),
    .kick_par (lane_kick[1]),
    .run      (lane_run),
    .par      (lane_par),
    .stage    (lane_stage),
    .cycle    (lane_cycle)
  );

  // the table timer sends stage s's column table in its cycles 0 and 1, four cycles ahead of the drain
  wire       table_run;
  wire       table_par;
  wire [2:0] table_stage;
  wire [5:0] table_cycle;

  mdet_timer #(
    .PERIOD (PERIOD),
    .STAGES (6)
  ) table_timer (
    .clk      (clk),
    .rst      (rst),
    .kick     (|table_kick),
    .kick_par (table_kick[1]),
    .run      (table_run),
    .par      (table_par),
    .stage    (table_stage),
    .cycle    (table_cycle)
  );

  // symbol constants: chunks of 60 bits are selected before the parity, and the
  // products are negated here, so that the lane groups only load
  wire [1:0] modulation = lane_par ? ctx_mod1 : ctx_mod0;
  wire [2:0] layer = 3'd6 - lane_stage;
  wire [3:0] chunk = {layer - 3'd1, lane_cycle[2]};
  wire [1:0] diagonal = (layer - 3'd1) >> 1;
  reg [59:0] prior_chunk0;
  reg [59:0] prior_chunk1;
  reg [59:0] diagonal_chunk0;
  reg [59:0] diagonal_chunk1;
  integer i;

  always @(*) begin
    prior_chunk0 = 60'd0;
    prior_chunk1 = 60'd0;
    for (i = 0; i < 12; i = i + 1) begin
      prior_chunk0 = prior_chunk0 | ({60{chunk == i}} & ctx_prior0[i*60 +: 60]);
      prior_chunk1 = prior_chunk1 | ({60{chunk == i}} & ctx_prior1[i*60 +: 60]);
    end
    diagonal_chunk0 = 60'd0;
    diagonal_chunk1 = 60'd0;
    for (i = 0; i < 3; i = i + 1) begin
      diagonal_chunk0 = diagonal_chunk0 | ({60{diagonal == i}} & ctx_prod0[i*60 +: 60]);
      diagonal_chunk1 = diagonal_chunk1 | ({60{diagonal == i}} & ctx_prod1[i*60 +: 60]);
    end
  end

  wire [59:0] prior_chunk = lane_par ? prior_chunk1 : prior_chunk0;
  wire [59:0] diagonal_chunk = lane_par ? diagonal_chunk1 : diagonal_chunk0;
  wire [3:0] levels = (modulation == 2'd0) ? 4'd2 : (modulation == 2'd1) ? 4'd4 : 4'd8;
  wire [3:0] half = levels >> 1;

  integer j;
  reg [3:0] symbol;
  reg negative;
  reg [1:0] magnitude;
  reg [14:0] base;
  reg [127:0] constants;

  always @(*) begin
    for (j = 0; j < 4; j = j + 1) begin
      symbol = {lane_cycle[2], 2'b0} + j;
      negative = symbol < half;
      magnitude = negative ? half - 4'd1 - symbol : symbol - half;
      base = 15'd0;
      for (i = 0; i < 4; i = i + 1) begin
        base = base | ({15{magnitude == i}} & diagonal_chunk[i*15 +: 15]);
      end
      constants[j*32 +: 32] = {symbol < levels, negative ? -{base[14], base} : {base[14], base}, prior_chunk[j*15 +: 15]};
    end
  end

  always @(posedge clk) begin
    lane_constants <= constants;
  end

  // column table: slot j holds r(n-1-j, n) for n = 7 - stage, as {zero, negate, four products}
  function [61:0] column_slot;
    input [959:0] prod;
    input [2:0] stage;
    input [2:0] slot;
    reg [4:0] coefficient;
    reg negate;
    reg [59:0] products;
    begin
      case ({stage, slot})
        {3'd0, 3'd0}: {negate, coefficient} = {1'b1, 5'd15};
        {3'd0, 3'd1}: {negate, coefficient} = {1'b0, 5'd14};
        {3'd0, 3'd2}: {negate, coefficient} = {1'b1, 5'd13};
        {3'd0, 3'd3}: {negate, coefficient} = {1'b0, 5'd12};
        {3'd0, 3'd4}: {negate, coefficient} = {1'b1, 5'd9};
        {3'd0, 3'd5}: {negate, coefficient} = {1'b0, 5'd8};
        {3'd1, 3'd1}: {negate, coefficient} = {1'b0, 5'd10};
        {3'd1, 3'd2}: {negate, coefficient} = {1'b0, 5'd11};
        {3'd1, 3'd3}: {negate, coefficient} = {1'b0, 5'd6};
        {3'd1, 3'd4}: {negate, coefficient} = {1'b0, 5'd7};
        {3'd2, 3'd0}: {negate, coefficient} = {1'b1, 5'd11};
        {3'd2, 3'd1}: {negate, coefficient} = {1'b0, 5'd10};
        {3'd2, 3'd2}: {negate, coefficient} = {1'b1, 5'd7};
        {3'd2, 3'd3}: {negate, coefficient} = {1'b0, 5'd6};
        {3'd3, 3'd1}: {negate, coefficient} = {1'b0, 5'd4};
        {3'd3, 3'd2}: {negate, coefficient} = {1'b0, 5'd5};
        {3'd4, 3'd0}: {negate, coefficient} = {1'b1, 5'd5};
        {3'd4, 3'd1}: {negate, coefficient} = {1'b0, 5'd4};
        default: {negate, coefficient} = {1'b0, 5'd16};
      endcase
      case (coefficient)
        5'd4: products = prod[4*60 +: 60];
        5'd5: products = prod[5*60 +: 60];
        5'd6: products = prod[6*60 +: 60];
        5'd7: products = prod[7*60 +: 60];
        5'd8: products = prod[8*60 +: 60];
        5'd9: products = prod[9*60 +: 60];
        5'd10: products = prod[10*60 +: 60];
        5'd11: products = prod[11*60 +: 60];
        5'd12: products = prod[12*60 +: 60];
        5'd13: products = prod[13*60 +: 60];
        5'd14: products = prod[14*60 +: 60];
        5'd15: products = prod[15*60 +: 60];
        default: products = 60'd0;
      endcase
      column_slot = {coefficient == 5'd16, negate, products};
    end
  endfunction

  // table bus beats: fields 0 and 1 are the low and high half of the column table,
  // 2 and 3 the top-layer fields of the newest detection
  wire         table_beat = table_run && table_stage != 3'd7 && table_cycle < 6'd2;
  wire         field_par = field_due[1];
  wire [959:0] table_prod = table_par ? ctx_prod1 : ctx_prod0;
  wire [255:0] field_umet = field_par ? ctx_umet1 : ctx_umet0;
  wire [31:0]  field_top = field_par ? ctx_top1 : ctx_top0;
  wire [71:0]  field_y = field_par ? ctx_y1 : ctx_y0;
  wire [1:0]   field_mod = field_par ? ctx_mod1 : ctx_mod0;
  wire [8:0]   field_age = field_par ? ages[17:9] : ages[8:0];
  reg  [185:0] table_half;
  integer s;

  always @(*) begin
    for (s = 0; s < 3; s = s + 1) begin
      table_half[s*62 +: 62] = column_slot(table_prod, table_stage, s + 3 * table_cycle[0]);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= table_beat | (|field_due);
    end
    if (table_beat) begin
      table_field <= {1'b0, table_cycle[0]};
      table_data <= table_half;
    end else if (field_age == FIELD_AGE) begin
      table_field <= 2'd2;
      table_data <= field_umet[185:0];
    end else begin
      table_field <= 2'd3;
      table_data <= {10'd0, field_mod, field_top, field_y, field_umet[255:186]};
    end
  end

`ifndef SYNTHESIS
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      if (start) begin
        assert (allowed)
          else $error("%m: start without start_allow in the cycle before");
      end
      assert (!(table_beat && (|field_due)))
        else $error("%m: column table and top-layer fields meet on the table bus");
    end
  end
`endif

endmodule
