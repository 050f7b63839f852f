Salinas-AMO specification
=========================

Salinas-AMO is the replayable atomic unit of one L2 slice of a data-center
GPU, one unit in each of the 96 slices. A global atomic that takes a
replayable translation fault is parked here instead of being retried by the
L2. Atomics that meet on one 8-byte word are combined while they wait. When
the MMU reports their page resolved, each word is replayed to the L2 data path
as one operation, and each requester gets the old value combined with its
prefix, so value-returning atomics see one serial order.

The unit is closed in ASAP7 at 800 MHz under a long-life grade. It holds
eight hardened banks of three SRAMs each, 24 SRAM macros in all, and a top
with logic of its own. Synthesis gives 23,311 cells a bank and 23,841 in the
top, 210,329 in all. What you see at the ports and registers is given in the
Salinas-AMO interface.

The first estimates were 25,000 cells a bank and 17,000 for the top's own
logic, 217,000 in all. The top's figure is planned at 26,000 now, since the
first estimate left out the faulting-page table's compares. The table matches
three 36-bit pages in each cycle, from both request ports and the registered
notice, against each of its 32 entries, which takes 3,456 XOR cells before
their reduction trees, and with its counts and generations the table comes
to about 11,600 cells. The top's sign-off netlist holds a few thousand cells
more than synthesis gives, in the spine's and the channels' repeaters. The
plan is thus 25,000 a bank and 26,000 at the top, 226,000 in all.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - level
     - module
     - copies
     - sign-off configuration
   * - top
     - ``salinas_amo``
     - 1
     - ``signoff/salinas_amo.toml``
   * - bank, the partition
     - ``amo_bank``
     - 8, ``u_bank0`` to ``u_bank7``
     - ``signoff/amo_bank.toml``

The top instantiates the bank without a parameter override. The parameters
live in the package ``amo_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - parameter
     - value
     - meaning
   * - ``ORDER_ENTRIES``
     - 14
     - ordering-table entries per bank, accepted range 8 to 14.
       Throughput does not depend on it.
   * - ``SLOTS``
     - 128
     - park store slots per bank
   * - ``PAGE_ENTRIES``
     - 32
     - faulting-page table entries
   * - ``INTAKE_DEPTH``
     - 6
     - intake FIFO entries per bank, and credits per bank at the top
   * - ``GEN_BITS``
     - 12
     - page generation
   * - ``AGE_BITS``
     - 5
     - park age, saturating at 31
   * - ``FAULT_SETTLE_CYCLES``
     - 8
     - wait of a faulted entry before it looks at its page again

``ORDER_ENTRIES`` is the parameter that moves the bank's size most, and it
was set once, after the first synthesis. At the planned 12 entries the bank
gave 21,863 cells against the 25,000 of the plan. 14 is the accepted value
nearest 25,000, and gives 23,311 cells.

Data flow and the parking bound
-------------------------------

An atomic must be written into its bank's park store within 9 cycles of its
transfer at the request port when nothing contends. The pipeline uses 6 and
keeps 3 spare. An atomic contends when it waits for a park-store slot, an
ordering-table entry, an earlier FP32 add of its word, or an atomic or reject
ahead of it in its port or its bank's intake. Under contention the latency
has no bound.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - edge
     - where
     - what is captured
   * - E0
     - west edge
     - transfer at ``req0`` or ``req1`` into the port register, age 0
   * - E1
     - spine, west end
     - page lookup or allocation, which never waits, then bank select and
       credit check, into the spine broadcast register
   * - E2
     - bank edge
     - one whole cycle of transport along the spine, into the bank's input
       register
   * - E3
     - bank
     - intake FIFO write. An empty FIFO shows its head at once.
   * - E4
     - bank
     - ordering-table lookup, stage L
   * - E5
     - bank
     - combine, stage C
   * - E6
     - bank
     - park-store write sampled by the SRAMs, table update, stage W

Each request carries a 5-bit age that each holding register increments and
that saturates at 31. The bank records the largest age at the park-store
write in ``park_max``, and the top shows the largest of the eight in
``PARK_MAX``, so the testbench measures the bound at the register port. An
age that wrapped would let a broken bound pass, which is why it saturates.
An atomic that meets no contention parks at age 6. A park in the cycle of
``park_max_clear`` is counted in the new maximum, and ``PARK_MAX`` follows
the banks' records 3 cycles later.

Two returns a cycle need the L2 path, which takes one operation a cycle, to
carry at least two atomics an operation on average. The sustained workload
therefore combines.

Bank
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - intake
     - input registers ``in0`` and ``in1``, and a FIFO of 6 entries written
       with both in one cycle (port 0 first) and read one a cycle by stage
       L. Each read sends one registered credit pulse to the top.
   * - ordering table
     - ``ORDER_ENTRIES`` entries, each with key, page index, kind, state,
       predecessor, running combined value, head and tail slot, count, and
       the start of its uncombined tail
   * - combine ALU
     - 64-bit add, signed and unsigned minimum and maximum, and, or, xor in
       one cycle, FP32 add in three
   * - park store
     - three ``amo_sram_128x64`` wrappers around ``fakeregfile_128x64`` (1R1W,
       128 by 64) for operands (swap and CAS values), prefixes (and CAS
       compare values) and links (next slot, requester ID, opcode), and a
       free list of 128 slots
   * - replay sequencer
     - closes and issues entries whose page is resolved, walks chains
       through its own return ALU, frees slots and entries

Entries and kinds
~~~~~~~~~~~~~~~~~

The key of an entry is the 8-byte word, address bits 47:3. Its kind is the
operation code, and for FADD also address bit 2, the lane. ADD to XOR and
FADD of either lane are combinable kinds. SWAP and CAS are uncombined kinds.

An entry is FREE, OPEN (accepting atomics and waiting for its page) or CLOSED
(issuing, walking, or waiting again after a fault). A key has at most one OPEN
entry, its newest. An atomic whose key matches an OPEN entry joins it. An
atomic whose key matches only a CLOSED entry allocates a new entry, which
records the CLOSED one as its predecessor. The new entry stays OPEN and keeps
taking atomics until the predecessor is freed, after all its responses and
returns, so a word has at most one CLOSED and one OPEN entry. An entry that
the sequencer frees in the cycle of the allocation is not recorded as
predecessor, because nothing would ever clear that record and the new entry
would never close (model case C5).

The first atomic of an entry sets its kind, has no prefix, and its operand
becomes the running value. A later atomic of the same combinable kind,
arriving before any atomic of another kind, combines. Its prefix is the
running value before it, and the running value becomes the operation applied
to the running value and its operand. From the first atomic of another kind
on, and in an entry of uncombined kind from the start, every atomic is parked
uncombined with its operand and issued singly in chain order after the
combined operation. Since an FADD's kind holds its lane and every 64-bit kind
differs from both, FP32 and 64-bit atomics on overlapping bytes are kept in
order this way.

Park pipeline
~~~~~~~~~~~~~

An entry's key, kind and state are written when stage L allocates it. Stage L
compares the head of the intake with the table and with the atomic in every
later stage (C, the three FP32 stages and W), so an entry allocated or
extended by an atomic still in flight is matched, and an entry index is not
reused while an atomic of it is in flight. Stage L parks an atomic uncombined
when the entry's uncombined bit is set or an uncombined atomic of the entry
is in C or W.

