module mdet_input (
  input          clk,
  input          rst,
  input          rst_next,
  input          scan_en,
  input          ctrl_vec_en,
  input          ctrl_ch_en,

  input          ch_valid,
  output reg     ch_ready,
  input  [63:0]  ch_data,
  input          vec_valid,
  output reg     vec_ready,
  input  [127:0] vec_data,
  input          pri_valid,
  output reg     pri_ready,
  input  [143:0] pri_data,

  input          start_allow,
  output reg     start,
  output reg     start_par,
  output reg     framing_event,
  output reg     modulation_event,
  output reg     vec_held,
  output reg     pri_held,

  output [959:0] ctx_prod0,
  output [959:0] ctx_prod1,
  output [959:0] ctx_prior0,
  output [959:0] ctx_prior1,
  output [143:0] ctx_nbr0,
  output [143:0] ctx_nbr1,
  output [359:0] ctx_gval0,
  output [359:0] ctx_gval1,
  output [71:0]  ctx_y0,
  output [71:0]  ctx_y1,
  output [255:0] ctx_umet0,
  output [255:0] ctx_umet1,
  output [31:0]  ctx_top0,
  output [31:0]  ctx_top1,
  output [1:0]   ctx_mod0,
  output [1:0]   ctx_mod1,
  output [11:0]  ctx_rcp0,
  output [11:0]  ctx_rcp1,
  output [7:0]   ctx_order0,
  output [7:0]   ctx_order1,
  output [8:0]   ctx_tag0,
  output [8:0]   ctx_tag1
);

  wire ch_fire  = ch_valid & ch_ready;
  wire vec_fire = vec_valid & vec_ready;
  wire pri_fire = pri_valid & pri_ready;

  // holding registers
  reg  [95:0]  vec_y;
  reg  [5:0]   vec_tone;
  reg  [1:0]   vec_slot;
  reg          vec_pass;
  reg          vec_bank;
  reg  [1:0]   vec_mod;
  reg  [143:0] pri_word;

  always @(posedge clk) begin
    if (vec_fire) begin
      vec_y    <= vec_data[95:0];
      vec_tone <= vec_data[101:96];
      vec_slot <= vec_data[103:102];
      vec_pass <= vec_data[104];
      vec_bank <= vec_data[105];
      vec_mod  <= vec_data[107:106];
    end
    if (pri_fire)
      pri_word <= pri_data;
  end

  // completing word and start
  wire priors_taken;
  reg  next_par;

  wire vec_second = vec_data[104];
  wire complete   = (vec_fire & ~vec_second)
                  | (vec_fire & vec_second & (pri_held | pri_fire))
                  | (pri_fire & vec_held);

  wire vec_held_next = vec_fire ? (vec_second & ~pri_held & ~pri_fire) : (vec_held & ~pri_fire);
  wire pri_held_next = pri_fire | (pri_held & ~(priors_taken & vec_pass));

  always @(posedge clk) begin
    if (rst) begin
      start     <= 1'b0;
      start_par <= 1'b0;
      next_par  <= 1'b0;
      vec_held  <= 1'b0;
      pri_held  <= 1'b0;
    end else begin
      start    <= complete;
      vec_held <= vec_held_next;
      pri_held <= pri_held_next;
      if (complete) begin
        start_par <= next_par;
        next_par  <= ~next_par;
      end
    end
  end

  // channel beats
  wire [1:0]   beat_index = ch_data[57:56];
  reg  [1:0]   beat_expected;
  reg  [5:0]   entry_tone;
  reg          entry_bank;
  reg  [223:0] entry_data;
  reg          write_waiting;
  reg          read_cycle;

  wire beat_taken  = ch_fire & (beat_index != 2'd0) & (beat_index == beat_expected);
  wire beat_last   = beat_taken & (beat_index == 2'd3);
  wire beat_drop   = ch_fire & (beat_index != 2'd0) & ~beat_taken;
  wire beat_rejoin = ch_fire & (beat_index == 2'd0) & (beat_expected != 2'd0);
  wire write_cycle = write_waiting & ~(read_cycle & (vec_bank == entry_bank));
  wire write_waiting_next = beat_last | (write_waiting & ~write_cycle);

  always @(posedge clk) begin
    if (rst) begin
      beat_expected <= 2'd0;
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= write_waiting_next;
      if (ch_fire) begin
        if (beat_index == 2'd0)
          beat_expected <= 2'd1;
        else if (beat_taken)
          beat_expected <= beat_index + 2'd1;
        else
          beat_expected <= 2'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (ch_fire && (beat_index == 2'd0)) begin
      entry_tone        <= ch_data[63:58];
      entry_data[55:0]  <= ch_data[55:0];
    end
    if (beat_taken) begin
      if (beat_index == 2'd1)
        entry_bank <= ch_data[58];
      case (beat_index)
        2'd1:    entry_data[111:56]  <= ch_data[55:0];
        2'd2:    entry_data[167:112] <= ch_data[55:0];
        default: entry_data[223:168] <= ch_data[55:0];
      endcase
    end
  end

  // events
  always @(posedge clk) begin
    if (rst) begin
      framing_event    <= 1'b0;
      modulation_event <= 1'b0;
    end else begin
      framing_event    <= beat_drop | beat_rejoin;
      modulation_event <= vec_fire & (vec_data[107:106] == 2'd3);
    end
  end

  // readies
  wire start_ok = start_allow & ~complete & ~start;
  wire port_on  = ~rst & ~rst_next;

  always @(posedge clk) begin
    ch_ready  <= port_on & ctrl_ch_en & ~write_waiting_next;
    vec_ready <= port_on & ctrl_vec_en & ~vec_held_next & start_ok;
    pri_ready <= port_on & ctrl_vec_en & ~pri_held_next & (~vec_held_next | start_ok);
  end

  // sram access in the cycle after the vector word
  reg capture_cycle;

  always @(posedge clk) begin
    if (rst) begin
      read_cycle    <= 1'b0;
      capture_cycle <= 1'b0;
    end else begin
      read_cycle    <= vec_fire;
      capture_cycle <= read_cycle;
    end
  end

  wire [223:0] coef_read0;
  wire [223:0] coef_read1;
  wire [63:0]  buffer_read_low;
  wire [63:0]  buffer_read_high;
  wire         coef_read_bank0 = read_cycle & ~vec_bank;
  wire         coef_read_bank1 = read_cycle & vec_bank;

  mdet_sram_coef coef_bank0 (
    .clk        (clk),
    .read       (coef_read_bank0),
    .write      (write_cycle & ~entry_bank),
    .address    (coef_read_bank0 ? vec_tone : entry_tone),
    .write_data (entry_data),
    .read_data  (coef_read0)
  );

  mdet_sram_coef coef_bank1 (
    .clk        (clk),
    .read       (coef_read_bank1),
    .write      (write_cycle & entry_bank),
    .address    (coef_read_bank1 ? vec_tone : entry_tone),
    .write_data (entry_data),
    .read_data  (coef_read1)
  );

  mdet_sram_vec buffer_low (
    .clk        (clk),
    .read       (read_cycle & vec_pass),
    .write      (read_cycle & ~vec_pass),
    .address    ({vec_slot, vec_tone}),
    .write_data (vec_y[63:0]),
    .read_data  (buffer_read_low)
  );

  mdet_sram_vec buffer_high (
    .clk        (clk),
    .read       (read_cycle & vec_pass),
    .write      (read_cycle & ~vec_pass),
    .address    ({vec_slot, vec_tone}),
    .write_data ({32'd0, vec_y[95:64]}),
    .read_data  (buffer_read_high)
  );

  reg [223:0] coef_entry;
  reg [95:0]  stored_y;

  always @(posedge clk) begin
    if (capture_cycle) begin
      coef_entry <= vec_bank ? coef_read1 : coef_read0;
      if (vec_pass)
        stored_y <= {buffer_read_high[31:0], buffer_read_low};
    end
  end

  // vector context
  mdet_context vector_context (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .start_par    (start_par),
    .entry        (coef_entry),
    .y            (vec_pass ? stored_y : vec_y),
    .priors       (vec_pass ? pri_word : 144'd0),
    .modulation   (vec_mod),
    .tag          ({vec_pass, vec_slot, vec_tone}),
    .priors_taken (priors_taken),
    .ctx_prod0    (ctx_prod0),
    .ctx_prod1    (ctx_prod1),
    .ctx_prior0   (ctx_prior0),
    .ctx_prior1   (ctx_prior1),
    .ctx_nbr0     (ctx_nbr0),
    .ctx_nbr1     (ctx_nbr1),
    .ctx_gval0    (ctx_gval0),
    .ctx_gval1    (ctx_gval1),
    .ctx_y0       (ctx_y0),
    .ctx_y1       (ctx_y1),
    .ctx_umet0    (ctx_umet0),
    .ctx_umet1    (ctx_umet1),
    .ctx_top0     (ctx_top0),
    .ctx_top1     (ctx_top1),
    .ctx_mod0     (ctx_mod0),
    .ctx_mod1     (ctx_mod1),
    .ctx_rcp0     (ctx_rcp0),
    .ctx_rcp1     (ctx_rcp1),
    .ctx_order0   (ctx_order0),
    .ctx_order1   (ctx_order1),
    .ctx_tag0     (ctx_tag0),
    .ctx_tag1     (ctx_tag1)
  );

`ifndef SYNTHESIS
  // no new vector while the held words still feed the context build
  reg [4:0] since_start;

  always @(posedge clk) begin
    if (rst)
      since_start <= 5'd31;
    else if (start)
      since_start <= 5'd0;
    else if (since_start != 5'd31)
      since_start <= since_start + 5'd1;
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(vec_fire && since_start < 5'd12));
      assert (!(complete && since_start < 5'd12));
    end
  end
`endif

endmodule
