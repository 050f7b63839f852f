// Control and status registers in clk

module amo_reg_block
  import amo_pkg::*;
  import amo_top_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // bridge
  input  logic                             request,
  input  logic                             request_write,
  input  logic [CSR_ADDRESS_BITS-1:2]      request_word,
  input  logic [1:0]                       request_wdata,
  output logic                             acknowledge,
  output logic [CSR_DATA_BITS-1:0]         read_data,

  // control
  output logic                             enable,
  output logic                             drain,
  output logic                             park_max_clear,

  // status
  input  logic [FREE_COUNT_BITS-1:0]       free_count,
  input  logic [BANKS-1:0][AGE_BITS-1:0]   bank_park_max,

  // events
  input  logic [1:0]                       taken,
  input  logic [1:0]                       rejected,
  input  logic [1:0]                       returned,
  input  logic                             issued,
  input  logic                             faulted,
  input  logic                             noticed
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] PAGES = 10'h002;
  localparam logic [9:0] TAKEN = 10'h004;
  localparam logic [9:0] RETURNED = 10'h005;
  localparam logic [9:0] L2_OPS = 10'h006;
  localparam logic [9:0] L2_FAULTS = 10'h007;
  localparam logic [9:0] REJECTED = 10'h008;
  localparam logic [9:0] NOTICES = 10'h009;
  localparam logic [9:0] PARK_MAX = 10'h00C;

  logic                       request_seen;
  logic                       start;
  logic [9:0]                 word;

  logic [1:0]                 taken_seen;
  logic [1:0]                 rejected_seen;
  logic [1:0]                 returned_seen;
  logic                       issued_seen;
  logic                       faulted_seen;
  logic                       noticed_seen;

  logic [CSR_DATA_BITS-1:0]   taken_count;
  logic [CSR_DATA_BITS-1:0]   returned_count;
  logic [CSR_DATA_BITS-1:0]   issued_count;
  logic [CSR_DATA_BITS-1:0]   faulted_count;
  logic [CSR_DATA_BITS-1:0]   rejected_count;
  logic [CSR_DATA_BITS-1:0]   noticed_count;
  logic                       reject_seen;
  logic [BANKS-1:0][AGE_BITS-1:0] park_seen;
  logic [BANKS/2-1:0][AGE_BITS-1:0] park_pair;
  logic [AGE_BITS-1:0]        park_max;
  logic [AGE_BITS-1:0]        park_max_next;
  logic                       idle;
  logic                       table_empty;
  logic                       table_full;
  logic [FREE_COUNT_BITS-1:0] pages;
  logic [CSR_DATA_BITS-1:0]   value;
  logic [CSR_DATA_BITS-1:0]   reset_answer;
  logic                       answer_normally;

  amo_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign start = request_seen & ~acknowledge;
  assign word = request_word;

  // In reset the acknowledge follows the request, so that an access completes with the reset
  // answer and the handshake is level when the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request_seen;
    end else if (start) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // control register and the park latency clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      drain <= 1'b0;
      park_max_clear <= 1'b0;
    end else begin
      park_max_clear <= start & request_write & (word == PARK_MAX);
      if (start & request_write & (word == CTRL)) begin
        enable <= request_wdata[0];
        drain <= request_wdata[1];
      end
    end
  end

  // register the events, those of two ports as sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_seen <= '0;
      rejected_seen <= '0;
      returned_seen <= '0;
      issued_seen <= 1'b0;
      faulted_seen <= 1'b0;
      noticed_seen <= 1'b0;
    end else begin
      taken_seen <= {taken[0] & taken[1], taken[0] ^ taken[1]};
      rejected_seen <= {rejected[0] & rejected[1], rejected[0] ^ rejected[1]};
      returned_seen <= {returned[0] & returned[1], returned[0] ^ returned[1]};
      issued_seen <= issued;
      faulted_seen <= faulted;
      noticed_seen <= noticed;
    end
  end

  // event counters, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count <= '0;
      returned_count <= '0;
      issued_count <= '0;
      faulted_count <= '0;
      rejected_count <= '0;
      noticed_count <= '0;
      reject_seen <= 1'b0;
    end else begin
      taken_count <= taken_count + CSR_DATA_BITS'(taken_seen);
      returned_count <= returned_count + CSR_DATA_BITS'(returned_seen);
      issued_count <= issued_count + CSR_DATA_BITS'(issued_seen);
      faulted_count <= faulted_count + CSR_DATA_BITS'(faulted_seen);
      rejected_count <= rejected_count + CSR_DATA_BITS'(rejected_seen);
      noticed_count <= noticed_count + CSR_DATA_BITS'(noticed_seen);
      if (rejected_seen != 2'b00) begin
        reject_seen <= 1'b1;
      end
    end
  end

  // Register the banks' park latencies first, because the far banks' wires leave no time
  // for the maximum, and take the maximum over two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_seen <= '0;
      park_pair <= '0;
    end else begin
      park_seen <= bank_park_max;
      for (int k = 0; k < BANKS / 2; k++) begin
        park_pair[k] <= (park_seen[2 * k] > park_seen[2 * k + 1]) ? park_seen[2 * k] : park_seen[2 * k + 1];
      end
    end
  end

  // largest park latency of the banks
  always_comb begin
    park_max_next = '0;
    for (int k = 0; k < BANKS / 2; k++) begin
      if (park_pair[k] > park_max_next) begin
        park_max_next = park_pair[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_max <= '0;
    end else begin
      park_max <= park_max_next;
    end
  end

  // status
  assign table_empty = (free_count == FREE_COUNT_BITS'(PAGE_ENTRIES));
  assign table_full = (free_count == '0);
  assign pages = FREE_COUNT_BITS'(PAGE_ENTRIES) - free_count;
  assign idle = (taken_count == returned_count) & (taken_seen == 2'd0) & table_empty;

  // read value
  always_comb begin
    case (word)
      CTRL: value = {30'h0, drain, enable};
      STATUS: value = {28'h0, reject_seen, table_full, idle, 1'b0};
      PAGES: value = 32'(pages);
      TAKEN: value = taken_count;
      RETURNED: value = returned_count;
      L2_OPS: value = issued_count;
      L2_FAULTS: value = faulted_count;
      REJECTED: value = rejected_count;
      NOTICES: value = noticed_count;
      PARK_MAX: value = 32'(park_max);
      default: value = '0;
    endcase
  end

  // While in reset, STATUS reads 1 and every other address 0.
  assign reset_answer = (word == STATUS) ? 32'h0000_0001 : 32'h0000_0000;

  // The reset answers a read by a decision taken at the edge before the capture, since the
  // synchronized reset falls at any time and a select that changed inside the capture's sampling
  // window would give each bit its own answer. The decision follows the synchronized reset, so the
  // reset rule holds until the edge after the synchronizer releases.
  always_ff @(posedge clk) begin
    answer_normally <= rst_n;
  end

  // The read data has no reset; it holds until the bridge has seen the acknowledge.
  always_ff @(posedge clk) begin
    if (start) begin
      read_data <= answer_normally ? value : reset_answer;
    end
  end

endmodule