Stage C reads the entry's running value, or its own result of the previous
cycle when the entry is the same. That bypass, the 64-bit add or minimum and
maximum, and the result select form a one-cycle loop (section Timing
budgets).

Stage L stalls the intake, and with it the credits, in three cases only:

* no park-store slot is free,
* the atomic needs a new entry and none is free (an atomic that joins an
  OPEN entry never stalls on a full table),
* an FP32 add would combine while the previous FP32 add of its entry is
  still in the adder's first or second stage.

The intake is in order, so a stalled L holds up the atomics behind it.

Every atomic parks at W, at E6, with its prefix, and each park writes each
SRAM at most once. An FP32 add knows its prefix when it enters C, because it
enters at the edge at which the previous FP32 add of its entry leaves the
third stage and writes the running value. Until then the entry can neither
close nor take another FP32 add. Same-word FP32 adds therefore go one every
three cycles, and everything else parks one a cycle. W and the third FP32
stage can write the running values of two different entries in one cycle,
never of one entry. The link word of the newest atomic stays in its entry
until a successor arrives, and is then written with the successor's slot.

Replay
~~~~~~

The sequencer closes an OPEN entry when all of these hold:

* its page is resolved (``resolved`` bit set, or ``drain``), as seen through
  two bank registers,
* no atomic of it is in stage C, W or the FP32 stages,
* the atomic in stage L does not match it, unless that atomic waits for a
  free slot,
* it has no predecessor.

The close waits for a matching atomic in L, so that the atomic joins the
entry before its operation leaves (model case C3). It does not wait for one
that waits for a slot, because only the replay of the entry can free that
slot (model case C4). On a resolved page an entry therefore keeps taking
back-to-back atomics of its word until they leave a gap or the park store
fills. A CLOSED entry takes no new atomic.

A combinable entry issues one L2 operation with its running value. On an OK
response with old value ``V`` the sequencer walks the combined chain in
arrival order, one return a cycle. The first atomic returns ``V`` unchanged,
and each later one returns ``V`` combined with its prefix by the return ALU.
Then each uncombined atomic in chain order issues, waits for its response,
returns the L2's old value, and only then lets the next one issue.

FP32 prefixes are rounded at each addition, round to nearest even, so a
return is the old value plus the rounded sum of the earlier operands. That
can differ from serial application in the last bits (Salinas-AMO interface,
section Order where requests meet). The combine ALU, the return ALU and the
testbench's L2 model use one FP32 add function, with subnormals flushed to
zero and any NaN result 0x7FC00000. A chain of one FP32 add sends its own
operand bits 31:0 unchanged.

The bank fills the page and entry fields of the tag and leaves the generation
and bank fields to the top (Salinas-AMO interface, section L2 data path). The
operand of an FP32 operation has bits 63:32 at 0, and the compare field is 0
except for a single CAS. A bank offers at most one L2 operation every two
cycles, and it ignores a response that names an entry at or above
``ORDER_ENTRIES``.

An entry keeps one L2 operation outstanding at a time and has a response
register, so the bank can always take a response and ``l2_rsp_ready`` stays 1
out of reset. A bank makes at most one return a cycle, through an output
buffer of two entries. The bank output registers for L2 requests and returns
hold their word until ``l2_req_ready`` or ``ret_ready`` takes it. Those two
inputs steer the hold multiplexer directly, and the other bank inputs go into
a flop or a flop's enable at the bank edge. All bank outputs come straight
from a flop.

Faults and generations
~~~~~~~~~~~~~~~~~~~~~~

Each page of the top's table has a 12-bit generation, incremented by every
notice that matches it. The top writes the generation and the bank into the
tag of each L2 operation when the operation enters the L2 output queue, from
a copy of the generations one cycle old. A lag only makes the stamp older,
which costs a retry and nothing else.

A fault response whose generation equals the page's sets the page back to
FAULTING (unless ``drain`` is set), and the page resolves again on the next
notice, which the MMU contract promises. A fault response with an older
generation is late. A notice came after the operation left, so the page
stays RESOLVED and the operation is retried. A notice and a fault response of
one page in the same cycle leave the page RESOLVED, because that notice may
be the one that answers this fault.

In all cases the entry stays CLOSED and goes back to waiting. The top makes
the ``resolved`` level at a bank reflect a fault two cycles after the
response reaches the bank, and the bank reads the level again only as it
stands ``FAULT_SETTLE_CYCLES`` (8) cycles after the response. An entry that
stays CLOSED while it waits cannot take atomics ahead of its successor.

A generation compare is exact only while fewer steps than the generation can
count separate the stamp and the response. The stamp copies generations one
cycle old. An operation leaves the three-deep output queue within 92 cycles,
three waits of at most 30 cycles with ``l2_req_ready`` at 0, and the L2
answers it within 4,000 ``clk`` cycles. Its response is compared two edges
after it arrives. At most one notice arrives a cycle, so at most 4,095
notices of one page fall between the stamp's copy and the compare, and a
wrap, which needs 4,096, cannot happen. With the 4-bit generation of the
plan, 16 notices were enough, and a hot page gets a notice for each fault
that the slice reports. The message model showed the hang with a one-bit
generation (model case C6).

The bank samples ``drain`` in the cycle a fault response is at its port.
Under ``drain`` the entry returns each of its remaining atomics, from the
atomic of the faulted operation to the newest, once with status FAULT and
value 0, and makes no further L2 operation for them, so a drain always ends.
Once started, these returns go on to the newest atomic even if ``drain`` is
cleared meanwhile (model case C2).

Capacity
~~~~~~~~

When no slot is free, or an atomic needs an entry and none is free, the
intake stalls and its credits stop. That is a limit of capacity, not of
rate. The sustained workload keeps at most eight live words in each bank and
a mean park time within what 128 slots allow at a quarter of an atomic a
cycle (512 cycles), so its figures hold at any ``ORDER_ENTRIES`` from 8 to 14.
A full table costs no rate either, as long as a new word reaches the lookup
no earlier than the entry that it takes is freed. ``+test=workload_full``
keeps every entry of every bank in use in this way.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - request ports
     - one per slice port, each with a registered ``ready``, a two-entry
       skid after the page stage and a one-entry reject register
   * - faulting-page table
     - 32 entries matched by both ports in each cycle, and by the
       registered notice a cycle after it arrives
   * - request crossbar
     - bank select, 6 credits per bank, and a registered broadcast of both
       request buses along the spine with a valid per bank
   * - replay arbiter
     - round-robin over the eight banks. The granted bank's word enters one
       registered stage near mid-spine and then a 3-entry output queue at
       the east end, where the tag gets its generation and bank.
   * - return crossbar
     - grants two of the eight banks a cycle, plus the reject registers,
       through one registered stage near mid-spine and a 3-entry output
       queue at the west end
   * - L2 response path
     - registered broadcast of the response to all banks, with a valid per
       bank from the tag's bank field
   * - register block
     - the registers in ``clk``, and a bridge in ``reg_clk`` joined to them
       by a request and acknowledge pair of synchronizers

