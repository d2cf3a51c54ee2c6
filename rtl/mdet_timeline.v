module mdet_timeline #(
  parameter END_AGE = 262
) (
  input            clk,
  input            rst,
  input            start,
  input            start_par,
  output reg [1:0] active,
  output reg [17:0] ages
);

  // one age counter for each parity, age 1 in the cycle after start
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

endmodule
