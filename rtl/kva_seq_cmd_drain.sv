// ----------------------------------------------------------------------------
// kva_seq_cmd_drain.sv  Per-bank count of table commands in flight
// ----------------------------------------------------------------------------
module kva_seq_cmd_drain
  import kva_pkg::*;
#(
  parameter int COUNT_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue_valid,
  input  logic [BANK_W-1:0]   issue_bank,
  input  logic [BANKS-1:0]    done,

  input  logic                close,
  output logic                drained,
  output logic                idle
);

  // A bank performs one channel's commands in order, but banks finish in any
  // order. A closed command is drained once each bank has reported as many
  // commands done as it had outstanding at the close, so the next command may
  // issue meanwhile.
  logic [BANKS-1:0][COUNT_BITS-1:0] outstanding;
  logic [BANKS-1:0][COUNT_BITS-1:0] outstanding_next;
  logic [BANKS-1:0][COUNT_BITS-1:0] pending;
  logic [BANKS-1:0]                 issue_at;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign issue_at[bank] = issue_valid && issue_bank == bank;

    always_comb begin
      outstanding_next[bank] = outstanding[bank];
      if (issue_at[bank] && !done[bank]) begin
        outstanding_next[bank] = outstanding[bank] + COUNT_BITS'(1);
      end else if (!issue_at[bank] && done[bank]) begin
        outstanding_next[bank] = outstanding[bank] - COUNT_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[bank] <= '0;
      end else begin
        outstanding[bank] <= outstanding_next[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[bank] <= '0;
      end else if (close) begin
        pending[bank] <= outstanding_next[bank];
      end else if (done[bank] && pending[bank] != '0) begin
        pending[bank] <= pending[bank] - COUNT_BITS'(1);
      end
    end

    no_done_without_write: assert property (@(posedge clk) disable iff (!rst_n)
      !(done[bank] && outstanding[bank] == '0));

    no_outstanding_overflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(issue_at[bank] && !done[bank] && &outstanding[bank]));
  end

  assign drained = pending == '0;
  assign idle    = outstanding == '0;

  no_close_while_draining: assert property (@(posedge clk) disable iff (!rst_n)
    !(close && !drained));

endmodule