Page table
~~~~~~~~~~

Each entry holds the page number (address bits 47:12, 36 bits), a state
(FREE, FAULTING, RESOLVED), an 11-bit count of atomics taken and not yet
returned, and the generation. The count takes up to two increments and two
decrements a cycle. It needs 11 bits because a page can hold the 1,024 slots
of all eight park stores plus the atomics in the ports, spine, intakes,
pipelines and return registers, which is more than 1,024 and less than 2,048.

A taken request that is not rejected looks up its page at E1. A hit adds one
to the count. A miss allocates a FREE entry as FAULTING with count 1 and
generation 0, and two ports that miss on one new page in one cycle share one
entry.

A notice is registered at the north edge and compared with the table one
cycle later. By then the table holds the page of every transfer up to the
cycle before the notice, so this is equivalent to comparing the notice in its
own cycle with the table and the pages being allocated in that cycle. A
match sets RESOLVED and adds one to the generation, also when a fault
response of the page arrives in the same cycle. The top sends the 32
RESOLVED bits to all banks as registered levels on ``resolved``.

A count falls when a bank hands a return to the top. An entry is freed one or
two cycles after its count reaches 0 while it is RESOLVED or ``drain`` is
set, unless a lookup names it in that cycle. The free is decided on the count
after the cycle's increments and decrements, so a page that a request hits in
its page stage is not freed under it (model case C1). A page index therefore
never changes meaning while an atomic names it.

A port's ``ready`` is registered. It is 1 in the next cycle only when all of
these hold, and the unit is out of reset:

* the port register and the skid will hold at most one word after this edge,
* ``CTRL.enable`` is 1,
* at least 2 page entries are free beyond one for each word in the two port
  registers and one for each port whose ``ready`` is 1.

The page is allocated in the cycle after transfer, before any credit wait, so
a request that waits for a bank already has its page.

The slice reports a fault when the atomic's transfer here completes, and the
MMU sends a notice for each reported fault at least one cycle after the
report, even when the page is mapped again by then. Without that, a request
held at its port with ``ready`` at 0 could see the notice for earlier atomics
of its page go by, then allocate the page as FAULTING and wait forever.

Rejects and returns
~~~~~~~~~~~~~~~~~~~

A rejected request never reaches a bank. It waits in its port's reject
register, and the return crossbar merges it by the same round robin as the
bank returns, onto either return port. Its return comes no earlier than the
fifth ``clk`` edge after its transfer, in any order with other returns. A
run of rejects slows its port to one request every three cycles.

A bank return reaches ``rsp0_valid`` or ``rsp1_valid`` at least 4 cycles
after the bank offers it.

Credits
~~~~~~~

The top holds 6 credits per bank out of reset, and the bank sends one
registered credit pulse for each atomic that leaves its FIFO. A credit is out
for 5 cycles when nothing stalls. The top sends a request with a credit at E1
(edge ``t``), the bank writes it into the FIFO at ``t + 2`` and reads it into
L at ``t + 3``, the credit pulse reaches the top's counter at ``t + 4``, and
the credit can send another request at ``t + 5``. Five credits sustain one
request a cycle into a bank, the rate at which it parks, and the sixth is
spare. Since the top holds as many credits as the FIFO has entries, the FIFO
cannot overflow when both ports send to one bank in the same cycles. Requests
of both ports in one cycle enter the FIFO port 0 first, and when one credit is
left for both ports, they take it in turn.

Register block
~~~~~~~~~~~~~~

All registers live in the ``clk`` domain and are reset by ``rst_n``. The
bridge in ``reg_clk`` passes each access over a request synchronizer, and the
``clk`` side answers over an acknowledge synchronizer. ``csr_ack`` rises
about 4 ``reg_clk`` edges after the bridge first samples ``csr_req`` high, and
falls at the first edge that samples ``csr_req`` low. Address, write data and
read data cross in registers that have no reset and hold their value until
the other side has seen the request or the acknowledge fall. Only the
handshake flops are reset, so resetting one domain cannot change data that
the other is sampling.

While its reset synchronizer holds reset, the ``clk`` side still answers
accesses. Its acknowledge then follows the request, a read returns
0x00000001 from ``STATUS`` and 0 from any other address, and a write is
ignored. A register samples the synchronizer output at every edge and
selects between the reset answer and the normal value of a read, because the
output falls at any time, and a select that changed while the read data is
taken would give each bit its own answer. A read therefore gets the reset
answer until one edge after the synchronizer releases.

The Salinas-AMO interface, section Register port, gives how many edges each
counter trails its event. ``STATUS`` shows idle when ``TAKEN`` equals
``RETURNED``, no taken request is still on its way into ``TAKEN``, and the
page table is empty.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - clock
     - period
     - domain
     - reset
   * - ``clk``
     - 1.25 ns (800 MHz) in ``func``, 10 ns in ``shift``
     - everything but the bridge
     - ``rst_n``
   * - ``reg_clk``
     - 10 ns in both modes, asynchronous to ``clk``
     - register bridge
     - ``reg_rst_n``

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - ``func``
     - 0
     - 0
     - functional operation
   * - ``shift``
     - 1
     - 1
     - scan shift, both clocks at 100 MHz

The bank has one clock, ``clk``. Each chain holds flops of one clock, so no
lockup latches are needed.

Resets
~~~~~~

Both resets are active low, asserted asynchronously and released through an
``amo_reset_sync`` synchronizer of two flops in their domain. Control flops
take a synchronous reset from the synchronizer output, because no ASAP7 scan
flop has an asynchronous reset. Data registers behind a valid, the stages of
the ``amo_sync`` handshake synchronizers and the crossing data registers have
no reset, and data outputs have no defined value while their valid or
``csr_ack`` is 0. Each ``ready``, ``valid`` and ``csr_ack`` output is ANDed
with its domain's synchronizer output, which falls as soon as the reset port
does, so no port takes or offers a transfer from the assertion until the
release. In ``test_mode`` the synchronizer output is replaced by the reset
port, so the tester controls reset during shift. The banks take the top's
synchronized ``clk`` reset on their ``rst_n`` pin and register it once at
their edge, so a bank enters and leaves reset one cycle after the top.

``rst_n`` alone
   The ``clk`` domain returns to reset values. All parked and in-flight
   atomics and the page table are discarded, with no return. The slice and
   the L2 data path share ``rst_n``, so no L2 response to an operation sent
   before the reset reaches the unit after it, and no reset generation is
   needed in the tag for that. The bridge keeps running, and the ``clk``
   side answers accesses by the reset rule (section Register block).

``reg_rst_n`` alone
   Only the bridge's handshake is reset. An access in progress is abandoned,
   and the registers and all atomics are kept.

Minimum lengths
   ``rst_n`` must stay low for at least 32 ``clk`` cycles (40 ns at
   800 MHz). One edge clears the ``clk`` pipelines, since the synchronizer
   output falls at once. The length is set by the crossing. An access in
   progress at the assertion is answered by the reset rule, and the bridge
   drops its request once it has seen the acknowledge. The 4 ``reg_clk``
   cycles that the length spans let that handshake finish before the
   ``clk`` side leaves reset. The ``clk`` side starts an access only when it
   sees a request while its acknowledge is low, so no access takes effect
   after the reset ends.

   ``reg_rst_n`` must stay low for at least 4 ``reg_clk`` cycles. The first
   edge drops the bridge's request, the ``clk`` side lowers its acknowledge
   within 2 ``clk`` cycles, and the second and third edges carry that
   through the bridge's acknowledge synchronizer, so a new access cannot
   see a stale acknowledge. The fourth cycle covers the phase of the
   assertion.

