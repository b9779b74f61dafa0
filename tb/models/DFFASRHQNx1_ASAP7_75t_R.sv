// ----------------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_R.sv  Simulation model of the kit set/reset flop
// ----------------------------------------------------------------------------
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic D,
  input  logic CLK,
  input  logic SETN,
  input  logic RESETN,
  output logic QN
);

  // SETN forces QN low and wins over RESETN, which forces QN high
  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
