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

  // Register the BIST port next to the macro
  // The control copies are kept apart from those of the other wrappers.
  // Masking the data with this wrapper's own enable does the same for the
  // data flop, which synthesis reduces to one per wrapper.
  logic        stage_en;
  logic        stage_ce;
  logic        stage_we;
  logic [4:0]  stage_addr;
  logic [45:0] stage_wd;

  (* keep *)
  always_ff @(posedge clk) begin
    stage_en <= bist_en;
    stage_ce <= bist_ce;
    stage_we <= bist_we;
    stage_addr <= bist_addr;
  end

  always_ff @(posedge clk) begin
    stage_wd <= bist_wd & {46{bist_ce}};
  end

  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (stage_en ? stage_ce : ce),
    .we_in   (stage_en ? stage_we : we),
    .addr_in (stage_en ? stage_addr : addr),
    .wd_in   (stage_en ? stage_wd : wd),
    .rd_out  (rd)
  );

endmodule
