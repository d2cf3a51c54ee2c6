module mdet_chain_const (
  input          clk,
  input          rst,
  input          scan_en,

  input  [13:0]  load_enable,
  input  [255:0] load_data,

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

  // one clock gate for each bus field and parity, since a beat loads one half of a few registers
  wire [13:0] field_clk;

  genvar f;
  generate
    for (f = 0; f < 14; f = f + 1) begin : gates
      mdet_clock_gate gate (
        .clk         (clk),
        .enable      (load_enable[f] | rst),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end
  endgenerate

  // each parity's half of a bus is a register of its own, loaded by its bus field
  wire [84:0]  diagonal0_half [0:1];
  wire [84:0]  diagonal1_half [0:1];
  wire [84:0]  diagonal2_half [0:1];
  wire [119:0] column1_half [0:1];
  wire [239:0] column2_half [0:1];
  wire [119:0] prior1_half [0:1];
  wire [119:0] prior2_half [0:1];
  wire [119:0] prior3_half [0:1];
  wire [119:0] prior4_half [0:1];
  wire [119:0] prior5_half [0:1];
  wire [119:0] prior6_half [0:1];
  wire [119:0] neighbour_half [0:1];
  wire [23:0]  neighbour6_half [0:1];
  wire [11:0]  modulation_half [0:1];

  genvar p;
  generate
    for (p = 0; p < 2; p = p + 1) begin : halves
      (* keep *) reg [84:0]  diagonal0;
      (* keep *) reg [84:0]  diagonal1;
      (* keep *) reg [84:0]  diagonal2;
      (* keep *) reg [119:0] column1;
      (* keep *) reg [239:0] column2;
      (* keep *) reg [119:0] prior1;
      (* keep *) reg [119:0] prior2;
      (* keep *) reg [119:0] prior3;
      (* keep *) reg [119:0] prior4;
      (* keep *) reg [119:0] prior5;
      (* keep *) reg [119:0] prior6;
      (* keep *) reg [119:0] neighbour;
      (* keep *) reg [23:0]  neighbour6;
      (* keep *) reg [11:0]  modulation;

      always @(posedge field_clk[0 + p]) begin
        diagonal0 <= load_data[0 +: 85];
        diagonal1 <= load_data[85 +: 85];
        diagonal2 <= load_data[170 +: 85];
      end

      // neighbour tables of layers 1 to 5 and a modulation copy for each position
      always @(posedge field_clk[2 + p]) begin
        column1 <= load_data[0 +: 120];
        neighbour <= load_data[120 +: 120];
        modulation <= {6{load_data[240 +: 2]}};
      end

      always @(posedge field_clk[4 + p]) begin
        column2 <= load_data[0 +: 240];
      end

      always @(posedge field_clk[6 + p]) begin
        prior1 <= load_data[0 +: 120];
        prior2 <= load_data[120 +: 120];
      end

      always @(posedge field_clk[8 + p]) begin
        prior3 <= load_data[0 +: 120];
        prior4 <= load_data[120 +: 120];
      end

      always @(posedge field_clk[10 + p]) begin
        prior5 <= load_data[0 +: 120];
        prior6 <= load_data[120 +: 120];
      end

      always @(posedge field_clk[12 + p]) begin
        neighbour6 <= load_data[0 +: 24];
      end

      assign diagonal0_half[p] = diagonal0;
      assign diagonal1_half[p] = diagonal1;
      assign diagonal2_half[p] = diagonal2;
      assign column1_half[p] = column1;
      assign column2_half[p] = column2;
      assign prior1_half[p] = prior1;
      assign prior2_half[p] = prior2;
      assign prior3_half[p] = prior3;
      assign prior4_half[p] = prior4;
      assign prior5_half[p] = prior5;
      assign prior6_half[p] = prior6;
      assign neighbour_half[p] = neighbour;
      assign neighbour6_half[p] = neighbour6;
      assign modulation_half[p] = modulation;
    end
  endgenerate

  // every bus holds parity 0 in its lower half; a column bus interleaves the parities by coefficient
  assign diagonal0 = {diagonal0_half[1], diagonal0_half[0]};
  assign diagonal1 = {diagonal1_half[1], diagonal1_half[0]};
  assign diagonal2 = {diagonal2_half[1], diagonal2_half[0]};
  assign column1 = {column1_half[1][60 +: 60], column1_half[0][60 +: 60], column1_half[1][0 +: 60], column1_half[0][0 +: 60]};
  assign column2 = {column2_half[1][180 +: 60], column2_half[0][180 +: 60], column2_half[1][120 +: 60], column2_half[0][120 +: 60],
                    column2_half[1][60 +: 60], column2_half[0][60 +: 60], column2_half[1][0 +: 60], column2_half[0][0 +: 60]};
  assign prior1 = {prior1_half[1], prior1_half[0]};
  assign prior2 = {prior2_half[1], prior2_half[0]};
  assign prior3 = {prior3_half[1], prior3_half[0]};
  assign prior4 = {prior4_half[1], prior4_half[0]};
  assign prior5 = {prior5_half[1], prior5_half[0]};
  assign prior6 = {prior6_half[1], prior6_half[0]};
  assign neighbour1 = {neighbour_half[1][0 +: 24], neighbour_half[0][0 +: 24]};
  assign neighbour2 = {neighbour_half[1][24 +: 24], neighbour_half[0][24 +: 24]};
  assign neighbour3 = {neighbour_half[1][48 +: 24], neighbour_half[0][48 +: 24]};
  assign neighbour4 = {neighbour_half[1][72 +: 24], neighbour_half[0][72 +: 24]};
  assign neighbour5 = {neighbour_half[1][96 +: 24], neighbour_half[0][96 +: 24]};
  assign neighbour6 = {neighbour6_half[1], neighbour6_half[0]};
  assign modulation1 = {modulation_half[1][0 +: 2], modulation_half[0][0 +: 2]};
  assign modulation2 = {modulation_half[1][2 +: 2], modulation_half[0][2 +: 2]};
  assign modulation3 = {modulation_half[1][4 +: 2], modulation_half[0][4 +: 2]};
  assign modulation4 = {modulation_half[1][6 +: 2], modulation_half[0][6 +: 2]};
  assign modulation5 = {modulation_half[1][8 +: 2], modulation_half[0][8 +: 2]};
  assign modulation6 = {modulation_half[1][10 +: 2], modulation_half[0][10 +: 2]};

endmodule
