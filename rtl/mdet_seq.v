module mdet_seq #(
  parameter LANES = 16
) (
  input              clk,
  input              rst,
  input              start,
  input              start_par,
  output reg         start_allow,
  input      [959:0] ctx_prod0,
  input      [959:0] ctx_prod1,
  input      [959:0] ctx_prior0,
  input      [959:0] ctx_prior1,
  input      [1:0]   ctx_mod0,
  input      [1:0]   ctx_mod1,
  output             lane_window,
  output reg         lane_issue,
  output reg [2:0]   lane_stage,
  output reg [5:0]   lane_cycle,
  output     [5:0]   lane_read_cycle,
  output     [127:0] lane_constants,
  output reg         select_window,
  output             drain_run,
  output             drain_par,
  output     [2:0]   drain_stage,
  output     [5:0]   drain_cycle,
  output             narrow_run,
  output             narrow_par,
  output     [2:0]   narrow_stage,
  output     [5:0]   narrow_cycle,
  output             full_run,
  output             full_par,
  output     [2:0]   full_stage,
  output     [5:0]   full_cycle,
  output reg         s2_valid,
  output reg         s2_par,
  output reg         finish,
  output reg         finish_par,
  output reg         chain_active,
  output reg         llr_active,
  output             busy,
  output             top_par
);

  localparam ISSUE = 256 / LANES;
  localparam PERIOD = ISSUE + 4;
  localparam SPACING = (6 * PERIOD + 1 > 1800 / LANES - 1) ? 6 * PERIOD + 1 : 1800 / LANES - 1;
  localparam CONTEXT_AGE = 12;
  localparam DRAIN_AGE = 14;
  localparam NARROW_AGE = ISSUE + 1;
  localparam FULL_AGE = ISSUE + 3;
  localparam LANE_AGE = ISSUE + 5;
  localparam LANE_LAST = LANE_AGE + 5 * PERIOD + ISSUE - 1;
  localparam S2_AGE = LANE_AGE + 5 * PERIOD + ISSUE + 4;
  localparam CHAIN_AGE = DRAIN_AGE + 5 * PERIOD + ISSUE + 26;
  localparam FINISH_AGE = (CHAIN_AGE > S2_AGE) ? CHAIN_AGE + 1 : S2_AGE + 1;
  localparam END_AGE = FINISH_AGE + 8;

  // detection timelines by parity, age 1 in the cycle after start
  reg [1:0] active;
  reg [17:0] ages;
  integer p;

  always @(posedge clk) begin
    for (p = 0; p < 2; p = p + 1) begin
      if (rst) begin
        active[p] <= 1'b0;
        ages[p*9 +: 9] <= 9'd0;
      end else if (start && start_par == p) begin
        active[p] <= 1'b1;
        ages[p*9 +: 9] <= 9'd1;
      end else if (active[p]) begin
        ages[p*9 +: 9] <= ages[p*9 +: 9] + 9'd1;
        if (ages[p*9 +: 9] == END_AGE) begin
          active[p] <= 1'b0;
        end
      end
    end
  end

  assign busy = |active;

  function at;
    input [8:0] value;
    input integer when;
    at = value == when;
  endfunction

  function in_window;
    input [8:0] value;
    input integer low;
    input integer high;
    in_window = value >= low && value <= high;
  endfunction

  wire [1:0] drain_kick;
  wire [1:0] narrow_kick;
  wire [1:0] full_kick;
  wire [1:0] lane_kick;
  wire [1:0] s2_due;
  wire [1:0] finish_due;
  wire [1:0] chain_due;
  wire [1:0] llr_due;
  wire [1:0] select_due;
  wire [1:0] lane_due;

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : events
      assign drain_kick[q] = active[q] & at(ages[q*9 +: 9], DRAIN_AGE - 2);
      assign narrow_kick[q] = active[q] & at(ages[q*9 +: 9], NARROW_AGE - 2);
      assign full_kick[q] = active[q] & at(ages[q*9 +: 9], FULL_AGE - 2);
      assign lane_kick[q] = active[q] & at(ages[q*9 +: 9], LANE_AGE - 4);
      assign s2_due[q] = active[q] & at(ages[q*9 +: 9], S2_AGE - 1);
      assign finish_due[q] = active[q] & at(ages[q*9 +: 9], FINISH_AGE - 1);
      assign chain_due[q] = active[q] & in_window(ages[q*9 +: 9], CONTEXT_AGE - 1, FINISH_AGE - 1);
      assign llr_due[q] = active[q] & in_window(ages[q*9 +: 9], CONTEXT_AGE - 1, END_AGE - 1);
      assign select_due[q] = active[q] & in_window(ages[q*9 +: 9], CONTEXT_AGE - 1, S2_AGE + 1);
      assign lane_due[q] = active[q] & in_window(ages[q*9 +: 9], LANE_AGE - 2, LANE_LAST + 2);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_par <= 1'b0;
      finish <= 1'b0;
      finish_par <= 1'b0;
      chain_active <= 1'b0;
      llr_active <= 1'b0;
      select_window <= 1'b0;
    end else begin
      s2_valid <= |s2_due;
      s2_par <= s2_due[1];
      finish <= |finish_due;
      finish_par <= finish_due[1];
      chain_active <= |chain_due;
      llr_active <= |llr_due;
      select_window <= |select_due;
    end
  end

  assign lane_window = |lane_due;

  // unit timers; the lane timer runs two cycles ahead of issue
  wire lane_run;
  wire lane_par;
  wire [2:0] lane_timer_stage;
  wire [5:0] lane_timer_cycle;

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
    .stage    (lane_timer_stage),
    .cycle    (lane_timer_cycle)
  );

  mdet_timer #(
    .PERIOD (PERIOD),
    .STAGES (6)
  ) drain_timer (
    .clk      (clk),
    .rst      (rst),
    .kick     (|drain_kick),
    .kick_par (drain_kick[1]),
    .run      (drain_run),
    .par      (drain_par),
    .stage    (drain_stage),
    .cycle    (drain_cycle)
  );

  mdet_timer #(
    .PERIOD (PERIOD),
    .STAGES (6)
  ) narrow_timer (
    .clk      (clk),
    .rst      (rst),
    .kick     (|narrow_kick),
    .kick_par (narrow_kick[1]),
    .run      (narrow_run),
    .par      (narrow_par),
    .stage    (narrow_stage),
    .cycle    (narrow_cycle)
  );

  mdet_timer #(
    .PERIOD (PERIOD),
    .STAGES (5)
  ) full_timer (
    .clk      (clk),
    .rst      (rst),
    .kick     (|full_kick),
    .kick_par (full_kick[1]),
    .run      (full_run),
    .par      (full_par),
    .stage    (full_stage),
    .cycle    (full_cycle)
  );


  // symbol constants two cycles ahead: chunks of 60 bits are selected before the
  // parity, and the products are negated here, so that the group copies only load
  wire [1:0] modulation = lane_par ? ctx_mod1 : ctx_mod0;
  wire [2:0] layer = 3'd6 - lane_timer_stage;
  wire [3:0] chunk = {layer - 3'd1, lane_timer_cycle[2]};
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
      symbol = {lane_timer_cycle[2], 2'b0} + j;
      negative = symbol < half;
      magnitude = negative ? half - 4'd1 - symbol : symbol - half;
      base = 15'd0;
      for (i = 0; i < 4; i = i + 1) begin
        base = base | ({15{magnitude == i}} & diagonal_chunk[i*15 +: 15]);
      end
      constants[j*32 +: 32] = {symbol < levels, negative ? -{base[14], base} : {base[14], base}, prior_chunk[j*15 +: 15]};
    end
  end

  reg [127:0] next_constants;

  always @(posedge clk) begin
    if (rst) begin
      lane_issue <= 1'b0;
    end else begin
      lane_issue <= lane_run & (lane_timer_stage != 3'd7) & (lane_timer_cycle < ISSUE);
    end
    lane_stage <= lane_timer_stage;
    lane_cycle <= lane_timer_cycle;
    next_constants <= constants;
  end

  assign lane_constants = next_constants;
  assign lane_read_cycle = lane_timer_cycle;

  // start_allow stays high while a start in the next cycle keeps the spacing and finds its parity idle
  reg [7:0] since;
  reg allowed;
  reg last_par;

  assign top_par = last_par;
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

`ifndef SYNTHESIS
  // registers may start random, so nothing is checked before the first reset
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && start) begin
      assert (allowed)
        else $error("%m: start without start_allow in the cycle before");
      assert (since >= SPACING)
        else $error("%m: start closer than %0d cycles to the previous one", SPACING);
      assert (!active[start_par])
        else $error("%m: start of a parity still in flight");
    end
  end
`endif

endmodule