After reset
   ``l2_rsp_ready`` follows the ``clk`` synchronizer output, and a request
   port's registered ``ready`` rises one edge after it. The Salinas-AMO
   interface, section Resets, gives the edges of the first transfers. An
   access may start in the first cycle after either reset ends. The reset rule
   answers reads until 3 edges after ``rst_n`` rises, one edge after the
   ``clk`` synchronizer releases, so the first access after ``rst_n`` can be
   answered either way, and ``STATUS`` bit 0 tells you which.

Crossings
~~~~~~~~~

The request and acknowledge synchronizers are ``amo_sync`` instances. The
paths into their first stage, and the crossing data paths, are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk`` period (1.25 ns) with
``set_false_path -hold``. The data is sampled two or more edges of the
receiving clock after it was last changed, so the bound only keeps the paths
short and a hold check would be false.

The constraints treat the reset and test pins by mode. The flow uses a
setting of its own, at the functional clocks with the test pins free, so that
shift paths get hold repair too.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - mode
     - ``rst_n``
     - ``reg_rst_n``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - bounded to 1.25 ns like an asynchronous input, no hold check
     - bounded to 10 ns, no hold check
     - held at 0
   * - ``shift``
     - tester input at 40% of the period
     - tester input at 40% of the period
     - held at 1
   * - flow
     - input delay 0 on ``clk``
     - input delay 0 on ``reg_clk``
     - timed on ``reg_clk`` with no budget

The flow times the resets as the tester drives them, so that it repairs their
hold paths around the synchronizers. ``scan_en`` and ``test_mode`` change
only between modes with the clocks stopped, so the flow gives them no budget.

Floorplan
---------

Bank outline
~~~~~~~~~~~~

The plan sized the bank from about 25,000 cells at a mean of about
0.13 um\ :sup:`2`, that is 3,250 um\ :sup:`2`. A fifth of them are scan flops
of 0.36 um\ :sup:`2` (``SDFHx1``, 1.35 by 0.27 um), which take
1,800 um\ :sup:`2` and leave the other 20,000 cells a mean of
0.073 um\ :sup:`2`, about a two-input NAND. Taps and clock buffers add about
50 um\ :sup:`2`. The three SRAMs are 8.36 by 33.6 um, 280.9 um\ :sup:`2` each,
so 843 um\ :sup:`2` together.

.. list-table:: Starting estimate
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells and macros
     - 3,300 + 843 = 4,143 um\ :sup:`2`
   * - core at 54% utilization
     - 7,672 um\ :sup:`2`
   * - outline, 256 rows by 2,056 sites
     - 111.02 by 69.12 um, 1.61 to 1

Placement showed the estimate short. The bank placed at 75.9% in that
outline with 12 ordering entries, and at 80.5% with 14. Repair on the placed
wires, mostly of slews against the grade's 70 ps limit, adds about
1,100 um\ :sup:`2` that the estimate left out, largely as buffers on scan
flop outputs, wide fanouts and long wires. The outline is therefore sized
from the placed area, at 1.6 to 1, on rows of 0.27 um and on the 0.432 um
grid of the top's tracks.

.. list-table:: Placed area
   :header-rows: 1
   :widths: 50 25 25

   * - stage
     - um\ :sup:`2`
     - of the core
   * - synthesized cells
     - 3,714.5
     - 32.2%
   * - park store macros
     - 842.7
     - 7.3%
   * - scan flops, added by the swap
     - 485.6
     - 4.2%
   * - taps
     - 47.2
     - 0.4%
   * - port buffers
     - 49.8
     - 0.4%
   * - repair of placement
     - 1,102.5
     - 9.6%
   * - placed
     - 6,242.3
     - 54.1%

.. list-table:: Bank outline as placed
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - outline
     - 136.512 by 85.32 um, 1.6 to 1
   * - core
     - 136.08 by 84.78 um, 314 rows of 2,520 sites, 11,536.9 um\ :sup:`2`
   * - placed utilization
     - 54.1%, held to 54% within one point by the floorplan check
   * - SRAM lower left x
     - 0.216 um (MY), 64.098 um and 127.656 um (R0)

Two rows of outline move the utilization by 0.7 points and placement
scatters it by 0.2, which leaves about 1% of the bank's area for the netlist
to change before the outline must be sized again.

All 887 signal and clock pins lie on the north edge, the long one, on M3
and M5, with about 0.15 um of edge each against 0.036 um of M3 pitch and
0.048 um of M5 pitch. Bus bits are placed in the order of the spine's tracks.

The three SRAMs stand on the south edge of the core. Their pins are M4
shapes along one long side, and M4 runs east and west, so the pins face the
logic when the west SRAM is mirrored (MY) and the other two are placed R0.
An SRAM that faces west stands where an M5 track lies within 12 nm west of
its pin edge, as the middle one does. With a track on the pins the router
drops its vias onto them, and their M4 enclosures then break the end-of-line
rule of the SRAM's M4 supply bars; at x = 127.926 um the east SRAM left 359
violations after detailed routing. The keep-out around a macro is 2 um on
its pin side and 1 um elsewhere. The
intake and output registers lie along the port edge, with the ordering table
and the combine ALU between them and the SRAMs. The bank routes on M1 to M6.

Spine
~~~~~

The top holds two rows of four banks on either side of a horizontal spine.
The south row is placed R0 and the north row MX, so all port edges face the
spine. The top can cross a bank only on M7, which runs north and south, so
every horizontal wire of the top runs in the spine.

The plan counted the spine's horizontal wires with a registered lane that
passes each column for the L2 requests and for the returns.

.. list-table:: Horizontal wires in the spine, as planned
   :header-rows: 1
   :widths: 56 14 30

   * - bus
     - wires
     - direction
   * - two request buses of 214 bits, with a valid per bank each
     - 444
     - eastward
   * - L2 request of 208 bits, with valid and ready per bank
     - 224
     - eastward
   * - L2 response of 96 bits, with a valid per bank
     - 104
     - westward
   * - two return lanes of 101 bits, with valid and ready per bank
     - 218
     - westward
   * - resolved levels
     - 32
     - eastward
   * - credits
     - 8
     - westward
   * - test and control (16 scan chains in and out, ``scan_en``, ``drain``,
       ``park_max`` of 5 bits per bank, its clear, reset)
     - 76
     - both
   * - total
     - 1,106
     -

.. list-table:: Horizontal tracks in a spine of 188 rows (50.76 um), as planned
   :header-rows: 1
   :widths: 16 16 18 20 30

   * - layer
     - pitch
     - tracks
     - planned for buses
     - tracks for buses
   * - M2
     - 0.036 um
     - 1,410
     - a fifth
     - 282
   * - M4
     - 0.048 um
     - 1,057
     - half
     - 528
   * - M6
     - 0.064 um
     - 793
     - half
     - 396
   * - total
     -
     - 3,260
     -
     - 1,206

