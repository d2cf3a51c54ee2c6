module mdet_distribute (
  input              clk,
  input              rst,
  input              start,
  input              start_par,

  input      [959:0] ctx_prod0,
  input      [959:0] ctx_prod1,
  input      [959:0] ctx_prior0,
  input      [959:0] ctx_prior1,
  input      [143:0] ctx_nbr0,
  input      [143:0] ctx_nbr1,
  input      [359:0] ctx_gval0,
  input      [359:0] ctx_gval1,
  input      [1:0]   ctx_mod0,
  input      [1:0]   ctx_mod1,
  input      [11:0]  ctx_rcp0,
  input      [11:0]  ctx_rcp1,
  input      [7:0]   ctx_order0,
  input      [7:0]   ctx_order1,
  input      [8:0]   ctx_tag0,
  input      [8:0]   ctx_tag1,

  output reg         dist_valid,
  output reg         dist_par,
  output reg [2:0]   dist_field,
  output reg [255:0] dist_data
);

  // the stream fields of the context are complete after build step 8
  localparam FIRST_STEP = 5'd9;
  localparam LAST_STEP = FIRST_STEP + 5'd7;

  // {|3r|, |r|, 7r, 5r, 3r, r} of one diagonal coefficient
  function [84:0] diagonal_terms;
    input [59:0] products;
    reg   [14:0] single;
    reg   [14:0] triple;
    begin
      single = products[14] ? -products[14:0] : products[14:0];
      triple = products[29] ? -products[29:15] : products[29:15];
      diagonal_terms = {triple[12:0], single[11:0], products};
    end
  endfunction

  // transfer sequence, one beat a step
  reg [4:0] step;
  reg       par;

  always @(posedge clk) begin
    if (rst) begin
      step <= 5'd0;
      par <= 1'b0;
    end else if (start) begin
      step <= 5'd1;
      par <= start_par;
    end else if (step == LAST_STEP) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  wire       sending = step >= FIRST_STEP && step <= LAST_STEP;
  wire [2:0] field = step - FIRST_STEP;

  wire [959:0] prod = par ? ctx_prod1 : ctx_prod0;
  wire [959:0] prior = par ? ctx_prior1 : ctx_prior0;
  wire [143:0] nbr = par ? ctx_nbr1 : ctx_nbr0;
  wire [359:0] gval = par ? ctx_gval1 : ctx_gval0;
  wire [1:0]   modulation = par ? ctx_mod1 : ctx_mod0;
  wire [11:0]  rcp = par ? ctx_rcp1 : ctx_rcp0;
  wire [7:0]   order = par ? ctx_order1 : ctx_order0;
  wire [8:0]   tag = par ? ctx_tag1 : ctx_tag0;

  // beat layout
  reg [255:0] beat;

  always @(*) begin
    case (field)
      3'd0: beat = {1'b0, diagonal_terms(prod[120 +: 60]), diagonal_terms(prod[60 +: 60]), diagonal_terms(prod[0 +: 60])};
      3'd1: beat = {14'd0, modulation, nbr[0 +: 120], prod[300 +: 60], prod[240 +: 60]};
      3'd2: beat = {16'd0, prod[660 +: 60], prod[600 +: 60], prod[420 +: 60], prod[360 +: 60]};
      3'd3: beat = {16'd0, prior[0 +: 240]};
      3'd4: beat = {16'd0, prior[240 +: 240]};
      3'd5: beat = {16'd0, prior[480 +: 240]};
      3'd6: beat = {21'd0, modulation, tag, order, rcp, gval[0 +: 180], nbr[120 +: 24]};
      default: beat = {76'd0, gval[180 +: 180]};
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      dist_valid <= 1'b0;
    end else begin
      dist_valid <= sending;
    end
    dist_par <= par;
    dist_field <= field;
    dist_data <= beat;
  end

`ifndef SYNTHESIS
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst && start) begin
      assert (step == 5'd0)
        else $error("%m: detection started while the previous transfer is running");
    end
    if (reset_seen && !rst && sending && field == 3'd0) begin
      assert (!dist_valid)
        else $error("%m: transfer started while the distribution bus is busy");
    end
  end
`endif

endmodule
