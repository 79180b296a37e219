// LV1 window shift registers
module me_lv1_window (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // quarter-resolution strip bits
  input  logic [1:0][15:0]     write,
  input  logic [3:0]           write_bits,

  // search copy
  input  logic                 load,
  input  logic [1:0][15:0]     shift,
  output logic [1:0][351:0]    window
);

  localparam int ROWS = 16;
  localparam int WIDTH = 22;

  for (genvar reference = 0; reference < 2; reference++) begin : lane
    logic [ROWS*WIDTH-1:0]      flat;
    logic [ROWS*WIDTH-1:0]      chain;
    logic [ROWS*WIDTH-1:0]      chain_next;

    // Shift each store row by one strip
    for (genvar row = 0; row < ROWS; row++) begin : store_row
      logic gclk;

      me_clock_gate u_gate (
        .clk       (clk),
        .enable    (write[reference][row] | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk)
      );

      logic [WIDTH-1:0] bits;

      always_ff @(posedge gclk) begin
        bits <= {write_bits, bits[WIDTH-1:4]};
      end

      assign flat[row*WIDTH +: WIDTH] = bits;
    end

    // Copy the store at start, then move one column per cycle through
    // the whole raster, row after row.
    assign chain_next = {1'b0, chain[ROWS*WIDTH-1:1]};

    for (genvar row = 0; row < ROWS; row++) begin : chain_row
      logic gclk;

      me_clock_gate u_gate (
        .clk       (clk),
        .enable    (load | shift[reference][row] | ~rst_n),
        .test_mode (test_mode),
        .gclk      (gclk)
      );

      logic [WIDTH-1:0] bits;

      always_ff @(posedge gclk) begin
        bits <= shift[reference][row] ? chain_next[row*WIDTH +: WIDTH] : flat[row*WIDTH +: WIDTH];
      end

      assign chain[row*WIDTH +: WIDTH] = bits;
    end

    assign window[reference] = chain;
  end

endmodule
