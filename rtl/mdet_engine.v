module mdet_engine #(
  parameter LANES = 16
) (
  input          clk,
  input          rst,
  input          start,
  input          start_par,
  output         start_allow,
  input  [959:0] ctx_prod0,
  input  [959:0] ctx_prod1,
  input  [959:0] ctx_prior0,
  input  [959:0] ctx_prior1,
  input  [71:0]  ctx_y0,
  input  [71:0]  ctx_y1,
  input  [255:0] ctx_umet0,
  input  [255:0] ctx_umet1,
  input  [31:0]  ctx_top0,
  input  [31:0]  ctx_top1,
  input  [1:0]   ctx_mod0,
  input  [1:0]   ctx_mod1,
  output [1:0]   chain_valid,
  output [1:0]   chain_par,
  output [7:0]   chain_layer,
  output [5:0]   chain_node,
  output [31:0]  chain_metric,
  output [215:0] chain_res,
  output         s2_valid,
  output         s2_par,
  output [255:0] s2_metric,
  output [15:0]  s2_node_valid,
  output         finish,
  output         finish_par,
  output         chain_active,
  output         llr_active,
  output         busy,
  input          scan_en
);

  localparam GROUPS = LANES / 4;

  wire         lane_window;
  wire         lane_issue;
  wire [2:0]   lane_stage;
  wire [5:0]   lane_cycle;
  wire [5:0]   lane_read_cycle;
  wire [127:0] lane_constants;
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
  wire         top_par;

  mdet_seq #(
    .LANES (LANES)
  ) seq (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .start_par      (start_par),
    .start_allow    (start_allow),
    .ctx_prod0      (ctx_prod0),
    .ctx_prod1      (ctx_prod1),
    .ctx_prior0     (ctx_prior0),
    .ctx_prior1     (ctx_prior1),
    .ctx_mod0       (ctx_mod0),
    .ctx_mod1       (ctx_mod1),
    .lane_window    (lane_window),
    .lane_issue     (lane_issue),
    .lane_stage     (lane_stage),
    .lane_cycle     (lane_cycle),
    .lane_read_cycle (lane_read_cycle),
    .lane_constants (lane_constants),
    .select_window  (select_window),
    .drain_run      (drain_run),
    .drain_par      (drain_par),
    .drain_stage    (drain_stage),
    .drain_cycle    (drain_cycle),
    .narrow_run     (narrow_run),
    .narrow_par     (narrow_par),
    .narrow_stage   (narrow_stage),
    .narrow_cycle   (narrow_cycle),
    .full_run       (full_run),
    .full_par       (full_par),
    .full_stage     (full_stage),
    .full_cycle     (full_cycle),
    .s2_valid       (s2_valid),
    .s2_par         (s2_par),
    .finish         (finish),
    .finish_par     (finish_par),
    .chain_active   (chain_active),
    .llr_active     (llr_active),
    .busy           (busy),
    .top_par        (top_par)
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
        .constants_next  (lane_constants),
        .source_valid    (source_valid[g]),
        .source_metric   (source_metric[g*16 +: 16]),
        .source_residual (source_residual[g*18 +: 18]),
        .out_valid       (candidate_valid[g*4 +: 4]),
        .out_metric      (candidate_metric[g*64 +: 64])
      );
    end
  endgenerate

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
    .lane_read_cycle  (lane_read_cycle),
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
    .s2_valid         (s2_valid),
    .top_par          (top_par),
    .ctx_prod0        (ctx_prod0),
    .ctx_prod1        (ctx_prod1),
    .ctx_y0           (ctx_y0),
    .ctx_y1           (ctx_y1),
    .ctx_umet0        (ctx_umet0),
    .ctx_umet1        (ctx_umet1),
    .ctx_top0         (ctx_top0),
    .ctx_top1         (ctx_top1),
    .ctx_mod0         (ctx_mod0),
    .ctx_mod1         (ctx_mod1),
    .chain_valid      (chain_valid),
    .chain_par        (chain_par),
    .chain_layer      (chain_layer),
    .chain_node       (chain_node),
    .chain_metric     (chain_metric),
    .chain_res        (chain_res),
    .s2_metric        (s2_metric),
    .s2_node_valid    (s2_node_valid)
  );

endmodule
