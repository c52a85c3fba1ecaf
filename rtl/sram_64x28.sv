// Single-port 64 x 28 SRAM wrapper
module sram_64x28 (
  input  logic        clk,
  input  logic        read_in,
  input  logic        write_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  fakeram7_64x28 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (write_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (read_in | write_in)
  );

  // One port, so a read and a write in one cycle is a bank collision
  read_write_collision : assert property (@(posedge clk) !(read_in && write_in));

endmodule
