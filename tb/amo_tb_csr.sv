// Register port driver

module amo_tb_csr
  import amo_pkg::*;
  import amo_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        blocked,
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  amo_tb_scoreboard board;
  bit [63:0] random_state;
  int hold_max;
  int hold_fixed;
  int ack_limit;
  int ack_edges;
  bit abandon;
  bit busy;
  bit requesting;
  bit requesting_before;
  bit ack_before;
  bit [31:0] data_before;

  initial begin
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    hold_max = 2;
    hold_fixed = -1;
    ack_limit = 9;
    abandon = 1'b0;
    busy = 1'b0;
    requesting = 1'b0;
    requesting_before = 1'b0;
    ack_before = 1'b0;
  end

  function automatic void attach(amo_tb_scoreboard scoreboard, int unsigned seed);
    board = scoreboard;
    random_state = seed_state(seed, 32'h400);
  endfunction

  // reg_rst_n asserted: drop the request at once
  function automatic void abort();
    abandon = busy;
    csr_req = 1'b0;
    requesting = 1'b0;
  endfunction

  // one four-phase access, started just after the next reg_clk edge; outputs change
  // a little after an edge and inputs are sampled at the edge, so neither races the unit
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit acked);
    int waited;
    acked = 1'b0;
    rdata = '0;
    abandon = 1'b0;
    @(posedge reg_clk);
    #0.1;
    busy = 1'b1;
    requesting = 1'b1;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = wdata;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && !abandon && waited < ack_limit);
    ack_edges = waited;
    if (abandon) begin
      busy = 1'b0;
      return;
    end
    if (!csr_ack) begin
      board.error($sformatf("no csr_ack within %0d reg_clk cycles for %s of 0x%03x", ack_limit - 1,
                            write ? "a write" : "a read", address));
      while (!csr_ack && !abandon && waited < 2000) begin
        @(posedge reg_clk);
        waited++;
      end
      if (!csr_ack || abandon) begin
        #0.1;
        csr_req = 1'b0;
        requesting = 1'b0;
        busy = 1'b0;
        return;
      end
    end
    rdata = csr_rdata;
    acked = 1'b1;

    // hold the request a little, then release it
    repeat (hold_fixed >= 0 ? hold_fixed : below(random_state, hold_max + 1)) begin
      @(posedge reg_clk);
      if (abandon) begin
        busy = 1'b0;
        return;
      end
    end
    #0.1;
    if (abandon) begin
      busy = 1'b0;
      return;
    end
    csr_req = 1'b0;
    requesting = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack && !abandon && waited < ack_limit);
    if (csr_ack && !abandon)
      board.error($sformatf("csr_ack still 1 %0d reg_clk cycles after csr_req fell", ack_limit - 1));
    busy = 1'b0;
  endtask

  // handshake rules seen from the port
  always @(posedge reg_clk) begin
    if (blocked && csr_ack)
      board.error("csr_ack is 1 while the register port is in reset");
    if (csr_ack && !ack_before && !requesting_before)
      board.error("csr_ack rose without csr_req");
    if (csr_ack && ack_before && requesting_before && !csr_write && csr_rdata != data_before)
      board.error($sformatf("csr_rdata changed from %08x to %08x while csr_ack is 1", data_before, csr_rdata));
    ack_before = csr_ack;
    data_before = csr_rdata;
    requesting_before = requesting;
  end

endmodule
