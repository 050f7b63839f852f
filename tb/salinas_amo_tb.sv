// Salinas-AMO top-level testbench

module salinas_amo_tb;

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
  localparam bit [7:0] SMAX = 8'h03;
  localparam bit [7:0] UMIN = 8'h04;
  localparam bit [7:0] UMAX = 8'h05;
  localparam bit [7:0] AND = 8'h06;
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
  string test_name;
  int unsigned seed;
  bit [63:0] random_state;
  int unsigned next_id;
  longint max_cycles;
  bit [31:0] ctrl_value;
  int resets_with_l2_pending;
  bit [63:0] case_words[0:32767];
  int answered_in_reset;
  int answered_normally;

  // random traffic
  typedef struct {
    page_t page_base;
    int page_count;
    int word_count;
    int fadd_percent;
    int swap_percent;
    int cas_percent;
    int reject_percent;
    int keep_percent;
    int gap_max;
    bit small_operands;
  } profile_t;

  profile_t profile;
  bit traffic_on;
  longint traffic_left;
  bit [7:0] word_kind[word_key_t];

  // full-table workload: each word of a bank from its birth until its bank frees its entry
  typedef struct {
    bit [47:0] address;
    bit [7:0] opcode;
    int bank;
    int sent;
    longint last_sent;
  } full_word_t;

  localparam int FULL_JOIN_MARGIN = 8;
  localparam real FULL_SHARE_MIN = 0.85;

  // A bank frees a word's entry as the word's last atomic enters its return pipeline. At two returns
  // a cycle, that pipeline and the return crossbar then hold six of the bank's returns, so the entry
  // is free from one cycle before the return five places before the word's last one, in the bank's
  // order, leaves the unit. A word's first atomic writes its entry at the end of stage L, five edges
  // after its transfer.
  localparam int FULL_RETURNS_INSIDE = 6;
  localparam int FULL_LOOKUP_EDGES = 5;

  // Joins of one word go at least 4 cycles apart, since same-word FP32 adds combine one every
  // three cycles and a closer one would stall the intake.
  localparam int FULL_SAME_WORD_CYCLES = 4;

  full_word_t full_words[int];
  string full_label;
  bit full_hold_back;
  int full_reject_period;
  int full_reject_base;
  int full_reject_step;
  int full_slots[2];
  int full_live[$];
  int full_bank_words[8];
  int full_page_words[8];
  int full_word_count;
  int full_word_limit;
  int full_notice_delay;
  int full_page_cycles;
  int full_returns_left;
  page_t full_page;
  longint full_page_start;
  int full_birth_bank;
  int full_step[2];
  bit full_on;
  bit full_measuring;
  longint full_gaps;
  longint full_births;
  longint full_stalls;
  int full_words_max[8];
  longint full_table_full[8];
  longint full_table_sum[8];
  int full_table_max[8];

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
    reg_phase = 0.37 + 0.61 * (seed % 13);
    reg_clk = 1'b0;
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // edge index of the latest rising edge, stable from that edge to the next falling one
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

  // ready and valid fall at once when a reset is asserted
  always @(negedge rst_n) begin
    #0.001;
    if (board != null && cycle > 2 && (req0_ready || req1_ready || rsp0_valid || rsp1_valid || l2_req_valid
                                        || l2_rsp_ready))
      board.error($sformatf("ready or valid still 1 just after rst_n fell: req %b%b rsp %b%b l2 %b%b", req0_ready,
                            req1_ready, rsp0_valid, rsp1_valid, l2_req_valid, l2_rsp_ready));
  end

  always @(negedge reg_rst_n) begin
    #0.001;
    if (board != null && cycle > 2 && csr_ack)
      board.error("csr_ack still 1 just after reg_rst_n fell");
  end

  // ready changes only at clock edges, or when reset is asserted
  realtime last_edge_time;
  always @(posedge clk)
    last_edge_time = $realtime;
  always @(req0_ready or req1_ready)
    if (board != null && cycle > 2 && rst_n && $realtime != last_edge_time)
      board.error($sformatf("request ready changed between clock edges at %0t", $realtime));

  // enable cleared: nothing is taken once csr_ack rises
  bit disabling;
  always @(posedge csr_ack)
    if (disabling)
      board.take_forbidden = 1'b1;

  // watchdog
  always @(posedge clk)
    if (cycle > max_cycles)
      fail_now($sformatf("watchdog: %0d cycles", max_cycles));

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

  // address of word index (0 to 63) of a bank in a page
  function automatic bit [47:0] word_address(page_t page, int bank, int index);
    return {page, 12'h0} | (48'((index / 16) % 4) << 10) | (48'(bank % 8) << 7) | (48'(index % 16) << 3);
  endfunction

  function automatic int random_below(int limit);
    return int'(below(random_state, limit));
  endfunction

  task automatic fail_now(string message);
    board.error(message);
    $display("state: %0d atomics waiting, L2 %0d pending, drivers %0d and %0d queued", board.waiting,
             u_l2.pending.size(), u_req0.queued(), u_req1.queued());
    board.check_all_returned();
    $display("%0d errors", board.errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent(int limit, string label);
    int waited;
    waited = 0;
    while (u_req0.busy() || u_req1.busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("%s: requests not taken after %0d cycles", label, limit));
    end
  endtask

  task automatic wait_returned(int limit, string label);
    int waited;
    waited = 0;
    while (board.waiting > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail_now($sformatf("%s: atomics not returned after %0d cycles", label, limit));
    end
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

  // wait until no request has been taken for a while
  task automatic wait_stalled(int quiet, int limit, string label);
    longint last;
    int waited;
    last = u_req0.transfers + u_req1.transfers;
    waited = 0;
    for (int still = 0; still < quiet; still++) begin
      @(posedge clk);
      waited++;
      if (u_req0.transfers + u_req1.transfers != last) begin
        last = u_req0.transfers + u_req1.transfers;
        still = 0;
      end
      if (waited > limit)
        fail_now($sformatf("%s: ports never stalled", label));
    end
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] unused;
    bit acked;
    u_csr.access(1'b1, address, value, unused, acked);
    if (!acked)
      board.error($sformatf("write of 0x%03x abandoned", address));
    if (address == CTRL)
      ctrl_value = value & 32'h3;
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit acked;
    u_csr.access(1'b0, address, 32'h0, value, acked);
    if (!acked)
      board.error($sformatf("read of 0x%03x abandoned", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label);
    bit [31:0] value;
    read_register(address, value);
    if (value !== expected)
      board.error($sformatf("%s: register 0x%03x reads %08x, expected %08x", label, address, value, expected));
  endtask

  // drain set and cleared, with the scoreboard told before and after
  task automatic set_drain(bit on);
    if (on) begin
      board.drain_on();
      write_register(CTRL, ctrl_value | 32'h2);
    end else begin
      write_register(CTRL, ctrl_value & ~32'h2);
      wait_cycles(8);
      board.drain_off();
    end
  endtask

  task automatic set_enable(bit on);
    if (on) begin
      board.take_forbidden = 1'b0;
      write_register(CTRL, ctrl_value | 32'h1);
    end else begin
      disabling = 1'b1;
      write_register(CTRL, ctrl_value & ~32'h1);
      disabling = 1'b0;
    end
  endtask

  // counters are exact when the unit is idle
  task automatic check_idle_registers(string label);
    bit [31:0] value;
    expect_register(TAKEN, board.taken_count[31:0], {label, " TAKEN"});
    expect_register(RETURNED_COUNT, board.returned_count[31:0], {label, " RETURNED"});
    expect_register(L2_OPS, board.l2_op_count[31:0], {label, " L2_OPS"});
    expect_register(L2_FAULTS, board.l2_fault_count[31:0], {label, " L2_FAULTS"});
    expect_register(REJECTED, board.rejected_count[31:0], {label, " REJECTED"});
    expect_register(PAGES, 32'h0, {label, " PAGES"});
    expect_register(STATUS, {28'h0, board.reject_seen, 1'b0, 1'b1, 1'b0}, {label, " STATUS"});
    expect_register(CTRL, ctrl_value, {label, " CTRL"});
    read_register(NOTICES, value);
    if (value < board.notices_certain || value > board.notices_certain + board.notices_uncertain)
      board.error($sformatf("%s: NOTICES reads %0d, expected %0d to %0d", label, value, board.notices_certain,
                            board.notices_certain + board.notices_uncertain));
    $display("%s: registers checked at idle, %0d taken, %0d L2 operations, %0d faults, %0d notices", label,
             board.taken_count, board.l2_op_count, board.l2_fault_count, value);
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

  // assert a reset; rst_n also discards the scoreboard's waiting atomics and the MMU's debts
  task automatic assert_clk_reset();
    if (!u_l2.idle())
      resets_with_l2_pending++;
    rst_n = 1'b0;
    board.reset_epoch(cycle);
    u_mmu.reset();
    ctrl_value = 32'h1;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    u_csr.abort();
  endtask

  // rst_n for a number of cycles, asserted at a fraction of the period after an edge
  task automatic pulse_clk_reset(int cycles, real phase);
    @(posedge clk);
    #(phase * clk_period);
    assert_clk_reset();
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles, real phase);
    @(posedge reg_clk);
    #(phase * reg_period);
    assert_reg_reset();
    #(cycles * reg_period);
    reg_rst_n = 1'b1;
  endtask

  // random traffic

  function automatic bit [7:0] random_kind();
    int pick;
    pick = random_below(100);
    if (pick < profile.fadd_percent)
      return FADD;
    pick -= profile.fadd_percent;
    if (pick < profile.swap_percent)
      return SWAP;
    pick -= profile.swap_percent;
    if (pick < profile.cas_percent)
      return CAS;
    return 8'(1 + random_below(8));
  endfunction

  function automatic bit [63:0] random_operand(bit [7:0] opcode);
    if (opcode == FADD) begin
      if (profile.small_operands || random_below(4) == 0)
        return {32'h0, fp32_small(random_below(17) - 8)};
      return {32'(random_below(1 << 30)), 1'(random_below(2)), 8'(118 + random_below(16)), 23'(random_below(1 << 23))};
    end
    if (profile.small_operands || random_below(3) == 0)
      return 64'(random_below(16));
    return next_random(random_state);
  endfunction

  // small integers as FP32, so that sums are exact
  function automatic bit [31:0] fp32_small(int value);
    bit [31:0] result;
    int magnitude;
    int top;
    if (value == 0)
      return 32'h0;
    magnitude = value < 0 ? -value : value;
    top = 0;
    while ((magnitude >> (top + 1)) != 0)
      top++;
    result = {value < 0, 8'(127 + top), 23'(magnitude << (23 - top))};
    return result;
  endfunction

  function automatic void send_random(int port);
    int page_index;
    int word_index;
    bit [47:0] address;
    bit [7:0] opcode;
    bit [63:0] operand;
    bit [63:0] compare;
    word_key_t key;
    page_index = random_below(profile.page_count);
    word_index = random_below(profile.word_count);
    address = word_address(profile.page_base + page_t'(page_index), word_index % 8, word_index / 8);
    key = key_of(address);
    if (word_kind.exists(key) && random_below(100) < profile.keep_percent)
      opcode = word_kind[key];
    else
      opcode = random_kind();
    word_kind[key] = opcode;
    if (opcode == FADD)
      address[2] = 1'(random_below(2));
    operand = random_operand(opcode);
    compare = random_below(2) ? u_l2.peek(address) : 64'(random_below(16));

    // malformed requests
    if (random_below(100) < profile.reject_percent) begin
      case (random_below(4))
        0: opcode = 8'(12 + random_below(4));
        1: opcode = {4'(1 + random_below(15)), 4'(1 + random_below(11))};
        2: address[1:0] = 2'(1 + random_below(3));
        default: begin
          address[2] = 1'b1;
          if (opcode == FADD)
            opcode = ADD;
        end
      endcase
    end
    void'(send(port, opcode, address, operand, compare, random_below(profile.gap_max + 1)));
  endfunction

  task automatic traffic_loop();
    forever begin
      @(posedge clk);
      if (traffic_on) begin
        if (u_req0.queued() < 3 && traffic_left != 0) begin
          send_random(0);
          traffic_left--;
        end
        if (u_req1.queued() < 3 && traffic_left != 0) begin
          send_random(1);
          traffic_left--;
        end
      end
    end
  endtask

  task automatic run_traffic(longint count, int limit, string label);
    traffic_left = count;
    traffic_on = 1'b1;
    while (traffic_left != 0) begin
      @(posedge clk);
      limit--;
      if (limit <= 0)
        fail_now($sformatf("%s: traffic not sent in time", label));
    end
    traffic_on = 1'b0;
  endtask

  function automatic void default_profile(page_t base);
    u_mmu.early_base = base;
    u_mmu.early_count = 8;
    profile.page_base = base;
    profile.page_count = 4;
    profile.word_count = 16;
    profile.fadd_percent = 15;
    profile.swap_percent = 8;
    profile.cas_percent = 8;
    profile.reject_percent = 2;
    profile.keep_percent = 70;
    profile.gap_max = 2;
    profile.small_operands = 1'b0;
  endfunction

  function automatic void quiet_environment();
    u_ret0.pressure(100, 0, 0);
    u_ret1.pressure(100, 0, 0);
    u_l2.timing(100, 2, 10, 1'b1);
    u_l2.fault_percent = 0;
    u_l2.hold_responses = 1'b0;
    u_mmu.timing(1, 20);
    u_mmu.stray_percent = 0;
    u_mmu.high_percent = 0;
    u_mmu.early_percent = 0;
    u_mmu.hold_all = 1'b0;
  endfunction

  function automatic void busy_environment();
    u_ret0.pressure(60, 20, 12);
    u_ret1.pressure(75, 10, 30);
    u_l2.timing(70, 1, 40, 1'b1);
    u_mmu.timing(1, 60);
    u_mmu.stray_percent = 4;
    u_mmu.high_percent = 3;
    u_mmu.early_percent = 2;
  endfunction

  // rate of a recorded run of transfers: cycles from the first to the nth
  function automatic longint span(int port, int count);
    if (port == 0)
      return (u_req0.history.size() >= count) ? u_req0.history[count - 1] - u_req0.history[0] + 1 : -1;
    return (u_req1.history.size() >= count) ? u_req1.history[count - 1] - u_req1.history[0] + 1 : -1;
  endfunction

  task automatic expect_rate(int port, int count, longint most, string label);
    longint cycles;
    cycles = span(port, count);
    if (cycles < 0)
      board.error($sformatf("%s: only %0d of %0d atomics taken", label,
                            port == 0 ? u_req0.history.size() : u_req1.history.size(), count));
    else if (cycles > most)
      board.error($sformatf("%s: %0d atomics took %0d cycles, at most %0d expected", label, count, cycles, most));
    else
      $display("%s: %0d atomics in %0d cycles", label, count, cycles);
  endtask

  task automatic expect_operations(bit [47:0] address, int expected, string label);
    int found;
    found = board.operations_on(address);
    if (found != expected)
      board.error($sformatf("%s: %0d L2 operations on %012x, expected %0d", label, found, address, expected));
  endtask

  // release held notices and wait for everything to return
  task automatic release_and_wait(int limit, string label);
    u_mmu.hold_all = 1'b0;
    wait_idle(limit, label);
    board.close_words();
  endtask

  // edge at which an offered request will be taken, seen just after the edge before it
  task automatic next_transfer(int port, int unsigned id, int limit, string label, output longint at);
    at = -1;
    for (int waited = 0; waited < limit && at < 0; waited++) begin
      @(posedge clk);
      #0.05;
      if (port == 0 && req0_valid && req0_ready && req0_data[199:176] == id[23:0])
        at = cycle + 1;
      if (port == 1 && req1_valid && req1_ready && req1_data[199:176] == id[23:0])
        at = cycle + 1;
    end
    if (at < 0)
      fail_now($sformatf("%s: request %0d never taken", label, id));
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

  // A, an ADD of address_a, has its L2 response held and released so that A should return at a port
  // offset cycles after B, an ADD of address_b, is taken at port_b. answer_delay, the cycles from the
  // release to A's return, is an estimate and is updated by each trial; while it is negative, the trial
  // sends no B. In the page stage form no notice of B's page is sent but one in the cycle after B's
  // transfer.
  task automatic return_race(bit [47:0] address_a, bit [47:0] address_b, int port_b, int offset,
                             bit page_stage_notice, string label, inout int answer_delay, output longint achieved,
                             output int unsigned id_a, output int unsigned id_b);
    page_t page;
    longint base;
    longint release_at;
    longint push_at;
    int waited;

    // A's operation leaves and waits at the L2
    page = page_of(address_b);
    u_l2.hold_responses = 1'b1;
    id_a = send(0, ADD, address_a, 64'(1 + random_below(1000)), 64'h0, 0);
    waited = 0;
    while (u_l2.pending.size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 1000)
        fail_now($sformatf("%s: the L2 operation of A never left", label));
    end
    if (page_stage_notice) begin
      u_mmu.held[page] = 1'b1;
      u_mmu.scheduled.delete(page);
    end

    // release A's response once it is due and offer B at the planned edges, acting between edges
    base = cycle + 4 + u_l2.latency_max;
    id_b = 0;
    if (answer_delay < 0) begin
      release_at = base;
      push_at = -1;
    end else begin
      release_at = base + ((offset + 2 > answer_delay) ? offset + 2 - answer_delay : 0);
      push_at = release_at + answer_delay - offset - 2;
    end
    while (cycle < release_at || cycle < push_at) begin
      @(posedge clk);
      #0.05;
      if (cycle == release_at)
        u_l2.hold_responses = 1'b0;
      if (cycle == push_at) begin
        id_b = send(port_b, ADD, address_b, 64'(1 + random_below(1000)), 64'h0, 0);
        if (page_stage_notice)
          u_mmu.force_notice(u_mmu.page_notice(page), push_at + 3);
      end
    end
    wait_for_return(id_a, 2000, label);
    if (id_b != 0)
      wait_for_return(id_b, 2000, label);

    // A's return against B's transfer
    achieved = 0;
    if (id_b != 0) begin
      if (board.atomics[id_b].taken_cycle != push_at + 2)
        board.error($sformatf("%s: B taken at cycle %0d, planned for %0d", label, board.atomics[id_b].taken_cycle,
                              push_at + 2));
      achieved = board.atomics[id_a].return_cycle - board.atomics[id_b].taken_cycle;
      $display("%s: A returned %0d cycles after the release, %0d after B was taken (planned %0d)", label,
               board.atomics[id_a].return_cycle - release_at, achieved, offset);
      if (board.atomics[id_b].return_opcode[7:4] != RET_DONE)
        board.error($sformatf("%s: B returned %s", label, board.describe(id_b)));
    end
    answer_delay = int'(board.atomics[id_a].return_cycle - release_at);
    if (page_stage_notice) begin
      u_mmu.held.delete(page);
      u_mmu.scheduled.delete(page);
    end
  endtask

  // Sweep A's return from first to last cycles after B's transfer, one page a trial from base on. The
  // return path adds a few cycles now and then, so an offset is tried again until a trial reaches it.
  // B goes to A's word from A's port, or to another word and bank of A's page with its notice in B's
  // page stage, and then the page must be freed.
  task automatic race_sweep(page_t base, int first, int last, bit same_word, string label);
    bit reached[int];
    int answer_delay;
    int trials;
    longint achieved;
    int unsigned id_a;
    int unsigned id_b;
    bit [47:0] address_a;
    bit [47:0] address_b;
    bit [31:0] value;
    answer_delay = -1;
    trials = 0;
    u_l2.timing(100, 2, 2, 1'b0);
    for (int offset = first; offset <= last; offset++)
      for (int attempt = 0; attempt < 6 && !reached.exists(offset); attempt++) begin
        address_a = word_address(base + page_t'(trials), 2, 0);
        address_b = same_word ? address_a : word_address(base + page_t'(trials), 6, 1);
        trials++;
        return_race(address_a, address_b, same_word ? 0 : 1, offset, !same_word, label, answer_delay, achieved,
                    id_a, id_b);
        if (id_b != 0)
          reached[int'(achieved)] = 1'b1;
        if (id_b != 0 && same_word &&
            board.atomics[id_b].return_value != board.atomics[id_a].return_value + board.atomics[id_a].operand)
          board.error($sformatf("%s: B does not reflect A: %s after %s", label, board.describe(id_b),
                                board.describe(id_a)));
        wait_idle(2000, label);
        board.close_words();
        if (!same_word) begin
          expect_register(PAGES, 32'h0, $sformatf("%s PAGES after offset %0d", label, achieved));
          read_register(STATUS, value);
          if (!value[1])
            board.error($sformatf("%s: STATUS reads %08x after offset %0d", label, value, achieved));
        end
      end
    for (int offset = first; offset <= last; offset++)
      if (!reached.exists(offset))
        board.error($sformatf("%s: no trial had A return %0d cycles after B was taken", label, offset));
    $display("%s: A returned %0d to %0d cycles after B was taken, in %0d trials", label, first, last, trials);
  endtask

  // runs

  // share of the window's atomics that each bank took and returned
  function automatic void report_bank_shares(string label, longint bank_taken[8], longint bank_returned[8],
                                            longint takes, longint returns);
    longint taken_sum;
    longint returned_sum;
    taken_sum = 0;
    returned_sum = 0;
    $display("%s: bank  taken  share  returned  share", label);
    for (int bank = 0; bank < 8; bank++) begin
      $display("%s: %4d %6d %5.1f%% %9d %5.1f%%", label, bank, bank_taken[bank],
               100.0 * real'(bank_taken[bank]) / real'(takes > 0 ? takes : 1), bank_returned[bank],
               100.0 * real'(bank_returned[bank]) / real'(returns > 0 ? returns : 1));
      taken_sum += bank_taken[bank];
      returned_sum += bank_returned[bank];
    end
    if (taken_sum != takes || returned_sum != returns)
      board.error($sformatf("%s: banks took %0d and returned %0d, the ports %0d and %0d", label, taken_sum,
                            returned_sum, takes, returns));
  endfunction

  // sustained workload over the eight banks
  task automatic test_workload();
    localparam int PHASE = 64;
    int warm_phases;
    int window_phases;
    int phases;
    longint window_start;
    longint window_end;
    longint takes_start;
    longint returns_start;
    longint takes;
    longint returns;
    bit [31:0] park_max;
    real take_rate;
    real return_rate;
    bit [7:0] kinds[6];
    longint bank_taken_start[8];
    longint bank_returned_start[8];
    longint bank_taken[8];
    longint bank_returned[8];

    warm_phases = 12;
    window_phases = 64;
    void'($value$plusargs("window=%d", window_phases));
    phases = warm_phases + window_phases + 2;
    kinds = '{ADD, UMAX, XOR, FADD, SMIN, OR};

    quiet_environment();
    u_l2.timing(100, 8, 8, 1'b0);
    u_mmu.timing(PHASE + 8, PHASE + 8);

    // phase n uses a page of its own; each port visits the banks in turn, four banks apart
    for (int phase = 0; phase < phases; phase++) begin
      for (int step = 0; step < PHASE; step++) begin
        for (int port = 0; port < 2; port++) begin
          int bank;
          int index;
          bit [7:0] opcode;
          bit [47:0] address;
          bank = (step + 4 * port) % 8;
          index = (step / 8) % 2;
          opcode = kinds[(phase + bank + index) % 6];
          address = word_address(page_t'(36'h40000 + phase), bank, index);
          if (opcode == FADD && ((phase + bank) % 2 == 1))
            address[2] = 1'b1;
          void'(send(port, opcode, address, random_operand(opcode), 64'h0, 0));
        end
      end
    end

    // warm up, clear PARK_MAX, then measure whole phases
    while (u_req0.transfers < warm_phases * PHASE)
      @(posedge clk);
    write_register(PARK_MAX, 32'h0);
    @(posedge clk);
    window_start = cycle;
    takes_start = u_req0.transfers + u_req1.transfers;
    returns_start = u_ret0.transfers + u_ret1.transfers;
    board.measuring = 1'b1;
    bank_taken_start = board.bank_taken;
    bank_returned_start = board.bank_returned;
    board.bank_live_max = 0;
    for (int bank = 0; bank < 8; bank++)
      if (board.bank_live[bank] > board.bank_live_max)
        board.bank_live_max = board.bank_live[bank];
    wait_cycles(window_phases * PHASE);
    window_end = cycle;
    takes = u_req0.transfers + u_req1.transfers - takes_start;
    returns = u_ret0.transfers + u_ret1.transfers - returns_start;
    board.measuring = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      bank_taken[bank] = board.bank_taken[bank] - bank_taken_start[bank];
      bank_returned[bank] = board.bank_returned[bank] - bank_returned_start[bank];
    end
    read_register(PARK_MAX, park_max);

    take_rate = real'(takes) / real'(window_end - window_start);
    return_rate = real'(returns) / real'(window_end - window_start);
    $display("workload: window of %0d cycles, %0d taken, %0d returned", window_end - window_start, takes, returns);
    $display("workload: mean park time %0.1f cycles, at most %0d live words in a bank",
             real'(board.park_time_sum) / real'(board.park_time_count), board.bank_live_max);
    if (board.bank_live_max > 8)
      board.error($sformatf("workload left its envelope: %0d live words in a bank", board.bank_live_max));
    if (real'(board.park_time_sum) / real'(board.park_time_count) > 512.0)
      board.error("workload left its envelope: mean park time over 512 cycles");
    report_bank_shares("workload", bank_taken, bank_returned, takes, returns);
    $display("FIGURE take_per_cycle %0.3f", take_rate);
    $display("FIGURE return_per_cycle %0.3f", return_rate);
    $display("FIGURE park_cycles_max %0d", park_max[4:0]);

    wait_idle(4000, "workload");
    board.close_words();
    check_idle_registers("workload");
  endtask

  // A word takes more atomics only while its page's notice is at least FULL_JOIN_MARGIN cycles
  // away, so that each join reaches stage L before the entry can close. Later, it would need an
  // entry of its own behind the closed one, which the bench's count of words would miss.
  function automatic bit full_joinable(int word);
    page_t page;
    page = page_of(full_words[word].address);
    if (cycle - full_words[word].last_sent < FULL_SAME_WORD_CYCLES)
      return 1'b0;
    if (!board.page_first_taken.exists(page))
      return 1'b1;
    return board.page_first_taken[page] + full_notice_delay > cycle + FULL_JOIN_MARGIN;
  endfunction

  // show a word's atomics and L2 operations against its page's notice
  function automatic void full_describe(int word);
    word_key_t key;
    page_t page;
    longint first_taken;
    longint last_notice;
    int unsigned ids[$];
    l2_record_t records[$];
    key = key_of(full_words[word].address);
    page = page_of(full_words[word].address);
    first_taken = -1;
    last_notice = -1;
    if (board.page_first_taken.exists(page))
      first_taken = board.page_first_taken[page];
    if (board.page_last_notice.exists(page))
      last_notice = board.page_last_notice[page];
    $display("%s: word %012x of bank %0d, %0d atomics, %0d L2 operations, page %09x taken first at %0d, last notice at %0d", full_label,
             full_words[word].address, full_words[word].bank, full_words[word].sent,
             board.operations_on(full_words[word].address), page, first_taken, last_notice);
    if (board.order0.exists(key))
      ids = board.order0[key];
    if (board.order1.exists(key))
      ids = {ids, board.order1[key]};
    foreach (ids[n])
      $display("  %s", board.describe(ids[n]));
    if (board.l2_log.exists(key))
      records = board.l2_log[key];
    foreach (records[n])
      $display("  L2 %s operand %016x tag %06x answered at %0d", op_name(records[n].opcode), records[n].operand,
               records[n].tag, records[n].cycle);
  endfunction

  // Retire a word once no more than full_returns_left of its returns are outstanding. With six, its
  // bank frees the entry 2 to 6 cycles later, as a bank's returns leave every 3 to 7 cycles, and a
  // word started now transfers 2 cycles later and writes its entry 5 edges after that, once the
  // entry is free. A word of fewer than seven atomics retires at its first return, after its free.
  function automatic void full_retire();
    int kept[$];
    int word;
    int taken;
    int waiting;
    word_key_t key;
    foreach (full_live[n]) begin
      word = full_live[n];
      key = key_of(full_words[word].address);
      taken = 0;
      if (board.order0.exists(key))
        taken += board.order0[key].size();
      if (board.order1.exists(key))
        taken += board.order1[key].size();
      waiting = -1;
      if (board.key_waiting.exists(key))
        waiting = board.key_waiting[key];
      if (taken == full_words[word].sent && waiting < taken && waiting <= full_returns_left)
        full_bank_words[full_words[word].bank]--;
      else
        kept.push_back(word);
    end
    full_live = kept;
  endfunction

  // start a word in a bank of the current page
  function automatic void full_birth(int port, int bank);
    bit [7:0] kinds[9] = '{ADD, UMAX, XOR, FADD, SMIN, OR, AND, SMAX, UMIN};
    full_word_t word;
    if (full_page_words[bank] >= 64) begin
      full_page++;
      full_page_start = cycle;
      full_page_words = '{default: 0};
    end
    word.address = word_address(full_page, bank, full_page_words[bank]);
    word.opcode = kinds[full_word_count % 9];
    if (word.opcode == FADD)
      word.address[2] = 1'((full_word_count / 9) % 2);
    word.bank = bank;
    word.sent = 1;
    word.last_sent = cycle;
    full_page_words[bank]++;
    full_words[full_word_count] = word;
    full_live.push_back(full_word_count);
    full_bank_words[bank]++;
    full_word_count++;
    if (full_measuring)
      full_births++;
    void'(send(port, word.opcode, word.address, random_operand(word.opcode), 64'h0, 0));
  endfunction

  // A bank with fewer words than its table holds gets a new word first, in turn. Otherwise the
  // port's bank, four apart from the other port's, has its least-used open word joined, and
  // the next banks stand in when it has none.
  function automatic void full_send(int port);
    int bank;
    int word;
    int chosen;
    int fewest;

    // take a slot now and then for a malformed request, which keeps the port's reject register busy
    full_slots[port]++;
    if (full_reject_period > 0 && full_slots[port] % full_reject_period == 0) begin
      void'(send(port, 8'h0C, word_address(full_page, 4 * port, 0), 64'h0, 64'h0, 0));
      return;
    end

    for (int n = 0; n < 8; n++) begin
      bank = (full_birth_bank + n) % 8;
      if (full_bank_words[bank] < full_word_limit) begin
        full_birth(port, bank);
        full_birth_bank = (bank + 1) % 8;
        full_step[port]++;
        return;
      end
    end
    for (int n = 0; n < 8; n++) begin
      bank = (full_step[port] + 4 * port + n) % 8;
      chosen = -1;
      fewest = 0;
      foreach (full_live[i]) begin
        word = full_live[i];
        if (full_words[word].bank == bank && full_joinable(word) && (chosen < 0 || full_words[word].sent < fewest)) begin
          chosen = word;
          fewest = full_words[word].sent;
        end
      end
      if (chosen >= 0) begin
        full_words[chosen].sent++;
        full_words[chosen].last_sent = cycle;
        full_step[port]++;
        void'(send(port, full_words[chosen].opcode, full_words[chosen].address,
                   random_operand(full_words[chosen].opcode), 64'h0, 0));
        return;
      end
    end
    if (full_measuring)
      full_gaps++;
  endfunction

  // Act just after each edge, once the returns of that edge are counted, and keep one word
  // behind the offered one at each port, so that a new word transfers two edges later.
  task automatic full_traffic_loop();
    while (full_on) begin
      @(posedge clk);
      #0.05;
      if (full_measuring) begin
        if ((req0_valid && !req0_ready) || (req1_valid && !req1_ready))
          full_stalls++;
        for (int bank = 0; bank < 8; bank++)
          if (full_bank_words[bank] > full_words_max[bank])
            full_words_max[bank] = full_bank_words[bank];
      end
      full_retire();

      // With every bank returning, both reject registers in the round robin bring a bank's return
      // offer to the 9 cycles that the crossbar allows at most, against 7 for the banks alone. A
      // reject every 10 to 24 slots, the period changed every 256 cycles, keeps them there and seldom
      // holds up the atomics behind it.
      if (full_hold_back)
        full_reject_period = full_reject_base + full_reject_step * int'((cycle / 256) % 8);
      if (cycle - full_page_start >= full_page_cycles) begin
        full_page++;
        full_page_start = cycle;
        full_page_words = '{default: 0};
      end
      if (full_on && u_req0.queued() < 2)
        full_send(0);
      if (full_on && u_req1.queued() < 2)
        full_send(1);
    end
  endtask

  // Rebuild each bank's ordering table over the window from the ports. A word holds an entry from
  // FULL_LOOKUP_EDGES after its first transfer until one cycle before the return that comes
  // FULL_RETURNS_INSIDE - 1 places before its last one, in its bank's order of returns.
  function automatic void full_table_from_ports(longint window_start, longint window_end);
    longint returns[$];
    longint first_taken[int];
    longint last_return[int];
    int position[longint];
    int change[];
    int unsigned ids[$];
    word_key_t key;
    longint hold_from;
    longint hold_until;
    int in_use;
    int length;
    length = int'(window_end - window_start);
    full_table_full = '{default: 0};
    full_table_sum = '{default: 0};
    full_table_max = '{default: 0};
    for (int bank = 0; bank < 8; bank++) begin
      // gather the bank's words and its returns in order
      returns.delete();
      first_taken.delete();
      last_return.delete();
      position.delete();
      foreach (full_words[word])
        if (full_words[word].bank == bank) begin
          key = key_of(full_words[word].address);
          ids.delete();
          if (board.order0.exists(key))
            ids = board.order0[key];
          if (board.order1.exists(key))
            ids = {ids, board.order1[key]};
          foreach (ids[n]) begin
            returns.push_back(board.atomics[ids[n]].return_cycle);
            if (!first_taken.exists(word) || board.atomics[ids[n]].taken_cycle < first_taken[word])
              first_taken[word] = board.atomics[ids[n]].taken_cycle;
            if (!last_return.exists(word) || board.atomics[ids[n]].return_cycle > last_return[word])
              last_return[word] = board.atomics[ids[n]].return_cycle;
          end
        end
      returns.sort();
      foreach (returns[n])
        position[returns[n]] = n;

      // count the entries in use in each cycle of the window
      change = new[length + 1];
      foreach (first_taken[word]) begin
        hold_from = first_taken[word] + FULL_LOOKUP_EDGES;
        hold_until = last_return[word];
        if (position[last_return[word]] >= FULL_RETURNS_INSIDE - 1)
          hold_until = returns[position[last_return[word]] - (FULL_RETURNS_INSIDE - 1)] - 1;
        if (hold_from < window_start)
          hold_from = window_start;
        if (hold_until > window_end)
          hold_until = window_end;
        if (hold_from < hold_until) begin
          change[hold_from - window_start]++;
          change[hold_until - window_start]--;
        end
      end
      in_use = 0;
      for (int step = 0; step < length; step++) begin
        in_use += change[step];
        full_table_sum[bank] += in_use;
        if (in_use >= ORDER_ENTRIES)
          full_table_full[bank]++;
        if (in_use > full_table_max[bank])
          full_table_max[bank] = in_use;
      end
    end
  endfunction

  // Sustained workload that keeps ORDER_ENTRIES words in every bank. A new word starts in a bank when
  // the returns at the ports show that a replay is about to free an entry, so its first atomic
  // reaches stage L just after the free, and every other atomic joins an open word. A page's notice
  // comes a fixed delay after its first atomic, and a new page starts every few cycles.
  // With refill set, a word retires one return earlier, so that a new word can reach stage L before
  // its entry is free and wait there. With hold_back set as well, both ports also send malformed
  // requests, whose returns compete with the banks' at the return crossbar, and the run reports only
  // its park figure, since the rejects take port slots.
  task automatic run_full_table(string label, bit refill, bit hold_back);
    int warm_cycles;
    int window_cycles;
    longint window_start;
    longint window_end;
    longint takes_start;
    longint returns_start;
    longint operations_start;
    longint takes;
    longint returns;
    longint operations;
    bit [31:0] park_max;
    real take_rate;
    real return_rate;
    real full_share;
    real full_share_min;
    int words_max;
    int table_max;
    int split_words;
    longint bank_taken_start[8];
    longint bank_returned_start[8];
    longint bank_taken[8];
    longint bank_returned[8];

    warm_cycles = 1024;
    window_cycles = hold_back ? 2048 : 4096;
    full_label = label;
    full_hold_back = hold_back;
    full_reject_period = 0;
    full_reject_base = 10;
    full_reject_step = 2;
    void'($value$plusargs("reject_base=%d", full_reject_base));
    void'($value$plusargs("reject_step=%d", full_reject_step));
    full_slots = '{default: 0};
    full_word_limit = ORDER_ENTRIES;
    full_returns_left = refill ? FULL_RETURNS_INSIDE + 1 : FULL_RETURNS_INSIDE;

    // A bank takes a quarter of an atomic a cycle, so a notice 28 cycles an entry after a page's
    // first atomic gives words of about eight atomics. That is enough for the retire rule and
    // leaves 14 such words within the 128 park slots. A page every 2 cycles an entry keeps about
    // 20 pages held.
    full_notice_delay = 28 * ORDER_ENTRIES;
    full_page_cycles = 2 * ORDER_ENTRIES;
    void'($value$plusargs("warm=%d", warm_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("live_words=%d", full_word_limit));
    void'($value$plusargs("returns_left=%d", full_returns_left));
    void'($value$plusargs("notice_delay=%d", full_notice_delay));
    void'($value$plusargs("page_cycles=%d", full_page_cycles));
    $display("%s: ORDER_ENTRIES %0d, %0d words a bank, a word retired at %0d returns outstanding, notice %0d cycles after a page's first atomic, a new page every %0d cycles", full_label,
             ORDER_ENTRIES, full_word_limit, full_returns_left, full_notice_delay, full_page_cycles);

    quiet_environment();
    u_l2.timing(100, 8, 8, 1'b0);
    u_mmu.timing(full_notice_delay, full_notice_delay);

    // start the traffic
    full_words.delete();
    full_live.delete();
    full_bank_words = '{default: 0};
    full_page_words = '{default: 0};
    full_word_count = 0;
    full_page = hold_back ? page_t'(36'h58000) : page_t'(36'h50000);
    full_page_start = cycle;
    full_birth_bank = 0;
    full_step = '{default: 0};
    full_measuring = 1'b0;
    full_on = 1'b1;
    fork
      full_traffic_loop();
    join_none

    // warm up, clear PARK_MAX, then measure
    wait_cycles(warm_cycles);
    write_register(PARK_MAX, 32'h0);
    @(posedge clk);
    window_start = cycle;
    takes_start = u_req0.transfers + u_req1.transfers;
    returns_start = u_ret0.transfers + u_ret1.transfers;
    operations_start = board.l2_op_count;
    bank_taken_start = board.bank_taken;
    bank_returned_start = board.bank_returned;
    full_gaps = 0;
    full_births = 0;
    full_stalls = 0;
    full_words_max = '{default: 0};
    board.measuring = 1'b1;
    full_measuring = 1'b1;
    $display("%s: window opens at cycle %0d", full_label, cycle);
    wait_cycles(window_cycles);
    window_end = cycle;
    full_measuring = 1'b0;
    board.measuring = 1'b0;
    takes = u_req0.transfers + u_req1.transfers - takes_start;
    returns = u_ret0.transfers + u_ret1.transfers - returns_start;
    operations = board.l2_op_count - operations_start;
    for (int bank = 0; bank < 8; bank++) begin
      bank_taken[bank] = board.bank_taken[bank] - bank_taken_start[bank];
      bank_returned[bank] = board.bank_returned[bank] - bank_returned_start[bank];
    end
    read_register(PARK_MAX, park_max);
    full_on = 1'b0;

    // throughput and what stalled
    take_rate = real'(takes) / real'(window_end - window_start);
    return_rate = real'(returns) / real'(window_end - window_start);
    $display("%s: window of %0d cycles, %0d taken, %0d returned", full_label, window_end - window_start, takes,
             returns);
    $display("%s: %0d new words and %0d L2 operations in the window, %0.2f atomics a word, mean park time %0.1f cycles", full_label,
             full_births, operations, real'(takes) / real'(full_births > 0 ? full_births : 1),
             real'(board.park_time_sum) / real'(board.park_time_count > 0 ? board.park_time_count : 1));
    $display("%s: a request port offered and not ready in %0d cycles, no atomic to offer in %0d port slots", full_label,
             full_stalls, full_gaps);
    if (!hold_back)
      report_bank_shares(full_label, bank_taken, bank_returned, takes, returns);

    // The table is rebuilt once every word of the window has returned.
    wait_idle(8000, full_label);
    full_table_from_ports(window_start, window_end);
    full_share_min = 1.0;
    words_max = 0;
    table_max = 0;
    $display("%s: bank  words at most  entries in use mean  at most  window at %0d", full_label, ORDER_ENTRIES);
    for (int bank = 0; bank < 8; bank++) begin
      full_share = real'(full_table_full[bank]) / real'(window_end - window_start);
      $display("%s: %4d %14d %20.2f %8d %9.1f%%", full_label, bank, full_words_max[bank],
               real'(full_table_sum[bank]) / real'(window_end - window_start), full_table_max[bank],
               100.0 * full_share);
      if (full_share < full_share_min)
        full_share_min = full_share;
      if (full_words_max[bank] > words_max)
        words_max = full_words_max[bank];
      if (full_table_max[bank] > table_max)
        table_max = full_table_max[bank];
    end

    // Hold the table full for most of the window, to the words it has, and to the stimulus. The share
    // was seen to fail with +live_words=4 and +notice_delay=48 at both sizes, the word count with
    // +live_words=9 at 8 entries, the rebuilt table with +returns_left=8 at both sizes, and the offer
    // count with +notice_delay=12, which left no open word to join. The hold-back case, whose rejects
    // thin out the atomics, only shows its share.
    if (full_share_min < FULL_SHARE_MIN && !hold_back)
      board.error($sformatf("%s: a bank had all %0d entries in use in only %0.1f%% of the window, under %0.0f%%", full_label,
                            ORDER_ENTRIES, 100.0 * full_share_min, 100.0 * FULL_SHARE_MIN));
    if (words_max > ORDER_ENTRIES)
      board.error($sformatf("%s: a bank held %0d words, more than its %0d entries", full_label, words_max,
                            ORDER_ENTRIES));
    if (table_max > ORDER_ENTRIES && refill)
      $display("%s: a new word reached stage L with all %0d entries of its bank in use, as the earlier start allows",
               full_label, ORDER_ENTRIES);
    else if (table_max > ORDER_ENTRIES)
      board.error($sformatf("%s: a new word reached stage L with all %0d entries of its bank in use", full_label,
                            ORDER_ENTRIES));
    if (full_gaps > 0)
      board.error($sformatf("%s: no atomic to offer in %0d port slots of the window", full_label, full_gaps));

    // The rebuilt table counts a refill word from the first lookup that it waits at, so the bench's own
    // count of words stands in for the table there. The hold-back case gives its park figure alone,
    // under a name of its own, since its rejects take port slots.
    if (hold_back) begin
      $display("FIGURE hold_back_park_cycles_max %0d", park_max[4:0]);
    end else begin
      $display("FIGURE take_per_cycle %0.3f", take_rate);
      $display("FIGURE return_per_cycle %0.3f", return_rate);
      $display("FIGURE park_cycles_max %0d", park_max[4:0]);
      for (int bank = 0; bank < 8; bank++)
        $display("FIGURE bank%0d_take_share %0.3f", bank, real'(bank_taken[bank]) / real'(takes > 0 ? takes : 1));
      $display("FIGURE live_words_max %0d", refill ? words_max : table_max);
      $display("FIGURE full_window_share_min %0.3f", full_share_min);
    end

    // A word with a second L2 operation took a second entry, which the count of words missed. With
    // +live_words=9 at 8 entries, 564 words failed, their joins held in the intake behind a new word
    // that had no entry until the word had closed.
    split_words = 0;
    foreach (full_words[word])
      if (board.operations_on(full_words[word].address) != 1) begin
        if (split_words == 0)
          full_describe(word);
        split_words++;
      end
    $display("%s: %0d words, %0d of them with other than one L2 operation", full_label, full_word_count,
             split_words);
    if (split_words > 0)
      board.error($sformatf("%s: %0d words took more than one entry", full_label, split_words));
    board.close_words();
    check_idle_registers(full_label);
    full_hold_back = 1'b0;
    full_reject_period = 0;
  endtask

  task automatic test_workload_full();
    run_full_table("workload_full", 1'b0, 1'b0);
  endtask

  // New words start at seven returns left, one earlier than in workload_full
  task automatic test_workload_refill();
    run_full_table("workload_refill", 1'b1, 1'b0);
  endtask

  // Refill at full tables while rejects hold the banks' returns back at the crossbar
  task automatic test_hold_back();
    run_full_table("hold_back", 1'b1, 1'b1);
  endtask

  // register map, one atomic, FP32 pairs and chains from the reference model
  task automatic test_directed();
    bit [31:0] value;
    bit [47:0] address;
    int unsigned id;

    // register map after reset
    check_reset_registers("after reset");
    for (int n = 0; n < 6; n++) begin
      bit [11:0] unused [6] = '{12'h00C, 12'h028, 12'h02C, 12'h034, 12'h400, 12'hFFC};
      write_register(unused[n], 32'hFFFF_FFFF);
      expect_register(unused[n], 32'h0, "unused address");
    end
    write_register(TAKEN, 32'h1234);
    write_register(STATUS, 32'hF);
    write_register(PAGES, 32'h7);
    expect_register(TAKEN, 32'h0, "TAKEN after a write");
    expect_register(STATUS, 32'h2, "STATUS after a write");
    expect_register(PAGES, 32'h0, "PAGES after a write");
    write_register(CTRL, 32'hFFFF_FFFD);
    expect_register(CTRL, 32'h1, "CTRL other bits");
    expect_register(12'h003, 32'h1, "CTRL at byte address 3");
    expect_register(12'h012, 32'h0, "TAKEN at byte address 0x12");

    // one atomic parks in six cycles when nothing contends
    quiet_environment();
    write_register(PARK_MAX, 32'h0);
    address = word_address(page_t'(36'h100), 3, 5);
    id = send(0, ADD, address, 64'h5, 64'h0, 0);
    wait_idle(2000, "one atomic");
    expect_register(PARK_MAX, 32'd6, "PARK_MAX of one atomic");
    write_register(PARK_MAX, 32'h1F);
    expect_register(PARK_MAX, 32'h0, "PARK_MAX after a write");
    void'(send(1, 8'h0D, address, 64'h5, 64'h0, 0));
    wait_idle(2000, "a reject");
    expect_register(PARK_MAX, 32'h0, "PARK_MAX after a reject");
    board.close_words();

    run_fp32_pairs();
    run_chains();

    // STATUS while atomics wait, and a reject
    u_mmu.hold_all = 1'b1;
    address = word_address(page_t'(36'h101), 2, 9);
    void'(send(1, ADD, address, 64'h1, 64'h0, 0));
    void'(send(1, 8'h0C, address, 64'h1, 64'h0, 0));
    wait_sent(200, "status");
    wait_cycles(20);
    read_register(STATUS, value);
    if (value[1] || !value[3])
      board.error($sformatf("STATUS reads %08x with an atomic waiting and a reject seen", value));
    read_register(PAGES, value);
    if (value != 1)
      board.error($sformatf("PAGES reads %0d with one page held", value));
    release_and_wait(2000, "status");

    // enable cleared: ports stop, taken atomics complete
    u_mmu.hold_all = 1'b1;
    for (int n = 0; n < 40; n++) begin
      void'(send(0, ADD, word_address(page_t'(36'h102), n % 8, 1), 64'(n), 64'h0, 1));
      void'(send(1, XOR, word_address(page_t'(36'h102), (n + 3) % 8, 2), 64'(n * 7), 64'h0, 2));
    end
    wait_cycles(30);
    set_enable(1'b0);
    wait_cycles(100);
    u_mmu.hold_all = 1'b0;
    wait_returned(3000, "enable cleared");
    if (!u_req0.busy() && !u_req1.busy())
      board.error("every request was taken before enable was cleared");
    expect_register(CTRL, 32'h0, "CTRL with enable cleared");
    set_enable(1'b1);
    wait_idle(3000, "enable set");
    board.close_words();
    check_idle_registers("directed");
  endtask

  task automatic run_fp32_pairs();
    int count;
    int unsigned first_id[$];
    int unsigned second_id[$];
    int base;
    bit [47:0] address;
    l2_record_t operation;

    $readmemh("tests/cases/fp32_add.hex", case_words);
    count = int'(case_words[0]);
    if (count <= 0 || count > 4000)
      fail_now("tests/cases/fp32_add.hex holds no pairs");

    // check the bench's FP32 add against the reference model first
    for (int n = 0; n < count; n++) begin
      bit [63:0] memory;
      bit [63:0] old;
      bit [31:0] running;
      base = 1 + 8 * n;
      address = case_words[base][47:0];
      memory = case_words[base + 1];
      running = fp32_add(case_words[base + 2][31:0], case_words[base + 3][31:0]);
      old = memory_op(FADD, address, memory, {32'h0, running}, 64'h0);
      if (running != case_words[base + 6][31:0] || memory != case_words[base + 7] ||
          fp32_add(old[31:0], case_words[base + 2][31:0]) != case_words[base + 5][31:0])
        fail_now($sformatf("bench FP32 add differs from the reference model at pair %0d", n));
    end
    $display("fp32: bench FP32 add agrees with the reference model on %0d pairs", count);

    // pairs on one page at a time, parked before their notice
    for (int start = 0; start < count; start += 64) begin
      first_id.delete();
      second_id.delete();
      u_mmu.hold_all = 1'b1;
      for (int n = start; n < start + 64 && n < count; n++) begin
        base = 1 + 8 * n;
        address = case_words[base][47:0];
        u_l2.write_word(key_of(address), case_words[base + 1]);
        first_id.push_back(send(n % 2, FADD, address, case_words[base + 2], 64'h0, 0));
        second_id.push_back(send(n % 2, FADD, address, case_words[base + 3], 64'h0, 0));
      end
      wait_sent(2000, "fp32 pairs");
      wait_cycles(20);
      u_mmu.hold_all = 1'b0;
      wait_idle(4000, "fp32 pairs");
      for (int n = start; n < start + 64 && n < count; n++) begin
        base = 1 + 8 * n;
        address = case_words[base][47:0];
        if (board.atomics[first_id[n - start]].return_value != case_words[base + 4] ||
            board.atomics[second_id[n - start]].return_value != case_words[base + 5])
          board.error($sformatf("fp32 pair %0d at %012x: returns %016x %016x, expected %016x %016x", n, address,
                                board.atomics[first_id[n - start]].return_value,
                                board.atomics[second_id[n - start]].return_value, case_words[base + 4],
                                case_words[base + 5]));
        if (board.operations_on(address) != 1) begin
          board.error($sformatf("fp32 pair %0d: %0d L2 operations, expected one", n, board.operations_on(address)));
        end else begin
          operation = board.operation_on(address, 0);
          if (operation.operand != case_words[base + 6])
            board.error($sformatf("fp32 pair %0d: L2 operand %016x, expected %016x", n, operation.operand,
                                  case_words[base + 6]));
        end
        if (u_l2.peek(address) != case_words[base + 7])
          board.error($sformatf("fp32 pair %0d: memory %016x, expected %016x", n, u_l2.peek(address),
                                case_words[base + 7]));
      end
      board.close_words();
    end
    $display("fp32: %0d pairs checked bit for bit", count);
  endtask

  task automatic run_chains();
    int chains;
    int position;
    int batch_start;
    int unsigned ids[$];
    int chain_start[$];
    int chain_length[$];
    int chain_record[$];

    $readmemh("tests/cases/chains.hex", case_words);
    chains = int'(case_words[0]);
    if (chains <= 0 || chains > 200)
      fail_now("tests/cases/chains.hex holds no chains");

    // locate the chains
    position = 1;
    for (int n = 0; n < chains; n++) begin
      chain_record.push_back(position);
      chain_length.push_back(int'(case_words[position]));
      position += 4 + 6 * int'(case_words[position]);
    end

    // eight chains a batch, one page and one chain per bank
    for (batch_start = 0; batch_start < chains; batch_start += 8) begin
      ids.delete();
      chain_start.delete();
      u_mmu.hold_all = 1'b1;
      for (int n = batch_start; n < batch_start + 8 && n < chains; n++) begin
        int record;
        record = chain_record[n];
        u_l2.write_word(key_of(case_words[record + 5][47:0]), case_words[record + 1]);
        chain_start.push_back(ids.size());
        for (int step = 0; step < chain_length[n]; step++) begin
          int item;
          item = record + 4 + 6 * step;
          ids.push_back(send(n % 2, case_words[item][7:0], case_words[item + 1][47:0], case_words[item + 2],
                             case_words[item + 3], 0));
        end
      end
      wait_sent(4000, "chains");
      wait_cycles(20);
      u_mmu.hold_all = 1'b0;
      wait_idle(6000, "chains");
      for (int n = batch_start; n < batch_start + 8 && n < chains; n++) begin
        int record;
        bit [47:0] address;
        record = chain_record[n];
        address = case_words[record + 5][47:0];
        for (int step = 0; step < chain_length[n]; step++) begin
          int item;
          atomic_t a;
          item = record + 4 + 6 * step;
          a = board.atomics[ids[chain_start[n - batch_start] + step]];
          if (a.return_opcode != case_words[item + 4][7:0] || a.return_value != case_words[item + 5])
            board.error($sformatf("chain %0d atomic %0d %s: return %02x %016x, expected %02x %016x", n, step,
                                  op_name(a.opcode), a.return_opcode, a.return_value, case_words[item + 4][7:0],
                                  case_words[item + 5]));
        end
        expect_operations(address, int'(case_words[record + 3]), $sformatf("chain %0d", n));
        if (u_l2.peek(address) != case_words[record + 2])
          board.error($sformatf("chain %0d: memory %016x, expected %016x", n, u_l2.peek(address),
                                case_words[record + 2]));
      end
      board.close_words();
    end
    $display("chains: %0d chains checked against the reference model", chains);
  endtask

  // one-a-cycle parking, combining, R1, R2 and R4
  task automatic test_pipeline();
    bit [7:0] kinds[9];
    bit [47:0] address;
    bit [47:0] other;
    bit [63:0] expected;
    page_t page;

    quiet_environment();
    kinds = '{ADD, SMIN, SMAX, UMIN, UMAX, AND, OR, XOR, FADD};

    // back-to-back atomics to one word, one kind a port, one a cycle
    for (int n = 0; n < 8; n += 2) begin
      page = page_t'(36'h200 + n);
      u_mmu.hold_all = 1'b1;
      u_req0.restart_count();
      u_req1.restart_count();
      address = word_address(page, n, 0);
      other = word_address(page, n + 1, 0);
      for (int count = 0; count < 64; count++) begin
        void'(send(0, kinds[n], address, random_operand(kinds[n]), 64'h0, 0));
        void'(send(1, kinds[n + 1], other, random_operand(kinds[n + 1]), 64'h0, 0));
      end
      wait_sent(1000, "back to back");
      expect_rate(0, 64, 64 + 4, $sformatf("%s to one word", op_name(kinds[n])));
      expect_rate(1, 64, 64 + 4, $sformatf("%s to one word", op_name(kinds[n + 1])));
      wait_cycles(20);
      u_mmu.hold_all = 1'b0;
      wait_idle(3000, "back to back");
      expect_operations(address, 1, $sformatf("%s combined", op_name(kinds[n])));
      expect_operations(other, 1, $sformatf("%s combined", op_name(kinds[n + 1])));
      board.close_words();
    end

    // both ports to one word: the bank parks one a cycle
    u_mmu.hold_all = 1'b1;
    address = word_address(page_t'(36'h210), 4, 7);
    u_req0.restart_count();
    u_req1.restart_count();
    for (int count = 0; count < 56; count++) begin
      void'(send(0, ADD, address, random_operand(ADD), 64'h0, 0));
      void'(send(1, ADD, address, random_operand(ADD), 64'h0, 0));
    end
    wait_sent(1000, "both ports");
    if (u_req0.history[55] - u_req0.history[0] > 112 + 12 || u_req1.history[55] - u_req1.history[0] > 112 + 12)
      board.error("both ports to one word: the bank did not park one atomic a cycle");
    wait_cycles(20);
    u_mmu.hold_all = 1'b0;
    wait_idle(3000, "both ports");
    expect_operations(address, 1, "both ports combined");
    board.close_words();

    // swaps and compare-and-swap park uncombined, one a cycle
    u_mmu.hold_all = 1'b1;
    address = word_address(page_t'(36'h211), 2, 3);
    other = word_address(page_t'(36'h211), 3, 3);
    u_l2.write_word(key_of(other), 64'h100);
    u_req0.restart_count();
    u_req1.restart_count();
    expected = 64'h100;
    for (int count = 0; count < 48; count++) begin
      void'(send(0, SWAP, address, next_random(random_state), 64'h0, 0));
      if (count % 5 == 4) begin
        void'(send(1, CAS, other, 64'hDEAD, expected + 64'h1000, 0));
      end else begin
        void'(send(1, CAS, other, expected + 1, expected, 0));
        expected++;
      end
    end
    wait_sent(1000, "swap and cas");
    expect_rate(0, 48, 48 + 4, "SWAP to one word");
    expect_rate(1, 48, 48 + 4, "CAS to one word");
    wait_cycles(20);
    u_mmu.hold_all = 1'b0;
    wait_idle(4000, "swap and cas");
    expect_operations(address, 48, "SWAP uncombined");
    expect_operations(other, 48, "CAS uncombined");
    if (u_l2.peek(other) != expected)
      board.error($sformatf("CAS chain ends at %016x, expected %016x", u_l2.peek(other), expected));
    board.close_words();

    // same-word FP32 adds go one every three cycles, other words one a cycle
    u_mmu.hold_all = 1'b1;
    address = word_address(page_t'(36'h212), 5, 0);
    u_req0.restart_count();
    u_req1.restart_count();
    for (int count = 0; count < 48; count++) begin
      void'(send(0, FADD, address, random_operand(FADD), 64'h0, 0));
      void'(send(1, FADD, word_address(page_t'(36'h212), 6, 1 + count % 6) | 48'(4 * (count % 2)),
                 random_operand(FADD), 64'h0, 0));
    end
    wait_sent(1000, "fp32 adds");
    expect_rate(0, 48, 3 * 48 + 8, "FADD to one word");
    expect_rate(1, 48, 48 + 4, "FADD to six words of one bank");
    wait_cycles(20);
    u_mmu.hold_all = 1'b0;
    wait_idle(3000, "fp32 adds");
    expect_operations(address, 1, "FADD combined");
    board.close_words();

    // R2: FP32 adds to P between integer adds to Q and R in one bank
    u_mmu.hold_all = 1'b1;
    page = page_t'(36'h213);
    u_req0.restart_count();
    for (int count = 0; count < 20; count++) begin
      void'(send(0, FADD, word_address(page, 1, 0), random_operand(FADD), 64'h0, 0));
      void'(send(0, ADD, word_address(page, 1, 1), random_operand(ADD), 64'h0, 0));
      void'(send(0, ADD, word_address(page, 1, 2), random_operand(ADD), 64'h0, 0));
    end
    wait_sent(1000, "R2");
    expect_rate(0, 60, 60 + 4, "R2 FP32 and integer adds in one bank");
    wait_cycles(20);
    u_mmu.hold_all = 1'b0;
    wait_idle(3000, "R2");
    expect_operations(word_address(page, 1, 0), 1, "R2 FADD");
    expect_operations(word_address(page, 1, 1), 1, "R2 ADD Q");
    expect_operations(word_address(page, 1, 2), 1, "R2 ADD R");
    board.close_words();

    // R1: X, Y, X patterns at one a cycle, with each kind, held and then resolved
    for (int held = 1; held >= 0; held--) begin
      for (int n = 0; n < 9; n++) begin
        bit [7:0] first;
        bit [7:0] second;
        bit [47:0] x;
        bit [47:0] y;
        bit [47:0] z;
        first = kinds[n];
        second = kinds[(n + 4) % 9];
        page = page_t'(36'h220 + 16 * held + n);
        u_mmu.hold_all = held;
        u_mmu.timing(1, 3);

        // A, B of another kind, Y, D of the first kind
        x = word_address(page, 6, 0);
        y = word_address(page, 6, 1);
        void'(send(0, first, x, random_operand(first), 64'h0, 0));
        void'(send(0, second, x, random_operand(second), 64'h0, 0));
        void'(send(0, first, y, random_operand(first), 64'h0, 0));
        void'(send(0, first, x, random_operand(first), 64'h0, 0));
        wait_sent(1000, "R1");
        if (held) begin
          wait_cycles(20);
          u_mmu.hold_all = 1'b0;
        end
        wait_idle(3000, "R1");
        if (held) begin
          expect_operations(x, 3, $sformatf("R1 %s %s . %s", op_name(first), op_name(second), op_name(first)));
          expect_operations(y, 1, "R1 Y");
        end
        board.close_words();

        // X, Y, Z, X and X, Y, X of one kind
        u_mmu.hold_all = held;
        x = word_address(page, 6, 2);
        y = word_address(page, 6, 3);
        z = word_address(page, 6, 4);
        void'(send(0, first, x, random_operand(first), 64'h0, 0));
        void'(send(0, first, y, random_operand(first), 64'h0, 0));
        void'(send(0, first, z, random_operand(first), 64'h0, 0));
        void'(send(0, first, x, random_operand(first), 64'h0, 0));
        void'(send(0, first, z, random_operand(first), 64'h0, 0));
        void'(send(0, first, y, random_operand(first), 64'h0, 0));
        void'(send(0, first, z, random_operand(first), 64'h0, 0));
        wait_sent(1000, "R1");
        if (held) begin
          wait_cycles(20);
          u_mmu.hold_all = 1'b0;
        end
        wait_idle(3000, "R1");
        if (held) begin
          expect_operations(x, 1, $sformatf("R1 %s X Y Z X", op_name(first)));
          expect_operations(y, 1, $sformatf("R1 %s Y", op_name(first)));
          expect_operations(z, 1, $sformatf("R1 %s X Z X", op_name(first)));
        end
        board.close_words();
      end
    end
    u_mmu.timing(1, 20);

    // park ages in every bank: a burst that queues in the intake, then one atomic held at L
    for (int bank = 0; bank < 8; bank++) begin
      longint times[$];
      longint bound;
      bit [31:0] value;
      page = page_t'(36'h250 + bank);
      u_mmu.hold_all = 1'b1;
      write_register(PARK_MAX, 32'h0);
      u_req0.restart_count();
      u_req1.restart_count();
      for (int count = 0; count < 24; count++) begin
        void'(send(0, ADD, word_address(page, bank, count % 4), random_operand(ADD), 64'h0, 0));
        void'(send(1, ADD, word_address(page, bank, 4 + count % 4), random_operand(ADD), 64'h0, 0));
      end
      wait_sent(1000, "park ages");
      wait_cycles(20);

      // the nth atomic into a bank parks at least n cycles after the first, which takes 6
      times = u_req0.history;
      foreach (u_req1.history[n])
        times.push_back(u_req1.history[n]);
      times.sort();
      bound = 0;
      foreach (times[n])
        if (times[0] + 6 + n - times[n] > bound)
          bound = times[0] + 6 + n - times[n];
      if (bound > 31)
        bound = 31;
      read_register(PARK_MAX, value);
      $display("park ages: bank %0d burst, PARK_MAX %0d, at least %0d", bank, value, bound);
      if (value < bound || value > 31)
        board.error($sformatf("bank %0d burst: PARK_MAX reads %0d, the transfers need at least %0d", bank, value,
                              bound));
      release_and_wait(3000, "park ages");

      // one atomic waits at L for a free entry over 32 cycles
      u_mmu.hold_all = 1'b1;
      for (int n = 0; n <= ORDER_ENTRIES; n++)
        void'(send(0, UMAX, word_address(page_t'(36'h258 + bank), bank, n), 64'(n), 64'h0, 0));
      wait_sent(1000, "park ages");
      write_register(PARK_MAX, 32'h0);
      wait_cycles(40);
      release_and_wait(3000, "park ages");
      expect_register(PARK_MAX, 32'd31, $sformatf("PARK_MAX after an atomic of bank %0d waited at L", bank));
    end

    // Five same-word FP32 adds a cycle apart park three cycles apart, so the last one waits seven
    // cycles in the intake behind the stalls and reaches age 9 there. Six groups of five writes reach
    // all six entries of each bank.
    // Seen to fail on copies of the RTL with bit 3 of one intake entry's age held at 0 in bank 0, a
    // copy for each entry: PARK_MAX read 12 against 14 in one group of bank 0. Four adds a group leave
    // the intake by age 7, and missed five of the six copies.
    for (int bank = 0; bank < 8; bank++) begin
      int lowest;
      page = page_t'(36'h2C0 + bank);
      address = word_address(page, bank, 0);
      lowest = 31;
      u_mmu.hold_all = 1'b1;
      for (int group = 0; group < INTAKE_DEPTH; group++) begin
        longint bound;
        bit [31:0] value;
        write_register(PARK_MAX, 32'h0);
        u_req0.restart_count();
        for (int count = 0; count < 5; count++)
          void'(send(0, FADD, address, random_operand(FADD), 64'h0, 0));
        wait_sent(100, "intake ages");
        wait_cycles(24);

        // the nth add parks at least 3n cycles after the first, which takes 6
        bound = 0;
        foreach (u_req0.history[n])
          if (u_req0.history[0] + 6 + 3 * n - u_req0.history[n] > bound)
            bound = u_req0.history[0] + 6 + 3 * n - u_req0.history[n];
        if (bound < 14)
          board.error($sformatf("intake ages: bank %0d group %0d taken over %0d cycles, not one a cycle", bank,
                                group, u_req0.history[4] - u_req0.history[0] + 1));
        read_register(PARK_MAX, value);
        if (value < bound || value > 31)
          board.error($sformatf("intake ages: bank %0d group %0d, PARK_MAX reads %0d, the adds need at least %0d",
                                bank, group, value, bound));
        if (value < lowest)
          lowest = value;
      end
      release_and_wait(3000, "intake ages");
      $display("intake ages: bank %0d, PARK_MAX at least %0d after five same-word FP32 adds", bank, lowest);
    end

    // C3: A at a cycle, its page's notice in A's page stage, and B to the same word k cycles after A,
    // so that B reaches stage L around the cycle in which A's entry closes
    u_mmu.timing(30, 30);
    for (int fp = 0; fp < 2; fp++) begin
      for (int k = 1; k <= 12; k++) begin
        bit [7:0] kind;
        bit [63:0] first;
        bit [63:0] second;
        bit [63:0] memory;
        longint transfer;
        int unsigned id_a;
        int unsigned id_b;
        kind = fp ? FADD : ADD;
        page = page_t'(36'h270 + 12 * fp + k);
        address = word_address(page, k % 8, 5);
        if (fp) begin
          u_l2.write_word(key_of(address), {32'h40400000, fp32_small(3 + k)});
          first = {32'h0, fp32_small(k)};
          second = {32'h0, fp32_small(-2)};
        end else begin
          first = next_random(random_state);
          second = next_random(random_state);
        end
        memory = u_l2.peek(address);
        void'(memory_op(kind, address, memory, first, 64'h0));
        void'(memory_op(kind, address, memory, second, 64'h0));
        @(posedge clk);
        #0.05;
        id_a = send(0, kind, address, first, 64'h0, 0);
        id_b = send(0, kind, address, second, 64'h0, k - 1);
        next_transfer(0, id_a, 100, "C3", transfer);
        u_mmu.force_notice(u_mmu.page_notice(page), transfer + 1);
        wait_idle(2000, "C3");
        if (board.atomics[id_b].taken_cycle != transfer + k)
          board.error($sformatf("C3: B taken %0d cycles after A, planned %0d",
                                board.atomics[id_b].taken_cycle - transfer, k));
        if (u_l2.peek(address) != memory)
          board.error($sformatf("C3 %s with B %0d cycles after A: memory %016x, expected %016x", op_name(kind), k,
                                u_l2.peek(address), memory));
        board.close_words();
      end
    end
    $display("C3: B of A's word taken 1 to 12 cycles after A, for ADD and FADD");
    u_mmu.timing(1, 20);

    // C5: B to A's word taken around the cycle in which A's entry returns its last atomic and is freed
    u_mmu.timing(1, 4);
    race_sweep(page_t'(36'h290), -4, 20, 1'b1, "C5");
    u_mmu.timing(1, 20);

    // R4: alternating kinds to one word fill the park store at one a cycle
    u_mmu.hold_all = 1'b1;
    address = word_address(page_t'(36'h240), 7, 0);
    u_req0.restart_count();
    for (int count = 0; count < 160; count++)
      void'(send(0, (count % 2) ? UMAX : ADD, address, random_operand(ADD), 64'h0, 0));
    wait_stalled(64, 2000, "R4");
    expect_rate(0, 128, 128 + 8, "R4 alternating kinds");
    if (u_req0.transfers > 128 + 24 || u_req0.transfers < 129)
      board.error($sformatf("R4: %0d atomics taken with a full park store", u_req0.transfers));
    $display("R4: %0d atomics taken before the full park store stopped the port", u_req0.transfers);
    release_and_wait(6000, "R4");
    check_idle_registers("pipeline");
  endtask

  // random mixed traffic on few words: port order and one serial order per word
  task automatic test_order();
    busy_environment();
    default_profile(page_t'(36'h300));
    profile.page_count = 3;
    profile.word_count = 6;
    profile.fadd_percent = 25;
    profile.swap_percent = 10;
    profile.cas_percent = 12;
    profile.keep_percent = 60;
    for (int round = 0; round < 4; round++) begin
      profile.small_operands = round % 2;
      profile.gap_max = round;
      run_traffic(900, 40000, "order");
      wait_idle(8000, "order");
      board.close_words();
    end
    check_idle_registers("order");
  endtask

  // page table, ordering table and park store full; notices racing transfers; R6
  task automatic test_capacity();
    bit [PAGE_ENTRIES-1:0] entries_seen;
    int taken_pages;
    bit [31:0] value;
    page_t stall_page;
    longint previous;

    quiet_environment();

    // page table full
    u_mmu.hold_all = 1'b1;
    for (int n = 0; n < 48; n++)
      void'(send(n % 2, ADD, word_address(page_t'(36'h400 + n), n % 8, n % 3), 64'(n), 64'h0, 0));
    wait_stalled(64, 4000, "page table");
    taken_pages = board.pages_waiting();
    read_register(PAGES, value);
    $display("page table: %0d pages taken before the ports stopped", taken_pages);
    if (taken_pages > PAGE_ENTRIES)
      board.error($sformatf("%0d pages held, the table has %0d", taken_pages, PAGE_ENTRIES));
    if (value != taken_pages)
      board.error($sformatf("PAGES reads %0d with %0d pages held", value, taken_pages));
    read_register(STATUS, value);
    if (value[2] != (taken_pages == PAGE_ENTRIES) || value[1])
      board.error($sformatf("STATUS reads %08x with %0d pages held", value, taken_pages));
    release_and_wait(6000, "page table");
    expect_register(PAGES, 32'h0, "PAGES after the table emptied");

    // notices racing transfers, with 20 pages held and bank 0 stalled
    u_mmu.hold_all = 1'b0;
    for (int n = 0; n < 20; n++) begin
      u_mmu.held[page_t'(36'h440 + n)] = 1'b1;
      void'(send(1, OR, word_address(page_t'(36'h440 + n), 1 + n % 7, 0), 64'(n), 64'h0, 0));
    end
    wait_sent(2000, "filler pages");
    for (int round = 0; round < 4; round++) begin
      int unsigned trial_ids[$];
      stall_page = page_t'(36'h480 + round);
      u_mmu.held[stall_page] = 1'b1;
      for (int n = 0; n < ORDER_ENTRIES + 10; n++)
        trial_ids.push_back(send(1, ADD, word_address(stall_page, 0, n), 64'(n), 64'h0, 0));
      wait_stalled(32, 2000, "stall bank 0");
      for (int trial = 0; trial < 2; trial++) begin
        int offsets[8] = '{-3, 0, 1, 2, 3, 4, 6, 9};
        int offset;
        page_t page;
        bit [47:0] address;
        longint transfer;
        offset = offsets[2 * round + trial];
        page = page_t'(36'h4C0 + 2 * round + trial);
        u_mmu.held[page] = 1'b1;
        address = word_address(page, 0, 40 + trial);
        if (offset < 0) begin
          u_mmu.force_notice(u_mmu.page_notice(page), cycle + 1);
          wait_cycles(-offset);
        end
        trial_ids.push_back(send(0, ADD, address, 64'h77, 64'h0, 0));

        // find the edge of the transfer one cycle ahead
        transfer = -1;
        #0.05;
        for (int waited = 0; waited < 400 && transfer < 0; waited++) begin
          if (req0_valid && req0_ready && req0_data[175:128] == address)
            transfer = cycle + 1;
          else begin
            @(posedge clk);
            #0.05;
          end
        end
        if (transfer < 0)
          fail_now("notice race: the trial request was never taken");
        if (offset >= 0)
          u_mmu.force_notice(u_mmu.page_notice(page), transfer + offset);
        if (offset <= 0)
          u_mmu.force_notice(u_mmu.page_notice(page), transfer + 120);
        $display("notice race: notice %0d cycles after the transfer of page %09x", offset, page);
      end

      // unstall bank 0; the trial atomics need no other notice
      wait_cycles(30);
      u_mmu.held[stall_page] = 1'b0;
      previous = cycle;
      foreach (trial_ids[n])
        while (board.atomics[trial_ids[n]].state == WAITING || !board.atomics.exists(trial_ids[n])) begin
          @(posedge clk);
          if (cycle - previous > 6000)
            fail_now($sformatf("notice race round %0d: a trial atomic never returned", round));
        end
    end
    u_mmu.held.delete();
    wait_idle(6000, "notice race");
    board.close_words();

    // ordering table full in bank 2, and R6: held over 32 cycles, ages saturate at 31
    u_mmu.hold_all = 1'b1;
    u_req0.restart_count();
    for (int n = 0; n < 48; n++)
      void'(send(0, UMAX, word_address(page_t'(36'h500), 2, n), 64'(n), 64'h0, 0));
    wait_stalled(64, 3000, "ordering table");
    $display("ordering table: %0d distinct words taken into one bank before the port stopped", u_req0.transfers);
    if (u_req0.transfers < ORDER_ENTRIES + 1 || u_req0.transfers > ORDER_ENTRIES + 24)
      board.error($sformatf("ordering table: %0d words taken, expected %0d to %0d", u_req0.transfers,
                            ORDER_ENTRIES + 1, ORDER_ENTRIES + 24));
    write_register(PARK_MAX, 32'h0);
    wait_cycles(60);
    release_and_wait(8000, "ordering table");
    expect_register(PARK_MAX, 32'd31, "PARK_MAX after atomics waited over 32 cycles");

    // park store full in bank 3
    u_mmu.hold_all = 1'b1;
    u_req0.restart_count();
    for (int n = 0; n < 160; n++)
      void'(send(0, ADD, word_address(page_t'(36'h501), 3, n % 4), 64'(n), 64'h0, 0));
    wait_stalled(64, 3000, "park store");
    expect_rate(0, 128, 128 + 8, "park store filled");
    $display("park store: %0d atomics taken into one bank before the port stopped", u_req0.transfers);
    if (u_req0.transfers < 129 || u_req0.transfers > 128 + 24)
      board.error($sformatf("park store: %0d atomics taken, expected 129 to %0d", u_req0.transfers, 128 + 24));
    release_and_wait(8000, "park store");

    // page counts pass 256, 128 and 64 while returns drain slowly; a page whose count is above the
    // returns that the path to the ports can buffer (24 here) must still be held
    u_mmu.hold_all = 1'b1;
    u_ret0.pressure(0, 0, 0);
    u_ret1.pressure(0, 0, 0);
    for (int n = 0; n < 264; n++)
      for (int p = 0; p < 3; p++)
        void'(send(n % 2, ADD, word_address(page_t'(36'h540 + p), n % 8, 2 + p), 64'(n), 64'h0, 0));
    wait_sent(4000, "page counts");
    wait_cycles(20);
    u_mmu.hold_all = 1'b0;
    wait_cycles(200);
    u_ret0.pressure(30, 0, 0);
    u_ret1.pressure(30, 0, 0);
    while (board.pages_waiting() > 0) begin
      int expected;
      bit [31:0] value;
      read_register(PAGES, value);
      expected = 0;
      for (int p = 0; p < 3; p++)
        if (board.page_outstanding[page_t'(36'h540 + p)] > 24)
          expected++;
      if (value < expected || value > 3)
        board.error($sformatf("page counts: PAGES reads %0d, expected %0d to 3", value, expected));
    end
    u_ret0.pressure(100, 0, 0);
    u_ret1.pressure(100, 0, 0);
    wait_idle(6000, "page counts");
    board.close_words();

    // one page of 70 atomics in each of the lower table entries in turn, with held pages below it;
    // its returns drain slowly enough for several reads while its count passes 64
    for (int entry = 0; entry < 14; entry++) begin
      page_t page;
      page = page_t'(36'h580 + entry);
      u_mmu.hold_all = 1'b1;
      u_ret0.pressure(0, 0, 0);
      u_ret1.pressure(0, 0, 0);
      for (int n = 0; n < 70; n++)
        void'(send(n % 2, ADD, word_address(page, n % 8, 3), 64'(n), 64'h0, 0));
      wait_sent(2000, "page count of one entry");
      wait_cycles(20);
      u_mmu.hold_all = 1'b0;
      wait_cycles(100);
      u_ret0.pressure(6, 0, 0);
      u_ret1.pressure(6, 0, 0);
      while (board.page_outstanding[page] > 24) begin
        bit [31:0] value;
        read_register(PAGES, value);
        if (value > entry + 1 || (value < entry + 1 && board.page_outstanding[page] > 24))
          board.error($sformatf("page counts: PAGES reads %0d with %0d held pages and %0d atomics of page %09x waiting",
                                value, entry, board.page_outstanding[page], page));
      end
      if (board.operations_on(word_address(page, 0, 3)) > 0)
        entries_seen[tag_page(board.operation_on(word_address(page, 0, 3), 0).tag)] = 1'b1;
      u_ret0.pressure(100, 0, 0);
      u_ret1.pressure(100, 0, 0);
      while (board.page_outstanding[page] > 0)
        @(posedge clk);

      // hold one more page below the next one
      u_mmu.held[page_t'(36'h5C0 + entry)] = 1'b1;
      void'(send(entry % 2, OR, word_address(page_t'(36'h5C0 + entry), entry % 8, 4), 64'(entry), 64'h0, 0));
      wait_sent(2000, "page count filler");
    end
    u_mmu.held.delete();
    wait_idle(6000, "page counts");
    board.close_words();
    $display("page counts: 70 atomics held in table entries %b", entries_seen);

    // C4: the park store full of one word, a 129th atomic of it waiting at L, then the notice
    begin
      bit [47:0] address;
      bit [63:0] expected;
      address = word_address(page_t'(36'h503), 4, 1);
      expected = u_l2.peek(address);
      u_mmu.hold_all = 1'b1;
      u_req0.restart_count();
      for (int n = 0; n < 129; n++) begin
        void'(send(0, ADD, address, 64'(n + 1), 64'h0, 0));
        expected += 64'(n + 1);
      end
      wait_sent(2000, "C4");
      wait_cycles(40);
      $display("C4: %0d atomics of one word taken with the park store full", u_req0.transfers);
      u_mmu.hold_all = 1'b0;
      wait_idle(6000, "C4");
      expect_operations(address, 2, "C4 full park store and one atomic more");
      if (u_l2.peek(address) != expected)
        board.error($sformatf("C4: memory %016x, expected %016x", u_l2.peek(address), expected));
      board.close_words();
    end

    // C1: A's return races the page stage of B of the same page, with B's notice in that page stage
    quiet_environment();
    race_sweep(page_t'(36'h5E0), -2, 14, 1'b0, "C1");

    // spaced atomics park in six cycles again
    write_register(PARK_MAX, 32'h0);
    for (int n = 0; n < 8; n++)
      void'(send(n % 2, XOR, word_address(page_t'(36'h502), n, 0), 64'(n), 64'h0, 30));
    wait_idle(3000, "spaced atomics");
    board.close_words();
    expect_register(PARK_MAX, 32'd6, "PARK_MAX without contention");

    // Every table entry of every bank joined from slots above 63. The words of a bank take their
    // atomics in turn, so each join finds its predecessor's slot in the table rather than in stage C,
    // and nine rounds of 14 words take slots up to 125.
    // Seen to fail on a copy of the RTL with bit 6 of entry 8's tail held at 0 where bank 0 reads the
    // tail for a join: link words went 64 slots low, the walks returned an atomic of an earlier word a
    // second time and requester 0, which was never taken, and 122 atomics never returned.
    begin
      page_t page;
      page = page_t'(36'h508);
      u_mmu.hold_all = 1'b1;
      for (int round = 0; round < SLOTS / ORDER_ENTRIES; round++)
        for (int word = 0; word < ORDER_ENTRIES; word++)
          for (int bank = 0; bank < 4; bank++) begin
            void'(send(0, ADD, word_address(page, bank, word), next_random(random_state), 64'h0, 0));
            void'(send(1, ADD, word_address(page, bank + 4, word), next_random(random_state), 64'h0, 0));
          end
      wait_sent(4000, "tails");
      wait_cycles(20);
      u_mmu.hold_all = 1'b0;
      wait_idle(8000, "tails");
      for (int bank = 0; bank < 8; bank++)
        for (int word = 0; word < ORDER_ENTRIES; word++)
          expect_operations(word_address(page, bank, word), 1, $sformatf("tails: bank %0d word %0d", bank, word));
      board.close_words();
      $display("tails: %0d words of %0d atomics in every bank, each joined from its own entry",
               ORDER_ENTRIES, SLOTS / ORDER_ENTRIES);
    end

    check_idle_registers("capacity");
  endtask

  // re-faults, late faults after a newer notice, a faulted entry and a newer one
  task automatic test_refault();
    page_t page;
    bit [47:0] address;
    longint faults;
    longint sum;
    l2_record_t operation;

    // pages that fault once, twice or three times, with busy ports
    busy_environment();
    default_profile(page_t'(36'h600));
    profile.page_count = 6;
    for (int n = 0; n < 6; n++)
      u_l2.fault_left[page_t'(36'h600 + n)] = 1 + n % 3;
    run_traffic(600, 30000, "counted faults");
    wait_idle(10000, "counted faults");
    board.close_words();

    // late fault: the notice comes before, with or after the fault response
    quiet_environment();
    u_l2.fault_latency_min = 20;
    u_l2.fault_latency_max = 20;
    for (int trial = 0; trial < 8; trial++) begin
      int delays[8] = '{1, 5, 12, 19, 20, 21, 30, 45};
      page = page_t'(36'h640 + trial);
      address = word_address(page, trial, 3);
      u_l2.fault_left[page] = 1;
      u_mmu.hold_all = 1'b1;
      for (int n = 0; n < 4; n++)
        void'(send(n % 2, ADD, address, 64'(n + 1), 64'h0, 0));
      void'(send(0, SWAP, address, 64'h55, 64'h0, 0));
      wait_sent(500, "late fault");
      wait_cycles(20);
      u_mmu.timing(delays[trial], delays[trial]);
      faults = u_l2.fault_count;
      u_mmu.hold_all = 1'b0;
      wait_idle(3000, $sformatf("late fault, notice %0d cycles after the fault report", delays[trial]));
      if (u_l2.fault_count != faults + 1)
        board.error($sformatf("late fault trial %0d: %0d faults", trial, u_l2.fault_count - faults));
      board.close_words();
    end

    // a fault with no newer notice in every bank: the entry waits for the next notice
    u_l2.fault_latency_min = 5;
    u_l2.fault_latency_max = 5;
    for (int bank = 0; bank < 8; bank++) begin
      page = page_t'(36'h648 + bank);
      address = word_address(page, bank, 6);
      u_l2.fault_left[page] = 1;
      u_mmu.hold_all = 1'b1;
      u_mmu.timing(1, 20);
      void'(send(bank % 2, ADD, address, 64'h1, 64'h0, 0));
      void'(send(bank % 2, ADD, address, 64'h2, 64'h0, 0));
      wait_sent(500, "fault in each bank");
      wait_cycles(20);
      u_mmu.timing(40, 40);
      faults = u_l2.fault_count;
      u_mmu.hold_all = 1'b0;
      wait_idle(3000, $sformatf("fault in bank %0d", bank));
      if (u_l2.fault_count != faults + 1)
        board.error($sformatf("fault in bank %0d: %0d faults", bank, u_l2.fault_count - faults));
      board.close_words();
    end

    // C6: while a replay of a page waits for its fault response, N atomics of the page are taken,
    // each with a notice of its own, so that a four-bit generation would have wrapped
    for (int count = 14; count <= 17; count++) begin
      bit [63:0] expected;
      int unsigned id;
      page = page_t'(36'h6C0 + count);
      address = word_address(page, count % 8, 1);
      expected = u_l2.peek(address) + 64'h3;
      u_l2.fault_left[page] = 1;
      u_l2.fault_latency_min = 5;
      u_l2.fault_latency_max = 5;
      u_l2.hold_responses = 1'b1;
      u_mmu.timing(1, 4);
      faults = u_l2.fault_count;

      // one notice for both first atomics, and from then on only the notices sent here
      u_mmu.hold_all = 1'b1;
      void'(send(0, ADD, address, 64'h1, 64'h0, 0));
      void'(send(1, ADD, address, 64'h2, 64'h0, 0));
      wait_sent(500, "C6");
      u_mmu.held[page] = 1'b1;
      u_mmu.hold_all = 1'b0;
      u_mmu.force_notice(u_mmu.page_notice(page), cycle + 4);
      while (u_l2.pending.size() == 0)
        @(posedge clk);
      if (u_l2.fault_left[page] != 0)
        board.error("C6: the first replay was not made to fault");
      for (int n = 0; n < count; n++) begin
        id = send(n % 2, ADD, address, 64'(16 + n), 64'h0, 0);
        expected += 64'(16 + n);
        while (!board.atomics.exists(id))
          @(posedge clk);
        u_mmu.force_notice(u_mmu.page_notice(page), board.atomics[id].taken_cycle + 2);
        wait_cycles(2);
      end
      wait_cycles(8);
      u_mmu.scheduled.delete(page);
      u_mmu.held.delete(page);
      if (u_l2.pending.size() != 1 || u_l2.fault_count != faults)
        board.error($sformatf("C6: %0d operations at the L2 and %0d faults answered, expected the held fault alone",
                              u_l2.pending.size(), u_l2.fault_count - faults));
      u_l2.hold_responses = 1'b0;
      wait_idle(3000, $sformatf("C6 with %0d notices", count));
      if (u_l2.fault_count != faults + 1)
        board.error($sformatf("C6 with %0d notices: %0d faults", count, u_l2.fault_count - faults));
      expect_operations(address, 2, $sformatf("C6 with %0d notices", count));
      if (board.operations_on(address) > 0 && tag_generation(board.operation_on(address, 0).tag) != count + 1)
        board.error($sformatf("C6: the retry after %0d notices of its page carries generation %0d", count + 1,
                              tag_generation(board.operation_on(address, 0).tag)));
      if (u_l2.peek(address) != expected)
        board.error($sformatf("C6 with %0d notices: memory %016x, expected %016x", count, u_l2.peek(address),
                              expected));
      $display("C6: %0d notices while the replay waited for its fault, all atomics returned", count);
      board.close_words();
    end
    quiet_environment();

    // a faulted entry keeps its place ahead of a newer entry of the same word
    u_l2.fault_latency_min = 5;
    u_l2.fault_latency_max = 5;
    u_mmu.timing(60, 60);
    page = page_t'(36'h660);
    address = word_address(page, 4, 4);
    u_l2.fault_left[page] = 1;
    u_mmu.hold_all = 1'b1;
    sum = 0;
    for (int n = 0; n < 3; n++) begin
      void'(send(0, ADD, address, 64'(100 + n), 64'h0, 0));
      sum += 100 + n;
    end
    void'(send(0, SWAP, address, 64'h5A5A, 64'h0, 0));
    wait_sent(500, "faulted entry");
    wait_cycles(20);
    faults = u_l2.fault_count;
    u_mmu.hold_all = 1'b0;
    while (u_l2.fault_count == faults)
      @(posedge clk);
    wait_cycles(4);
    for (int n = 0; n < 3; n++) begin
      void'(send(1, ADD, address, 64'(7 + n), 64'h0, 0));
      void'(send(0, ADD, address, 64'(70 + n), 64'h0, 0));
    end
    void'(send(1, CAS, address, 64'h1, 64'h5A5A, 0));
    wait_idle(3000, "faulted entry");
    if (board.operations_on(address) < 1) begin
      board.error("faulted entry: no L2 operation completed");
    end else begin
      operation = board.operation_on(address, 0);
      if (operation.opcode != ADD || operation.operand != 64'(sum))
        board.error($sformatf("faulted entry: first completed L2 operation is %s %016x, expected ADD %016x",
                              op_name(operation.opcode), operation.operand, sum));
    end
    board.close_words();

    // random faults on every page, with busy ports
    busy_environment();
    default_profile(page_t'(36'h680));
    u_l2.fault_percent = 20;
    run_traffic(800, 40000, "random faults");
    u_l2.fault_percent = 0;
    wait_idle(10000, "random faults");
    board.close_words();
    check_idle_registers("refault");
  endtask

  // R8: drain with pages that fault again, drain cleared under faults, and emptying the unit
  task automatic test_drain();
    page_t bad;
    page_t stuck;
    int unsigned ids[$];
    bit [31:0] value;
    int polls;

    // parked atomics on always-faulting and good pages, then drain
    quiet_environment();
    u_mmu.hold_all = 1'b1;
    for (int n = 0; n < 3; n++)
      u_l2.fault_always[page_t'(36'h700 + n)] = 1'b1;
    for (int n = 0; n < 120; n++) begin
      page_t page;
      bit [7:0] opcode;
      page = page_t'(36'h700 + n % 6);
      opcode = (n % 7 == 3) ? SWAP : ((n % 5 == 0) ? FADD : ADD);
      ids.push_back(send(n % 2, opcode, word_address(page, n % 8, n % 3), random_operand(opcode), 64'h0, 0));
    end
    wait_sent(2000, "drain");
    wait_cycles(20);
    set_drain(1'b1);
    wait_returned(6000, "drain of faulting pages");
    foreach (ids[n])
      if ((board.atomics[ids[n]].return_opcode[7:4] == RET_FAULT) != (n % 6 < 3))
        board.error($sformatf("drain: %s", board.describe(ids[n])));
    wait_cycles(24);
    expect_register(PAGES, 32'h0, "PAGES after the drain");
    read_register(STATUS, value);
    if (!value[1])
      board.error($sformatf("STATUS reads %08x after the drain", value));
    set_drain(1'b0);
    u_mmu.hold_all = 1'b0;
    wait_idle(3000, "drain");
    board.close_words();

    // drain set during traffic on pages that fault again and again
    busy_environment();
    default_profile(page_t'(36'h700));
    profile.page_count = 6;
    u_l2.fault_percent = 30;
    traffic_left = 1000;
    traffic_on = 1'b1;
    wait_cycles(400);
    set_drain(1'b1);
    wait_cycles(1500);
    set_drain(1'b0);
    while (traffic_left != 0)
      @(posedge clk);
    traffic_on = 1'b0;
    for (int n = 0; n < 3; n++)
      u_l2.fault_always[page_t'(36'h700 + n)] = 1'b0;
    u_l2.fault_percent = 0;
    wait_idle(12000, "drain in traffic");
    board.close_words();

    // drain cleared before the fault response: the atomics wait again
    quiet_environment();
    bad = page_t'(36'h720);
    u_l2.fault_left[bad] = 1;
    u_l2.fault_latency_min = 200;
    u_l2.fault_latency_max = 200;
    u_mmu.hold_all = 1'b1;
    ids.delete();
    for (int n = 0; n < 6; n++)
      ids.push_back(send(0, ADD, word_address(bad, 1, 0), 64'(n), 64'h0, 0));
    wait_sent(500, "drain cleared");
    wait_cycles(20);
    set_drain(1'b1);
    set_drain(1'b0);
    u_mmu.hold_all = 1'b0;
    wait_idle(3000, "drain cleared");
    foreach (ids[n])
      if (board.atomics[ids[n]].return_opcode[7:4] != RET_DONE)
        board.error($sformatf("drain cleared before the fault: %s", board.describe(ids[n])));
    board.close_words();

    // C2: drain cleared while held returns keep one faulted wait in its FAULT returns and another
    // faulted wait of the same bank behind it
    begin
      longint accepted;
      longint faults;
      quiet_environment();
      bad = page_t'(36'h740);
      u_mmu.hold_all = 1'b1;
      ids.delete();
      for (int n = 0; n < 40; n++)
        ids.push_back(send(n % 2, (n % 20 >= 12 && n % 2 == 0) ? SWAP : ADD, word_address(bad, 5, n / 20),
                           64'(n + 1), 64'h0, 0));
      wait_sent(500, "C2");
      wait_cycles(20);
      u_ret0.pressure(0, 0, 0);
      u_ret1.pressure(0, 0, 0);
      u_l2.fault_left[bad] = 2;
      accepted = u_l2.accepted_count;
      faults = u_l2.fault_count;
      set_drain(1'b1);
      while (u_l2.fault_count < faults + 2)
        @(posedge clk);
      wait_cycles(16);
      set_drain(1'b0);
      wait_cycles(40);
      u_ret0.pressure(100, 0, 0);
      u_ret1.pressure(100, 0, 0);
      wait_returned(2000, "C2 fault returns after drain was cleared");
      foreach (ids[n])
        if (board.atomics[ids[n]].return_opcode[7:4] != RET_FAULT)
          board.error($sformatf("C2: %s", board.describe(ids[n])));
      if (u_l2.accepted_count != accepted + 2 || u_l2.fault_count != faults + 2)
        board.error($sformatf("C2: %0d L2 operations and %0d faults for two words, expected two of each",
                              u_l2.accepted_count - accepted, u_l2.fault_count - faults));
      $display("C2: 40 atomics of two faulted waits returned FAULT after drain was cleared");
      u_mmu.hold_all = 1'b0;
      wait_idle(3000, "C2");
      board.close_words();
    end

    // empty the unit: clear enable, set drain, wait for idle
    busy_environment();
    default_profile(page_t'(36'h730));
    stuck = page_t'(36'h730);
    u_l2.fault_always[stuck] = 1'b1;
    u_mmu.hold_all = 1'b1;
    traffic_left = -1;
    traffic_on = 1'b1;
    wait_cycles(600);
    set_enable(1'b0);
    set_drain(1'b1);
    polls = 0;
    do begin
      read_register(STATUS, value);
      polls++;
    end while (!value[1] && polls < 200);
    if (!value[1])
      board.error("the unit never became idle with enable cleared and drain set");
    if (board.waiting != 0)
      board.error($sformatf("STATUS shows idle with %0d atomics waiting", board.waiting));
    expect_register(PAGES, 32'h0, "PAGES when emptied");
    traffic_on = 1'b0;
    u_req0.flush();
    u_req1.flush();
    u_l2.fault_always[stuck] = 1'b0;
    set_drain(1'b0);
    set_enable(1'b1);
    u_mmu.hold_all = 1'b0;
    wait_idle(6000, "emptied");
    board.close_words();
    check_idle_registers("drain");
  endtask

  // start background traffic for the reset runs
  task automatic reset_traffic(page_t base);
    busy_environment();
    default_profile(base);
    profile.page_count = 6;
    profile.gap_max = 1;
    u_l2.timing(80, 5, 60, 1'b1);
    u_l2.fault_percent = 10;
    traffic_left = -1;
    traffic_on = 1'b1;
  endtask

  task automatic stop_traffic(string label);
    traffic_on = 1'b0;
    u_l2.fault_percent = 0;
    u_mmu.hold_all = 1'b0;
    wait_idle(20000, label);
    board.close_words();
  endtask

  // the first transfer after rst_n: never before the third edge
  task automatic watch_first_transfer(string label);
    longint start;
    longint previous;
    start = cycle;
    previous = u_req0.transfers + u_req1.transfers;
    while (u_req0.transfers + u_req1.transfers == previous && cycle - start < 200)
      @(posedge clk);
    if (u_req0.transfers + u_req1.transfers == previous)
      board.error($sformatf("%s: no request taken within 200 cycles of the reset", label));
  endtask

  // A read in the first reg_clk cycle after a reset, answered normally or by the reset rule. normal is
  // the STATUS value expected when answered normally, or -1 when traffic leaves it open. A copy of the
  // RTL with no reset on the STATUS reject bit failed here after rst_n from idle (STATUS 0000000a).
  task automatic first_access_after(string label, bit unit_in_reset_possible, int normal = -1);
    bit [31:0] value;
    read_register(STATUS, value);
    if (value[0] && !unit_in_reset_possible)
      board.error($sformatf("%s: STATUS reads %08x though rst_n was not asserted", label, value));
    if (value[0] && value != 32'h1)
      board.error($sformatf("%s: STATUS reads %08x, the reset rule gives 00000001", label, value));
    if (!value[0] && (value[31:4] != 0 || (normal >= 0 && value != 32'(normal))))
      board.error($sformatf("%s: STATUS reads %08x, expected 00000001 or %s", label, value,
                            normal >= 0 ? $sformatf("%08x", normal) : "bits 3:1 alone"));
    if (value[0])
      answered_in_reset++;
    else
      answered_normally++;
  endtask

  // nanoseconds from csr_req rising to csr_ack falling, with the request held as long as the driver
  // ever holds it; a reset swept over that span meets every cycle of the handshake
  task automatic measure_access(output real span);
    bit [31:0] value;
    realtime start;
    u_csr.hold_fixed = u_csr.hold_max;
    fork
      read_register(STATUS, value);
      begin
        @(posedge csr_req);
        start = $realtime;
        @(negedge csr_ack);
        span = $realtime - start;
      end
    join
    u_csr.hold_fixed = -1;
  endtask

  // Offer a request on each port from inside a minimum-length rst_n, with reg_rst_n as well when asked.
  // Each must be taken once the synchronizer has released, 2 edges after rst_n rises, and the
  // registered ready has followed, so at edge 3 or 4, and must then return correctly. A copy of the
  // RTL whose slice ports were enabled only once reg_rst_n had released failed here with both resets.
  task automatic first_requests_after(page_t page, bit with_reg_reset, real lead, string label);
    int unsigned id0;
    int unsigned id1;
    longint before0;
    longint before1;
    int edge0;
    int edge1;
    @(posedge clk);
    #(0.3 * clk_period);
    fork
      begin
        assert_clk_reset();
        #(RST_CYCLES * clk_period);
        rst_n = 1'b1;
      end
      begin
        if (with_reg_reset) begin
          #(lead);
          assert_reg_reset();
          #(REG_RST_CYCLES * reg_period);
          reg_rst_n = 1'b1;
        end
      end
      begin
        #((RST_CYCLES - 4) * clk_period);
        id0 = send(0, ADD, word_address(page, 1, 0), 64'(5 + random_below(100)), 64'h0, 0);
        id1 = send(1, XOR, word_address(page, 6, 3), next_random(random_state), 64'h0, 0);
        before0 = u_req0.transfers;
        before1 = u_req1.transfers;
        @(posedge rst_n);
        edge0 = 0;
        edge1 = 0;
        for (int edges = 1; edges <= 16 && (edge0 == 0 || edge1 == 0); edges++) begin
          @(posedge clk);
          #0.05;
          if (edge0 == 0 && u_req0.transfers != before0)
            edge0 = edges;
          if (edge1 == 0 && u_req1.transfers != before1)
            edge1 = edges;
        end
      end
    join
    if (edge0 == 0 || edge1 == 0)
      board.error($sformatf("%s: a request offered during rst_n was not taken within 16 edges of the release", label));
    else if (edge0 < 3 || edge1 < 3 || edge0 > 4 || edge1 > 4)
      board.error($sformatf("%s: first transfers at edges %0d and %0d after rst_n rose, expected 3 or 4", label,
                            edge0, edge1));
    $display("%s: requests offered during rst_n taken at edges %0d and %0d after it rose", label, edge0, edge1);
    wait_for_return(id0, 4000, label);
    wait_for_return(id1, 4000, label);
    if (board.atomics[id0].return_opcode[7:4] != RET_DONE || board.atomics[id1].return_opcode[7:4] != RET_DONE)
      board.error($sformatf("%s: first atomics returned %s and %s", label, board.describe(id0), board.describe(id1)));
  endtask

  // rst_n held over whole accesses: the bridge keeps answering, reads give the reset answer and a
  // write is ignored, also after the reset ends. A copy of the RTL that answered from the registers
  // during reset failed here, with STATUS 00000002 and CTRL 00000001 read in reset.
  task automatic accesses_during_reset(string label);
    @(posedge clk);
    #(0.4 * clk_period);
    assert_clk_reset();
    wait_cycles(4);
    expect_register(STATUS, 32'h1, {label, " STATUS in reset"});
    expect_register(CTRL, 32'h0, {label, " CTRL in reset"});
    expect_register(TAKEN, 32'h0, {label, " TAKEN in reset"});
    expect_register(PARK_MAX, 32'h0, {label, " PARK_MAX in reset"});
    write_register(CTRL, 32'h2);
    expect_register(CTRL, 32'h0, {label, " CTRL in reset after a write"});
    rst_n = 1'b1;
    ctrl_value = 32'h1;
    wait_cycles(4);
    expect_register(CTRL, 32'h1, {label, " CTRL after a write during the reset"});
  endtask

  // rst_n alone: mid-traffic, every phase, the L2 reset with it, longer than an access, requests
  // offered through it, each cycle of a register access, at its minimum length from a set state
  task automatic test_reset_clk();
    bit [31:0] value;
    bit [31:0] again;
    bit acked;
    real phase;
    real span;
    int sweep;

    reset_traffic(page_t'(36'h800));
    for (int trial = 0; trial < 16; trial++) begin
      wait_cycles(150 + random_below(300));
      if (trial % 3 == 0) begin
        board.drain_on();
        write_register(CTRL, 32'h3);
      end
      phase = (real'(trial % 8) + 0.5) / 8.0;
      pulse_clk_reset(RST_CYCLES, phase);
      board.drain_off();
      fork
        watch_first_transfer($sformatf("rst_n trial %0d", trial));
        first_access_after($sformatf("rst_n trial %0d", trial), 1'b1);
      join
      wait_cycles(48);
      expect_register(CTRL, 32'h1, "CTRL after rst_n");
    end

    // rst_n longer than an access, mid-traffic: the register port keeps working by the reset rule
    for (int trial = 0; trial < 4; trial++) begin
      wait_cycles(100 + random_below(200));
      accesses_during_reset($sformatf("long rst_n %0d", trial));
      watch_first_transfer($sformatf("long rst_n %0d", trial));
    end
    stop_traffic("rst_n mid-traffic");
    check_idle_registers("rst_n mid-traffic");
    $display("rst_n mid-traffic: %0d of 20 resets dropped outstanding L2 operations", resets_with_l2_pending);
    if (resets_with_l2_pending == 0)
      board.error("no rst_n came with L2 operations outstanding");

    // requests offered during rst_n, taken in the first cycles after it
    quiet_environment();
    for (int trial = 0; trial < 4; trial++) begin
      first_requests_after(page_t'(36'h810 + trial), 1'b0, 0.0, $sformatf("rst_n first requests %0d", trial));
      wait_idle(2000, "rst_n first requests");
      board.close_words();
    end

    // rst_n in each clk cycle of a register access
    measure_access(span);
    reset_traffic(page_t'(36'h820));
    profile.gap_max = 6;
    sweep = int'(span / clk_period) + 8;
    if (sweep < 56)
      sweep = 56;
    $display("rst_n swept over %0d clk cycles of accesses that last %0.1f ns", sweep, span);
    for (int offset = 0; offset < sweep; offset++) begin
      bit write;
      write = offset % 2;
      if (write)
        board.drain_on();
      fork
        begin
          u_csr.access(write, write ? CTRL : (offset % 4 == 2) ? STATUS : TAKEN, 32'h3, value, acked);
          if (!acked)
            board.error($sformatf("rst_n at cycle %0d of an access: the access was abandoned", offset));
          else if (!write && offset % 4 != 2 && value[31:24] != 0)
            board.error($sformatf("rst_n at cycle %0d of an access: TAKEN reads %08x", offset, value));
          else if (!write && offset % 4 == 2 && (value[0] ? value != 32'h1 : value[31:4] != 0))
            board.error($sformatf("rst_n at cycle %0d of an access: STATUS reads %08x", offset, value));
        end
        begin
          @(posedge csr_req);
          wait_cycles(offset);
          #(clk_period * (0.2 + 0.6 * real'(offset % 3) / 2.0));
          assert_clk_reset();
          #(RST_CYCLES * clk_period);
          rst_n = 1'b1;
        end
      join
      board.drain_off();
      wait_cycles(5 * 8 + 8);
      expect_register(CTRL, 32'h1, $sformatf("CTRL after rst_n at cycle %0d of an access", offset));
    end
    stop_traffic("rst_n during accesses");
    check_idle_registers("rst_n during accesses");

    // rst_n at its minimum length from an idle unit with every register away from its reset value,
    // then an access in the first cycle
    board.drain_on();
    write_register(CTRL, 32'h2);
    read_register(TAKEN, value);
    read_register(PARK_MAX, again);
    if (value == 0 || again == 0)
      board.error($sformatf("rst_n from idle: TAKEN %0d and PARK_MAX %0d before the reset, both must be set", value,
                            again));
    pulse_clk_reset(RST_CYCLES, 0.3);
    board.drain_off();
    wait_cycles(1);
    first_access_after("rst_n from idle", 1'b1, 32'h2);
    repeat (4) @(posedge reg_clk);
    check_reset_registers("after rst_n from idle");
    void'(send(0, ADD, word_address(page_t'(36'h840), 0, 0), 64'h1, 64'h0, 0));
    wait_idle(2000, "after rst_n from idle");
    board.close_words();
    check_idle_registers("after rst_n from idle");
  endtask

  // reg_rst_n alone: mid-traffic, in each cycle of a register access; registers and atomics are kept
  task automatic test_reset_reg();
    bit [31:0] value;
    bit [31:0] again;
    bit [31:0] previous;
    bit [31:0] written;
    longint taken_before;
    longint requests;
    longint returns;
    longint requests_in_reset;
    longint returns_in_reset;
    bit acked;
    real span;
    int sweep;

    // reg_rst_n at each quarter reg_clk cycle of a write, on to the end of the longest access
    measure_access(span);
    sweep = 4 * (int'(span / reg_period) + 3);
    if (sweep < 48)
      sweep = 48;
    $display("reg_rst_n swept over %0d reg_clk cycles of accesses that last %0.1f ns", sweep / 4, span);
    reset_traffic(page_t'(36'h900));
    u_l2.fault_percent = 0;
    board.drain_on();
    previous = 32'h1;
    for (int offset = 0; offset < sweep; offset++) begin
      written = (previous == 32'h1) ? 32'h3 : 32'h1;
      fork
        u_csr.access(1'b1, CTRL, written, value, acked);
        begin
          @(posedge csr_req);
          #(reg_period * (real'(offset / 4) + 0.1 + 0.8 * real'(offset % 4) / 4.0));
          assert_reg_reset();
          #(REG_RST_CYCLES * reg_period);
          reg_rst_n = 1'b1;
        end
      join

      // A stale acknowledge would hand the new access the read data of the abandoned one. A copy of
      // the RTL whose bridge kept its request through reg_rst_n and started without waiting for the
      // acknowledge to fall failed here, reading CTRL's value from the unmapped address.
      expect_register(12'h040, 32'h0, $sformatf("unmapped read after reg_rst_n at %0d", offset));
      read_register(CTRL, value);
      wait_cycles(40);
      read_register(CTRL, again);
      if (value != previous && value != written)
        board.error($sformatf("reg_rst_n at %0d: CTRL reads %08x, written %08x over %08x", offset, value, written,
                              previous));
      if (again != value)
        board.error($sformatf("reg_rst_n at %0d: CTRL changed from %08x to %08x after the reset", offset, value,
                              again));
      previous = again;
      ctrl_value = again;
    end
    write_register(CTRL, 32'h1);

    // Mid-traffic at the minimum length, counters kept, the slice ports running meanwhile. The first
    // cycles of each reset are left out of the count, since the request readys are registered. A copy
    // of the RTL whose slice ports were enabled only out of reg_rst_n failed here and below.
    requests_in_reset = 0;
    returns_in_reset = 0;
    for (int trial = 0; trial < 8; trial++) begin
      wait_cycles(100 + random_below(200));
      @(posedge reg_clk);
      #(reg_period * (real'(trial) + 0.5) / 8.0);
      assert_reg_reset();
      #(4 * clk_period);
      requests = u_req0.transfers + u_req1.transfers;
      returns = u_ret0.transfers + u_ret1.transfers;
      #(REG_RST_CYCLES * reg_period - 4 * clk_period);
      reg_rst_n = 1'b1;
      requests = u_req0.transfers + u_req1.transfers - requests;
      returns = u_ret0.transfers + u_ret1.transfers - returns;
      requests_in_reset += requests;
      returns_in_reset += returns;
      if (requests + returns == 0)
        board.error($sformatf("reg_rst_n trial %0d: no request or return went through while reg_rst_n was low",
                              trial));
      first_access_after($sformatf("reg_rst_n trial %0d", trial), 1'b0);
      taken_before = board.taken_count;
      read_register(TAKEN, value);
      if (value > board.taken_count || value + 16 < taken_before)
        board.error($sformatf("TAKEN reads %0d after reg_rst_n, %0d to %0d taken", value, taken_before,
                              board.taken_count));
    end
    $display("reg_rst_n mid-traffic: %0d requests taken and %0d returns made while it was low", requests_in_reset,
             returns_in_reset);
    if (requests_in_reset == 0 || returns_in_reset == 0)
      board.error("reg_rst_n mid-traffic: the slice ports stopped while reg_rst_n was low");
    stop_traffic("reg_rst_n");
    board.drain_off();
    check_idle_registers("reg_rst_n");

    // reg_rst_n held while atomics are taken and returned; the counters count them meanwhile
    quiet_environment();
    @(posedge reg_clk);
    #(reg_period * 0.6);
    assert_reg_reset();
    for (int n = 0; n < 32; n++)
      void'(send(n % 2, (n % 3 == 0) ? SWAP : ADD, word_address(page_t'(36'h980 + n / 16), n % 8, n % 5),
                 64'(n + 1), 64'h0, n % 3));
    wait_idle(4000, "long reg_rst_n");
    reg_rst_n = 1'b1;
    board.close_words();
    check_idle_registers("after a long reg_rst_n");

    // A request raised in the first cycle after reg_rst_n rises waits for the synchronizer, which
    // releases 2 edges after the rise, so it is answered exactly 2 edges later than a plain access.
    for (int trial = 0; trial < 4; trial++) begin
      int plain;
      read_register(STATUS, value);
      plain = u_csr.ack_edges;
      @(posedge reg_clk);
      #(reg_period * (0.2 + 0.2 * real'(trial)));
      assert_reg_reset();
      repeat (REG_RST_CYCLES) @(posedge reg_clk);
      fork
        begin
          @(posedge reg_clk);
          #0.05;
          reg_rst_n = 1'b1;
        end
        read_register(STATUS, value);
      join
      $display("reg_rst_n release %0d: csr_ack %0d edges after csr_req, %0d in a plain access", trial,
               u_csr.ack_edges, plain);
      if (u_csr.ack_edges != plain + 2)
        board.error($sformatf("reg_rst_n release %0d: csr_ack %0d edges after csr_req, expected %0d", trial,
                              u_csr.ack_edges, plain + 2));
      if (value != {28'h0, board.reject_seen, 3'b010})
        board.error($sformatf("reg_rst_n release %0d: STATUS reads %08x of an idle unit", trial, value));
    end
  endtask

  // both resets, together and overlapping, at their minimum lengths
  task automatic test_reset_both();
    bit [31:0] value;
    bit acked;
    real span;
    int sweep;

    measure_access(span);
    sweep = int'(span / clk_period) + 8;
    if (sweep < 56)
      sweep = 56;
    $display("both resets swept over %0d clk cycles of accesses that last %0.1f ns", sweep, span);
    reset_traffic(page_t'(36'hA00));
    for (int offset = 0; offset < sweep; offset++) begin
      if (offset % 2)
        board.drain_on();
      fork
        u_csr.access(offset % 2, (offset % 2) ? CTRL : NOTICES, 32'h3, value, acked);
        begin
          real lead;
          @(posedge csr_req);
          wait_cycles(offset);
          #(clk_period * 0.35);
          lead = real'(offset % 5) * 3.0;
          fork
            begin
              if (offset % 10 >= 5)
                #(lead);
              assert_clk_reset();
              #(RST_CYCLES * clk_period);
              rst_n = 1'b1;
            end
            begin
              if (offset % 10 < 5)
                #(lead);
              assert_reg_reset();
              #(REG_RST_CYCLES * reg_period);
              reg_rst_n = 1'b1;
            end
          join
        end
      join
      board.drain_off();
      fork
        watch_first_transfer($sformatf("both resets at %0d", offset));
        first_access_after($sformatf("both resets at %0d", offset), 1'b1);
      join
      wait_cycles(48);
      expect_register(CTRL, 32'h1, $sformatf("CTRL after both resets at %0d", offset));
    end
    stop_traffic("both resets");
    check_idle_registers("both resets");

    // both at their minimum lengths, together and overlapping, with requests and an access right after
    quiet_environment();
    for (int trial = 0; trial < 4; trial++) begin
      fork
        first_requests_after(page_t'(36'hA40 + trial), 1'b1, real'(trial) * 4.1,
                             $sformatf("both resets first requests %0d", trial));
        begin
          @(posedge reg_rst_n);
          first_access_after($sformatf("both resets first access %0d", trial), 1'b1);
        end
      join
      wait_idle(2000, "both resets first requests");
      board.close_words();
    end
    $display("first accesses after rst_n: %0d answered by the reset rule, %0d normally", answered_in_reset,
             answered_normally);
  endtask

  // everything at random
  task automatic test_random();
    bit [31:0] value;
    bit [31:0] last_taken;

    busy_environment();
    default_profile(page_t'(36'hB00 + 36'h40 * (seed % 16)));
    profile.page_count = 1 + random_below(random_below(2) ? 40 : 8);
    profile.word_count = 2 + random_below(42);
    profile.fadd_percent = random_below(30);
    profile.swap_percent = random_below(15);
    profile.cas_percent = random_below(15);
    profile.reject_percent = random_below(4);
    profile.keep_percent = 40 + random_below(60);
    profile.small_operands = random_below(2);
    profile.gap_max = random_below(4);
    u_l2.fault_percent = random_below(3) ? random_below(15) : random_below(50);
    u_l2.timing(20 + random_below(81), 1, 1 + random_below(random_below(2) ? 200 : 30), random_below(2));
    case (random_below(3))
      0: u_mmu.timing(1, 3);
      1: u_mmu.timing(1, 60);
      default: u_mmu.timing(20, 300);
    endcase
    u_ret0.pressure(10 + random_below(91), random_below(30), 1 + random_below(40));
    u_ret1.pressure(10 + random_below(91), random_below(30), 1 + random_below(40));
    $display("random: %0d pages, %0d words a page, faults %0d%%, notices after %0d to %0d cycles",
             profile.page_count, profile.word_count, u_l2.fault_percent, u_mmu.delay_min, u_mmu.delay_max);
    last_taken = 0;
    for (int segment = 0; segment < 10; segment++) begin
      traffic_left = 300;
      traffic_on = 1'b1;
      case (random_below(6))
        0: begin
          wait_cycles(random_below(200));
          set_drain(1'b1);
          wait_cycles(random_below(400));
          set_drain(1'b0);
        end
        1: begin
          wait_cycles(random_below(200));
          set_enable(1'b0);
          wait_cycles(random_below(300));
          set_enable(1'b1);
        end
        2: begin
          wait_cycles(random_below(300));
          pulse_clk_reset(RST_CYCLES + random_below(8), (real'(random_below(8)) + 0.5) / 8.0);
          last_taken = 0;
        end
        3: begin
          wait_cycles(random_below(300));
          pulse_reg_reset(REG_RST_CYCLES + random_below(2), (real'(random_below(8)) + 0.5) / 8.0);
        end
        default: begin
          read_register(TAKEN, value);
          if (value < last_taken || value > board.taken_count)
            board.error($sformatf("TAKEN reads %0d after %0d, with %0d taken", value, last_taken, board.taken_count));
          last_taken = value;
        end
      endcase
      while (traffic_left != 0)
        @(posedge clk);
    end
    stop_traffic("random");
    check_idle_registers("random");
  endtask

  initial begin
    board = new();
    board.verbose = $test$plusargs("verbose");
    resets_with_l2_pending = 0;
    answered_in_reset = 0;
    answered_normally = 0;
    next_id = 0;
    ctrl_value = 32'h1;
    traffic_on = 1'b0;
    traffic_left = 0;
    disabling = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = seed_state(seed, 32'h500);
    max_cycles = 200000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    u_req0.attach(board);
    u_req1.attach(board);
    u_ret0.attach(board, seed);
    u_ret1.attach(board, seed);
    u_l2.attach(board, seed);
    u_mmu.attach(board, seed);
    u_csr.attach(board, seed);
    $display("run %s, seed %0d, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, seed, clk_period,
             reg_period);

    // both resets from time zero
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      traffic_loop();
    join_none
    #(RST_CYCLES * clk_period + 0.3);
    reg_rst_n = 1'b1;
    #(2.1);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    case (test_name)
      "workload": test_workload();
      "workload_full": test_workload_full();
      "workload_refill": test_workload_refill();
      "hold_back": test_hold_back();
      "directed": test_directed();
      "pipeline": test_pipeline();
      "order": test_order();
      "capacity": test_capacity();
      "refault": test_refault();
      "drain": test_drain();
      "reset_clk": test_reset_clk();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "random": test_random();
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase

    board.check_all_returned();
    board.check_words(1'b0);
    $display("%s: %0d taken, %0d returned, %0d FAULT returns, %0d discarded by rst_n, %0d words and %0d L2 operations checked",
             test_name, board.total_taken, board.total_returned, board.total_faults_returned, board.total_discarded,
             board.words_checked, board.operations_checked);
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
