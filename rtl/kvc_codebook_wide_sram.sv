// One codebook macro of kvc_wide, 256 words of 256 bits: the eight centroids of one pair at each
// codebook address, centroid i in bits 32i + 31 to 32i
module kvc_codebook_wide_sram (
  input  logic         clk,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_256x256 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(select)
  );

endmodule