The plan left most of M2 to the spine's own cells and rails, and half of M4
and M6 to the supply straps, the clock trunk, the vias down to the cells and
the router's headroom, so 1,206 tracks were to carry 1,106 wires.

The first placed top kept the spine at 186 rows (50.22 um), and 2,209 wires
crossed its middle. The return crossbar and the replay arbiter gather the
words of all eight banks at a registered stage near mid-spine, so the full
101-bit returns and 208-bit requests of the banks run to the middle in place
of the plan's shared lanes. At half of every horizontal track (22.2, 20.8 and
15.6 tracks a micron on M2, M4 and M6), 2,209 wires need 75.3 um, so the
spine is 280 rows (75.6 um) high. Global routing of the placed top on M2 to
M7 confirms it.

.. list-table:: Global routing of the placed top
   :header-rows: 1
   :widths: 40 30 30

   * - spine
     - total overflow
     - share over capacity
   * - 50.22 um
     - 74,271
     - 5.8% of the die
   * - 75.6 um
     - 176
     - 0.0%

Channels and die
~~~~~~~~~~~~~~~~

The bank columns step on the 0.144 um grid, so that the bank pins land on the
top's M3 and M5 tracks. That makes the column pitch 146.592 um and the
channels between banks 10.08 um wide, within the limit of 12 um. A channel
holds 280 M3 and 210 M5 tracks. The core starts on the 0.432 um grid, with
edge margins of 0.432 um on the west and east and 0.27 um on the south and
north.

Each channel has standard-cell rows 6.08 um wide over its full height. The
rows stop 2 um from each bank, where the top grid's halo about the bank
ends, so that every row lies under the grid and has its rails fed. A row
holds about 110 sites. The rows carry the buffers and repeaters of the north
and south ports and the first stages of the ``clk`` and ``reg_clk`` trees.
One M5 strap of the top grid runs down each channel's rows (x = 142.032,
287.832 and 433.632 um), and the M6 straps cross them every 5.4 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - width, 0.432 + 4 x 136.512 + 3 x 10.08 + 0.432 um
     - 577.152 um
   * - height, 0.27 + 85.32 + 75.6 + 85.32 + 0.27 um
     - 246.78 um
   * - bank columns, lower left x
     - 0.432, 147.024, 293.616, 440.208 um
   * - south row, lower left y
     - 0.27 um
   * - spine
     - y = 85.59 to 161.19 um
   * - north row, lower left y of the outline
     - 161.19 um
   * - channels
     - x = 136.944 to 147.024, 283.536 to 293.616 and 430.128 to 440.208 um
   * - channel rows
     - 2 um inside each channel, 6.08 um wide

Pins
~~~~

Slice and L2 ports enter the spine from its ends. The north and south ports
stand over the channels on M7, on the first free track of each group of three
(the one that the pin placer snaps to), leaving out the tracks of the supply
straps, spread evenly over the channel less 0.3 um at each bank. A channel
has 45 such tracks, and the fullest, the south-west one, uses 44 of them.

.. list-table::
   :header-rows: 1
   :widths: 12 46 12 30

   * - edge
     - ports
     - pins
     - placement
   * - west
     - ``req0_*``, ``req1_*``, ``rsp0_*``, ``rsp1_*``
     - 616
     - within the spine, on M4 and M6, under a quarter of their 2,756 tracks
   * - east
     - ``l2_req_*``, ``l2_rsp_*``
     - 308
     - within the spine, on M4 and M6
   * - north
     - ``mmu_valid``, ``mmu_notice[31:0]``
     - 33
     - over the west channel, on M7
   * - north
     - ``mmu_notice[63:32]``, ``clk``
     - 33
     - over the middle channel, on M7, with ``clk`` at its middle
   * - south
     - ``csr_addr``, ``csr_wdata``
     - 44
     - over the west channel, on M7
   * - south
     - ``csr_req``, ``csr_write``, ``csr_ack``, ``csr_rdata``, ``reg_clk``,
       ``reg_rst_n``, ``rst_n``
     - 38
     - over the middle channel, on M7, with ``reg_clk`` at its middle
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 40
     - over the east channel, on M7

Every north and south port other than the clocks and the 44 unread input
bits has a BUFx6f in the channel's first row at its pin, and repeaters down
the channel every 42 um or so, three stages in all, the last in the row next
to the spine. An input
thus sees only its pin's short wire and one buffer input, and an output's
last stage drives only its pin. No stage drives more than 43 um of wire, which
keeps every transition within the grade's 70 ps at SS. The tree builder
buffers ``clk`` and ``reg_clk`` in the same rows.

Reserved M7 tracks and supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M7 tracks lie at x = 0.016 + 0.064j um from the die origin. One in three
is reserved for the GPU's routing over the block, the tracks at
x = 0.016 + 0.192k um, and no wire, via or strap of any net of the unit lies
on them. M7 allows only widths of 32, 160, 288 nm and up, a wire wider than
32 nm needs 72 nm of spacing, and wires stay on their tracks, so a strap
between two reserved tracks 192 nm apart can only be a single 32 nm wire on a
free track.

The top's M7 straps are such wires, one VDD and one VSS every 2.88 um, 400 in
all over the full height of the die: VDD at x = 2.000 + 2.88n um and VSS at
x = 2.064 + 2.88n um, for n = 0 to 199. They take 2 of every 30 free tracks
and are the top's supply pins. The first strap stands at x = 2.000 um, which
keeps every strap at least 0.58 um from the ends of the banks' M6 straps.
They join the banks' M6 straps, and the spine's M5 and M6 grid in the spine
and channels, with VIA67 cuts at each crossing of the same net, four along
the 0.288 um of an M6 strap at a pitch of 78 nm. Each cut keeps M7 within its
32 nm wire, and the pitch keeps the cuts 46 nm apart, over the deck's 45 nm;
stacked at 70 nm they gave 10,830 spacing violations.

The bank grid has M1 and M2 rails on the rows, M5 straps north and south and
M6 straps east and west, each 0.288 um wide on M6 and 0.12 um on M5, in pairs
every 5.4 um. The M6 straps are the bank's supply pins. M5 straps cross each
SRAM and connect to its M4 supply rails.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2.5% per rail over both levels, since their drops add. The bank
gets 1.0% and the top 1.5%. The ir check runs at the typical corner, 0.70 V,
where the shares are 7.0 mV and 10.5 mV. The top gets the larger share
because in the chip it also carries the drop along its 32 nm M7 straps
between the GPU's feeds, which the check does not see (it feeds each pin
along its length).

.. list-table:: Estimates
   :header-rows: 1
   :widths: 26 40 34

   * - item
     - basis
     - estimate
   * - bank power
     - 3 mW per SRAM, and about 8 mW in 25,000 cells at 800 MHz
     - 17 mW, 24 mA
   * - unit power
     - eight banks, and about 20 mW in the top and its spine wires
     - 156 mW
   * - top, V6 vias into a bank
     - 23 M7 straps by 12 M6 straps per net, 276 cuts of 8.2 ohm
     - 0.7 mV
   * - top, along an M7 strap
     - 2.2 mA per strap over 193 um, 12.5 ohm/um, fed every 10 um
     - 1.8 mV
   * - bank, SRAM supply
     - 4.3 mA per SRAM over its M4 rails, M5 straps and V4 vias
     - about 2 mV

