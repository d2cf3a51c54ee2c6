module mdet_seq #(
  parameter LANES = 8
) (
  input              clk,
  input              rst,
  input              start,
  input              start_par,
  output             lane_window,
  output reg         lane_issue,
  output reg [2:0]   lane_stage,
  output reg [5:0]   lane_cycle,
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
  output reg         s2_par
);

  localparam ISSUE = 256 / LANES;
  localparam PERIOD = ISSUE + 4;
  localparam SPACING = (6 * PERIOD + 1 > 1800 / LANES - 1) ? 6 * PERIOD + 1 : 1800 / LANES - 1;
  localparam CONTEXT_AGE = 12;
  localparam DRAIN_AGE = 16;
  localparam NARROW_AGE = ISSUE + 1;
  localparam FULL_AGE = ISSUE + 3;
  localparam LANE_AGE = ISSUE + 5;
  localparam LANE_LAST = LANE_AGE + 5 * PERIOD + ISSUE - 1;
  localparam S2_AGE = LANE_AGE + 5 * PERIOD + ISSUE + 4;
  localparam END_AGE = S2_AGE + 2;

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
      assign select_due[q] = active[q] & in_window(ages[q*9 +: 9], CONTEXT_AGE - 1, S2_AGE + 1);
      assign lane_due[q] = active[q] & in_window(ages[q*9 +: 9], LANE_AGE - 2, LANE_LAST + 2);
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_par <= 1'b0;
      select_window <= 1'b0;
    end else begin
      s2_valid <= |s2_due;
      s2_par <= s2_due[1];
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

  always @(posedge clk) begin
    if (rst) begin
      lane_issue <= 1'b0;
    end else begin
      lane_issue <= lane_run & (lane_timer_stage != 3'd7) & (lane_timer_cycle < ISSUE);
    end
    lane_stage <= lane_timer_stage;
    lane_cycle <= lane_timer_cycle;
  end

`ifndef SYNTHESIS
  // registers may start random, so nothing is checked before the first reset
  reg reset_seen = 1'b0;
  integer since = 0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      since <= SPACING;
    end else if (start) begin
      since <= 1;
    end else if (since < SPACING) begin
      since <= since + 1;
    end
    if (reset_seen && !rst && start) begin
      assert (since >= SPACING)
        else $error("%m: start closer than %0d cycles to the previous one", SPACING);
      assert (!active[start_par])
        else $error("%m: start of a parity still in flight");
    end
  end
`endif

endmodule
