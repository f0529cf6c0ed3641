// Context store SRAM wrapper
module brx_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clk;

  // Gate the macro's clock with its own enable. The macro charges its
  // clock pin's energy on every edge, whatever ce_in is, and ignores an
  // edge while ce_in is low.
  brx_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (ram_clk),
    .ce_in   (enable)
  );

endmodule
