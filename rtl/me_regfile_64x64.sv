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

  // Register the BIST port next to the macro
  // The control copies are kept apart from those of the other wrappers.
  // Masking the data with this wrapper's own enable does the same for the
  // data flop, which synthesis reduces to one per wrapper.
  logic        stage_en;
  logic        stage_ce;
  logic        stage_we;
  logic [5:0]  stage_addr;
  logic [63:0] stage_wd;

  (* keep *)
  always_ff @(posedge clk) begin
    stage_en <= bist_en;
    stage_ce <= bist_ce;
    stage_we <= bist_we;
    stage_addr <= bist_addr;
  end

  always_ff @(posedge clk) begin
    stage_wd <= bist_wd & {64{bist_ce}};
  end

  // Map the single BIST port onto both macro ports
  logic bist_write;
  logic bist_read;

  assign bist_write = stage_ce & stage_we;
  assign bist_read = stage_ce & ~stage_we;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (stage_en ? bist_write : we),
    .waddr_in  (stage_en ? stage_addr : waddr),
    .wdata_in  (stage_en ? stage_wd : wd),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (stage_en ? bist_read : re),
    .raddr_in  (stage_en ? stage_addr : raddr),
    .rdata_out (rd)
  );

endmodule
