// fakeram7_128x64 wrapper
module me_sram_128x64 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wd,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wd,

  output logic [63:0] rd
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (bist_en ? bist_ce : ce),
    .we_in   (bist_en ? bist_we : we),
    .addr_in (bist_en ? bist_addr : addr),
    .wd_in   (bist_en ? bist_wd : wd),
    .rd_out  (rd)
  );

endmodule
