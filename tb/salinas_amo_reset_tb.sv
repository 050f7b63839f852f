// Salinas-AMO reset testbench

module salinas_amo_reset_tb;

  import amo_pkg::*;
  import amo_tb_pkg::*;

  // register map
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] PAGES = 12'h008;
  localparam bit [11:0] TAKEN = 12'h010;
  localparam bit [11:0] RETURNED_COUNT = 12'h014;
  localparam bit [11:0] L2_OPS = 12'h018;
  localparam bit [11:0] L2_FAULTS = 12'h01C;
  localparam bit [11:0] REJECTED = 12'h020;
  localparam bit [11:0] NOTICES = 12'h024;
  localparam bit [11:0] PARK_MAX = 12'h030;

  localparam bit [7:0] ADD = 8'h01;
  localparam bit [7:0] SMIN = 8'h02;
  localparam bit [7:0] UMAX = 8'h05;
  localparam bit [7:0] OR = 8'h07;
  localparam bit [7:0] XOR = 8'h08;
  localparam bit [7:0] FADD = 8'h09;
  localparam bit [7:0] SWAP = 8'h0A;
  localparam bit [7:0] CAS = 8'h0B;

  localparam int RST_CYCLES = 32;
  localparam int REG_RST_CYCLES = 4;

  // clocks, resets and cycle counts
  real clk_period;
  real reg_period;
  real reg_phase;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  longint cycle;
  int rise_edges;
  int reg_rise_edges;
  logic clk_blocked;
  logic reg_blocked;

  // never assigned, so it keeps the simulator's start value
  logic [63:0] start_value;

  // unit ports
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

  // agents
  amo_tb_request #(.PORT(0)) u_req0 (
    .clk(clk), .blocked(clk_blocked), .cycle(cycle), .valid(req0_valid), .ready(req0_ready), .data(req0_data)
  );
  amo_tb_request #(.PORT(1)) u_req1 (
    .clk(clk), .blocked(clk_blocked), .cycle(cycle), .valid(req1_valid), .ready(req1_ready), .data(req1_data)
  );
  amo_tb_return #(.PORT(0)) u_ret0 (
    .clk(clk), .blocked(clk_blocked), .cycle(cycle), .valid(rsp0_valid), .ready(rsp0_ready), .data(rsp0_data)
  );
  amo_tb_return #(.PORT(1)) u_ret1 (
    .clk(clk), .blocked(clk_blocked), .cycle(cycle), .valid(rsp1_valid), .ready(rsp1_ready), .data(rsp1_data)
  );
  amo_tb_l2 u_l2 (
    .clk(clk), .rst_n(rst_n), .blocked(clk_blocked), .cycle(cycle),
    .req_valid(l2_req_valid), .req_ready(l2_req_ready), .req_data(l2_req_data),
    .rsp_valid(l2_rsp_valid), .rsp_ready(l2_rsp_ready), .rsp_data(l2_rsp_data)
  );
  amo_tb_mmu u_mmu (
    .clk(clk), .blocked(clk_blocked), .cycle(cycle), .valid(mmu_valid), .notice(mmu_notice)
  );
  amo_tb_csr u_csr (
    .reg_clk(reg_clk), .blocked(reg_blocked), .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr),
    .csr_wdata(csr_wdata), .csr_ack(csr_ack), .csr_rdata(csr_rdata)
  );

  amo_tb_scoreboard board;
  string start;
  int unsigned seed;
  bit [63:0] random_state;
  int unsigned next_id;
  longint max_cycles;
  bit traffic_on;
  int answered_in_reset;
  int answered_normally;

  // clocks
  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    reg_period = 10.03;
    reg_phase = 0.53 + 0.71 * (seed % 13);
    reg_clk = 1'b0;
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  initial cycle = 0;
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (board != null)
      board.cycle = cycle;
  end

  // reset windows: from assertion to the second edge after release
  always @(posedge clk)
    if (!rst_n)
      rise_edges <= 0;
    else if (rise_edges < 3)
      rise_edges <= rise_edges + 1;

  always @(posedge reg_clk)
    if (!reg_rst_n)
      reg_rise_edges <= 0;
    else if (reg_rise_edges < 3)
      reg_rise_edges <= reg_rise_edges + 1;

  assign clk_blocked = !rst_n || rise_edges < 2;
  assign reg_blocked = !reg_rst_n || reg_rise_edges < 2;

  // From the first assertion on, whatever the start state, the gated outputs fall at once and the
  // request readys stay 0 until the synchronizer releases. A copy of the RTL with the request readys
  // left ungated failed here, with both readys still 1 just after rst_n fell.
  always @(negedge rst_n) begin
    #0.001;
    if (req0_ready !== 1'b0 || req1_ready !== 1'b0 || rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0 ||
        l2_req_valid !== 1'b0 || l2_rsp_ready !== 1'b0)
      board.error($sformatf("ready or valid not 0 just after rst_n fell: req %b%b rsp %b%b l2 %b%b", req0_ready,
                            req1_ready, rsp0_valid, rsp1_valid, l2_req_valid, l2_rsp_ready));
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (csr_ack !== 1'b0)
      board.error("csr_ack not 0 just after reg_rst_n fell");
  end

  always @(posedge clk)
    if (board != null && clk_blocked && (req0_ready !== 1'b0 || req1_ready !== 1'b0))
      board.error($sformatf("request ready %b%b while in reset", req0_ready, req1_ready));

  // watchdog
  always @(posedge clk)
    if (cycle > max_cycles)
      fail_now($sformatf("watchdog: %0d cycles", max_cycles));

  // edges since rst_n last rose, and the edge of each port's first transfer after that (0 for none yet)
  int release_edges;
  int first_edge[2];
  always @(posedge clk)
    if (!rst_n) begin
      release_edges = 0;
      first_edge = '{0, 0};
    end else begin
      release_edges++;
      if (req0_valid && req0_ready && first_edge[0] == 0)
        first_edge[0] = release_edges;
      if (req1_valid && req1_ready && first_edge[1] == 0)
        first_edge[1] = release_edges;
    end

  // an access started in the first reg_clk cycle after reg_rst_n rises
  bit access_after_reset;
  bit access_done;
  bit access_reset_possible;
  string access_label;
  always @(posedge reg_rst_n)
    if (access_after_reset) begin
      first_access_after(access_label, access_reset_possible);
      access_done = 1'b1;
    end

  // helpers

  function automatic int unsigned send(int port, bit [7:0] opcode, bit [47:0] address, bit [63:0] operand,
                                       bit [63:0] compare, int gap);
    bit [REQ_WIDTH-1:0] word;
    next_id++;
    if (next_id[23:0] == 0)
      next_id++;
    word = request_word(opcode, next_id[23:0], address, operand, compare);
    if (port == 0)
      u_req0.push(word, gap);
    else
      u_req1.push(word, gap);
    return next_id[23:0];
  endfunction

  function automatic bit [47:0] word_address(page_t page, int bank, int index);
    return {page, 12'h0} | (48'((index / 16) % 4) << 10) | (48'(bank % 8) << 7) | (48'(index % 16) << 3);
  endfunction

  function automatic int random_below(int limit);
    return int'(below(random_state, limit));
  endfunction

  task automatic fail_now(string message);
    board.error(message);
    board.check_all_returned();
    $display("%0d errors", board.errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string label);
    int waited;
    waited = 0;
    while (board.waiting > 0 || u_req0.busy() || u_req1.busy() || !u_l2.idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("%s: unit not idle after %0d cycles", label, limit));
    end
    wait_cycles(24);
  endtask

  task automatic wait_for_return(int unsigned id, int limit, string label);
    int waited;
    waited = 0;
    while (!board.atomics.exists(id) || board.atomics[id].state == WAITING) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("%s: atomic %0d not returned after %0d cycles", label, id, limit));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit acked;
    u_csr.access(1'b0, address, 32'h0, value, acked);
    if (!acked)
      board.error($sformatf("read of 0x%03x abandoned", address));
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit acked;
    u_csr.access(1'b1, address, value, unused, acked);
    if (!acked)
      board.error($sformatf("write of 0x%03x abandoned", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      board.error($sformatf("%s: register 0x%03x reads %08x, expected %08x", label, address, value, expected));
  endtask

  // registers of an idle unit against the scoreboard's counts since the last rst_n
  task automatic check_idle_registers(string label);
    bit [31:0] value;
    expect_register(CTRL, 32'h1, {label, " CTRL"});
    expect_register(TAKEN, board.taken_count[31:0], {label, " TAKEN"});
    expect_register(RETURNED_COUNT, board.returned_count[31:0], {label, " RETURNED"});
    expect_register(L2_OPS, board.l2_op_count[31:0], {label, " L2_OPS"});
    expect_register(L2_FAULTS, board.l2_fault_count[31:0], {label, " L2_FAULTS"});
    expect_register(REJECTED, board.rejected_count[31:0], {label, " REJECTED"});
    expect_register(PAGES, 32'h0, {label, " PAGES"});
    expect_register(STATUS, {28'h0, board.reject_seen, 3'b010}, {label, " STATUS"});
    read_register(NOTICES, value);
    if (value < board.notices_certain || value > board.notices_certain + board.notices_uncertain)
      board.error($sformatf("%s: NOTICES reads %0d, expected %0d to %0d", label, value, board.notices_certain,
                            board.notices_certain + board.notices_uncertain));
    read_register(PARK_MAX, value);
    if (board.taken_count > board.rejected_count && (value < 6 || value > 31))
      board.error($sformatf("%s: PARK_MAX reads %0d after %0d parked atomics", label, value,
                            board.taken_count - board.rejected_count));
    $display("%s: registers checked at idle, %0d taken, %0d L2 operations, PARK_MAX %0d", label, board.taken_count,
             board.l2_op_count, value);
  endtask

  // register values right after rst_n
  task automatic check_reset_registers(string label);
    expect_register(CTRL, 32'h1, {label, " CTRL"});
    expect_register(STATUS, 32'h2, {label, " STATUS"});
    expect_register(PAGES, 32'h0, {label, " PAGES"});
    expect_register(TAKEN, 32'h0, {label, " TAKEN"});
    expect_register(RETURNED_COUNT, 32'h0, {label, " RETURNED"});
    expect_register(L2_OPS, 32'h0, {label, " L2_OPS"});
    expect_register(L2_FAULTS, 32'h0, {label, " L2_FAULTS"});
    expect_register(REJECTED, 32'h0, {label, " REJECTED"});
    expect_register(NOTICES, 32'h0, {label, " NOTICES"});
    expect_register(PARK_MAX, 32'h0, {label, " PARK_MAX"});
  endtask

  // STATUS in the first reg_clk cycle after a reset: the reset answer, or a normal value with bit 0 clear
  task automatic first_access_after(string label, bit unit_in_reset_possible);
    bit [31:0] value;
    read_register(STATUS, value);
    if (value[0] ? (value != 32'h1 || !unit_in_reset_possible) : (value[31:4] != 0))
      board.error($sformatf("%s: STATUS reads %08x in the first access after the reset", label, value));
    if (value[0])
      answered_in_reset++;
    else
      answered_normally++;
  endtask

  // rst_n discards the waiting atomics in the scoreboard and the MMU's debts
  task automatic assert_clk_reset();
    rst_n = 1'b0;
    board.reset_epoch(cycle);
    u_mmu.reset();
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    u_csr.abort();
  endtask

  // Both resets at their minimum lengths, asserted lead ns apart (rst_n first when lead is positive).
  // With requests, one waits on each port from inside rst_n and must be taken at edge 3 or 4 after
  // rst_n rises, once the synchronizer has released and the registered ready has followed. The
  // steps are run in time order without a fork, because the simulator splits a long initial block
  // and loses a fork's join state across the split. A copy of the RTL whose slice ports were enabled
  // only once reg_rst_n had released failed here, with the power-up requests taken at edge 15.
  task automatic reset_pulse(bit clk_reset, bit reg_reset, real lead, bit with_requests, page_t page, string label);
    int unsigned id0;
    int unsigned id1;
    real at[5];
    bit due[5];
    real now;
    int next;
    at[0] = (lead < 0.0) ? -lead : 0.0;
    at[1] = (lead > 0.0) ? lead : 0.0;
    at[2] = at[0] + (RST_CYCLES - 4) * clk_period;
    at[3] = at[0] + RST_CYCLES * clk_period;
    at[4] = at[1] + REG_RST_CYCLES * reg_period;
    due = '{clk_reset, reg_reset, clk_reset && with_requests, clk_reset, reg_reset};
    access_after_reset = reg_reset;
    access_done = 1'b0;
    access_label = {label, " first access"};
    access_reset_possible = clk_reset;
    now = 0.0;
    forever begin
      next = -1;
      for (int step = 0; step < 5; step++)
        if (due[step] && (next < 0 || at[step] < at[next]))
          next = step;
      if (next < 0)
        break;
      #(at[next] - now);
      now = at[next];
      due[next] = 1'b0;
      case (next)
        0: assert_clk_reset();
        1: assert_reg_reset();
        2: begin
          id0 = send(0, ADD, word_address(page, 2, 1), 64'(1 + random_below(1000)), 64'h0, 0);
          id1 = send(1, OR, word_address(page, 5, 9), next_random(random_state), 64'h0, 0);
        end
        3: rst_n = 1'b1;
        default: reg_rst_n = 1'b1;
      endcase
    end

    // the first transfers, and the access that the release of reg_rst_n started
    if (clk_reset)
      wait_cycles(16);
    if (reg_reset)
      wait (access_done);
    access_after_reset = 1'b0;
    if (clk_reset && with_requests) begin
      if (first_edge[0] < 3 || first_edge[1] < 3 || first_edge[0] > 4 || first_edge[1] > 4)
        board.error($sformatf("%s: requests offered during rst_n taken at edges %0d and %0d after it rose, expected 3 or 4",
                              label, first_edge[0], first_edge[1]));
      else
        $display("%s: requests offered during rst_n taken at edges %0d and %0d after it rose", label, first_edge[0],
                 first_edge[1]);
      wait_for_return(id0, 4000, label);
      wait_for_return(id1, 4000, label);
      if (board.atomics[id0].return_opcode[7:4] != RET_DONE || board.atomics[id1].return_opcode[7:4] != RET_DONE)
        board.error($sformatf("%s: first atomics returned %s and %s", label, board.describe(id0),
                              board.describe(id1)));
    end
  endtask

  // random traffic over all eight banks
  function automatic void send_random(int port, page_t base);
    bit [47:0] address;
    bit [7:0] opcode;
    bit [7:0] kinds[8];
    kinds = '{ADD, SMIN, UMAX, OR, XOR, FADD, SWAP, CAS};
    address = word_address(base + page_t'(random_below(6)), random_below(8), random_below(6));
    opcode = kinds[random_below(8)];
    if (opcode == FADD)
      address[2] = 1'(random_below(2));
    if (random_below(50) == 0)
      address[1:0] = 2'(1 + random_below(3));
    void'(send(port, opcode, address, (opcode == FADD) ? 64'(random_below(1 << 20)) : next_random(random_state),
               random_below(2) ? u_l2.peek(address) : 64'(random_below(4)), random_below(3)));
  endfunction

  page_t traffic_base;
  always @(posedge clk)
    if (traffic_on) begin
      if (u_req0.queued() < 3)
        send_random(0, traffic_base);
      if (u_req1.queued() < 3)
        send_random(1, traffic_base);
    end

  task automatic stop_traffic(string label);
    traffic_on = 1'b0;
    u_l2.fault_percent = 0;
    wait_idle(20000, label);
    board.close_words();
  endtask

  // environment of the L2, MMU and return ports
  function automatic void busy_environment();
    u_ret0.pressure(70, 10, 12);
    u_ret1.pressure(85, 5, 20);
    u_l2.timing(75, 1, 30, 1'b1);
    u_l2.fault_percent = 8;
    u_mmu.timing(1, 40);
  endfunction

  function automatic void quiet_environment();
    u_ret0.pressure(100, 0, 0);
    u_ret1.pressure(100, 0, 0);
    u_l2.timing(100, 2, 10, 1'b1);
    u_l2.fault_percent = 0;
    u_mmu.timing(1, 20);
  endfunction

  // both ports on one word: the credits out of reset let the bank park one atomic a cycle
  task automatic one_word_rate(page_t page, string label);
    bit [47:0] address;
    address = word_address(page, 3, 2);
    u_mmu.hold_all = 1'b1;
    u_req0.restart_count();
    u_req1.restart_count();
    for (int count = 0; count < 40; count++) begin
      void'(send(0, ADD, address, 64'(random_below(1000)), 64'h0, 0));
      void'(send(1, ADD, address, 64'(random_below(1000)), 64'h0, 0));
    end
    for (int waited = 0; u_req0.busy() || u_req1.busy(); waited++) begin
      @(posedge clk);
      if (waited > 1000)
        fail_now($sformatf("%s: requests not taken", label));
    end
    if (u_req0.history[39] - u_req0.history[0] > 80 + 12 || u_req1.history[39] - u_req1.history[0] > 80 + 12)
      board.error($sformatf("%s: 80 atomics to one word took %0d and %0d cycles a port", label,
                            u_req0.history[39] - u_req0.history[0], u_req1.history[39] - u_req1.history[0]));
    else
      $display("%s: 80 atomics taken in %0d and %0d cycles a port", label, u_req0.history[39] - u_req0.history[0],
               u_req1.history[39] - u_req1.history[0]);
    u_mmu.hold_all = 1'b0;
    wait_idle(3000, label);
    board.close_words();
  endtask

  // From the start state the simulator gives, both resets at exactly their minimum lengths, asserted
  // together before the first clk edge at a phase that the seed sets, with a request offered on each
  // port and an access started as soon as each reset ends. The counts afterwards are those of the two
  // atomics alone, so every register must have left its start value. A copy of the RTL with no reset
  // on the STATUS reject bit failed here from the random and all-ones starts (STATUS 0000000a) and
  // passed from a zero start.
  task automatic power_up();
    bit [31:0] value;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(0.05 + 0.1 * real'(seed % 5));
    reset_pulse(1'b1, 1'b1, 0.0, 1'b1, page_t'(36'hC00), "power-up");
    wait_idle(2000, "power-up");
    board.close_words();
    check_idle_registers("power-up");
    read_register(PARK_MAX, value);
    if (value > 9)
      board.error($sformatf("power-up: PARK_MAX reads %0d after two uncontended atomics", value));
  endtask

  initial begin
    bit [31:0] value;
    board = new();
    board.verbose = $test$plusargs("verbose");
    next_id = 0;
    traffic_on = 1'b0;
    answered_in_reset = 0;
    answered_normally = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("start=%s", start))
      start = "zero";
    random_state = seed_state(seed, 32'h600);
    max_cycles = 60000;
    u_req0.attach(board);
    u_req1.attach(board);
    u_ret0.attach(board, seed);
    u_ret1.attach(board, seed);
    u_l2.attach(board, seed);
    u_mmu.attach(board, seed);
    u_csr.attach(board, seed);
    $display("reset run, %s start %016x, seed %0d, clk period %0.3f ns, reg_clk period %0.3f ns", start, start_value,
             seed, clk_period, reg_period);

    // the start state asked for must be the one the simulator gave
    if ((start == "random" && (start_value === '0 || start_value === '1)) || (start == "ones" && start_value !== '1)
        || (start == "zero" && start_value !== '0))
      board.error($sformatf("%s start asked for, the simulator started at %016x", start, start_value));

    quiet_environment();
    power_up();

    // traffic over every bank, then the park rate that the credits allow
    busy_environment();
    traffic_base = page_t'(36'hC10 + 36'h10 * (seed % 8));
    traffic_on = 1'b1;
    wait_cycles(1500);
    stop_traffic("traffic after power-up");
    check_idle_registers("traffic after power-up");
    quiet_environment();
    one_word_rate(page_t'(36'hCA0), "one word after power-up");

    // each reset alone and both together, at their minimum lengths in mid-traffic
    for (int trial = 0; trial < 6; trial++) begin
      busy_environment();
      traffic_on = 1'b1;
      wait_cycles(200 + random_below(200));
      @(posedge clk);
      #(clk_period * (0.2 + 0.1 * real'(trial)));
      case (trial % 3)
        0: reset_pulse(1'b1, 1'b0, 0.0, 1'b0, '0, $sformatf("rst_n alone %0d", trial));
        1: reset_pulse(1'b0, 1'b1, 0.0, 1'b0, '0, $sformatf("reg_rst_n alone %0d", trial));
        default: reset_pulse(1'b1, 1'b1, 0.0, 1'b0, '0, $sformatf("both resets %0d", trial));
      endcase
      wait_cycles(40);
      traffic_on = 1'b0;
      stop_traffic($sformatf("reset trial %0d", trial));
      check_idle_registers($sformatf("after reset trial %0d", trial));
    end

    // from an idle unit: requests offered during rst_n alone and with reg_rst_n, together and apart
    quiet_environment();
    for (int trial = 0; trial < 3; trial++) begin
      @(posedge clk);
      #(clk_period * 0.3);
      reset_pulse(1'b1, trial > 0, (trial == 2) ? -7.7 : 0.0, 1'b1, page_t'(36'hCC0 + trial),
                  $sformatf("first requests %0d", trial));
      wait_idle(2000, "first requests");
      board.close_words();
      check_idle_registers($sformatf("after first requests %0d", trial));
    end

    $display("first accesses after a reset: %0d answered by the reset rule, %0d normally", answered_in_reset,
             answered_normally);
    board.check_all_returned();
    board.check_words(1'b0);
    $display("reset run: %0d taken, %0d returned, %0d discarded by rst_n, %0d words checked", board.total_taken,
             board.total_returned, board.total_discarded, board.words_checked);
    $display("FIGURE cycles %0d", cycle);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", board.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
