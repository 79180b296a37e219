// Row threshold
module me_bin_row #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH+1:0][7:0] centre,
  input  logic [WIDTH-1:0][7:0] north,
  input  logic [WIDTH-1:0][7:0] south,
  output logic [WIDTH-1:0]      bits
);

  // Compare four times the pixel with the sum of its neighbours
  for (genvar i = 0; i < WIDTH; i++) begin : g_pixel
    logic [9:0] horizontal;
    logic [9:0] vertical;
    logic [9:0] scaled;

    assign horizontal = 10'(centre[i]) + 10'(centre[i + 2]);
    assign vertical = 10'(north[i]) + 10'(south[i]);
    assign scaled = {centre[i + 1], 2'b00};
    assign bits[i] = {1'b0, scaled} >= 11'(horizontal) + 11'(vertical);
  end

endmodule
