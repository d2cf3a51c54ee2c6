module mdet_output #(
  parameter LANES = 8
) (
  input                       clk_core,
  input                       reset_core_n,
  input                       start,
  input                       start_par,

  input      [LANES/8-1:0]    chain_valid,
  input      [LANES/8-1:0]    chain_par,
  input      [LANES/2-1:0]    chain_layer,
  input      [LANES*3/8-1:0]  chain_node,
  input      [LANES*2-1:0]    chain_metric,
  input      [LANES*27/2-1:0] chain_res,
  input                       s2_valid,
  input                       s2_par,
  input      [127:0]          s2_metric,

  input                       dist_valid,
  input                       dist_par,
  input      [2:0]            dist_field,
  input      [255:0]          dist_data,

  output                      llr_valid,
  output     [143:0]          llr_data,
  output     [8:0]            llr_tag,

  input                       scan_en,
  input      [14:0]           scan_in,
  output     [14:0]           scan_out
);

  localparam CHAINS = LANES / 8;
  localparam ISSUE = 256 / LANES;
  localparam PERIOD = ISSUE + 4;
  localparam CONTEXT_AGE = 10;
  localparam CHAIN_FIRST = 18;
  localparam CHAIN_AGE = CHAIN_FIRST + 5 * PERIOD + ISSUE - 1 + 24;
  localparam S2_AGE = ISSUE + 5 + 5 * PERIOD + ISSUE + 4;
  localparam FINISH_AGE = (CHAIN_AGE + 1 > S2_AGE) ? CHAIN_AGE + 2 : S2_AGE + 1;
  localparam END_AGE = FINISH_AGE + 15;

  wire clk = clk_core;

  // reset_core_n is the output of the top's one synchronizer of rst_core_n in clk_core,
  // the signal that the top's and the engine's reset registers take. rst rises at the same
  // edge as theirs, and the llr unit takes its reset a cycle earlier through gates, so that
  // llr_valid falls at the same edge as the top's readies.
  wire rst_next;
  wire llr_rst;
  reg  rst;

  assign rst_next = ~reset_core_n;

  always @(posedge clk)
    rst <= rst_next;

  assign llr_rst = rst | rst_next;

  // input registers beside the pins
  reg         start_in;
  reg         start_par_in;
  reg [1:0]   record_valid;
  reg [1:0]   record_par;
  reg [7:0]   record_layer;
  reg [5:0]   record_node;
  reg [31:0]  record_metric;
  reg [215:0] record_res;
  reg         heads_valid;
  reg         heads_par;
  reg [127:0] heads_metric;
  reg         load_valid;
  reg         load_par;
  reg [2:0]   load_field;
  reg [255:0] load_data;

  always @(posedge clk) begin
    if (rst) begin
      start_in <= 1'b0;
      record_valid <= 2'b00;
      heads_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      start_in <= start;
      record_valid <= {{2-CHAINS{1'b0}}, chain_valid};
      heads_valid <= s2_valid;
      load_valid <= dist_valid;
    end
    start_par_in <= start_par;
    record_par <= {{2-CHAINS{1'b0}}, chain_par};
    record_layer <= {{8-CHAINS*4{1'b0}}, chain_layer};
    record_node <= {{6-CHAINS*3{1'b0}}, chain_node};
    record_metric <= {{32-CHAINS*16{1'b0}}, chain_metric};
    record_res <= {{216-CHAINS*108{1'b0}}, chain_res};
    heads_par <= s2_par;
    heads_metric <= s2_metric;
    load_par <= dist_par;
    load_field <= dist_field;
    load_data <= dist_data;
  end

  // own copy of the detection timeline, age 1 four cycles after the top's start
  wire [1:0]  active;
  wire [17:0] ages;

  mdet_timeline #(
    .END_AGE (END_AGE)
  ) timeline (
    .clk       (clk),
    .rst       (rst),
    .start     (start_in),
    .start_par (start_par_in),
    .active    (active),
    .ages      (ages)
  );

  wire [1:0] finish_due;
  wire [1:0] chain_due;
  wire [1:0] llr_due;

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : events
      wire [8:0] age = ages[q*9 +: 9];
      assign finish_due[q] = active[q] && age == FINISH_AGE - 1;
      assign chain_due[q] = active[q] && age >= CONTEXT_AGE - 1 && age <= FINISH_AGE - 1;
      assign llr_due[q] = active[q] && age >= CONTEXT_AGE - 1;
    end
  endgenerate

  reg finish;
  reg finish_par;
  reg chain_active;
  reg llr_active;

  always @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      finish_par <= 1'b0;
      chain_active <= 1'b0;
      llr_active <= 1'b0;
    end else begin
      finish <= |finish_due;
      finish_par <= finish_due[1];
      chain_active <= |chain_due;
      llr_active <= |llr_due;
    end
  end

  // one write enable for each bus field and parity
  wire [15:0] field_write;

  genvar f;
  generate
    for (f = 0; f < 16; f = f + 1) begin : field_writes
      assign field_write[f] = load_valid && load_field == f / 2 && load_par == f % 2;
    end
  endgenerate

  // per-vector fields of the llr unit, both parities, from bus fields 6 and 7
  wire [3:0] field_clk;

  generate
    for (f = 0; f < 4; f = f + 1) begin : field_gates
      mdet_clock_gate gate (
        .clk         (clk),
        .enable      (field_write[12 + f] | rst),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end
  endgenerate

  reg [179:0] gval0_low;
  reg [179:0] gval1_low;
  reg [179:0] gval0_high;
  reg [179:0] gval1_high;
  reg [1:0]   modulation0;
  reg [1:0]   modulation1;
  reg [11:0]  rcp0;
  reg [11:0]  rcp1;
  reg [7:0]   order0;
  reg [7:0]   order1;
  reg [8:0]   tag0;
  reg [8:0]   tag1;

  always @(posedge field_clk[0]) begin
    gval0_low <= load_data[24 +: 180];
    rcp0 <= load_data[204 +: 12];
    order0 <= load_data[216 +: 8];
    tag0 <= load_data[224 +: 9];
    modulation0 <= load_data[233 +: 2];
  end

  always @(posedge field_clk[1]) begin
    gval1_low <= load_data[24 +: 180];
    rcp1 <= load_data[204 +: 12];
    order1 <= load_data[216 +: 8];
    tag1 <= load_data[224 +: 9];
    modulation1 <= load_data[233 +: 2];
  end

  always @(posedge field_clk[2]) begin
    gval0_high <= load_data[0 +: 180];
  end

  always @(posedge field_clk[3]) begin
    gval1_high <= load_data[0 +: 180];
  end

  // chain constants
  wire [169:0] chain_diagonal0;
  wire [169:0] chain_diagonal1;
  wire [169:0] chain_diagonal2;
  wire [239:0] chain_column1;
  wire [479:0] chain_column2;
  wire [239:0] chain_prior1;
  wire [239:0] chain_prior2;
  wire [239:0] chain_prior3;
  wire [239:0] chain_prior4;
  wire [239:0] chain_prior5;
  wire [239:0] chain_prior6;
  wire [47:0]  chain_neighbour1;
  wire [47:0]  chain_neighbour2;
  wire [47:0]  chain_neighbour3;
  wire [47:0]  chain_neighbour4;
  wire [47:0]  chain_neighbour5;
  wire [47:0]  chain_neighbour6;
  wire [3:0]   chain_modulation1;
  wire [3:0]   chain_modulation2;
  wire [3:0]   chain_modulation3;
  wire [3:0]   chain_modulation4;
  wire [3:0]   chain_modulation5;
  wire [3:0]   chain_modulation6;

  mdet_chain_const chain_constants (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load_enable (field_write[13:0]),
    .load_data   (load_data),
    .diagonal0   (chain_diagonal0),
    .diagonal1   (chain_diagonal1),
    .diagonal2   (chain_diagonal2),
    .column1     (chain_column1),
    .column2     (chain_column2),
    .prior1      (chain_prior1),
    .prior2      (chain_prior2),
    .prior3      (chain_prior3),
    .prior4      (chain_prior4),
    .prior5      (chain_prior5),
    .prior6      (chain_prior6),
    .neighbour1  (chain_neighbour1),
    .neighbour2  (chain_neighbour2),
    .neighbour3  (chain_neighbour3),
    .neighbour4  (chain_neighbour4),
    .neighbour5  (chain_neighbour5),
    .neighbour6  (chain_neighbour6),
    .modulation1 (chain_modulation1),
    .modulation2 (chain_modulation2),
    .modulation3 (chain_modulation3),
    .modulation4 (chain_modulation4),
    .modulation5 (chain_modulation5),
    .modulation6 (chain_modulation6)
  );

  // completion chains
  wire [1:0]  done_valid;
  wire [1:0]  done_par;
  wire [7:0]  done_layer;
  wire [5:0]  done_node;
  wire [31:0] done_metric;

  genvar chain;
  generate
    for (chain = 0; chain < 2; chain = chain + 1) begin : chains
      if (chain < CHAINS) begin : present
        mdet_chain completion (
          .clk         (clk),
          .rst         (rst),
          .active      (chain_active),
          .scan_en     (scan_en),
          .in_valid    (record_valid[chain]),
          .in_par      (record_par[chain]),
          .in_layer    (record_layer[chain*4 +: 4]),
          .in_node     (record_node[chain*3 +: 3]),
          .in_metric   (record_metric[chain*16 +: 16]),
          .in_res      (record_res[chain*108 +: 108]),
          .diagonal0   (chain_diagonal0),
          .diagonal1   (chain_diagonal1),
          .diagonal2   (chain_diagonal2),
          .column1     (chain_column1),
          .column2     (chain_column2),
          .prior1      (chain_prior1),
          .prior2      (chain_prior2),
          .prior3      (chain_prior3),
          .prior4      (chain_prior4),
          .prior5      (chain_prior5),
          .prior6      (chain_prior6),
          .neighbour1  (chain_neighbour1),
          .neighbour2  (chain_neighbour2),
          .neighbour3  (chain_neighbour3),
          .neighbour4  (chain_neighbour4),
          .neighbour5  (chain_neighbour5),
          .neighbour6  (chain_neighbour6),
          .modulation1 (chain_modulation1),
          .modulation2 (chain_modulation2),
          .modulation3 (chain_modulation3),
          .modulation4 (chain_modulation4),
          .modulation5 (chain_modulation5),
          .modulation6 (chain_modulation6),
          .out_valid   (done_valid[chain]),
          .out_par     (done_par[chain]),
          .out_layer   (done_layer[chain*4 +: 4]),
          .out_node    (done_node[chain*3 +: 3]),
          .out_metric  (done_metric[chain*16 +: 16])
        );
      end else begin : absent
        assign done_valid[chain]            = 1'b0;
        assign done_par[chain]              = 1'b0;
        assign done_layer[chain*4 +: 4]     = 4'd0;
        assign done_node[chain*3 +: 3]      = 3'd0;
        assign done_metric[chain*16 +: 16]  = 16'd0;
      end
    end
  endgenerate

  // llr unit
  mdet_llr llr (
    .clk         (clk),
    .rst         (llr_rst),
    .active      (llr_active),
    .scan_en     (scan_en),
    .in0_valid   (done_valid[0]),
    .in0_par     (done_par[0]),
    .in0_layer   (done_layer[3:0]),
    .in0_node    (done_node[2:0]),
    .in0_metric  (done_metric[15:0]),
    .in1_valid   (done_valid[1]),
    .in1_par     (done_par[1]),
    .in1_layer   (done_layer[7:4]),
    .in1_node    (done_node[5:3]),
    .in1_metric  (done_metric[31:16]),
    .s2_valid    (heads_valid),
    .s2_par      (heads_par),
    .s2_metric   (heads_metric),
    .finish      (finish),
    .finish_par  (finish_par),
    .ctx_gval0   ({gval0_high, gval0_low}),
    .ctx_gval1   ({gval1_high, gval1_low}),
    .ctx_mod0    (modulation0),
    .ctx_mod1    (modulation1),
    .ctx_rcp0    (rcp0),
    .ctx_rcp1    (rcp1),
    .ctx_order0  (order0),
    .ctx_order1  (order1),
    .ctx_tag0    (tag0),
    .ctx_tag1    (tag1),
    .llr_valid   (llr_valid),
    .llr_data    (llr_data),
    .llr_tag     (llr_tag)
  );

  // the flow stitches the scan segments
  assign scan_out = 15'd0;

`ifndef SYNTHESIS
  // each parity's copy is loaded whole before the first path of its detection enters the chain,
  // and no field of it is written from then until the llr unit's last read, twelve cycles after finish.
  // The bus arrives through the engine, so the transfer is checked for a gap here as well.
  reg [15:0] loaded;
  reg [1:0]  reading;
  reg [11:0] finish_delay;
  reg        finish_par_delay [0:11];
  reg        reset_seen = 1'b0;
  reg        load_before;
  integer    p;
  integer    k;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    load_before <= load_valid & ~rst;
    if (reset_seen && !rst && load_valid && load_field == 3'd0) begin
      assert (!load_before)
        else $error("%m: transfer started while the distribution bus is busy");
    end
    finish_delay <= {finish_delay[10:0], finish & ~rst};
    finish_par_delay[0] <= finish_par;
    for (k = 1; k < 12; k = k + 1) begin
      finish_par_delay[k] <= finish_par_delay[k-1];
    end
    if (rst || !reset_seen) begin
      loaded <= 16'd0;
      reading <= 2'b00;
    end else begin
      for (p = 0; p < 2; p = p + 1) begin
        for (k = 0; k < 8; k = k + 1) begin
          if (field_write[k*2 + p]) begin
            assert (!reading[p])
              else $error("%m: field %0d of parity %0d written while its detection reads it", k, p);
            loaded[p*8 + k] <= 1'b1;
          end
        end
        if (record_valid[0] && record_par[0] == p && !reading[p]) begin
          assert (loaded[p*8 +: 8] == 8'hff)
            else $error("%m: parity %0d read before its copy was complete (fields %b)", p, loaded[p*8 +: 8]);
          loaded[p*8 +: 8] <= 8'd0;
          reading[p] <= 1'b1;
        end
        if (finish_delay[11] && finish_par_delay[11] == p) begin
          reading[p] <= 1'b0;
        end
      end
    end
  end
`endif

endmodule
