// Two by two mean
module me_bin_mean #(
  parameter int WIDTH = 8
) (
  input  logic [2*WIDTH-1:0][7:0] upper,
  input  logic [2*WIDTH-1:0][7:0] lower,
  output logic [WIDTH-1:0][7:0]   mean
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_pixel
    logic [9:0] total;

    assign total = 10'(upper[2 * i]) + 10'(upper[2 * i + 1]) + 10'(lower[2 * i]) + 10'(lower[2 * i + 1]);
    assign mean[i] = 8'((total + 10'd2) >> 2);
  end

endmodule
