module mdet_sram_coef (
  input          clk,
  input          read,
  input          write,
  input  [5:0]   address,
  input  [223:0] write_data,
  output [223:0] read_data
);

  wire [255:0] macro_read_data;

  // rd_out is valid only in the cycle after a read, and the caller captures it there
  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({32'd0, write_data}),
    .rd_out  (macro_read_data)
  );

  assign read_data = macro_read_data[223:0];

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (!(read === 1'b1 && write === 1'b1));
`endif

endmodule
