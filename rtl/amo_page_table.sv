// Faulting-page table

module amo_page_table
  import amo_pkg::*;
  import amo_top_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // page stage of both ports
  input  logic [1:0]                               lookup_valid,
  input  logic [1:0][PAGE_NUMBER_BITS-1:0]         lookup_page,
  input  logic [1:0][PAGE_NUMBER_BITS-1:0]         store_page,
  output logic [1:0][PAGE_BITS-1:0]                lookup_index,

  // MMU fault-resolved notice
  input  logic                                     mmu_valid,
  input  logic [63:PAGE_LOW_BIT]                   mmu_notice,

  // returns taken from the banks
  input  logic [1:0]                               release_valid,
  input  logic [1:0][PAGE_BITS-1:0]                release_page,

  // L2 responses with fault status
  input  logic                                     fault_valid,
  input  logic [PAGE_BITS-1:0]                     fault_page,
  input  logic [GEN_BITS-1:0]                      fault_gen,

  input  logic                                     drain,

  // page state
  output logic [PAGE_ENTRIES-1:0]                  resolved,
  output logic [PAGE_ENTRIES-1:0][GEN_BITS-1:0]    generation,
  output logic [FREE_COUNT_BITS-1:0]               free_count,
  output logic                                     noticed
);

  logic [PAGE_ENTRIES-1:0]                         entry_valid;
  logic [PAGE_ENTRIES-1:0]                         entry_resolved;
  logic [PAGE_ENTRIES-1:0][PAGE_NUMBER_BITS-1:0]   entry_page;
  logic [PAGE_ENTRIES-1:0][PAGE_COUNT_BITS-1:0]    entry_count;
  logic [PAGE_ENTRIES-1:0][GEN_BITS-1:0]           entry_gen;

  logic                                            notice_valid;
  logic [PAGE_NUMBER_BITS-1:0]                     notice_page;

  logic [1:0][PAGE_ENTRIES-1:0]                    hit;
  logic [1:0]                                      hit_any;
  logic [1:0][PAGE_BITS-1:0]                       hit_index;
  logic [1:0]                                      miss;
  logic                                            same_page;
  logic                                            share;
  logic [1:0]                                      allocate;
  logic [PAGE_ENTRIES-1:0]                         free_low;
  logic [PAGE_ENTRIES-1:0]                         free_high;
  logic [PAGE_BITS-1:0]                            free_low_index;
  logic [PAGE_BITS-1:0]                            free_high_index;
  logic [1:0][PAGE_ENTRIES-1:0]                    map;
  logic [PAGE_ENTRIES-1:0]                         notice_hit;
  logic [PAGE_ENTRIES-1:0]                         fault_hit;
  logic [PAGE_ENTRIES-1:0]                         release_entry;
  logic [PAGE_ENTRIES-1:0]                         write_entry;
  logic [PAGE_ENTRIES-1:0]                         write_from_port0;
  logic [1:0][PAGE_ENTRIES-1:0]                    returned;
  logic [PAGE_ENTRIES-1:0][PAGE_COUNT_BITS-1:0]    count_next;
  logic [PAGE_ENTRIES-1:0][1:0]                    pending;
  logic [PAGE_ENTRIES-1:0][FREE_COUNT_BITS-1:0]    free_tree;
  logic [FREE_COUNT_BITS-1:0]                      free_left;
  logic [FREE_COUNT_BITS-1:0]                      free_right;
  logic                                            free_carry;

  // Register the notice first, because it arrives late in the cycle. Comparing it one
  // cycle later with the table alone matches exactly the pages of transfers up to the
  // cycle before the notice, as a same-cycle compare with allocations would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else begin
      notice_valid <= mmu_valid & (mmu_notice[63:48] == 16'h0000);
    end
  end

  always_ff @(posedge clk) begin
    notice_page <= mmu_notice[47:PAGE_LOW_BIT];
  end

  // compare both ports and the notice with every entry
  always_comb begin
    for (int i = 0; i < PAGE_ENTRIES; i++) begin
      hit[0][i] = entry_valid[i] & (entry_page[i] == lookup_page[0]);
      hit[1][i] = entry_valid[i] & (entry_page[i] == lookup_page[1]);
      notice_hit[i] = notice_valid & entry_valid[i] & (entry_page[i] == notice_page);
    end
  end

  // encode the hits
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hit_any[p] = |hit[p];
      hit_index[p] = '0;
      for (int i = 0; i < PAGE_ENTRIES; i++) begin
        if (hit[p][i]) begin
          hit_index[p] = hit_index[p] | PAGE_BITS'(i);
        end
      end
    end
  end

  // find the lowest and the highest free entry
  always_comb begin
    free_low = '0;
    free_high = '0;
    free_low_index = '0;
    free_high_index = '0;
    for (int i = PAGE_ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_low = '0;
        free_low[i] = 1'b1;
        free_low_index = PAGE_BITS'(i);
      end
    end
    for (int i = 0; i < PAGE_ENTRIES; i++) begin
      if (!entry_valid[i]) begin
        free_high = '0;
        free_high[i] = 1'b1;
        free_high_index = PAGE_BITS'(i);
      end
    end
  end

  // A new page met by both ports takes one entry, which port 1 shares with port 0.
  assign miss[0] = lookup_valid[0] & ~hit_any[0];
  assign miss[1] = lookup_valid[1] & ~hit_any[1];
  assign same_page = (lookup_page[0] == lookup_page[1]);
  assign share = miss[0] & lookup_valid[1] & same_page;
  assign allocate[0] = miss[0];
  assign allocate[1] = miss[1] & ~share;

  always_comb begin
    lookup_index[0] = hit_any[0] ? hit_index[0] : free_low_index;
    lookup_index[1] = hit_any[1] ? hit_index[1] : (share ? free_low_index : free_high_index);
  end

  // entries named by each port this cycle
  always_comb begin
    for (int i = 0; i < PAGE_ENTRIES; i++) begin
      map[0][i] = lookup_valid[0] & (hit[0][i] | (~hit_any[0] & free_low[i]));
      map[1][i] = lookup_valid[1] & (hit[1][i] | (~hit_any[1] & (share ? free_low[i] : free_high[i])));
      write_from_port0[i] = allocate[0] & free_low[i];
      write_entry[i] = write_from_port0[i] | (allocate[1] & free_high[i]);
    end
  end

  // decode the returns
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      returned[p] = '0;
      returned[p][release_page[p]] = release_valid[p];
    end
  end

  // A notice wins over a fault response in the same cycle, since it raises the generation.
  always_comb begin
    for (int i = 0; i < PAGE_ENTRIES; i++) begin
      fault_hit[i] = fault_valid & (fault_page == PAGE_BITS'(i)) & (fault_gen == entry_gen[i]);
      fault_hit[i] = fault_hit[i] & entry_valid[i] & ~drain & ~notice_hit[i];
      release_entry[i] = entry_valid[i] & (entry_count[i] == '0) & (pending[i] == 2'b00);
      release_entry[i] = release_entry[i] & ~(lookup_valid[0] & hit[0][i]) & ~(lookup_valid[1] & hit[1][i]);
      release_entry[i] = release_entry[i] & (entry_resolved[i] | drain);
    end
  end

  // Hold this cycle's lookups for a cycle and add them then, because they settle late.
  // An entry with lookups pending is not free.
  always_comb begin
    for (int i = 0; i < PAGE_ENTRIES; i++) begin
      count_next[i] = entry_count[i] + PAGE_COUNT_BITS'(pending[i]);
      count_next[i] = count_next[i] - PAGE_COUNT_BITS'(returned[0][i]) - PAGE_COUNT_BITS'(returned[1][i]);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_resolved <= '0;
      entry_count <= '0;
      pending <= '0;
      entry_gen <= '0;
    end else begin
      for (int i = 0; i < PAGE_ENTRIES; i++) begin
        entry_count[i] <= count_next[i];
        pending[i] <= {map[0][i] & map[1][i], map[0][i] ^ map[1][i]};
        if (release_entry[i]) begin
          entry_valid[i] <= 1'b0;
          entry_resolved[i] <= 1'b0;
        end else if (write_entry[i]) begin
          entry_valid[i] <= 1'b1;
          entry_resolved[i] <= 1'b0;
          entry_gen[i] <= '0;
        end else if (notice_hit[i]) begin
          entry_resolved[i] <= 1'b1;
          entry_gen[i] <= entry_gen[i] + GEN_BITS'(1);
        end else if (fault_hit[i]) begin
          entry_resolved[i] <= 1'b0;
        end
      end
    end
  end

  // write a new page under the entry's clock gate
  for (genvar i = 0; i < PAGE_ENTRIES; i++) begin : gen_page
    logic                        page_clock;
    logic [PAGE_NUMBER_BITS-1:0] stored;

    amo_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry[i]),
      .test_enable (scan_en),
      .gated_clk   (page_clock)
    );

    always_ff @(posedge page_clock) begin
      stored <= write_from_port0[i] ? store_page[0] : store_page[1];
    end

    assign entry_page[i] = stored;
  end

  // Count the free entries in a tree of adders written out as gates, adding pairs of counts at
  // each level. Synthesis rebuilds a count written as a sum in a form of its own, which the
  // register-by-register comparison with the RTL can't prove, but keeps gates as written.
  always_comb begin
    free_tree = '0;
    free_left = '0;
    free_right = '0;
    free_carry = 1'b0;
    for (int i = 0; i < PAGE_ENTRIES; i++) begin
      free_tree[i][0] = ~entry_valid[i];
    end
    for (int level = 1; level <= PAGE_BITS; level++) begin
      for (int node = 0; node < (PAGE_ENTRIES >> level); node++) begin
        free_left = free_tree[2 * node];
        free_right = free_tree[2 * node + 1];
        free_carry = 1'b0;
        for (int b = 0; b < level; b++) begin
          free_tree[node][b] = free_left[b] ^ free_right[b] ^ free_carry;
          free_carry = (free_left[b] & free_right[b]) | (free_carry & (free_left[b] ^ free_right[b]));
        end
        free_tree[node][level] = free_carry;
      end
    end
    free_count = free_tree[0];
  end

  assign resolved = entry_resolved;
  assign generation = entry_gen;
  assign noticed = |notice_hit;

endmodule
