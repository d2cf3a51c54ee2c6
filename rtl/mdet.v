module mdet (
  input          clk_core,
  input          rst_core_n,
  input          pclk,
  input          presetn,

  input          ch_valid,
  output         ch_ready,
  input  [63:0]  ch_data,
  input          vec_valid,
  output         vec_ready,
  input  [127:0] vec_data,
  input          pri_valid,
  output         pri_ready,
  input  [143:0] pri_data,

  output         llr_valid,
  output [143:0] llr_data,
  output [8:0]   llr_tag,

  input          psel,
  input          penable,
  input          pwrite,
  input  [11:0]  paddr,
  input  [31:0]  pwdata,
  output [31:0]  prdata,
  output         pready,
  output         pslverr,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // the partitions are built at their own default of eight lanes
  localparam LANES = 8;
  localparam CHAINS = LANES / 8;

  // resets
  wire core_reset_n_sync;
  wire apb_reset_n_sync;
  wire core_reset_n_pclk;
  wire apb_reset_n_core;
  wire rst_next;
  reg  rst;

  // the one synchronizer of rst_core_n in clk_core; the engine and mdet_output take its
  // output at their reset_core_n pins
  mdet_sync core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  // the extra stage lets the west readies drop in the cycle in which rst rises
  assign rst_next = ~core_reset_n_sync;

  always @(posedge clk_core)
    rst <= rst_next;

  mdet_sync apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_reset_n_sync)
  );

  mdet_sync core_reset_status_sync (
    .clk (pclk),
    .d   (rst_core_n),
    .q   (core_reset_n_pclk)
  );

  // taken from the pin, because the pclk flops are undefined until the apb reset has acted
  mdet_sync apb_reset_core_sync (
    .clk (clk_core),
    .d   (presetn),
    .q   (apb_reset_n_core)
  );

  // vector contexts
  wire [959:0] ctx_prod0;
  wire [959:0] ctx_prod1;
  wire [959:0] ctx_prior0;
  wire [959:0] ctx_prior1;
  wire [143:0] ctx_nbr0;
  wire [143:0] ctx_nbr1;
  wire [359:0] ctx_gval0;
  wire [359:0] ctx_gval1;
  wire [71:0]  ctx_y0;
  wire [71:0]  ctx_y1;
  wire [255:0] ctx_umet0;
  wire [255:0] ctx_umet1;
  wire [31:0]  ctx_top0;
  wire [31:0]  ctx_top1;
  wire [1:0]   ctx_mod0;
  wire [1:0]   ctx_mod1;
  wire [11:0]  ctx_rcp0;
  wire [11:0]  ctx_rcp1;
  wire [7:0]   ctx_order0;
  wire [7:0]   ctx_order1;
  wire [8:0]   ctx_tag0;
  wire [8:0]   ctx_tag1;

  // control and status
  wire ctrl_vec_en;
  wire ctrl_ch_en;
  wire framing_event;
  wire modulation_event;
  wire vec_held;
  wire pri_held;
  wire start;
  wire start_par;
  wire start_allow;
  wire busy;

  mdet_regs registers (
    .pclk              (pclk),
    .prst              (~apb_reset_n_sync),
    .core_in_reset     (~core_reset_n_pclk),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk_core),
    .rst               (rst),
    .apb_in_reset      (~apb_reset_n_core),
    .ctrl_vec_en       (ctrl_vec_en),
    .ctrl_ch_en        (ctrl_ch_en),
    .busy              (busy),
    .vec_held          (vec_held),
    .pri_held          (pri_held),
    .framing_event     (framing_event),
    .modulation_event  (modulation_event),
    .detection_start   (start),
    .llr_word          (llr_valid)
  );

  mdet_input input_stage (
    .clk               (clk_core),
    .rst               (rst),
    .rst_next          (rst_next),
    .scan_en           (scan_en),
    .ctrl_vec_en       (ctrl_vec_en),
    .ctrl_ch_en        (ctrl_ch_en),
    .ch_valid          (ch_valid),
    .ch_ready          (ch_ready),
    .ch_data           (ch_data),
    .vec_valid         (vec_valid),
    .vec_ready         (vec_ready),
    .vec_data          (vec_data),
    .pri_valid         (pri_valid),
    .pri_ready         (pri_ready),
    .pri_data          (pri_data),
    .start_allow       (start_allow),
    .start             (start),
    .start_par         (start_par),
    .framing_event     (framing_event),
    .modulation_event  (modulation_event),
    .vec_held          (vec_held),
    .pri_held          (pri_held),
    .ctx_prod0         (ctx_prod0),
    .ctx_prod1         (ctx_prod1),
    .ctx_prior0        (ctx_prior0),
    .ctx_prior1        (ctx_prior1),
    .ctx_nbr0          (ctx_nbr0),
    .ctx_nbr1          (ctx_nbr1),
    .ctx_gval0         (ctx_gval0),
    .ctx_gval1         (ctx_gval1),
    .ctx_y0            (ctx_y0),
    .ctx_y1            (ctx_y1),
    .ctx_umet0         (ctx_umet0),
    .ctx_umet1         (ctx_umet1),
    .ctx_top0          (ctx_top0),
    .ctx_top1          (ctx_top1),
    .ctx_mod0          (ctx_mod0),
    .ctx_mod1          (ctx_mod1),
    .ctx_rcp0          (ctx_rcp0),
    .ctx_rcp1          (ctx_rcp1),
    .ctx_order0        (ctx_order0),
    .ctx_order1        (ctx_order1),
    .ctx_tag0          (ctx_tag0),
    .ctx_tag1          (ctx_tag1)
  );

  // partition feeds
  wire [127:0] lane_constants;
  wire         table_valid;
  wire [1:0]   table_field;
  wire [185:0] table_data;
  wire         dist_valid;
  wire         dist_par;
  wire [2:0]   dist_field;
  wire [255:0] dist_data;

  mdet_feed #(
    .LANES (LANES)
  ) feed (
    .clk            (clk_core),
    .rst            (rst),
    .start          (start),
    .start_par      (start_par),
    .start_allow    (start_allow),
    .busy           (busy),
    .ctx_prod0      (ctx_prod0),
    .ctx_prod1      (ctx_prod1),
    .ctx_prior0     (ctx_prior0),
    .ctx_prior1     (ctx_prior1),
    .ctx_y0         (ctx_y0),
    .ctx_y1         (ctx_y1),
    .ctx_umet0      (ctx_umet0),
    .ctx_umet1      (ctx_umet1),
    .ctx_top0       (ctx_top0),
    .ctx_top1       (ctx_top1),
    .ctx_mod0       (ctx_mod0),
    .ctx_mod1       (ctx_mod1),
    .lane_constants (lane_constants),
    .table_valid    (table_valid),
    .table_field    (table_field),
    .table_data     (table_data)
  );

  mdet_distribute distribute (
    .clk        (clk_core),
    .rst        (rst),
    .start      (start),
    .start_par  (start_par),
    .ctx_prod0  (ctx_prod0),
    .ctx_prod1  (ctx_prod1),
    .ctx_prior0 (ctx_prior0),
    .ctx_prior1 (ctx_prior1),
    .ctx_nbr0   (ctx_nbr0),
    .ctx_nbr1   (ctx_nbr1),
    .ctx_gval0  (ctx_gval0),
    .ctx_gval1  (ctx_gval1),
    .ctx_mod0   (ctx_mod0),
    .ctx_mod1   (ctx_mod1),
    .ctx_rcp0   (ctx_rcp0),
    .ctx_rcp1   (ctx_rcp1),
    .ctx_order0 (ctx_order0),
    .ctx_order1 (ctx_order1),
    .ctx_tag0   (ctx_tag0),
    .ctx_tag1   (ctx_tag1),
    .dist_valid (dist_valid),
    .dist_par   (dist_par),
    .dist_field (dist_field),
    .dist_data  (dist_data)
  );

  // stage engine
  wire [CHAINS-1:0]     chain_valid;
  wire [CHAINS-1:0]     chain_par;
  wire [CHAINS*4-1:0]   chain_layer;
  wire [CHAINS*3-1:0]   chain_node;
  wire [CHAINS*16-1:0]  chain_metric;
  wire [CHAINS*108-1:0] chain_res;
  wire                  s2_valid;
  wire                  s2_par;
  wire [127:0]          s2_metric;
  wire                  output_start;
  wire                  output_start_par;
  wire                  output_dist_valid;
  wire                  output_dist_par;
  wire [2:0]            output_dist_field;
  wire [255:0]          output_dist_data;
  wire [14:0]           engine_scan_out;
  wire [14:0]           output_scan_out;

  mdet_engine engine (
    .clk_core       (clk_core),
    .reset_core_n   (core_reset_n_sync),
    .start          (start),
    .start_par      (start_par),
    .lane_constants (lane_constants),
    .table_valid    (table_valid),
    .table_field    (table_field),
    .table_data     (table_data),
    .dist_valid     (dist_valid),
    .dist_par       (dist_par),
    .dist_field     (dist_field),
    .dist_data      (dist_data),
    .chain_valid    (chain_valid),
    .chain_par      (chain_par),
    .chain_layer    (chain_layer),
    .chain_node     (chain_node),
    .chain_metric   (chain_metric),
    .chain_res      (chain_res),
    .s2_valid       (s2_valid),
    .s2_par         (s2_par),
    .s2_metric      (s2_metric),
    .start_out      (output_start),
    .start_par_out  (output_start_par),
    .dist_valid_out (output_dist_valid),
    .dist_par_out   (output_dist_par),
    .dist_field_out (output_dist_field),
    .dist_data_out  (output_dist_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in[14:0]),
    .scan_out       (engine_scan_out)
  );

  // chain constants, completion chain and llr unit; start and the distribution bus come through the engine
  mdet_output output_stage (
    .clk_core     (clk_core),
    .reset_core_n (core_reset_n_sync),
    .start        (output_start),
    .start_par    (output_start_par),
    .chain_valid  (chain_valid),
    .chain_par    (chain_par),
    .chain_layer  (chain_layer),
    .chain_node   (chain_node),
    .chain_metric (chain_metric),
    .chain_res    (chain_res),
    .s2_valid     (s2_valid),
    .s2_par       (s2_par),
    .s2_metric    (s2_metric),
    .dist_valid   (output_dist_valid),
    .dist_par     (output_dist_par),
    .dist_field   (output_dist_field),
    .dist_data    (output_dist_data),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_tag      (llr_tag),
    .scan_en      (scan_en),
    .scan_in      (engine_scan_out),
    .scan_out     (output_scan_out)
  );

  // the flow stitches each chain through the three levels; chain 15 stays in the top
  assign scan_out = {1'b0, output_scan_out};

endmodule
