module mdet_list #(
  parameter NEW = 4,
  parameter LISTS = 2
) (
  input                  clk,
  input                  rst,
  input                  scan_en,
  input  [LISTS-1:0]     enable,
  input                  first,
  input  [NEW-1:0]       new_valid,
  input  [NEW*16-1:0]    new_metric,
  input  [NEW*5-1:0]     new_tag,
  output [LISTS*4-1:0]   list_valid,
  output [LISTS*64-1:0]  list_metric,
  output [LISTS*20-1:0]  list_tag
);

  // one merge serves several lists, because at most one of them takes a batch in a cycle
  wire [LISTS*88-1:0] entries;
  reg  [87:0] old;
  integer n;

  always @(*) begin
    old = 88'd0;
    for (n = 0; n < LISTS; n = n + 1) begin
      old = old | ({88{enable[n]}} & entries[n*88 +: 88]);
    end
  end

  wire [NEW*22-1:0] fresh;

  genvar i;
  genvar j;
  generate
    for (j = 0; j < NEW; j = j + 1) begin : news
      assign fresh[j*22 +: 22] = {~new_valid[j], new_metric[j*16 +: 16], new_tag[j*5 +: 5]};
    end
  endgenerate

  // b < a as a log-depth prefix over (greater, equal) pairs, most significant bit first
  function precedes;
    input [21:0] b;
    input [21:0] a;
    reg [31:0] greater;
    reg [31:0] equal;
    integer width;
    integer k;
    begin
      greater = {10'd0, a & ~b};
      equal = {10'h3ff, ~(a ^ b)};
      for (width = 1; width < 32; width = width * 2) begin
        for (k = 0; k < 32; k = k + 2 * width) begin
          greater[k] = greater[k + width] | (equal[k + width] & greater[k]);
          equal[k] = equal[k + width] & equal[k];
        end
      end
      precedes = greater[0];
    end
  endfunction

  // ahead[4*i+j]: new entry j goes before old entry i, needed where i + j <= 3
  wire [15:0] ahead;

  generate
    for (i = 0; i < 4; i = i + 1) begin : rows
      for (j = 0; j < 4; j = j + 1) begin : columns
        if (j < NEW && i + j <= 3) begin : used
          assign ahead[4*i+j] = precedes(fresh[j*22 +: 22], old[i*22 +: 22]);
        end else begin : unused
          assign ahead[4*i+j] = 1'b0;
        end
      end
    end
  endgenerate

  // slot k takes old entry a when exactly k-a new entries go before it,
  // or new entry b when exactly k-b old entries go before it
  reg [87:0] merged;
  reg take;
  integer k;
  integer a;
  integer b;

  always @(*) begin
    merged = 88'd0;
    for (k = 0; k < 4; k = k + 1) begin
      for (a = 0; a <= k; a = a + 1) begin
        b = k - a;
        take = b <= NEW;
        if (b > 0 && b <= NEW) begin
          take = take & ahead[4*a+b-1];
        end
        if (b < NEW) begin
          take = take & ~ahead[4*a+b];
        end
        merged[k*22 +: 22] = merged[k*22 +: 22] | ({22{take & ~first}} & old[a*22 +: 22]);
      end
      for (b = 0; b <= k && b < NEW; b = b + 1) begin
        a = k - b;
        take = ahead[4*a+b];
        if (a > 0) begin
          take = take & ~ahead[4*(a-1)+b];
        end
        take = first ? b == k : take;
        merged[k*22 +: 22] = merged[k*22 +: 22] | ({22{take}} & fresh[b*22 +: 22]);
      end
      if (k >= NEW) begin
        merged[k*22 +: 22] = merged[k*22 +: 22] | {22{first}};
      end
    end
  end

  generate
    for (i = 0; i < LISTS; i = i + 1) begin : lists
      wire list_clk;

      mdet_clock_gate gate (
        .clk         (clk),
        .enable      (enable[i] | rst),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
      );

      reg [87:0] entry;

      always @(posedge list_clk) begin
        entry <= merged;
      end

      assign entries[i*88 +: 88] = entry;
      for (j = 0; j < 4; j = j + 1) begin : fields
        assign list_valid[i*4+j] = ~entry[j*22+21];
        assign list_metric[(i*4+j)*16 +: 16] = entry[j*22+5 +: 16];
        assign list_tag[(i*4+j)*5 +: 5] = entry[j*22 +: 5];
      end
    end
  endgenerate

endmodule