These figures are estimates for the planned grid, with M7 straps every 4.8 um
on a die 193 um high and banks of the planned size. They rest on the kit's
layer and via resistances and the 3 mW SRAM figure, and the ir check on the
routed layouts replaces them.

Clocking
--------

``clk`` enters on the north edge at the middle channel, descends on M7 to the
spine and runs east and west along it on M6, to the eight bank clock pins and
the top's own leaf trees. Non-leaf clock wire lies on M6 and M7 at the top
and on M5 and M6 in a bank. The bank's clock pin is at the middle of its port
edge. The top's tree balances its registers to the clock arrival inside the
banks, which the bank's Liberty view carries, so the spine stages see skew
only.

``reg_clk`` enters on the south edge at the middle channel. Its tree starts
in the channel's rows and reaches the register bridge, which the placer puts
near the middle of the spine with the bridge's registers of both clocks.

At both levels the branches behind the clock gates are built first, each on
its own, of buffers alone, and the tree from the clock port is built after
them. The stock flow copies each inverter of the clock network out to its
loads after the branches are built, so an inverter in a branch would become
one copy per leaf, all on one driver. The tree from the clock port counts
the time behind each gate and puts the gate close to its registers.
Built in one pass, the bank's gates stood near the root with their branches
padded to the registers' arrival, and a bank's registers arrived about
330 ps after its clock pin, against about 230 ps now.

After the top's tree is built, the leaf buffer that drives each bank's clock
pin alone takes the size and threshold flavour that brings the pin nearest
one target arrival, within 35 ps of transition. The target is the median
arrival of the top's registers less a bank's mean insertion from its clock
pin, 215 ps at SS, so that the banks' registers lie about the middle of the
top's. A bank's own tree is shorter than the top's behind the bank pins, so
the banks' earliest registers otherwise lead the top's latest by more than
the skew limit below.

Clock transition is at most 40 ps under the grade, on every pin of the clock
network: the grade sets it as the clock-path limit, and ``make clock-slew``
holds each routed level to it at SS in both modes. A clock gate drives the
root buffer of its branch, a ``BUFx12f`` or larger, whose input takes 2.3 fF
or more, so the gate is the x3 cell, not the x1. At the top the gates move
onto their root buffers before the tree from the clock port is built, no wire
of that tree runs more than 60 um between two of its cells, and its cells are
then sized up until no pin of the tree passes 32 ps on the placement's
estimate, which routing raises by up to about 11 ps. Sign-off holds the
registers on port paths close to the mean clock arrival, which the port
budgets count from.

Across both levels, timed flat at SS, the ``clk`` tree reaches every register
and SRAM clock pin within 750 ps of the clock port, 60% of the period, and
its skew over all of them is at most 125 ps, a tenth of the period. The
derates of the grade act on every picosecond of the tree that two registers
do not share, so a longer or wider tree costs slack on both setup and hold. The top's own timing
sees only its registers and the banks' views, so these two figures come from
the project's flat timing. It takes the skew as the latest late arrival less
the earliest early arrival over the register and SRAM clock pins of a clock,
with no credit for the part of the tree that two registers share, which
bounds the skew of every pair. A clock gate's clock pin is not a register's:
it leads its registers by its own delay and branch, and its enable is timed
against it in setup and hold. Flat timing also reports the largest skew of
any timed pair, gates included, for the record.

Timing budgets
--------------

Grade
~~~~~

A grade script, run against the installed kit at build time and sourced by
every SDC and by the flow, applies the long-life grade.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - SS
     - FF
     - TT
   * - cells, late
     - 1.09
     - 1.05
     - 1.05
   * - cells, early
     - 0.95
     - 0.93
     - 0.95
   * - nets, late and early
     - 1.05, 0.95
     - 1.05, 0.95
     - 1.05, 0.95
   * - SRAM instances, late and early
     - 1.14, 0.90
     - 1.10, 0.88
     - 1.10, 0.90

The 1.09 is 5% OCV and 4% aging, the 0.93 is 5% and 2%. Sign-off asks for
10% in place of 5% on an instance that has only a typical view, as the SRAM
has, so its derates are 10% with the same aging terms. ``clk`` closes setup
at SS (0.63 V, 100 C), and hold is checked at FF (0.77 V, 0 C) as well. The
flow's placement, clock tree and global routing steps time both corners in one
session and apply the worse derate of both everywhere, which is pessimistic.
Sign-off times one corner a session with its own, and so does the flow on the
routed layout, where its repair stage judges setup at SS and hold at FF.

The grade also sets a maximum transition of 70 ps on data nets and 40 ps on
clock nets, and limits non-leaf clock routing to M5 and M6 in a bank and M6
and M7 at the top. Setup uncertainty is 30 ps and hold 8 ps. SLVT is at most
32% of cells.

The maximum fanout is 32 at both levels, and it follows from the transition
limit. The strongest buffer in the flow's use, BUFx24 in RVT, reaches 70 ps at
SS with about 80 fF of load (from a 20 ps input transition). A load costs at
most about 2.5 fF: the input of a repeater (2.2 fF for BUFx12f to BUFx24) and
the wire that nine in ten loads of the routed levels take (0.4 fF). A net of
more than 32 loads would therefore need a stronger driver than the kit has, so
the constraints set the limit and the flow buffers any net above it.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - ports
     - clock
     - input and output delay
   * - slice request and return
     - ``clk``
     - 440 ps
   * - L2 data path
     - ``clk``
     - 500 ps
   * - MMU notice
     - ``clk``
     - 680 ps
   * - register port
     - ``reg_clk``
     - 4 ns
   * - test ports, and all ports in ``shift``
     - both
     - 40% of the period

Delays count from the mean clock arrival at the registers, with a minimum of
0. Each port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

Bank ports
~~~~~~~~~~

The bank budgets come from the spine stage, E1 to E2, which has one whole
cycle from a register at the west end to the input register of the farthest
bank. The bank constraints place the split at 0.80 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - bank port
     - budget
     - top's part
     - bank's part
   * - inputs
     - arrive 0.80 ns after the clock
     - 0.80 ns
     - 0.42 ns
   * - ``l2_req_ready``, ``ret_ready``
     - arrive 0.60 ns after the clock
     - 0.60 ns
     - 0.62 ns
   * - outputs
     - output delay 0.80 ns
     - 0.80 ns
     - 0.42 ns

The bank's part is the period less the budget and 30 ps of uncertainty. An
input needs only a buffer and a flop or enable in it. A ready input drives
the hold multiplexers of 208 or 101 bits, about three buffer levels and a
multiplexer, so it gets 0.2 ns more. The top's ready comes from a grant
register, so its part is the same transport as a data input.

Far-bank transport
~~~~~~~~~~~~~~~~~~

The plan estimated the transport from a spine register at the west end to the
input pins of the farthest bank, about 470 um of spine away, as follows.

