// Salinas-AMO scoreboard

class amo_tb_scoreboard;

  typedef int unsigned id_queue_t[$];
  typedef l2_record_t l2_queue_t[$];

  // search state: atomics consumed per port, L2 operation, atomics in it, running value
  typedef struct packed {
    bit [15:0] taken0;
    bit [15:0] taken1;
    bit [15:0] operation;
    bit [15:0] members;
    bit [63:0] running;
  } search_t;

  localparam int SEARCH_LIMIT = 30000;
  localparam int LAG_MARGIN = 32;

  int errors;
  int error_prints;
  longint cycle;
  bit verbose;

  // atomics and their order per word and port in this reset epoch
  atomic_t atomics[int unsigned];
  id_queue_t order0[word_key_t];
  id_queue_t order1[word_key_t];
  l2_queue_t l2_log[word_key_t];
  int key_waiting[word_key_t];
  int unsigned waiting;

  // live words per bank and park times, for the workload envelope
  longint bank_taken[8];
  longint bank_returned[8];
  int bank_live[8];
  int bank_live_max;
  bit measuring;
  longint park_time_sum;
  longint park_time_count;

  // counts since the last rst_n, as the registers keep them
  longint taken_count;
  longint returned_count;
  longint rejected_count;
  longint l2_op_count;
  longint l2_fault_count;
  longint notices_certain;
  longint notices_uncertain;
  bit reject_seen;

  // counts over the whole run
  longint total_taken;
  longint total_returned;
  longint total_faults_returned;
  longint total_discarded;
  longint words_checked;
  longint operations_checked;

  // pages in this reset epoch
  longint page_first_taken[page_t];
  bit page_noticed[page_t];
  int page_outstanding[page_t];
  longint page_busy_start[page_t];
  longint page_idle_since[page_t];
  int page_busy_periods[page_t];
  bit page_noticed_in_busy[page_t];
  longint page_drain_fault[page_t];

  // drain and enable
  bit drain_possible;
  bit drain_used;
  bit take_forbidden;

  // outstanding L2 operations by tag
  page_t l2_page[bit [23:0]];
  longint l2_accept_cycle[bit [23:0]];

  // words whose operation faulted with no newer notice, the last notice of each page, the
  // notices since the page was taken first and its operations that completed
  longint refault_since[word_key_t];
  longint page_last_notice[page_t];
  int page_notice_count[page_t];
  int page_completed[page_t];

  // fault reports for the MMU model
  page_t report_pages[$];
  longint report_cycles[$];

  function new();
    errors = 0;
    error_prints = 0;
  endfunction

  function void error(string message);
    errors++;
    if (error_prints < 40) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
      error_prints++;
    end else if (error_prints == 40) begin
      $display("ERROR further errors not printed");
      error_prints++;
    end
  endfunction

  function string describe(int unsigned id);
    atomic_t a;
    if (!atomics.exists(id))
      return $sformatf("id %0d (unknown)", id);
    a = atomics[id];
    return $sformatf("id %0d port %0d %s @%012x operand %016x compare %016x taken %0d state %0d return %02x %016x",
                     id, a.port, op_name(a.opcode), a.address, a.operand, a.compare, a.taken_cycle, a.state,
                     a.return_opcode, a.return_value);
  endfunction

  // take at a request port
  function void taken(int port, bit [REQ_WIDTH-1:0] word, longint at);
    atomic_t a;
    page_t page;
    word_key_t key;
    if (verbose)
      $display("%0d take%0d %052x", at, port, word);
    a.id = word[199:176];
    a.port = port;
    a.opcode = word[207:200];
    a.address = word[175:128];
    a.operand = word[127:64];
    a.compare = word[63:0];
    a.taken_cycle = at;
    a.reject = is_rejected(a.opcode, a.address);
    a.state = WAITING;
    if (atomics.exists(a.id))
      error($sformatf("requester %0d taken twice", a.id));
    if (take_forbidden)
      error($sformatf("port %0d took a request while CTRL.enable is 0: %s", port, describe(a.id)));
    atomics[a.id] = a;
    waiting++;
    taken_count++;
    total_taken++;
    if (a.reject) begin
      rejected_count++;
      reject_seen = 1'b1;
      return;
    end
    key = key_of(a.address);
    bank_taken[bank_of(a.address)]++;
    if (port == 0)
      order0[key].push_back(a.id);
    else
      order1[key].push_back(a.id);
    if (!key_waiting.exists(key))
      key_waiting[key] = 0;
    if (key_waiting[key] == 0) begin
      bank_live[bank_of(a.address)]++;
      if (measuring && bank_live[bank_of(a.address)] > bank_live_max)
        bank_live_max = bank_live[bank_of(a.address)];
    end
    key_waiting[key]++;

    // page state and the fault report
    page = page_of(a.address);
    if (!page_first_taken.exists(page)) begin
      page_first_taken[page] = at;
      page_noticed[page] = 1'b0;
      page_outstanding[page] = 0;
      page_busy_periods[page] = 0;
      page_notice_count[page] = 0;
      page_completed[page] = 0;
    end
    if (page_outstanding[page] == 0) begin
      page_busy_start[page] = at;
      page_busy_periods[page]++;
      page_noticed_in_busy[page] = 1'b0;
    end
    page_outstanding[page]++;
    report_pages.push_back(page);
    report_cycles.push_back(at);
  endfunction

  // return at a return port
  function void returned(int port, bit [RSP_WIDTH-1:0] word, longint at);
    int unsigned id;
    bit [3:0] status;
    atomic_t a;
    page_t page;
    if (verbose)
      $display("%0d return%0d %024x", at, port, word);
    id = word[87:64];
    status = word[95:92];
    if (!atomics.exists(id)) begin
      error($sformatf("return port %0d for requester %0d that was never taken: %024x", port, id, word));
      return;
    end
    a = atomics[id];
    if (a.state == RETURNED) begin
      error($sformatf("second return port %0d %024x for %s", port, word, describe(id)));
      return;
    end
    if (a.state == DISCARDED) begin
      error($sformatf("return port %0d %024x after rst_n discarded %s", port, word, describe(id)));
      return;
    end
    if (word[91:88] != a.opcode[3:0])
      error($sformatf("return opcode %02x does not carry the operation of %s", word[95:88], describe(id)));
    page = page_of(a.address);
    if (a.reject) begin
      if (status != RET_REJECT || word[63:0] != 0)
        error($sformatf("expected REJECT with value 0, got %024x for %s", word, describe(id)));
    end else if (status == RET_FAULT) begin
      total_faults_returned++;
      if (word[63:0] != 0)
        error($sformatf("FAULT return with value %016x for %s", word[63:0], describe(id)));
      if (!page_drain_fault.exists(page) || page_drain_fault[page] < a.taken_cycle)
        error($sformatf("FAULT return without a fault response under drain: %s", describe(id)));
    end else if (status == RET_DONE) begin
      if (a.opcode == 8'h09 && word[63:32] != 0)
        error($sformatf("FADD return with bits 63:32 set: %024x for %s", word, describe(id)));
    end else begin
      error($sformatf("return status %0d for a valid request: %024x for %s", status, word, describe(id)));
    end
    a.state = RETURNED;
    a.return_opcode = word[95:88];
    a.return_value = word[63:0];
    a.return_cycle = at;
    a.return_port = port;
    atomics[id] = a;
    waiting--;
    returned_count++;
    total_returned++;
    if (measuring) begin
      park_time_sum += at - a.taken_cycle;
      park_time_count++;
    end
    if (!a.reject) begin
      bank_returned[bank_of(a.address)]++;
      key_waiting[key_of(a.address)]--;
      if (key_waiting[key_of(a.address)] == 0)
        bank_live[bank_of(a.address)]--;
      page_outstanding[page]--;
      if (page_outstanding[page] == 0)
        page_idle_since[page] = at;
    end
  endfunction

  // L2 operation taken by the L2 model
  function void l2_accepted(bit [REQ_WIDTH-1:0] word, longint at);
    bit [7:0] opcode;
    bit [23:0] tag;
    bit [47:0] address;
    page_t page;
    word_key_t key;
    if (verbose)
      $display("%0d l2 request %052x", at, word);
    opcode = word[207:200];
    tag = word[199:176];
    address = word[175:128];
    page = page_of(address);
    key = key_of(address);
    l2_op_count++;
    if (is_rejected(opcode, address))
      error($sformatf("L2 operation with a bad opcode or alignment: %052x", word));
    if (tag_bank(tag) != bank_of(address))
      error($sformatf("L2 tag %06x names bank %0d, address %012x is in bank %0d", tag, tag_bank(tag), address,
                      bank_of(address)));
    if (tag_entry(tag) >= ORDER_ENTRIES)
      error($sformatf("L2 tag %06x names entry %0d of %0d", tag, tag_entry(tag), ORDER_ENTRIES));
    if (opcode != 8'h0B && word[63:0] != 0)
      error($sformatf("L2 %s with compare %016x", op_name(opcode), word[63:0]));
    if (opcode == 8'h09 && word[127:96] != 0)
      error($sformatf("L2 FADD with operand bits 63:32 set: %016x", word[127:64]));
    if (!key_waiting.exists(key) || key_waiting[key] <= 0)
      error($sformatf("L2 %s to %012x with no atomic of that word waiting", op_name(opcode), address));
    if (!drain_used && !drain_possible && !(page_noticed.exists(page) && page_noticed[page]))
      error($sformatf("L2 %s to %012x before any notice of page %09x", op_name(opcode), address, page));
    if (l2_page.exists(tag))
      error($sformatf("L2 tag %06x sent again while outstanding", tag));

    // A page is held while an operation of it is out, so outstanding operations name one page index
    // exactly when they have one page. An entry has one operation out at a time.
    foreach (l2_page[other])
      if (other != tag) begin
        if ((l2_page[other] == page) != (tag_page(other) == tag_page(tag)))
          error($sformatf("L2 tag %06x of page %09x and outstanding tag %06x of page %09x disagree on the page index",
                          tag, page, other, l2_page[other]));
        if (tag_bank(other) == tag_bank(tag) && tag_entry(other) == tag_entry(tag))
          error($sformatf("L2 tag %06x names the entry of outstanding operation %06x", tag, other));
      end

    // While no operation of the page has completed, the page has been held since it was first taken
    // and its generation counts the notices since then. The stamp may lag that count, never lead it.
    if (!drain_used && !drain_possible && page_completed.exists(page) && page_completed[page] == 0 &&
        page_notice_count[page] < GENERATIONS &&
        (tag_generation(tag) == 0 || tag_generation(tag) > page_notice_count[page]))
      error($sformatf("L2 tag %06x stamps generation %0d, page %09x has had %0d notices", tag, tag_generation(tag),
                      page, page_notice_count[page]));
    if (refault_since.exists(key) && !drain_possible)
      error($sformatf("L2 %s to %012x retried after its fault at cycle %0d with no notice since", op_name(opcode),
                      address, refault_since[key]));
    refault_since.delete(key);
    l2_page[tag] = page;
    l2_accept_cycle[tag] = at;
  endfunction

  // L2 response taken by the unit
  function void l2_responded(l2_record_t record, bit fault, longint at);
    bit late;
    page_t page;
    if (verbose)
      $display("%0d l2 response %06x fault %0d old %016x", at, record.tag, fault, record.value);
    page = page_of(record.address);

    // A fault is late when its page has had a notice since the operation left. While no operation
    // of the page has completed, no atomic of it has left its bank, so the page has been held since
    // it was taken first and its generation counts the notices since then. Otherwise the stamp
    // may lag a few cycles, and a notice a little before the operation left counts as well.
    if (fault && !drain_possible && !drain_used && l2_accept_cycle.exists(record.tag)) begin
      if (page_completed.exists(page) && page_completed[page] == 0 && page_notice_count.exists(page))
        late = tag_generation(record.tag) != page_notice_count[page] % GENERATIONS;
      else
        late = page_last_notice.exists(page) && page_last_notice[page] + LAG_MARGIN >= l2_accept_cycle[record.tag];
      if (!late)
        refault_since[key_of(record.address)] = at;
    end
    l2_page.delete(record.tag);
    l2_accept_cycle.delete(record.tag);
    if (fault) begin
      l2_fault_count++;
      if (drain_possible)
        page_drain_fault[page] = at;
      return;
    end
    if (page_completed.exists(page))
      page_completed[page]++;
    l2_log[key_of(record.address)].push_back(record);
  endfunction

  // notice sampled by the unit; whether a notice of a page that has just emptied still
  // matches depends on when the unit frees the page, so NOTICES is only bounded by the
  // notices that surely matched and those that may have
  function void notice(bit [63:0] value, longint at);
    word_key_t answered[$];
    page_t page;
    bit certain_match;
    bit certain_miss;
    if (verbose)
      $display("%0d notice %016x", at, value);
    page = value[47:12];
    if (value[63:48] == 0) begin
      page_last_notice[page] = at;
      foreach (refault_since[key])
        if (key[44:9] == page)
          answered.push_back(key);
      foreach (answered[n])
        refault_since.delete(answered[n]);
    end
    if (value[63:48] != 0 || !page_first_taken.exists(page))
      return;
    if (at > page_first_taken[page])
      page_notice_count[page]++;
    certain_match = 1'b0;
    certain_miss = 1'b0;
    if (!drain_used && !drain_possible) begin
      if (page_outstanding[page] > 0) begin
        certain_match = page_busy_start[page] < at && !page_noticed_in_busy[page] && page_busy_periods[page] == 1;
      end else begin
        certain_miss = at - page_idle_since[page] > 200;
      end
    end
    if (certain_match)
      notices_certain++;
    else if (!certain_miss)
      notices_uncertain++;
    if (at > page_first_taken[page])
      page_noticed[page] = 1'b1;
    if (page_outstanding[page] > 0 && at > page_busy_start[page])
      page_noticed_in_busy[page] = 1'b1;
  endfunction

  // check the returns of one word against one serial order
  function void check_word(word_key_t key, bit allow_unreturned);
    id_queue_t list;
    id_queue_t sequence0;
    id_queue_t sequence1;
    bit skip0[$];
    bit skip1[$];
    l2_queue_t operations;
    search_t frontier[$];
    search_t following[$];
    search_t state;
    search_t start;
    bit seen[search_t];
    int need0;
    int need1;
    int level;
    int widest;
    search_t deepest;

    // keep the atomics that took effect or may have
    if (order0.exists(key))
      list = order0[key];
    foreach (list[n])
      if (keep_in_order(list[n])) begin
        sequence0.push_back(list[n]);
        skip0.push_back(may_have_faulted(list[n]));
        if (atomics[list[n]].state == RETURNED)
          need0 = sequence0.size();
      end
    list.delete();
    if (order1.exists(key))
      list = order1[key];
    foreach (list[n])
      if (keep_in_order(list[n])) begin
        sequence1.push_back(list[n]);
        skip1.push_back(may_have_faulted(list[n]));
        if (atomics[list[n]].state == RETURNED)
          need1 = sequence1.size();
      end
    if (l2_log.exists(key))
      operations = l2_log[key];
    if (!allow_unreturned) begin
      need0 = sequence0.size();
      need1 = sequence1.size();
    end
    words_checked++;
    operations_checked += operations.size();

    // search level by level; each step takes one atomic or closes one operation
    start = '0;
    frontier.push_back(start);
    level = 0;
    widest = 0;
    deepest = start;
    while (frontier.size() > 0) begin
      seen.delete();
      following.delete();
      deepest = frontier[0];
      foreach (frontier[n]) begin
        state = frontier[n];
        if (int'(state.operation) == operations.size() && state.members == 0 &&
            int'(state.taken0) >= need0 && int'(state.taken1) >= need1)
          return;
        if (int'(state.taken0) < sequence0.size() && skip0[state.taken0])
          add_state(following, seen, {state.taken0 + 16'd1, state.taken1, state.operation, state.members, state.running});
        if (int'(state.taken1) < sequence1.size() && skip1[state.taken1])
          add_state(following, seen, {state.taken0, state.taken1 + 16'd1, state.operation, state.members, state.running});
        if (int'(state.operation) < operations.size()) begin
          if (state.members > 0 && closes(operations[state.operation], state))
            add_state(following, seen, {state.taken0, state.taken1, state.operation + 16'd1, 16'd0, 64'd0});
          if (int'(state.taken0) < sequence0.size())
            try_take(following, seen, state, operations[state.operation], sequence0[state.taken0], 0);
          if (int'(state.taken1) < sequence1.size())
            try_take(following, seen, state, operations[state.operation], sequence1[state.taken1], 1);
        end
      end
      frontier = following;
      if (frontier.size() > widest)
        widest = frontier.size();
      if (frontier.size() > SEARCH_LIMIT) begin
        error($sformatf("word %012x: order search exceeds %0d states, too ambiguous to check", {key, 3'b0},
                        SEARCH_LIMIT));
        return;
      end
      level++;
    end

    // no serial order explains the returns
    error($sformatf("word %012x: no serial order fits the returns (port 0 %0d, port 1 %0d atomics, %0d L2 operations; stuck at port 0 %0d, port 1 %0d, operation %0d)",
                    {key, 3'b0}, sequence0.size(), sequence1.size(), operations.size(), deepest.taken0,
                    deepest.taken1, deepest.operation));
    dump_word(sequence0, sequence1, operations, deepest);
  endfunction

  // an atomic that rst_n discarded after a fault response of its page under drain may have
  // been answered FAULT inside the unit, and then took no effect
  function bit may_have_faulted(int unsigned id);
    atomic_t a;
    a = atomics[id];
    return a.state == DISCARDED && page_drain_fault.exists(page_of(a.address)) &&
           page_drain_fault[page_of(a.address)] >= a.taken_cycle;
  endfunction

  function bit keep_in_order(int unsigned id);
    atomic_t a;
    a = atomics[id];
    if (a.state == DISCARDED)
      return 1'b1;
    return a.state == RETURNED && a.return_opcode[7:4] == RET_DONE;
  endfunction

  function bit [63:0] own_operand(bit [7:0] opcode, bit [63:0] operand);
    return (opcode == 8'h09) ? {32'h0, operand[31:0]} : operand;
  endfunction

  function bit closes(l2_record_t operation, search_t state);
    if (!is_combinable(operation.opcode))
      return state.members == 1;
    return state.running == own_operand(operation.opcode, operation.operand);
  endfunction

  function void add_state(ref search_t following[$], ref bit seen[search_t], input search_t state);
    if (!seen.exists(state)) begin
      seen[state] = 1'b1;
      following.push_back(state);
    end
  endfunction

  function void try_take(ref search_t following[$], ref bit seen[search_t], input search_t state,
                        input l2_record_t operation, input int unsigned id, input int port);
    atomic_t a;
    bit [63:0] expected;
    bit [63:0] running;
    search_t next;
    a = atomics[id];
    if (a.opcode != operation.opcode || a.address != operation.address)
      return;
    if (!is_combinable(operation.opcode)) begin
      if (state.members != 0 || a.operand != operation.operand)
        return;
      if (operation.opcode == 8'h0B && a.compare != operation.compare)
        return;
      expected = operation.value;
      running = operation.operand;
    end else if (state.members == 0) begin
      expected = operation.value;
      running = own_operand(a.opcode, a.operand);
    end else begin
      expected = combine(operation.opcode, operation.value, state.running);
      running = combine(operation.opcode, state.running, own_operand(a.opcode, a.operand));
    end
    if (a.state == RETURNED && a.return_value != expected)
      return;
    next = state;
    if (port == 0)
      next.taken0 = state.taken0 + 16'd1;
    else
      next.taken1 = state.taken1 + 16'd1;
    next.members = state.members + 16'd1;
    next.running = running;
    add_state(following, seen, next);
  endfunction

  function void dump_word(id_queue_t sequence0, id_queue_t sequence1, l2_queue_t operations, search_t deepest);
    int first;
    first = (int'(deepest.taken0) > 4) ? int'(deepest.taken0) - 4 : 0;
    for (int n = first; n < sequence0.size() && n < first + 12; n++)
      $display("  port 0 #%0d %s", n, describe(sequence0[n]));
    first = (int'(deepest.taken1) > 4) ? int'(deepest.taken1) - 4 : 0;
    for (int n = first; n < sequence1.size() && n < first + 12; n++)
      $display("  port 1 #%0d %s", n, describe(sequence1[n]));
    first = (int'(deepest.operation) > 3) ? int'(deepest.operation) - 3 : 0;
    for (int n = first; n < operations.size() && n < first + 10; n++)
      $display("  L2 #%0d %s @%012x operand %016x compare %016x old %016x memory %016x -> %016x tag %06x cycle %0d",
               n, op_name(operations[n].opcode), operations[n].address, operations[n].operand,
               operations[n].compare, operations[n].value, operations[n].memory_before,
               operations[n].memory_after, operations[n].tag, operations[n].cycle);
  endfunction

  // check every word of the epoch
  function void check_words(bit allow_unreturned);
    bit done[word_key_t];
    foreach (order0[key])
      if (!done.exists(key)) begin
        done[key] = 1'b1;
        check_word(key, allow_unreturned);
      end
    foreach (order1[key])
      if (!done.exists(key)) begin
        done[key] = 1'b1;
        check_word(key, allow_unreturned);
      end
    foreach (l2_log[key])
      if (!done.exists(key)) begin
        done[key] = 1'b1;
        check_word(key, allow_unreturned);
      end
  endfunction

  // every taken atomic has returned
  function void check_all_returned();
    int shown;
    if (waiting == 0)
      return;
    error($sformatf("%0d taken atomics have not returned", waiting));
    shown = 0;
    foreach (atomics[id])
      if (atomics[id].state == WAITING && shown < 10) begin
        $display("  waiting: %s", describe(id));
        shown++;
      end
  endfunction

  // close the words checked so far, keeping the atomics for late returns
  function void close_words();
    check_words(1'b0);
    order0.delete();
    order1.delete();
    l2_log.delete();
  endfunction

  // rst_n discards every waiting atomic and clears the unit's state
  function void reset_epoch(longint at);
    foreach (atomics[id])
      if (atomics[id].state == WAITING) begin
        atomics[id].state = DISCARDED;
        total_discarded++;
      end
    waiting = 0;
    check_words(1'b1);
    order0.delete();
    order1.delete();
    l2_log.delete();
    key_waiting.delete();
    for (int bank = 0; bank < 8; bank++)
      bank_live[bank] = 0;
    taken_count = 0;
    returned_count = 0;
    rejected_count = 0;
    l2_op_count = 0;
    l2_fault_count = 0;
    notices_certain = 0;
    notices_uncertain = 0;
    reject_seen = 1'b0;
    page_first_taken.delete();
    page_noticed.delete();
    page_outstanding.delete();
    page_busy_start.delete();
    page_idle_since.delete();
    page_busy_periods.delete();
    page_noticed_in_busy.delete();
    page_drain_fault.delete();
    drain_used = 1'b0;
    drain_possible = 1'b0;
    l2_page.delete();
    l2_accept_cycle.delete();
    refault_since.delete();
    page_last_notice.delete();
    page_notice_count.delete();
    page_completed.delete();
    report_pages.delete();
    report_cycles.delete();
  endfunction

  // drain may be set from now on
  function void drain_on();
    drain_possible = 1'b1;
    drain_used = 1'b1;
  endfunction

  function void drain_off();
    drain_possible = 1'b0;
  endfunction

  // L2 operations recorded for a word in this epoch
  function int operations_on(bit [47:0] address);
    word_key_t key;
    key = key_of(address);
    return l2_log.exists(key) ? l2_log[key].size() : 0;
  endfunction

  // one recorded L2 operation of a word
  function l2_record_t operation_on(bit [47:0] address, int index);
    return l2_log[key_of(address)][index];
  endfunction

  // distinct pages with atomics waiting
  function int pages_waiting();
    int count;
    count = 0;
    foreach (page_outstanding[page])
      if (page_outstanding[page] > 0)
        count++;
    return count;
  endfunction

endclass
