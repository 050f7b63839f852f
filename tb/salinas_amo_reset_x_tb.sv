// Salinas-AMO four-state reset bench

module salinas_amo_reset_x_tb;

  import amo_pkg::*;

  localparam real CLK_PERIOD = 1.25;
  localparam real REG_PERIOD = 10.03;
  localparam int RST_CYCLES = 32;
  localparam int REG_RST_CYCLES = 4;
  localparam int WATCH_CYCLES = 400;
  localparam int CONTROLS = 7;
  localparam int TRAFFIC = 10;
  localparam real WINDOW = 0.05;
  localparam bit [47:0] ADDRESS = 48'h0000_1234_5680;

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  logic req0_valid;
  logic req0_ready;
  logic [REQ_WIDTH-1:0] req0_data;
  logic req1_valid;
  logic req1_ready;
  logic [REQ_WIDTH-1:0] req1_data;
  logic rsp0_valid;
  logic rsp0_ready;
  logic [RSP_WIDTH-1:0] rsp0_data;
  logic rsp1_valid;
  logic rsp1_ready;
  logic [RSP_WIDTH-1:0] rsp1_data;
  logic l2_req_valid;
  logic l2_req_ready;
  logic [REQ_WIDTH-1:0] l2_req_data;
  logic l2_rsp_valid;
  logic l2_rsp_ready;
  logic [RSP_WIDTH-1:0] l2_rsp_data;
  logic mmu_valid;
  logic [63:0] mmu_notice;
  logic csr_req;
  logic csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  salinas_amo dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .req0_valid   (req0_valid),
    .req0_ready   (req0_ready),
    .req0_data    (req0_data),
    .req1_valid   (req1_valid),
    .req1_ready   (req1_ready),
    .req1_data    (req1_data),
    .rsp0_valid   (rsp0_valid),
    .rsp0_ready   (rsp0_ready),
    .rsp0_data    (rsp0_data),
    .rsp1_valid   (rsp1_valid),
    .rsp1_ready   (rsp1_ready),
    .rsp1_data    (rsp1_data),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_data  (l2_req_data),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data),
    .mmu_valid    (mmu_valid),
    .mmu_notice   (mmu_notice),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // control outputs, in the order of their names
  string names[CONTROLS] = '{"req0_ready", "req1_ready", "rsp0_valid", "rsp1_valid", "l2_req_valid",
                             "l2_rsp_ready", "csr_ack"};
  logic [CONTROLS-1:0] control;
  assign control = {csr_ack, l2_rsp_ready, l2_req_valid, rsp1_valid, rsp0_valid, req1_ready, req0_ready};

  string power_up;
  logic [CONTROLS-1:0] checked;
  bit watching;
  string phase;
  int expected;
  int checks;
  int unknowns;
  int failures;
  int returns;
  int l2_operations;
  logic [31:0] read_value;

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(0.37);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // check each control output of the reset domains for 0 or 1
  task automatic check_control(string edge_name);
    checks++;
    for (int n = 0; n < CONTROLS; n++) begin
      if (checked[n] && $isunknown(control[n])) begin
        unknowns++;
        if (unknowns <= 20)
          $error("%s is %b at the %s edge, %0.3f ns, %s", names[n], control[n], edge_name, $realtime, phase);
      end
    end
  endtask

  always @(posedge clk)
    if (watching)
      check_control("clk rising");

  always @(negedge clk)
    if (watching)
      check_control("clk falling");

  always @(posedge reg_clk)
    if (watching)
      check_control("reg_clk rising");

  // answer each L2 operation with value 5 a few cycles later
  bit [23:0] tags[$];
  always @(posedge clk) begin
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      tags.push_back(l2_req_data[199:176]);
      l2_operations++;
    end
  end

  initial begin
    l2_rsp_valid = 1'b0;
    l2_rsp_data = '0;
    forever begin
      @(posedge clk);
      #0.1;
      l2_rsp_valid = 1'b0;
      if (tags.size() > 0) begin
        repeat (6) @(posedge clk);
        #0.1;
        l2_rsp_valid = 1'b1;
        l2_rsp_data = {8'h00, tags.pop_front(), 64'h5};
      end
    end
  end

  always @(posedge clk)
    if (rsp0_valid === 1'b1 && rsp0_ready || rsp1_valid === 1'b1 && rsp1_ready)
      returns++;

  function automatic void fail(string message);
    failures++;
    $error("%s: %s", phase, message);
  endfunction

  // pass one ADD through transfer, notice, L2 operation and return
  task automatic round_trip(bit [23:0] requester);
    int waited;
    int returns_before;
    returns_before = returns;
    @(posedge clk);
    #0.1;
    req0_valid = 1'b1;
    req0_data = {8'h01, requester, ADDRESS, 64'h1, 64'h0};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req0_ready !== 1'b1 && waited < 100);
    if (req0_ready !== 1'b1)
      fail("req0_ready never rose");
    #0.1;
    req0_valid = 1'b0;
    req0_data = '0;

    // send the page's notice once it is held
    repeat (4) @(posedge clk);
    #0.1;
    mmu_valid = 1'b1;
    mmu_notice = {16'h0, ADDRESS};
    @(posedge clk);
    #0.1;
    mmu_valid = 1'b0;
    mmu_notice = '0;

    waited = 0;
    while (returns == returns_before && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (returns == returns_before)
      fail("no return within 300 cycles");
  endtask

  // read one register with the four-phase handshake
  task automatic read_register(bit [11:0] address);
    int waited;
    @(posedge reg_clk);
    #0.1;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 12);
    if (csr_ack !== 1'b1)
      fail($sformatf("no csr_ack for a read of 0x%03x", address));
    #0.1;
    read_value = csr_rdata;
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 12);
    if (csr_ack !== 1'b0)
      fail("csr_ack stayed up after csr_req fell");
  endtask

  task automatic watch(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_register(bit [11:0] address, logic [31:0] value);
    read_register(address);
    if (read_value !== value)
      fail($sformatf("0x%03x read 0x%08x, 0x%08x expected", address, read_value, value));
  endtask

  // list the bits of a word that are X or Z
  function automatic string unknown_bits(logic [31:0] word);
    string list;
    list = "";
    for (int b = 31; b >= 0; b--)
      if ($isunknown(word[b]))
        list = {list, (list == "") ? "" : " ", $sformatf("%0d", b)};
    return list;
  endfunction

  // Assert rst_n 0.05 ns before the clk edge at which the register block captures a read's data,
  // and hold the synchronized reset at X from then until 0.05 ns after that edge. The X stands for
  // a reset that falls inside the capture flops' sampling window.
  task automatic read_across_reset(bit [11:0] address, logic [31:0] normal, logic [31:0] answer);
    int waited;
    realtime fall;
    realtime capture;
    string answered;
    @(posedge reg_clk);
    #0.1;
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;

    // find the cycle before the capture edge
    fork
      wait (dut.u_reg_block.start === 1'b1);
      repeat (40) @(posedge clk);
    join_any
    disable fork;
    if (dut.u_reg_block.start !== 1'b1) begin
      fail($sformatf("the read of 0x%03x never reached the register block", address));
      csr_req = 1'b0;
      return;
    end
    #(CLK_PERIOD - WINDOW);
    if (dut.u_reg_block.start !== 1'b1)
      fail("the capture moved away from the next clk edge");

    // Stop the checks of the control outputs for the window, because its X models metastability
    // on purpose and reaches the three ready outputs at once.
    watching = 1'b0;
    force dut.rst_sync_n = 1'bx;
    rst_n = 1'b0;
    fall = $realtime;
    @(posedge clk);
    capture = $realtime;
    if (capture - fall > WINDOW + 0.001)
      fail($sformatf("the capture edge came %0.3f ns after rst_n fell", capture - fall));
    #(WINDOW);
    release dut.rst_sync_n;
    watching = 1'b1;

    // release rst_n at its minimum length while the handshake ends
    fork
      #(RST_CYCLES * CLK_PERIOD - ($realtime - fall)) rst_n = 1'b1;
    join_none

    // answer in one piece
    waited = 0;
    while (csr_ack !== 1'b1 && waited < 12) begin
      @(posedge reg_clk);
      waited++;
    end
    #0.1;
    if (csr_ack !== 1'b1) begin
      fail($sformatf("no csr_ack for the read of 0x%03x across rst_n", address));
    end else if ($isunknown(csr_rdata)) begin
      fail($sformatf("0x%03x read %b, unknown in bits %s", address, csr_rdata, unknown_bits(csr_rdata)));
    end else if (csr_rdata === normal || csr_rdata === answer) begin
      answered = (csr_rdata === normal) ? "the normal value" : "the reset answer";
      $display("reset_four_state: %s, rst_n fell %0.3f ns before the capture edge at %0.3f ns, 0x%03x read 0x%08x, %s",
               phase, capture - fall, capture, address, csr_rdata, answered);
    end else begin
      fail($sformatf("0x%03x read 0x%08x, neither the normal 0x%08x nor the reset answer 0x%08x",
                     address, csr_rdata, normal, answer));
    end
    csr_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 12);
    if (csr_ack !== 1'b0)
      fail("csr_ack stayed up after csr_req fell");
    wait fork;
    watch(WATCH_CYCLES);
  endtask

  initial begin
    // defined inputs, resets released until the first assertion
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    req0_valid = 1'b0;
    req0_data = '0;
    req1_valid = 1'b0;
    req1_data = '0;
    rsp0_ready = 1'b1;
    rsp1_ready = 1'b1;
    l2_req_ready = 1'b1;
    mmu_valid = 1'b0;
    mmu_notice = '0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    checks = 0;
    unknowns = 0;
    failures = 0;
    returns = 0;
    l2_operations = 0;
    watching = 1'b0;

    // resets from the unknown start, each at its minimum length
    if (!$value$plusargs("power_up=%s", power_up))
      power_up = "both";
    if (power_up == "both" || power_up == "rst_n_in_read")
      checked = '1;
    else if (power_up == "rst_n")
      checked = 7'b011_1111;
    else if (power_up == "reg_rst_n")
      checked = 7'b100_0000;
    else
      $fatal(1, "+power_up=%s is none of both, rst_n, reg_rst_n and rst_n_in_read", power_up);
    phase = (checked == '1) ? "both resets from power-up" : {power_up, " alone from power-up"};
    $display("reset_four_state: %s, %0d of %0d control outputs checked", phase, $countones(checked), CONTROLS);
    #0.1;
    rst_n = power_up == "reg_rst_n";
    reg_rst_n = power_up == "rst_n";
    #0.01;
    watching = 1'b1;
    fork
      #(RST_CYCLES * CLK_PERIOD) rst_n = 1'b1;
      #(REG_RST_CYCLES * REG_PERIOD) reg_rst_n = 1'b1;
    join
    watch(WATCH_CYCLES);
    if (checked[6])
      read_register(12'h004);
    if (checked[0])
      round_trip(24'h000101);
    watch(WATCH_CYCLES);
    $display("reset_four_state: %s, %0d edges checked, %0d unknown so far", phase, checks, unknowns);

    // rst_n alone, asserted between edges
    if (power_up == "both") begin
      phase = "rst_n alone";
      $display("reset_four_state: %s", phase);
      @(posedge clk);
      #(0.4 * CLK_PERIOD);
      rst_n = 1'b0;
      #(RST_CYCLES * CLK_PERIOD);
      rst_n = 1'b1;
      watch(WATCH_CYCLES);
      round_trip(24'h000102);
      read_register(12'h010);
      $display("reset_four_state: %s, %0d edges checked, %0d unknown so far", phase, checks, unknowns);

      // reg_rst_n alone
      phase = "reg_rst_n alone";
      $display("reset_four_state: %s", phase);
      @(posedge reg_clk);
      #(0.3 * REG_PERIOD);
      reg_rst_n = 1'b0;
      #(REG_RST_CYCLES * REG_PERIOD);
      reg_rst_n = 1'b1;
      watch(WATCH_CYCLES);
      read_register(12'h000);
      round_trip(24'h000103);
      $display("reset_four_state: %s, %0d edges checked, %0d unknown so far", phase, checks, unknowns);
    end

    // rst_n asserted in a read of TAKEN, then in one of STATUS
    if (power_up == "rst_n_in_read") begin
      for (int n = 0; n < TRAFFIC; n++)
        round_trip(24'h000200 + n);
      expect_register(12'h010, TRAFFIC + 1);
      expect_register(12'h004, 32'h0000_0002);

      phase = "rst_n in a read of TAKEN";
      $display("reset_four_state: %s", phase);
      read_across_reset(12'h010, TRAFFIC + 1, 32'h0000_0000);
      expect_register(12'h010, 32'h0000_0000);
      expect_register(12'h004, 32'h0000_0002);
      $display("reset_four_state: %s, %0d edges checked, %0d unknown so far", phase, checks, unknowns);

      phase = "rst_n in a read of STATUS";
      $display("reset_four_state: %s", phase);
      read_across_reset(12'h004, 32'h0000_0002, 32'h0000_0001);
      round_trip(24'h000300);
      expect_register(12'h010, 32'h0000_0001);
      expect_register(12'h004, 32'h0000_0002);
      $display("reset_four_state: %s, %0d edges checked, %0d unknown so far", phase, checks, unknowns);
    end

    // result
    watching = 1'b0;
    if (power_up == "both")
      expected = 3;
    else if (power_up == "rst_n_in_read")
      expected = TRAFFIC + 2;
    else
      expected = checked[0];
    if (l2_operations != expected || returns != expected)
      fail($sformatf("%0d L2 operations and %0d returns, %0d of each expected", l2_operations, returns, expected));
    $display("reset_four_state: %0d of %0d control outputs at %0d edges, %0d unknown, %0d other failures",
             $countones(checked), CONTROLS, checks, unknowns, failures);
    if (unknowns == 0 && failures == 0 && checks > 2 * WATCH_CYCLES)
      $display("RESET FOUR STATE PASS");
    else
      $display("RESET FOUR STATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(20000 * CLK_PERIOD);
    $error("watchdog: the bench did not finish within 20000 clk cycles");
    $display("RESET FOUR STATE FAIL");
    $finish;
  end

endmodule
