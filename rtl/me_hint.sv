// Mode hint
module me_hint (
  input  logic [1:0]  mask,
  input  logic [15:0] fwd_sad,
  input  logic [16:0] bwd_biased,
  input  logic [16:0] intra_biased,
  output logic [1:0]  hint
);

  logic fwd_le_bwd;
  logic fwd_le_intra;
  logic bwd_le_intra;

  assign fwd_le_bwd   = ({1'b0, fwd_sad} <= bwd_biased);
  assign fwd_le_intra = ({1'b0, fwd_sad} <= intra_biased);
  assign bwd_le_intra = (bwd_biased <= intra_biased);

  // pick forward, then backward, then intra on equal costs
  always_comb begin
    if (mask[0] && (!mask[1] || fwd_le_bwd) && fwd_le_intra)
      hint = 2'd0;
    else if (mask[1] && bwd_le_intra)
      hint = 2'd1;
    else
      hint = 2'd2;
  end

endmodule
