module mdet #(
  parameter LANES = 8
) (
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

  localparam CHAINS = LANES / 8;

  // resets
  wire core_reset_n_sync;
  wire apb_reset_n_sync;
  wire core_reset_n_pclk;
  wire apb_reset_n_core;
  wire rst_next;
  wire llr_rst;
  reg  rst;

  mdet_sync core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  // the extra stage lets the west readies drop in the cycle in which rst rises
  assign rst_next = ~core_reset_n_sync;

  always @(posedge clk_core)
    rst <= rst_next;

  // the llr unit enters reset a cycle early, to drop llr_valid together with the readies
  assign llr_rst = rst | rst_next;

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

  // stage engine
  wire [1:0]   chain_valid;
  wire [1:0]   chain_par;
  wire [7:0]   chain_layer;
  wire [5:0]   chain_node;
  wire [31:0]  chain_metric;
  wire [215:0] chain_res;
  wire         s2_valid;
  wire         s2_par;
  wire [255:0] s2_metric;
  wire [15:0]  s2_node_valid;
  wire         finish;
  wire         finish_par;
  wire         chain_active;
  wire         llr_active;

  mdet_engine #(
    .LANES (LANES)
  ) engine (
    .clk               (clk_core),
    .rst               (rst),
    .start             (start),
    .start_par         (start_par),
    .start_allow       (start_allow),
    .ctx_prod0         (ctx_prod0),
    .ctx_prod1         (ctx_prod1),
    .ctx_prior0        (ctx_prior0),
    .ctx_prior1        (ctx_prior1),
    .ctx_y0            (ctx_y0),
    .ctx_y1            (ctx_y1),
    .ctx_umet0         (ctx_umet0),
    .ctx_umet1         (ctx_umet1),
    .ctx_top0          (ctx_top0),
    .ctx_top1          (ctx_top1),
    .ctx_mod0          (ctx_mod0),
    .ctx_mod1          (ctx_mod1),
    .chain_valid       (chain_valid),
    .chain_par         (chain_par),
    .chain_layer       (chain_layer),
    .chain_node        (chain_node),
    .chain_metric      (chain_metric),
    .chain_res         (chain_res),
    .s2_valid          (s2_valid),
    .s2_par            (s2_par),
    .s2_metric         (s2_metric),
    .s2_node_valid     (s2_node_valid),
    .finish            (finish),
    .finish_par        (finish_par),
    .chain_active      (chain_active),
    .llr_active        (llr_active),
    .busy              (busy),
    .scan_en           (scan_en)
  );

  // completion chains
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
    .clk               (clk_core),
    .rst               (rst),
    .active            (chain_active),
    .scan_en           (scan_en),
    .ctx_prod0         (ctx_prod0),
    .ctx_prod1         (ctx_prod1),
    .ctx_prior0        (ctx_prior0),
    .ctx_prior1        (ctx_prior1),
    .ctx_nbr0          (ctx_nbr0),
    .ctx_nbr1          (ctx_nbr1),
    .ctx_mod0          (ctx_mod0),
    .ctx_mod1          (ctx_mod1),
    .diagonal0         (chain_diagonal0),
    .diagonal1         (chain_diagonal1),
    .diagonal2         (chain_diagonal2),
    .column1           (chain_column1),
    .column2           (chain_column2),
    .prior1            (chain_prior1),
    .prior2            (chain_prior2),
    .prior3            (chain_prior3),
    .prior4            (chain_prior4),
    .prior5            (chain_prior5),
    .prior6            (chain_prior6),
    .neighbour1        (chain_neighbour1),
    .neighbour2        (chain_neighbour2),
    .neighbour3        (chain_neighbour3),
    .neighbour4        (chain_neighbour4),
    .neighbour5        (chain_neighbour5),
    .neighbour6        (chain_neighbour6),
    .modulation1       (chain_modulation1),
    .modulation2       (chain_modulation2),
    .modulation3       (chain_modulation3),
    .modulation4       (chain_modulation4),
    .modulation5       (chain_modulation5),
    .modulation6       (chain_modulation6)
  );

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
          .clk         (clk_core),
          .rst         (rst),
          .active      (chain_active),
          .scan_en     (scan_en),
          .in_valid    (chain_valid[chain]),
          .in_par      (chain_par[chain]),
          .in_layer    (chain_layer[chain*4 +: 4]),
          .in_node     (chain_node[chain*3 +: 3]),
          .in_metric   (chain_metric[chain*16 +: 16]),
          .in_res      (chain_res[chain*108 +: 108]),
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
    .clk               (clk_core),
    .rst               (llr_rst),
    .active            (llr_active),
    .scan_en           (scan_en),
    .in0_valid         (done_valid[0]),
    .in0_par           (done_par[0]),
    .in0_layer         (done_layer[3:0]),
    .in0_node          (done_node[2:0]),
    .in0_metric        (done_metric[15:0]),
    .in1_valid         (done_valid[1]),
    .in1_par           (done_par[1]),
    .in1_layer         (done_layer[7:4]),
    .in1_node          (done_node[5:3]),
    .in1_metric        (done_metric[31:16]),
    .s2_valid          (s2_valid),
    .s2_par            (s2_par),
    .s2_metric         (s2_metric),
    .s2_node_valid     (s2_node_valid),
    .finish            (finish),
    .finish_par        (finish_par),
    .ctx_gval0         (ctx_gval0),
    .ctx_gval1         (ctx_gval1),
    .ctx_mod0          (ctx_mod0),
    .ctx_mod1          (ctx_mod1),
    .ctx_rcp0          (ctx_rcp0),
    .ctx_rcp1          (ctx_rcp1),
    .ctx_order0        (ctx_order0),
    .ctx_order1        (ctx_order1),
    .ctx_tag0          (ctx_tag0),
    .ctx_tag1          (ctx_tag1),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .llr_tag           (llr_tag)
  );

  // scan chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
