// fakeregfile_64x64 wrapper
module me_regfile_64x64 (
  input  logic        clk,

  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wd,

  input  logic        re,
  input  logic [5:0]  raddr,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wd,

  output logic [63:0] rd
);

  // Map the single BIST port onto both macro ports
  logic bist_write;
  logic bist_read;

  assign bist_write = bist_ce & bist_we;
  assign bist_read = bist_ce & ~bist_we;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (bist_en ? bist_write : we),
    .waddr_in  (bist_en ? bist_addr : waddr),
    .wdata_in  (bist_en ? bist_wd : wd),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (bist_en ? bist_read : re),
    .raddr_in  (bist_en ? bist_addr : raddr),
    .rdata_out (rd)
  );

endmodule
