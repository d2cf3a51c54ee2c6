module mdet_sram_vec (
  input         clk,
  input         read,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  fakeram_256x64 macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

`ifndef SYNTHESIS
  always @(posedge clk)
    assert (!(read === 1'b1 && write === 1'b1));
`endif

endmodule