.. list-table:: Starting estimate, SS with the grade
   :header-rows: 1
   :widths: 50 30 20

   * - step
     - basis
     - estimate
   * - clock to output of the spine register
     - ``DFFHQNx1`` at SS, 20 to 40 ps slew, 6 fF
     - 0.11 ns
   * - 470 um of repeated M4 and M6
     - 0.65 ps/um with ``BUFx4`` to ``BUFx8`` every 80 to 120 um, to keep
       70 ps transitions
     - 0.31 ns
   * - branch to the bank pins
     - one buffer
     - 0.04 ns
   * - grade
     - 1.09 on cells, 1.05 on nets
     - 0.04 ns
   * - total
     -
     - 0.50 ns

The placer's own repeater trees did not reach that. Timing-driven placement
buffered each broadcast as a tree of up to 29 repeaters and missed the far
column by 143 ps. After global placement the flow therefore takes the
repeaters out of every broadcast into the banks' request and L2 response
pins, and rebuilds it from its register as a trunk of ``BUFx12f`` every
65 um, with a ``BUFx6f`` tap at each column. 65 um of the platform's average
wire keeps every stage under 70 ps.

.. list-table:: Transport as placed, SS with the grade
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - value
     - budget
   * - latest arrival at the far column's input pins
     - 609 ps
     - 800 ps
   * - margin
     - 191 ps
     -

Placed timing figures are estimates, because the park store has only a
typical view and the placements were timed with ideal clocks (run record
Placement of the bank and the top).

Combine loop
~~~~~~~~~~~~

.. list-table:: Stage C loop at SS with the grade, starting estimate
   :header-rows: 1
   :widths: 50 30 20

   * - step
     - basis
     - estimate
   * - clock to output of the running-value register
     - ``DFFHQNx1`` at SS
     - 0.11 ns
   * - bypass multiplexer
     - one level
     - 0.04 ns
   * - 64-bit add, or compare for minimum and maximum
     - prefix adder, about 9 levels of 35 ps (``NAND2x1`` at SS)
     - 0.32 ns
   * - result select and write enable
     - two levels
     - 0.10 ns
   * - setup
     - ``DFFHQNx1`` at SS
     - 0.03 ns
   * - grade and uncertainty
     - 1.09 on cells, 30 ps
     - 0.08 ns
   * - total
     -
     - 0.68 ns

The estimate left about 0.57 ns to spare at RVT. The placed bank meets the
loop with 95.4 ps of slack, and its worst path between registers with
92.1 ps.

Scan and test
-------------

Every flop except the reset synchronizers is a scan flop on a chain of one
clock. The flow swaps the flops and stitches the chains by location, and the
RTL ties scan outputs low until then. Clock gates are ``ICGx3_ASAP7_75t_R``
behind ``amo_clock_gate``, with ``scan_en`` on their test enable. No chain
ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - chain index
     - flops of
     - length as routed
   * - ``2b + c``
     - bank ``b`` (0 to 7), its chain ``c`` (0 or 1)
     - 3,332
   * - 16, 17
     - the top's ``clk`` domain
     - 3,222
   * - 18
     - the ``reg_clk`` domain
     - 51

The longest chain shifts in about 33 us at 100 MHz. ASAP7's scan flops have
only an inverted output, so a chain inverts at each flop, and every chain
of this design has an even number of inversions from ``scan_in`` to
``scan_out``.

Spare cells
-----------

Both levels carry a pool of spare gates for fixes after masks. The pool is
sized from the fixes that such a block most likely needs. The first is the
ordering table's reuse of an entry that the sequencer frees in the same
cycle, which ORs ``free`` into the inputs of the lowest-entry pick and of
``full``: about 14 NOR2 and 14 inverters, with a few NAND2 and buffers where
the pick, ``full`` or ``advance`` must be rebuilt for timing. Others are a
hold fix after masks (a delay cell or a buffer on an input), a flag or state
fix in control logic (a few NAND2, NOR2, AOI21 and OAI21, and sometimes a
register), an inverted polarity (an inverter) and a parity or compare fix
(XOR2). About 1.5% of each level's synthesized cells covers several such
fixes.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - bank (``amo_bank``)
     - top (``salinas_amo``)
   * - grid of clusters
     - every 16 um over the core, clear of the memories
     - every 25 um along the spine
   * - grid cluster mixes, in turn
     - INVx1, INVx3, BUFx2, NAND2, NOR2, AOI21, XOR2, TIEHI; and INVx1,
       BUFx4, NAND2, NOR2, OAI21, HB4xp67, TIELO
     - INVx1, BUFx2, NAND2, NOR2, AOI21; INVx3, BUFx4, NAND2, NOR2, OAI21;
       and INVx1, XOR2, NAND2, HB4xp67, TIEHI
   * - scan flops (SDFHx1)
     - one in every third grid cluster
     - one in every fourth
   * - focus clusters, low threshold
     - six of 15 gates (4 INVx1, INVx3, BUFx4, 3 NAND2, 4 NOR2, AOI21,
       OAI21) at the centroids of the pins of ``free``, ``found``, ``full``,
       ``advance``, ``entry_free`` and ``free_pick`` and of the key clock gates
     - five of 10 gates, two at the page table and one each at the request
       crossbar, the return crossbar and the replay arbiter
   * - spares as placed
     - 341 in 38 clusters, 1.45% of 23,593 cells
     - 413 in 74 clusters

The six focus clusters of the bank hold 24 NOR2 and 30 inverters, and the
grid clusters within 20 um of the cone add more: 126 spares lie within
20 um of a gate of the cone or a driver of ``entry_free`` or ``free``. The
reuse patch takes 28 of them (22%), at most half as planned, and the patch
stage fails if it ever takes more than half.

Spares are placed after global placement, so that the clusters follow the
logic, and legalized with it. Every input is held by a tie cell of its own
cluster (at most 24 inputs each), and every gate and tie cell is
``dont_touch``. Spare flops stay free for the tree builder, which stops on a
``dont_touch`` flop, with their clock, data, scan and enable pins tied low.
Every spare is named ``spare_*``, and the scan checks pass over those names.
Spares count in placed utilization: the bank places at 54.2% with them and
53.9% without, within the floorplan's one point of 54%.

The base synthesis keeps ``free``, ``found``, ``full``, ``advance``,
``u_order_table.entry_free`` and ``u_order_table.free_pick`` as named nets,
each with a driver of its own, so that a patch finds them after routing. The
layout holds all of them but ``advance`` under ``dont_touch`` from the
floorplan on, so that no repair renames or splits them; ``advance`` stays
free for repair to buffer, and the patch reads it only through the held
nets.

Verification
------------

