module mdet_engine #(
  parameter LANES = 8
) (
  input                      clk_core,
  input                      reset_core_n,
  input                      start,
  input                      start_par,
  input      [127:0]         lane_constants,
  input                      table_valid,
  input      [1:0]           table_field,
  input      [185:0]         table_data,

  output     [LANES/8-1:0]   chain_valid,
  output     [LANES/8-1:0]   chain_par,
  output     [LANES/2-1:0]   chain_layer,
  output     [LANES*3/8-1:0] chain_node,
  output     [LANES*2-1:0]   chain_metric,
  output     [LANES*27/2-1:0] chain_res,
  output reg                 s2_valid,
  output reg                 s2_par,
  output reg [255:0]         s2_metric,

  input                      scan_en,
  input      [14:0]          scan_in,
  output     [14:0]          scan_out
);

  localparam GROUPS = LANES / 4;
  localparam CHAINS = LANES / 8;

  wire clk = clk_core;

  // input registers beside the pins
  reg         rst;
  reg         start_in;
  reg         start_par_in;
  reg [127:0] constants_in;
  reg         table_valid_in;
  reg [1:0]   table_field_in;
  reg [185:0] table_data_in;

  always @(posedge clk) begin
    rst <= ~reset_core_n;
    if (rst) begin
      start_in <= 1'b0;
      table_valid_in <= 1'b0;
    end else begin
      start_in <= start;
      table_valid_in <= table_valid;
    end
    start_par_in <= start_par;
    constants_in <= lane_constants;
    table_field_in <= table_field;
    table_data_in <= table_data;
  end

  wire         lane_window;
  wire         lane_issue;
  wire [2:0]   lane_stage;
  wire [5:0]   lane_cycle;
  wire         select_window;
  wire         drain_run;
  wire         drain_par;
  wire [2:0]   drain_stage;
  wire [5:0]   drain_cycle;
  wire         narrow_run;
  wire         narrow_par;
  wire [2:0]   narrow_stage;
  wire [5:0]   narrow_cycle;
  wire         full_run;
  wire         full_par;
  wire [2:0]   full_stage;
  wire [5:0]   full_cycle;
  wire         heads_valid;
  wire         heads_par;

  mdet_seq #(
    .LANES (LANES)
  ) seq (
    .clk             (clk),
    .rst             (rst),
    .start           (start_in),
    .start_par       (start_par_in),
    .lane_window     (lane_window),
    .lane_issue      (lane_issue),
    .lane_stage      (lane_stage),
    .lane_cycle      (lane_cycle),
    .select_window   (select_window),
    .drain_run       (drain_run),
    .drain_par       (drain_par),
    .drain_stage     (drain_stage),
    .drain_cycle     (drain_cycle),
    .narrow_run      (narrow_run),
    .narrow_par      (narrow_par),
    .narrow_stage    (narrow_stage),
    .narrow_cycle    (narrow_cycle),
    .full_run        (full_run),
    .full_par        (full_par),
    .full_stage      (full_stage),
    .full_cycle      (full_cycle),
    .s2_valid        (heads_valid),
    .s2_par          (heads_par)
  );

  wire [GROUPS-1:0]    source_valid;
  wire [GROUPS*16-1:0] source_metric;
  wire [GROUPS*18-1:0] source_residual;
  wire [LANES-1:0]     candidate_valid;
  wire [LANES*16-1:0]  candidate_metric;

  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : groups
      mdet_group group (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .window          (lane_window),
        .issue_next      (lane_issue),
        .constants_next  (constants_in),
        .source_valid    (source_valid[g]),
        .source_metric   (source_metric[g*16 +: 16]),
        .source_residual (source_residual[g*18 +: 18]),
        .out_valid       (candidate_valid[g*4 +: 4]),
        .out_metric      (candidate_metric[g*64 +: 64])
      );
    end
  endgenerate

  wire [1:0]   record_valid;
  wire [1:0]   record_par;
  wire [7:0]   record_layer;
  wire [5:0]   record_node;
  wire [31:0]  record_metric;
  wire [215:0] record_res;
  wire [255:0] heads;

  mdet_select #(
    .LANES (LANES)
  ) select (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .window           (select_window),
    .lane_issue       (lane_issue),
    .lane_stage       (lane_stage),
    .lane_cycle       (lane_cycle),
    .source_valid     (source_valid),
    .source_metric    (source_metric),
    .source_residual  (source_residual),
    .candidate_valid  (candidate_valid),
    .candidate_metric (candidate_metric),
    .drain_run        (drain_run),
    .drain_par        (drain_par),
    .drain_stage      (drain_stage),
    .drain_cycle      (drain_cycle),
    .narrow_run       (narrow_run),
    .narrow_par       (narrow_par),
    .narrow_stage     (narrow_stage),
    .narrow_cycle     (narrow_cycle),
    .full_run         (full_run),
    .full_par         (full_par),
    .full_stage       (full_stage),
    .full_cycle       (full_cycle),
    .s2_valid         (heads_valid),
    .table_valid      (table_valid_in),
    .table_field      (table_field_in),
    .table_data       (table_data_in),
    .chain_valid      (record_valid),
    .chain_par        (record_par),
    .chain_layer      (record_layer),
    .chain_node       (record_node),
    .chain_metric     (record_metric),
    .chain_res        (record_res),
    .s2_metric        (heads)
  );

  // the chain records leave from the selection's last registers
  assign chain_valid = record_valid[CHAINS-1:0];
  assign chain_par = record_par[CHAINS-1:0];
  assign chain_layer = record_layer[CHAINS*4-1:0];
  assign chain_node = record_node[CHAINS*3-1:0];
  assign chain_metric = record_metric[CHAINS*16-1:0];
  assign chain_res = record_res[CHAINS*108-1:0];

  // output registers of the list heads, loaded once a detection
  wire heads_clk;

  mdet_clock_gate heads_gate (
    .clk         (clk),
    .enable      (heads_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (heads_clk)
  );

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= heads_valid;
    end
  end

  always @(posedge heads_clk) begin
    s2_par <= heads_par;
    s2_metric <= heads;
  end

  // the flow stitches the scan segments
  assign scan_out = 15'd0;

endmodule
