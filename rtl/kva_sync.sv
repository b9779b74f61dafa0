// ----------------------------------------------------------------------------
// kva_sync.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module kva_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_qn;
  logic second_qn;

  // The cells have an inverting output. The first stage is preset (QN high)
  // in reset and the second is cleared (QN low), so the second QN is the
  // active-low reset and rises on the second edge after arst_n rises.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .SETN   (1'b1),
    .RESETN (arst_n),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .SETN   (arst_n),
    .RESETN (1'b1),
    .QN     (second_qn)
  );

  // Released in test mode so that scan controls every scanned flop
  assign rst_n = second_qn | test_mode;

endmodule
