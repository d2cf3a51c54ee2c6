module mdet_chain_const (
  input          clk,
  input          rst,
  input          active,
  input          scan_en,

  input  [959:0] ctx_prod0,
  input  [959:0] ctx_prod1,
  input  [959:0] ctx_prior0,
  input  [959:0] ctx_prior1,
  input  [143:0] ctx_nbr0,
  input  [143:0] ctx_nbr1,
  input  [1:0]   ctx_mod0,
  input  [1:0]   ctx_mod1,

  output [169:0] diagonal0,
  output [169:0] diagonal1,
  output [169:0] diagonal2,
  output [239:0] column1,
  output [479:0] column2,
  output [239:0] prior1,
  output [239:0] prior2,
  output [239:0] prior3,
  output [239:0] prior4,
  output [239:0] prior5,
  output [239:0] prior6,
  output [47:0]  neighbour1,
  output [47:0]  neighbour2,
  output [47:0]  neighbour3,
  output [47:0]  neighbour4,
  output [47:0]  neighbour5,
  output [47:0]  neighbour6,
  output [3:0]   modulation1,
  output [3:0]   modulation2,
  output [3:0]   modulation3,
  output [3:0]   modulation4,
  output [3:0]   modulation5,
  output [3:0]   modulation6
);

  // {|3r|, |r|, 7r, 5r, 3r, r} of one diagonal coefficient
  function automatic [84:0] diagonal_terms;
    input [59:0] products;
    reg   [14:0] single;
    reg   [14:0] triple;
    begin
      single = products[14] ? -products[14:0] : products[14:0];
      triple = products[29] ? -products[29:15] : products[29:15];
      diagonal_terms = {triple[12:0], single[11:0], products};
    end
  endfunction

  wire gated_clk;

  mdet_clock_gate gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  (* keep *) reg [169:0] diagonal0_clone;
  (* keep *) reg [169:0] diagonal1_clone;
  (* keep *) reg [169:0] diagonal2_clone;
  (* keep *) reg [239:0] column1_clone;
  (* keep *) reg [479:0] column2_clone;
  (* keep *) reg [239:0] prior1_clone;
  (* keep *) reg [239:0] prior2_clone;
  (* keep *) reg [239:0] prior3_clone;
  (* keep *) reg [239:0] prior4_clone;
  (* keep *) reg [239:0] prior5_clone;
  (* keep *) reg [239:0] prior6_clone;
  (* keep *) reg [47:0]  neighbour1_clone;
  (* keep *) reg [47:0]  neighbour2_clone;
  (* keep *) reg [47:0]  neighbour3_clone;
  (* keep *) reg [47:0]  neighbour4_clone;
  (* keep *) reg [47:0]  neighbour5_clone;
  (* keep *) reg [47:0]  neighbour6_clone;
  (* keep *) reg [3:0]   modulation1_clone;
  (* keep *) reg [3:0]   modulation2_clone;
  (* keep *) reg [3:0]   modulation3_clone;
  (* keep *) reg [3:0]   modulation4_clone;
  (* keep *) reg [3:0]   modulation5_clone;
  (* keep *) reg [3:0]   modulation6_clone;

  // every bus holds parity 0 in its lower half
  always @(posedge gated_clk) begin
    diagonal0_clone <= {diagonal_terms(ctx_prod1[0 +: 60]), diagonal_terms(ctx_prod0[0 +: 60])};
    diagonal1_clone <= {diagonal_terms(ctx_prod1[60 +: 60]), diagonal_terms(ctx_prod0[60 +: 60])};
    diagonal2_clone <= {diagonal_terms(ctx_prod1[120 +: 60]), diagonal_terms(ctx_prod0[120 +: 60])};

    column1_clone <= {ctx_prod1[300 +: 60], ctx_prod0[300 +: 60], ctx_prod1[240 +: 60], ctx_prod0[240 +: 60]};
    column2_clone <= {ctx_prod1[660 +: 60], ctx_prod0[660 +: 60], ctx_prod1[600 +: 60], ctx_prod0[600 +: 60],
                      ctx_prod1[420 +: 60], ctx_prod0[420 +: 60], ctx_prod1[360 +: 60], ctx_prod0[360 +: 60]};

    prior1_clone <= {ctx_prior1[0 +: 120], ctx_prior0[0 +: 120]};
    prior2_clone <= {ctx_prior1[120 +: 120], ctx_prior0[120 +: 120]};
    prior3_clone <= {ctx_prior1[240 +: 120], ctx_prior0[240 +: 120]};
    prior4_clone <= {ctx_prior1[360 +: 120], ctx_prior0[360 +: 120]};
    prior5_clone <= {ctx_prior1[480 +: 120], ctx_prior0[480 +: 120]};
    prior6_clone <= {ctx_prior1[600 +: 120], ctx_prior0[600 +: 120]};

    neighbour1_clone <= {ctx_nbr1[0 +: 24], ctx_nbr0[0 +: 24]};
    neighbour2_clone <= {ctx_nbr1[24 +: 24], ctx_nbr0[24 +: 24]};
    neighbour3_clone <= {ctx_nbr1[48 +: 24], ctx_nbr0[48 +: 24]};
    neighbour4_clone <= {ctx_nbr1[72 +: 24], ctx_nbr0[72 +: 24]};
    neighbour5_clone <= {ctx_nbr1[96 +: 24], ctx_nbr0[96 +: 24]};
    neighbour6_clone <= {ctx_nbr1[120 +: 24], ctx_nbr0[120 +: 24]};

    modulation1_clone <= {ctx_mod1, ctx_mod0};
    modulation2_clone <= {ctx_mod1, ctx_mod0};
    modulation3_clone <= {ctx_mod1, ctx_mod0};
    modulation4_clone <= {ctx_mod1, ctx_mod0};
    modulation5_clone <= {ctx_mod1, ctx_mod0};
    modulation6_clone <= {ctx_mod1, ctx_mod0};
  end

  assign diagonal0 = diagonal0_clone;
  assign diagonal1 = diagonal1_clone;
  assign diagonal2 = diagonal2_clone;
  assign column1 = column1_clone;
  assign column2 = column2_clone;
  assign prior1 = prior1_clone;
  assign prior2 = prior2_clone;
  assign prior3 = prior3_clone;
  assign prior4 = prior4_clone;
  assign prior5 = prior5_clone;
  assign prior6 = prior6_clone;
  assign neighbour1 = neighbour1_clone;
  assign neighbour2 = neighbour2_clone;
  assign neighbour3 = neighbour3_clone;
  assign neighbour4 = neighbour4_clone;
  assign neighbour5 = neighbour5_clone;
  assign neighbour6 = neighbour6_clone;
  assign modulation1 = modulation1_clone;
  assign modulation2 = modulation2_clone;
  assign modulation3 = modulation3_clone;
  assign modulation4 = modulation4_clone;
  assign modulation5 = modulation5_clone;
  assign modulation6 = modulation6_clone;

endmodule
