module mdet_regs (
  input             pclk,
  input             prst,
  input             core_in_reset,
  input             psel,
  input             penable,
  input             pwrite,
  input      [11:0] paddr,
  input      [31:0] pwdata,
  output     [31:0] prdata,
  output            pready,
  output            pslverr,

  input             clk,
  input             rst,
  input             apb_in_reset,
  output reg        ctrl_vec_en,
  output reg        ctrl_ch_en,
  input             busy,
  input             vec_held,
  input             pri_held,
  input             framing_event,
  input             modulation_event,
  input             detection_start,
  input             llr_word
);

  localparam [31:0] ID_VALUE = 32'h4D444554;

  localparam [9:0] ADDR_ID        = 10'h000;
  localparam [9:0] ADDR_CTRL      = 10'h001;
  localparam [9:0] ADDR_STATUS    = 10'h002;
  localparam [9:0] ADDR_ERROR     = 10'h003;
  localparam [9:0] ADDR_VEC_COUNT = 10'h004;
  localparam [9:0] ADDR_LLR_COUNT = 10'h005;

  // apb access
  wire [9:0] word_address = paddr[11:2];
  wire       setup_phase  = psel & ~penable;
  wire       write_access = psel & penable & pwrite;
  wire       mapped       = word_address <= ADDR_LLR_COUNT;
  wire       ctrl_write   = write_access & (word_address == ADDR_CTRL);
  wire       error_write  = write_access & (word_address == ADDR_ERROR);

  assign pready = 1'b1;

  reg  [1:0]  ctrl;
  reg  [1:0]  clear_request;
  reg         send_request;
  reg         ctrl_req;
  reg  [3:0]  ctrl_word;
  wire        ctrl_ack_pclk;
  wire        core_wants_ctrl;

  reg         snap_seen;
  reg         snap_busy;
  reg         snap_vec_held;
  reg         snap_pri_held;
  reg  [1:0]  snap_error;
  reg  [15:0] snap_vec_count;
  reg  [15:0] snap_llr_count;
  wire        snap_toggle_pclk;

  wire [1:0] error_clear = error_write ? pwdata[1:0] : 2'b00;
  wire       ctrl_launch = ~ctrl_req & ~ctrl_ack_pclk & (send_request | core_wants_ctrl);
  wire       ctrl_pending = send_request | core_wants_ctrl | (ctrl_req & ~ctrl_ack_pclk);

  // registers
  always @(posedge pclk) begin
    if (prst) begin
      ctrl          <= 2'b11;
      clear_request <= 2'b00;
      send_request  <= 1'b1;
    end else begin
      if (ctrl_write)
        ctrl <= pwdata[1:0];

      if (ctrl_launch)
        clear_request <= error_clear;
      else
        clear_request <= clear_request | error_clear;

      if (ctrl_write || (error_clear != 2'b00))
        send_request <= 1'b1;
      else if (ctrl_launch)
        send_request <= 1'b0;
    end
  end

  // read data
  reg [31:0] read_value;
  reg [31:0] read_data;
  reg        read_error;

  always @(*) begin
    case (word_address)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CTRL:      read_value = {30'd0, ctrl};
      ADDR_STATUS:    read_value = {27'd0, snap_pri_held, snap_vec_held, ctrl_pending, snap_busy, core_in_reset};
      ADDR_ERROR:     read_value = {30'd0, snap_error};
      ADDR_VEC_COUNT: read_value = {16'd0, snap_vec_count};
      ADDR_LLR_COUNT: read_value = {16'd0, snap_llr_count};
      default:        read_value = 32'd0;
    endcase
  end

  // loaded without reset, because a setup phase may begin in the last cycle of the synchronized apb reset
  always @(posedge pclk) begin
    read_data  <= (setup_phase & ~pwrite) ? read_value : 32'd0;
    read_error <= setup_phase & ~mapped;
  end

  assign prdata  = prst ? 32'd0 : read_data;
  assign pslverr = ~prst & read_error;

  // control word to the core
  // a four-phase handshake delivers a word at most once, whichever side is reset
  always @(posedge pclk) begin
    if (prst) begin
      ctrl_req <= 1'b0;
    end else if (ctrl_launch) begin
      ctrl_req <= 1'b1;
    end else if (ctrl_ack_pclk) begin
      ctrl_req <= 1'b0;
    end
  end

  // no reset, to keep a word stable that the core may be taking during an apb reset
  always @(posedge pclk) begin
    if (ctrl_launch)
      ctrl_word <= {clear_request, ctrl};
  end

  wire ctrl_req_core;
  reg  ctrl_ack;
  reg  ctrl_wanted;
  reg  [1:0] error_flags;
  reg  [15:0] vec_count;
  reg  [15:0] llr_count;

  mdet_sync ctrl_req_sync (
    .clk (clk),
    .d   (ctrl_req),
    .q   (ctrl_req_core)
  );

  // the core leaves the handshake alone while it sees the apb reset, because the request
  // is undefined until that reset has acted
  wire ctrl_arrival = ~apb_in_reset & ctrl_req_core & ~ctrl_ack;
  wire [1:0] core_clear = ctrl_arrival ? ctrl_word[3:2] : 2'b00;

  // the ack drops in reset, and a word still requested afterwards is taken again
  always @(posedge clk) begin
    if (rst) begin
      ctrl_ack    <= 1'b0;
      ctrl_wanted <= 1'b1;
    end else if (~apb_in_reset) begin
      ctrl_ack <= ctrl_req_core;
      if (ctrl_arrival)
        ctrl_wanted <= 1'b0;
    end
  end

  // the port enables take the apb reset only, so that a port disabled through ctrl stays disabled across a core reset
  always @(posedge clk) begin
    if (apb_in_reset) begin
      ctrl_vec_en <= 1'b1;
      ctrl_ch_en  <= 1'b1;
    end else if (~rst & ctrl_arrival) begin
      ctrl_vec_en <= ctrl_word[0];
      ctrl_ch_en  <= ctrl_word[1];
    end
  end

  mdet_sync ctrl_ack_sync (
    .clk (pclk),
    .d   (ctrl_ack),
    .q   (ctrl_ack_pclk)
  );

  mdet_sync ctrl_wanted_sync (
    .clk (pclk),
    .d   (ctrl_wanted),
    .q   (core_wants_ctrl)
  );

  // core flags and counters
  always @(posedge clk) begin
    if (rst) begin
      error_flags <= 2'b00;
      vec_count   <= 16'd0;
      llr_count   <= 16'd0;
    end else begin
      error_flags <= (error_flags & ~core_clear) | {modulation_event, framing_event};
      if (detection_start)
        vec_count <= vec_count + 16'd1;
      if (llr_word)
        llr_count <= llr_count + 16'd1;
    end
  end

  // status snapshot to pclk, toggle handshake
  reg         snap_toggle;
  reg  [36:0] snap_word;
  wire        snap_ack_core;

  mdet_sync snap_ack_sync (
    .clk (clk),
    .d   (snap_seen),
    .q   (snap_ack_core)
  );

  // A word is launched only when the acknowledge equals the toggle, that is when pclk has
  // taken the last one, and neither the toggle nor the word changes until then. A core
  // reset leaves both alone, since pclk may be capturing the word. The apb reset clears
  // the toggle and holds the launch while the core sees it, because the acknowledge is
  // undefined until that reset has acted; the word stays, so a capture that pclk makes
  // before its own synchronized reset acts takes a word that the core held.
  wire snap_launch = ~rst & ~apb_in_reset & (snap_ack_core == snap_toggle);

  always @(posedge clk) begin
    if (apb_in_reset)
      snap_toggle <= 1'b0;
    else if (snap_launch)
      snap_toggle <= ~snap_toggle;
  end

  always @(posedge clk) begin
    if (snap_launch)
      snap_word <= {llr_count, vec_count, error_flags, pri_held, vec_held, busy};
  end

  mdet_sync snap_toggle_sync (
    .clk (pclk),
    .d   (snap_toggle),
    .q   (snap_toggle_pclk)
  );

  always @(posedge pclk) begin
    if (prst) begin
      snap_seen      <= 1'b0;
      snap_busy      <= 1'b0;
      snap_vec_held  <= 1'b0;
      snap_pri_held  <= 1'b0;
      snap_error     <= 2'b00;
      snap_vec_count <= 16'd0;
      snap_llr_count <= 16'd0;
    end else if (snap_toggle_pclk != snap_seen) begin
      snap_seen      <= snap_toggle_pclk;
      snap_busy      <= snap_word[0];
      snap_vec_held  <= snap_word[1];
      snap_pri_held  <= snap_word[2];
      snap_error     <= snap_word[4:3];
      snap_vec_count <= snap_word[20:5];
      snap_llr_count <= snap_word[36:21];
    end
  end

endmodule
