`timescale 1ns/1ps

module xprop_tb;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg presetn = 1'b0;
  reg psel = 1'b0;
  reg penable = 1'b0;
  reg pwrite = 1'b0;
  reg [11:0] paddr = 12'd0;
  reg [31:0] pwdata = 32'd0;
  wire ch_ready;
  wire vec_ready;
  wire pri_ready;
  wire llr_valid;
  wire [143:0] llr_data;
  wire [8:0] llr_tag;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [15:0] scan_out;

  // west ports idle, functional mode
  mdet dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .ch_valid   (1'b0),
    .ch_ready   (ch_ready),
    .ch_data    (64'd0),
    .vec_valid  (1'b0),
    .vec_ready  (vec_ready),
    .vec_data   (128'd0),
    .pri_valid  (1'b0),
    .pri_ready  (pri_ready),
    .pri_data   (144'd0),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  integer cycles = 400;
  integer core_release = 20;
  integer core_edges = 0;
  integer apb_edges = 0;
  integer unknowns = 0;
  integer unknown_count [0:5];
  integer unknown_first [0:5];
  integer unknown_last [0:5];
  reg [8*9-1:0] signal_name [0:5];

  initial begin
    signal_name[0] = "ch_ready";
    signal_name[1] = "vec_ready";
    signal_name[2] = "pri_ready";
    signal_name[3] = "llr_valid";
    signal_name[4] = "pready";
    signal_name[5] = "pslverr";
    for (int signal = 0; signal < 6; signal++) begin
      unknown_count[signal] = 0;
      unknown_first[signal] = -1;
      unknown_last[signal] = -1;
    end
  end

  always #0.5 clk_core = ~clk_core;

  initial begin
    #2.3;
    forever #5 pclk = ~pclk;
  end

  always @(posedge clk_core) core_edges = core_edges + 1;
  always @(posedge pclk) apb_edges = apb_edges + 1;

  task note_unknown(input integer index, input value, input integer count);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns = unknowns + 1;
      unknown_count[index] = unknown_count[index] + 1;
      unknown_last[index] = count;
      if (unknown_first[index] < 0)
        unknown_first[index] = count;
    end
  endtask

  // The interface has the readies and llr_valid low from the third clk_core edge of a reset, and
  // prdata and pslverr zero from the second pclk edge.
  always @(negedge clk_core)
    if (core_edges >= 3) begin
      note_unknown(0, ch_ready, core_edges);
      note_unknown(1, vec_ready, core_edges);
      note_unknown(2, pri_ready, core_edges);
      note_unknown(3, llr_valid, core_edges);
    end

  always @(negedge pclk)
    if (apb_edges >= 2) begin
      note_unknown(4, pready, apb_edges);
      note_unknown(5, pslverr, apb_edges);
    end

  task apb_read(input [11:0] address);
    begin
      @(negedge pclk);
      psel = 1'b1;
      paddr = address;
      @(negedge pclk);
      penable = 1'b1;

      // read just ahead of the edge that completes the access
      #4.0;
      $display("XPROP READ 0x%03h prdata %h pslverr %b pready %b", address, prdata, pslverr, pready);
      @(posedge pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  function integer unknown_bits(input [255:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_release=%d", core_release));

    // both resets low from time zero, released in the order of the testbench
    while (core_edges < core_release)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    while ($realtime < 60.0)
      @(negedge pclk);
    presetn = 1'b1;

    // register reads once both resets are over
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h008);
    apb_read(12'h00C);
    apb_read(12'h100);

    while (core_edges < cycles)
      @(negedge clk_core);
    $display("XPROP DATA llr_data %0d of 144 unknown, llr_tag %0d of 9, prdata %0d of 32, scan_out %0d of 16",
             unknown_bits(llr_data, 144), unknown_bits(llr_tag, 9), unknown_bits(prdata, 32),
             unknown_bits(scan_out, 16));
    $display("XPROP CONTROL VALUES ch_ready %b vec_ready %b pri_ready %b llr_valid %b pready %b pslverr %b",
             ch_ready, vec_ready, pri_ready, llr_valid, pready, pslverr);
    for (int signal = 0; signal < 6; signal++)
      if (unknown_count[signal] > 0)
        $display("XPROP UNKNOWN %0s in %0d samples, from %0s edge %0d to %0d", signal_name[signal],
                 unknown_count[signal], signal < 4 ? "clk_core" : "pclk", unknown_first[signal],
                 unknown_last[signal]);
    $display("XPROP DONE %0d clk_core edges, %0d pclk edges, %0d unknown control samples", core_edges, apb_edges,
             unknowns);
    $finish;
  end

endmodule
