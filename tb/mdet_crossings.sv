`timescale 1ns/1ps

// a change of d less than a quarter period before a clock edge is taken at that edge or at the
// next one, drawn for each synchronizer, as a first stage caught in its aperture resolves either
// way. a late change is made by forcing the first stage over that edge, and taken follows the
// first stage as resolved
module mdet_sync_resolution #(
  parameter WIDTH = 1
) (
  input             clk,
  input [WIDTH-1:0] d
);

  logic [WIDTH-1:0] taken;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late_bits = '0;
  realtime last_edge = 0.0;
  realtime period = 0.0;
  int near = 0;
  int late = 0;

  always @(d) begin
    if (late_bits != '0) begin
      release mdet_sync.stage1;
      late_bits = '0;
    end
    if (period > 0.0 && last_edge + period - $realtime < period / 4.0) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (d[i] !== taken[i]) begin
          near++;
          late_bits[i] = $urandom_range(1);
        end
      end
      if (late_bits != '0) begin
        late++;
        held = (taken & late_bits) | (d & ~late_bits);
        force mdet_sync.stage1 = held;
      end
    end
  end

  always @(posedge clk) begin
    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    taken <= late_bits != '0 ? held : d;
  end

  always @(negedge clk) begin
    if (late_bits != '0) begin
      release mdet_sync.stage1;
      late_bits = '0;
    end
  end

  final
    if (near > 0)
      $display("resolution %m: %0d of %0d changes near an edge taken one edge late", late, near);

endmodule

// handshake words held while the other side may take them
module mdet_regs_crossings (
  input        clk,
  input        pclk,
  input        prst,
  input        apb_in_reset,
  input        snap_toggle,
  input        snap_toggle_first,
  input        snap_toggle_pclk,
  input        snap_seen,
  input [36:0] snap_word,
  input [36:0] snap_taken,
  input        ctrl_req,
  input        ctrl_req_first,
  input        ctrl_req_core,
  input [3:0]  ctrl_word
);

  // judged once both sides have seen the apb reset, because the flops start undefined
  logic core_armed = 1'b0;
  logic pclk_armed = 1'b0;

  always @(posedge clk)
    if (apb_in_reset)
      core_armed <= 1'b1;

  always @(posedge pclk)
    if (prst)
      pclk_armed <= 1'b1;

  // status snapshot
  // pclk owes a capture while the toggle, or a level still in its synchronizer, differs
  // from the last toggle value that it took
  logic [36:0] snap_word_before;
  logic [3:0]  snap_state;
  int          snap_changes = 0;

  always @(posedge clk) begin
    if (core_armed && pclk_armed && snap_word !== snap_word_before) begin
      snap_changes++;
      assert (snap_state[2:0] == {3{snap_state[3]}})
      else $error("snap_word changed with a toggle not yet taken by pclk (snap_seen %b, snap_toggle %b, first stage %b, snap_toggle_pclk %b at the change)",
                  snap_state[3], snap_state[2], snap_state[1], snap_state[0]);
    end
    snap_word_before <= snap_word;
    snap_state <= {snap_seen, snap_toggle, snap_toggle_first, snap_toggle_pclk};
  end

  // a word that pclk takes has stood for a pclk period before the edge that takes it, as it
  // does when pclk waits for the toggle through its synchronizer
  realtime     clk_edge = 0.0;
  realtime     snap_changed = 0.0;
  realtime     snap_changed_earlier = 0.0;
  realtime     snap_since;
  realtime     pclk_edge = 0.0;
  realtime     pclk_period = 0.0;
  logic        prst_at_edge = 1'b1;
  logic [36:0] snap_word_seen;
  logic [36:0] snap_taken_before;
  int          snap_takes = 0;

  always @(posedge clk)
    clk_edge = $realtime;

  always @(negedge clk) begin
    if (snap_word !== snap_word_seen) begin
      snap_changed_earlier = snap_changed;
      snap_changed = clk_edge;
    end
    snap_word_seen = snap_word;
  end

  always @(posedge pclk) begin
    if (pclk_edge > 0.0)
      pclk_period = $realtime - pclk_edge;
    pclk_edge = $realtime;
    prst_at_edge = prst;
  end

  always @(negedge pclk) begin
    if (core_armed && pclk_armed && !prst_at_edge && snap_taken !== snap_taken_before) begin
      snap_takes++;
      snap_since = pclk_edge - (snap_changed <= pclk_edge ? snap_changed : snap_changed_earlier);
      assert (snap_since >= pclk_period)
      else $error("pclk took snap_word %0.3f ns after it changed, less than a pclk period", snap_since);
    end
    snap_taken_before = snap_taken;
  end

  // control word
  // the core may take the word while the request is high at either end of its synchronizer
  logic [3:0] ctrl_word_before;
  logic [2:0] ctrl_state;
  int         ctrl_changes = 0;

  always @(posedge pclk) begin
    if (pclk_armed && ctrl_word !== ctrl_word_before) begin
      ctrl_changes++;
      assert (ctrl_state == 3'b000)
      else $error("ctrl_word changed while the core could take it (ctrl_req %b, first stage %b, ctrl_req_core %b at the change)",
                  ctrl_state[2], ctrl_state[1], ctrl_state[0]);
    end
    ctrl_word_before <= ctrl_word;
    ctrl_state <= {ctrl_req, ctrl_req_first, ctrl_req_core};
  end

  final
    $display("crossings %m: snap_word changed %0d times and was taken %0d times, ctrl_word changed %0d times",
             snap_changes, snap_takes, ctrl_changes);

endmodule

bind mdet_sync mdet_sync_resolution #(
  .WIDTH (WIDTH)
) resolution (
  .clk (clk),
  .d   (d)
);

bind mdet_regs mdet_regs_crossings crossings (
  .clk               (clk),
  .pclk              (pclk),
  .prst              (prst),
  .apb_in_reset      (apb_in_reset),
  .snap_toggle       (snap_toggle),
  .snap_toggle_first (snap_toggle_sync.resolution.taken),
  .snap_toggle_pclk  (snap_toggle_pclk),
  .snap_seen         (snap_seen),
  .snap_word         (snap_word),
  .snap_taken        ({snap_llr_count, snap_vec_count, snap_error, snap_pri_held, snap_vec_held, snap_busy}),
  .ctrl_req          (ctrl_req),
  .ctrl_req_first    (ctrl_req_sync.resolution.taken),
  .ctrl_req_core     (ctrl_req_core),
  .ctrl_word         (ctrl_word)
);
