`timescale 1ns/1ps

module scan_tb;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // shift mode with both resets inactive
  mdet dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .ch_valid   (1'b0),
    .ch_ready   (),
    .ch_data    (64'd0),
    .vec_valid  (1'b0),
    .vec_ready  (),
    .vec_data   (128'd0),
    .pri_valid  (1'b0),
    .pri_ready  (),
    .pri_data   (144'd0),
    .llr_valid  (),
    .llr_data   (),
    .llr_tag    (),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer cycles;
  integer trace;
  integer core_cycle = 0;
  integer apb_cycle = 0;
  reg [31:0] state [0:15];

  function [31:0] next_state(input [31:0] value);
    reg [31:0] word;
    begin
      word = value ^ (value << 13);
      word = word ^ (word >> 17);
      next_state = word ^ (word << 5);
    end
  endfunction

  // both shift clocks at 10 ns, pclk out of phase with clk_core
  always #5 clk_core = ~clk_core;

  initial begin
    #3.7;
    forever #5 pclk = ~pclk;
  end

  // every chain gets its own pseudo-random stream
  initial begin
    string path;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", path)) begin
      $display("scan_tb: +cycles and +trace are needed");
      $finish;
    end
    trace = $fopen(path, "w");
    for (int chain = 0; chain < 16; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) + 32'h7F4A_7C15;
      scan_in[chain] = state[chain][0];
    end
  end

  // each line holds the bits shifted in at an edge and the tails seen after it
  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;
    $fdisplay(trace, "clk_core %0d %b %b", core_cycle, scan_in[14:0], scan_out[14:0]);
    for (int chain = 0; chain < 15; chain++) begin
      state[chain] = next_state(state[chain]);
      scan_in[chain] = state[chain][0];
    end
    if (core_cycle >= cycles) begin
      $fdisplay(trace, "end");
      $fclose(trace);
      $finish;
    end
  end

  always @(negedge pclk) begin
    apb_cycle = apb_cycle + 1;
    $fdisplay(trace, "pclk %0d %b %b", apb_cycle, scan_in[15], scan_out[15]);
    state[15] = next_state(state[15]);
    scan_in[15] = state[15][0];
  end

endmodule
