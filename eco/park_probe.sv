// Park pipeline probe

// Bound into every park pipeline by make park-probe only. It prints each atomic that leaves stage L
// at age 7 or more, which parks at 9 or more, with the age it reached L at and the cycles it waited
// there for an entry, a slot or the FP32 adder. It judges nothing.
module amo_park_probe
  import amo_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                l_valid,
  input logic                l_load,
  input logic                advance,
  input logic                slot_valid,
  input logic                full,
  input logic                found,
  input logic                fp_hazard,
  input logic [AGE_BITS-1:0] head_age,
  input logic [AGE_BITS-1:0] l_age
);

  longint cycle;
  int entry_age;
  int entry_waits;
  int slot_waits;
  int adder_waits;

  always @(posedge clk) begin
    cycle++;

    // count the stalls of the atomic in L by cause
    if (rst_n && l_valid && !advance) begin
      if (!slot_valid)
        slot_waits++;
      else if (full && !found)
        entry_waits++;
      else if (fp_hazard)
        adder_waits++;
    end

    // report a late one as it leaves L
    if (rst_n && l_valid && advance) begin
      if (l_age >= 7)
        $display("park probe: %m cycle %0d, park at age %0d, reached L at %0d, waited %0d for an entry, %0d for a slot, %0d for the adder",
                 cycle, (l_age > 29) ? 31 : l_age + 2, entry_age, entry_waits, slot_waits, adder_waits);
      entry_waits = 0;
      slot_waits = 0;
      adder_waits = 0;
    end

    if (l_load)
      entry_age = int'(head_age) + 1;
  end

endmodule

bind amo_park_pipe amo_park_probe u_park_probe (.*);