The self-checking top-level testbench is written from this specification and
the Salinas-AMO interface by someone other than the RTL's author. It runs
these tests.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it covers
   * - ``+test=workload``
     - the sustained workload spread over the banks, its throughput and the
       parking bound, its envelope (live words per bank, mean park time),
       and the activity for power
   * - ``+test=workload_full``
     - the sustained workload with every ordering-table entry of every bank
       in use, at the same goals
   * - ``+test=workload_refill``
     - the same with each new word started one return earlier, so that it
       can reach the lookup before its entry is free
   * - ``+test=hold_back``
     - the refill load while malformed requests hold the banks' returns back
       at the return crossbar for as long as it allows
   * - ``+test=directed``
     - the register map, one atomic and a reject, FP32 pairs and mixed
       chains checked bit for bit against the reference model, ``STATUS``
       with atomics waiting, and ``CTRL.enable`` cleared
   * - ``+test=pipeline``
     - one park a cycle for each kind, combining, swaps and CAS, same-word
       FP32 adds, the lookup against atomics still in flight, park ages in
       every bank and intake entry, and alternating kinds that fill the park
       store
   * - ``+test=order``
     - random mixed traffic on few words, against port order and one serial
       order per word
   * - ``+test=capacity``
     - a full page table, notices racing transfers to a stalled bank, full
       ordering table and park store, joins to every table entry of every
       bank from the upper half of the park store, the saturating park age,
       and page counts
   * - ``+test=refault``
     - re-faults, late faults around a newer notice, a fault in every bank,
       notices while a faulting operation is out, a faulted entry ahead of
       a newer one, and random faults
   * - ``+test=drain``
     - drain with pages whose replays fault, drain during traffic, drain
       cleared before a fault response, and emptying the unit
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic, longer than a register access, with
       L2 operations out, swept over every cycle of a register transfer, at
       its minimum length, with requests offered from inside the reset and
       an access in the first cycle after it
   * - ``+test=reset_reg``
     - ``reg_rst_n`` alone in each phase of a register write, swept over a
       register transfer in quarter cycles, in mid-traffic at its minimum
       length and long enough for 32 atomics, which keep flowing, and a
       first access after it that must not see a stale acknowledge
   * - ``+test=reset_both``
     - both resets together and overlapping, at their minimum lengths,
       swept over every cycle of a register transfer, with requests
       offered from inside the resets
   * - ``+test=random`` with ``+seed=1`` and ``+seed=2``
     - everything at random, with drain, enable, both resets and register
       reads between segments

The workload prints ``FIGURE take_per_cycle``, ``FIGURE return_per_cycle``
and ``FIGURE park_cycles_max``, measured in its steady-state window, and each
bank's share of the atomics taken and returned. The locked goals are at
least 2.0, at least 2.0 and at most 9.

A second bench top, ``salinas_amo_reset_tb``, starts from the simulator's
random and all-ones states, applies both resets at exactly their minimum
lengths before the first clock edge, and then checks the register counts,
traffic over all banks, the credits' park rate, and each reset alone and
both together at minimum length in mid-traffic. It runs three times, with
two random starts and the all-ones start.

The check of the placed design against the floorplan and scan targets above
runs in CI for the bank, and for both levels from the Makefile. More
project scripts run on the routed levels, outside sign-off:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - target
     - what it checks
   * - ``scan-shift``
     - a shift through every chain of both levels in the simulator, with
       each chain traced from the netlist, the banks' chains end to end at
       the top
   * - ``reset-four-state``
     - no ready, valid or acknowledge output of the top is unknown from
       the first reset on, with every flop starting unknown, for both
       resets together and each alone, and a register read whose data is
       taken while the synchronized ``rst_n`` is unknown returns the whole
       normal value or the whole reset answer
   * - ``grade-layers``
     - all non-leaf clock wire on the grade's layers but for pin access,
       and no signal wire on a reserved M7 track
   * - ``grade-layers-bad``
     - that ``grade-layers`` fails, naming each fault, on copies of the
       routed levels with a clock segment moved off its layers and, at the
       top, a signal moved onto a reserved track
   * - ``clock-slew``
     - every pin of each level's clock network, drivers and loads, within
       the constraints' clock-path transition limit at SS in both modes;
       in CI for the bank
   * - ``handoff-tracks``
     - no M7 pin or obstruction of the top's hand-off LEF on a reserved M7
       track
   * - ``handoff-tracks-bad``
     - that ``handoff-tracks`` fails, naming it, on a copy of that LEF with
       an M7 obstruction added over a reserved track
   * - ``workload-routed``
     - the workload and the three reset runs on the routed netlists of
       both levels, with the same goals as on the RTL
   * - ``flat-timing``
     - setup and hold across both levels at SS and FF in both modes, with
       each bank copy's parasitics, and the clock figures of Clocking
   * - ``targets``
     - the bank's outline and placed utilization, pin sides, channels,
       SLVT share, the IR drops of both levels together, and the flat clock
       figures

``workload-entries``, in CI, runs both workload runs on copies of the RTL
with ``ORDER_ENTRIES`` at 8 and at 14 and holds them to the same goals, and
``workload-routed`` runs both on the routed netlists. The first keeps at most
5 live words in a bank and gives 2.0, 2.0 and 6 at both sizes.

``+test=workload_full`` keeps ``ORDER_ENTRIES`` words live in each bank. A
bank frees a word's entry as the word's last atomic enters its return path,
about when six of the word's returns are still on their way to the ports. A
new word therefore starts in a bank when one of its words has six returns
left, and with this test's traffic its first atomic reaches the lookup 3 to 5
cycles after that entry is freed. A stalled return holds back its bank's
free, so other traffic can make a new word wait at the lookup. Every other
atomic joins a word whose page still waits for its notice, which comes 28
cycles times ``ORDER_ENTRIES`` after the page's first atomic, so a word
gathers 8 to 9 atomics. The bench rebuilds each bank's table from the
returns at the ports and fails the run when a bank had a free entry for more
than 15% of the window, or when a new word reached the lookup
with no entry free. It gives 2.0, 2.0 and 7 at both sizes, with every table
full for at least 86.7% of the window.

``+test=workload_refill`` starts a new word at seven returns left, so that
its first atomic can reach the lookup before the entry is freed and wait
there. ``+test=hold_back`` runs the same load while both request ports send a
malformed request every 10 to 24 slots. Both reject registers then compete
with the banks at the return crossbar, which holds a bank's return back for
up to 9 cycles while a new word waits at a full table. The measure of that
hold-back (``tb/amo_tb_return_hold.sv``) looks inside the banks, so only the
project's target binds it. These waits are contention, which the parking
bound leaves open, and both loads are held to 9 cycles as a goal. The
release, which has no same-cycle reuse of a freed entry, misses it.
``park-contention``, in CI and in ``make signoff``, runs the refill load at 8
and 14 entries and the hold-back case at 14, each at seeds 1 to 16. It holds
the longest park of each to the figure that ``signoff/pending`` lists and
needs one hold-back run in which a return waited the crossbar's 9 cycles
while a new word waited.

The page and notice protocol and the park pipeline are model-checked, as the
Salinas-AMO protocol models describe. Each counterexample is also a
testbench test, in the run that the Salinas-AMO design review names for it.

RTL freeze
----------

The RTL was frozen at commit ``768d000``. The first full pass through routing
and sign-off called for no RTL change. Every RTL change since needs a reason
from a report, a review or a failing test, and names it in its commit. One
has been made: the page table's free count is written as a tree of one-bit
adders (commit ``ebc6791``), because sign-off's comparison with the RTL could
not prove the seven points that read the count as written before. The
function is unchanged. Coverage is judged in CI at both levels, and the
outlines of both levels (136.512 by 85.32 um and 577.152 by 246.78 um) are
held as goals of the sign-off configurations, beside the locked limits.
