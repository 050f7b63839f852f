// Return hold-back measure

// Bound into every bank by the hold-back case's make target, never by sign-off's bench, which may not
// look inside the unit. In the case's window it measures how long the return crossbar keeps the bank's
// return offered, from the first cycle of ret_valid to the cycle that takes it, and the longest such
// offer that overlaps a cycle in which stage L holds a new word at a full table. Other runs stall the
// return ports, which holds every bank back for as long as they like.
module amo_tb_return_hold
  import amo_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic measuring,
  input logic ret_valid,
  input logic ret_ready,
  input logic table_wait
);

  int offer;
  int longest;
  int longest_waiting;
  int wait_cycles;
  bit waited;

  always @(posedge clk) begin
    if (!rst_n || !measuring) begin
      offer = 0;
      waited = 1'b0;
    end else begin
      if (table_wait)
        wait_cycles++;
      if (ret_valid) begin
        offer++;
        waited |= table_wait;
        if (ret_ready) begin
          if (offer > longest)
            longest = offer;
          if (waited && offer > longest_waiting)
            longest_waiting = offer;
          offer = 0;
          waited = 1'b0;
        end
      end
    end
  end

  final
    $display("return hold: %m longest offer %0d cycles, %0d while a new word waited at a full table, %0d waiting cycles in the hold-back window",
             longest, longest_waiting, wait_cycles);

endmodule

bind amo_bank amo_tb_return_hold u_return_hold (
  .clk        (clk),
  .rst_n      (rst_n),
  .measuring  (salinas_amo_tb.full_hold_back && salinas_amo_tb.full_measuring),
  .ret_valid  (ret_valid),
  .ret_ready  (ret_ready),
  .table_wait (u_park_pipe.l_valid && slot_valid && full && !found)
);
