// fakeram_32x46 wrapper
module me_sram_32x46 (
  input  logic        clk,

  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wd,

  input  logic        bist_en,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [4:0]  bist_addr,
  input  logic [45:0] bist_wd,

  output logic [45:0] rd
);

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (bist_en ? bist_ce : ce),
    .we_in   (bist_en ? bist_we : we),
    .addr_in (bist_en ? bist_addr : addr),
    .wd_in   (bist_en ? bist_wd : wd),
    .rd_out  (rd)
  );

endmodule
