module mdet_sort #(
  parameter COUNT = 4,
  parameter INDEX_BITS = 2
) (
  input      [COUNT-1:0]            in_valid,
  input      [COUNT*16-1:0]         in_metric,
  output reg [COUNT-1:0]            out_valid,
  output reg [COUNT*16-1:0]         out_metric,
  output reg [COUNT*INDEX_BITS-1:0] out_index
);

  // invalid inputs come last, equal keys keep their input order
  function not_after;
    input [16:0] a;
    input [16:0] b;
    reg [31:0] greater;
    reg [31:0] equal;
    integer width;
    integer k;
    begin
      greater = {15'd0, a & ~b};
      equal = {15'h7fff, ~(a ^ b)};
      for (width = 1; width < 32; width = width * 2) begin
        for (k = 0; k < 32; k = k + 2 * width) begin
          greater[k] = greater[k + width] | (equal[k + width] & greater[k]);
          equal[k] = equal[k + width] & equal[k];
        end
      end
      not_after = ~greater[0];
    end
  endfunction

  wire [COUNT*17-1:0] key;
  wire [COUNT*COUNT-1:0] precedes;
  wire [COUNT*3-1:0] rank;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < COUNT; i = i + 1) begin : keys
      assign key[i*17 +: 17] = {~in_valid[i], in_metric[i*16 +: 16]};
    end

    for (i = 0; i < COUNT; i = i + 1) begin : pairs
      for (j = 0; j < COUNT; j = j + 1) begin : compare
        if (i < j) begin : upper
          assign precedes[i*COUNT+j] = not_after(key[i*17 +: 17], key[j*17 +: 17]);
        end else if (i > j) begin : lower
          assign precedes[i*COUNT+j] = ~precedes[j*COUNT+i];
        end else begin : self
          assign precedes[i*COUNT+j] = 1'b0;
        end
      end
    end

    for (i = 0; i < COUNT; i = i + 1) begin : ranks
      wire [COUNT-1:0] ahead;
      for (j = 0; j < COUNT; j = j + 1) begin : count
        assign ahead[j] = precedes[j*COUNT+i];
      end
      if (COUNT == 4) begin : four
        assign rank[i*3 +: 3] = {2'b0, ahead[0]} + {2'b0, ahead[1]} + {2'b0, ahead[2]} + {2'b0, ahead[3]};
      end else begin : two
        assign rank[i*3 +: 3] = {2'b0, ahead[0]} + {2'b0, ahead[1]};
      end
    end
  endgenerate

  integer p;
  integer q;

  always @(*) begin
    out_valid = {COUNT{1'b0}};
    out_metric = {COUNT*16{1'b0}};
    out_index = {COUNT*INDEX_BITS{1'b0}};
    for (p = 0; p < COUNT; p = p + 1) begin
      for (q = 0; q < COUNT; q = q + 1) begin
        if (rank[q*3 +: 3] == p) begin
          out_valid[p] = out_valid[p] | in_valid[q];
          out_metric[p*16 +: 16] = out_metric[p*16 +: 16] | in_metric[q*16 +: 16];
          out_index[p*INDEX_BITS +: INDEX_BITS] = out_index[p*INDEX_BITS +: INDEX_BITS] | q[INDEX_BITS-1:0];
        end
      end
    end
  end

endmodule
