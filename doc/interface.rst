Salinas-AMO interface
=====================

Salinas-AMO takes global atomics that faulted on translation, parks them
until the MMU reports their page resolved, and then replays them to the L2
data path. You reach it through two slice request ports and two return ports
on the west edge, the L2 data path on the east edge, the MMU notice on the
north edge and a register port on the south edge. Everything but the register
port is synchronous to the rising edge of ``clk``. The register port is
synchronous to ``reg_clk``, which is asynchronous to ``clk``.

The internal structure and its budgets are in the Salinas-AMO
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - unit clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - unit reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``req0_valid``, ``req1_valid``
     - in
     - 1
     - ``clk``
     - slice request offered
   * - ``req0_ready``, ``req1_ready``
     - out
     - 1
     - ``clk``
     - slice request can be taken
   * - ``req0_data``, ``req1_data``
     - in
     - 208
     - ``clk``
     - request word
   * - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - ``clk``
     - return offered
   * - ``rsp0_ready``, ``rsp1_ready``
     - in
     - 1
     - ``clk``
     - return can be taken
   * - ``rsp0_data``, ``rsp1_data``
     - out
     - 96
     - ``clk``
     - return word
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - L2 operation offered
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - L2 operation can be taken
   * - ``l2_req_data``
     - out
     - 208
     - ``clk``
     - L2 request word
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``clk``
     - L2 response offered
   * - ``l2_rsp_ready``
     - out
     - 1
     - ``clk``
     - 1 whenever the unit is out of reset
   * - ``l2_rsp_data``
     - in
     - 96
     - ``clk``
     - L2 response word
   * - ``mmu_valid``
     - in
     - 1
     - ``clk``
     - fault-resolved notice, one per cycle at most, no ready
   * - ``mmu_notice``
     - in
     - 64
     - ``clk``
     - virtual address in the resolved page
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register access request
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``csr_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - access done
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - reset control by the tester, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     -
     - scan chains

Valid and ready
---------------

A transfer happens at a rising edge of ``clk`` at which both valid and ready
are 1. The unit holds an offered valid and its data unchanged until the
transfer, unless a reset withdraws it. Its ready outputs do not depend on the
valid of the same cycle, and its valid outputs do not depend on the ready of
the same cycle. It does not require you to hold an offered request, since it
only takes what transfers.

Ready and valid outputs are gated by the reset of their domain, so they fall
as soon as ``rst_n`` is asserted and stay 0 until the unit leaves reset
(section Resets). ``req0_ready`` and ``req1_ready`` are also 0 while
``CTRL.enable`` is 0, and while the unit has no room for what the port might
still send (section Full tables).

Data outputs have no defined value while their valid is 0, and
``csr_rdata`` has none while ``csr_ack`` is 0.

Words
-----

The slice request and the L2 request share the request word. The slice
return and the L2 response share the return word.

.. list-table:: Request word (208 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - contents
   * - 207:200
     - opcode
     - bits 7:4 are 0, bits 3:0 the operation (table Operations)
   * - 199:176
     - requester
     - requester ID, returned unchanged. In an L2 request, the unit's tag.
   * - 175:128
     - address
     - byte address. The page is bits 47:12, the bank bits 9:7.
   * - 127:64
     - operand
     - operand. FADD reads bits 31:0 only.
   * - 63:0
     - compare
     - compare value, read by CAS only

.. list-table:: Return word (96 bits)
   :header-rows: 1
   :widths: 20 15 65

   * - bits
     - field
     - contents
   * - 95:88
     - opcode
     - slice return: bits 7:4 the status, bits 3:0 the atomic's operation.
       L2 response: bit 0 set for a translation fault, other bits ignored.
   * - 87:64
     - requester
     - slice return: the atomic's requester ID. L2 response: the tag of
       its operation.
   * - 63:0
     - value
     - old memory value. FADD uses bits 31:0, and a slice return carries 0
       in bits 63:32.

.. list-table:: Return status
   :header-rows: 1
   :widths: 15 15 70

   * - status
     - name
     - meaning
   * - 0
     - DONE
     - the atomic took effect, and value is the old value in the serial
       order of its word
   * - 1
     - FAULT
     - under drain only, the atomic's L2 operation faulted and it took no
       effect. Value is 0.
   * - 2
     - REJECT
     - the request was malformed and took no effect. Value is 0.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 12 18

   * - code
     - name
     - memory effect, with ``m`` the old value
     - width
     - alignment
   * - 1
     - ADD
     - ``m + operand``, modulo 2\ :sup:`64`
     - 64
     - 8 bytes
   * - 2
     - SMIN
     - signed minimum of ``m`` and operand
     - 64
     - 8 bytes
   * - 3
     - SMAX
     - signed maximum
     - 64
     - 8 bytes
   * - 4
     - UMIN
     - unsigned minimum
     - 64
     - 8 bytes
   * - 5
     - UMAX
     - unsigned maximum
     - 64
     - 8 bytes
   * - 6
     - AND
     - bitwise and
     - 64
     - 8 bytes
   * - 7
     - OR
     - bitwise or
     - 64
     - 8 bytes
   * - 8
     - XOR
     - bitwise exclusive or
     - 64
     - 8 bytes
   * - 9
     - FADD
     - FP32 add of operand bits 31:0 to the 4 bytes at the address
     - 32
     - 4 bytes
   * - 10
     - SWAP
     - operand replaces ``m``
     - 64
     - 8 bytes
   * - 11
     - CAS
     - if ``m`` equals compare, operand replaces ``m``
     - 64
     - 8 bytes

Every operation returns the old value ``m``.

FADD is the IEEE 754 binary32 addition rounded to nearest even, with these
changes. Subnormal inputs and results are flushed to zero with their sign
kept. Any NaN input, and the sum of opposite infinities, gives the quiet NaN
0x7FC00000. Infinities otherwise follow IEEE 754. The L2 must apply the same
function (section L2 data path).

Rejects
-------

A request is rejected when its opcode byte is not 0x01 to 0x0B, or when its
address is not aligned to its width (address bits 2:0 not 0 for a 64-bit
operation, bits 1:0 not 0 for FADD). A rejected request is taken like any
other, counted in ``TAKEN`` and ``REJECTED``, and sets ``STATUS`` bit 3. It
allocates no page, makes no L2 operation, and gets one return with status
REJECT, bits 3:0 of its opcode, its requester ID and value 0. A reject can
return before or after any other return of its port, on either return port,
and no earlier than the fifth ``clk`` edge after its transfer. A run of
rejects on one port slows that port to one request every three cycles.

Returns
-------

Every taken request gets one return, with status DONE, FAULT or REJECT,
unless ``rst_n`` discards it (section Resets). Any return can leave on either
return port, so you match returns to requests by requester ID. Returns come
in no promised order, not even those of one port or one address. Their values
follow the order rules below.

A return port whose ready is held at 0 stalls returns to it, and in time the
whole unit. No return is lost or repeated.

Order where requests meet
-------------------------

Atomics meet when they name the same 8-byte word (address bits 47:3). An FADD
names the 8-byte word that holds its 4 bytes. Atomics on different words are
independent, with no order between them, even on one port.

One port, one word
   Atomics of one port on one word take effect in the order of their
   transfers, and each return reflects all earlier ones.

Both ports, one word
   The order between the ports is free, but single. All atomics on a word
   take effect in one serial order that keeps each port's transfer order,
   and all DONE returns and the final memory value agree with that order.

Mixed kinds
   The first atomic on a waiting word sets its kind, which is the operation
   and, for FADD, address bit 2. Later atomics of the same combinable kind
   (ADD to XOR, and FADD) are combined into one L2 operation until an atomic
   of another kind arrives. From then on each atomic that joins the same
   wait is replayed as a separate L2 operation, in order, after the combined
   one. Atomics that arrive once the word has started its replay wait
   behind it and form a new chain. The serial order is the same either way.
   Only the number of L2 operations changes.

Swaps and compare-and-swap
   SWAP and CAS are not combined. They and each atomic that joins the
   same wait after them are replayed one L2 operation each, in order, and
   each returns the value that its L2 response carries.

Combined returns
   A combined operation returns the old value ``V`` from the L2. The first
   atomic of the chain gets ``V``. Each later atomic gets ``V`` combined with
   its prefix, the combination of the operands of the atomics before it in
   the chain. For integer operations this equals serial application.

FP32 rounding
   For FADD the prefix is rounded at each addition. With operands ``o1``,
   ``o2`` and so on in chain order, prefixes ``s2 = o1`` and
   ``s(i+1) = s(i) + o(i)``, each sum rounded, atomic ``i`` returns
   ``V + s(i)`` rounded, the first atomic returns ``V`` unchanged, and the
   L2 writes ``V`` plus the rounded sum of all operands. Returns and the
   final memory value can therefore differ from serial application in the
   last bits. To check them bit for bit, your reference model needs the
   chains.
   They are known, for example, when the FADDs to a word come from one port
   and are all parked before the notice of their page, since they then form
   one chain in transfer order. With operands whose sums are exact (small
   integers, for example) the chains do not matter.

FP32 and 64-bit atomics on one word
   An FADD to the low 4 bytes (address bit 2 = 0), an FADD to the high 4
   bytes and a 64-bit atomic are three different kinds on one 8-byte word.
   They are kept in one serial order like any other mixed kinds. The unit
   never interprets memory. The L2 is taken as little-endian, so the low 4
   bytes are bits 31:0 of the 64-bit word.

Different words of one page
   They are independent, but share the page's state, so one notice releases
   all of them.

The number of L2 operations for a given traffic is not fixed. It depends on
how many atomics arrive while a word waits, and a late fault (section
Re-faults) causes a retry.

L2 data path
------------

The unit sends L2 operations on ``l2_req_*`` with valid and ready, and keeps
``l2_rsp_ready`` at 1 while out of reset. The L2 must meet these rules.

* It answers each operation with one response, in any order and within
  4,000 ``clk`` cycles of its transfer, returning the request's requester
  field unchanged.
* It never holds ``l2_req_ready`` at 0 for more than 30 ``clk`` cycles in a
  row. The generation is stamped when an operation enters the unit's
  three-deep output queue, so an operation waits there at most 92 cycles
  before its transfer.
* It performs the operation atomically on memory and returns the old value,
  or reports a translation fault with opcode bit 0 set, in which case the
  operation has no effect. FADD uses the function given in section
  Operations, on the 4 bytes at the address.
* It is reset by ``rst_n`` with the unit, so no response to an operation sent
  before a reset arrives after it.

.. list-table:: L2 request fields
   :header-rows: 1
   :widths: 20 80

   * - field
     - contents
   * - opcode
     - the operation, 0x01 to 0x0B
   * - requester
     - the tag below
   * - address
     - the atomic's address. The atomics of a combined operation all have
       the same address.
   * - operand
     - the combined operand of a combined operation, else the atomic's own
       operand. An FADD chain of one atomic carries that atomic's operand
       bits 31:0 unchanged. For FADD bits 63:32 are 0.
   * - compare
     - the compare value of a single CAS, else 0

.. list-table:: L2 tag (requester field of an L2 operation)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - contents
   * - 23:12
     - generation
     - 12-bit generation of the page when the operation was sent
   * - 11:9
     - bank
     - the bank, address bits 9:7
   * - 8:4
     - page
     - page table index
   * - 3:0
     - entry
     - ordering table entry

The tag is opaque to the L2. The unit does not have two outstanding operations
with the same tag. The generation counts the notices of the page. At most
one notice arrives a cycle, and every operation is answered within 4,092
cycles of its stamp, so at most 4,095 notices separate the stamp from the
compare of its response, and the 12-bit generation cannot wrap.

MMU notice
----------

A notice is ``mmu_valid`` = 1 at a rising edge of ``clk``, outside reset. It
names the page of ``mmu_notice`` bits 63:12, and bits 11:0 are not read.
Since the unit holds pages of address bits 47:12, a notice with any of bits
63:48 set matches nothing. A notice that matches no held page is dropped and
not counted.

The unit relies on this contract with the MMU.

* Each fault that the slice reports gets a notice of its page sent at least
  one cycle after the report, even if the page is already mapped again. The
  slice reports a fault when the atomic's transfer into this unit completes.
* Each translation fault of one of the unit's L2 operations, reported to the
  MMU by the L2, gets a notice sent after that report.

A notice in the cycle after a transfer, or later, counts for that transfer's
page. A notice in the same cycle as a transfer counts for it only if its page
was already held.

Notices racing transfers
   The page of a taken request is held from the cycle after its transfer
   until all atomics of the page have returned. A notice is registered as it
   arrives and compared with the held pages in the next cycle, when they
   include the page of every transfer before the notice's cycle. So a notice
   that follows the report cannot be missed. A request waiting at a port
   with ready at 0 has not been reported yet, so a notice for earlier atomics
   of its page does not release it, and the notice for its report follows
   its transfer.

Re-faults
   When a replayed operation faults, the atomics of its wait that have not
   returned wait again and replay on the next notice of the page. A fault
   response whose page has had a newer notice since the operation was sent is
   late. The page stays resolved and the unit retries the operation. A late
   fault cannot cancel the newer notice. If a notice and a fault response of
   one page arrive in the same cycle, the page stays resolved and the
   operation is retried.

Full tables
-----------

The page table holds 32 pages. A request port's ready is 1 only if the table
could take a new page for each request that the port might still pass on, so
a port stops taking requests when the table is nearly full, even requests for
pages it already holds. The Salinas-AMO specification, section Page table,
gives the exact rule. ``STATUS`` bit 2 shows a full table.

Each bank holds ``ORDER_ENTRIES`` waiting words (14) and 128 parked atomics,
and has an intake of 6 entries. A bank stops taking requests when its 128
slots are full, or when an atomic needs a new waiting word and all 14 are
taken. An atomic that joins a word already waiting never stalls on a full
table. Requests for a stalled bank back up to the ports, where they also hold
up later requests of the same port for other banks. These are limits of
capacity. Nothing is lost, and everything moves on as notices arrive.

Drain
-----

Setting ``CTRL.drain`` treats all pages as resolved, so all waiting words are
replayed. When a replayed operation faults under drain, each atomic of the
same wait that has not returned yet returns once with status FAULT and value 0,
and makes no further L2 operation, so a drain always ends. Atomics with a
DONE return keep it, and FAULT atomics are not in the serial order. Drain is
sampled when the fault response arrives. Once a wait has started its FAULT
returns, all its remaining atomics return with FAULT even if you clear drain
meanwhile. Clearing drain sends later faults back to waiting.

Drain does not stop the ports. To empty the unit, clear ``CTRL.enable``, set
``CTRL.drain``, and wait for ``STATUS`` bit 1 (idle).

Register port
-------------

An access is a four-phase handshake on ``reg_clk``.

1. You raise ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
   stable, and hold them until ``csr_ack`` rises.
2. The unit raises ``csr_ack`` when the access is done, about 4 ``reg_clk``
   edges after it first samples ``csr_req`` high and always within 8
   ``reg_clk`` cycles. For a read, ``csr_rdata`` is valid while ``csr_ack``
   is 1.
3. You lower ``csr_req``.
4. The unit lowers ``csr_ack`` at the first ``reg_clk`` edge that samples
   ``csr_req`` low. You start the next access only after that.

The address is a byte address, and bits 1:0 are ignored. Registers are 32
bits. An address not in the map reads 0 and ignores writes, and is
acknowledged normally. A write to a read-only register is ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 enable, bit 1 drain, other bits 0
   * - 0x004
     - ``STATUS``
     - RO
     -
     - bit 0 unit in reset, bit 1 idle, bit 2 page table full, bit 3 a
       reject has been seen since reset
   * - 0x008
     - ``PAGES``
     - RO
     - 0
     - pages held, 0 to 32
   * - 0x010
     - ``TAKEN``
     - RO
     - 0
     - requests taken on both ports, rejects included
   * - 0x014
     - ``RETURNED``
     - RO
     - 0
     - returns sent on both ports
   * - 0x018
     - ``L2_OPS``
     - RO
     - 0
     - L2 operations sent
   * - 0x01C
     - ``L2_FAULTS``
     - RO
     - 0
     - L2 responses with the fault bit set, late ones included
   * - 0x020
     - ``REJECTED``
     - RO
     - 0
     - rejected requests
   * - 0x024
     - ``NOTICES``
     - RO
     - 0
     - notices that matched a page
   * - 0x030
     - ``PARK_MAX``
     - RW
     - 0
     - bits 4:0 the largest park latency since reset or the last write to
       this register. Any write clears it.

Counters are 32 bits and wrap. ``TAKEN``, ``RETURNED`` and ``L2_OPS`` change
at the first ``clk`` edge after the transfer that they count, ``REJECTED`` and
``NOTICES`` at the second after the request's transfer or the notice's
arrival, and ``L2_FAULTS`` at the third after the response's transfer. The
counters can therefore trail the ports during traffic, and all are exact when
the unit is idle. ``PARK_MAX`` trails the banks' own records by 3 cycles. Idle
(``STATUS`` bit 1) means that ``TAKEN`` equals ``RETURNED``, no taken request
is still on its way into ``TAKEN``, and no page is held.

The park latency of an atomic is the number of ``clk`` edges from its
transfer at a request port to its write into the park store of its bank,
saturating at 31. Rejects do not count. It is 6 when nothing contends. The
Salinas-AMO specification, section Data flow and the parking bound, bounds it
at 9 and says what contends.

Once ``csr_ack`` rises for a write that clears enable, no further request is
taken. Requests already taken complete.

Resets
------

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own domain. Ready, valid and ``csr_ack`` outputs of a
domain are 0 from the moment its reset is asserted until its synchronizer
releases, so no port takes or offers a transfer while the logic behind it is
in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``rst_n``
     - ``reg_rst_n``
   * - minimum length
     - 32 ``clk`` cycles (40 ns)
     - 4 ``reg_clk`` cycles (40 ns)
   * - clears
     - all parked and in-flight atomics without a return, the page table,
       all registers to their reset values
     - the register port's handshake only
   * - keeps
     - the register port's handshake
     - all registers, all atomics
   * - ports during reset
     - slice and L2 ports and notices are idle. Register accesses complete
       under the rule below.
     - ``csr_ack`` is 0, and ``csr_req`` must be 0
   * - first transfer after
     - ``req0_ready`` and ``req1_ready`` are first 1 at the fourth ``clk``
       edge after ``rst_n`` rises, and ``l2_rsp_ready`` is 1 from the third.
       You may offer requests from the first cycle.
     - you may raise ``csr_req`` in the first cycle after ``reg_rst_n``
       rises, and it is served once the synchronizer has released.

The slice, the L2 data path and the unit share ``rst_n``. An atomic that
``rst_n`` discards gets no return, and the slice must treat it as lost. A
notice during ``rst_n`` is ignored.

While the unit is in reset, a register access completes normally, a write is
ignored, and a read returns 0x00000001 from ``STATUS`` and 0 from any other
address. The answer of a read is decided at the ``clk`` edge before its
data is taken, so the rule holds until one edge after the unit's reset
synchronizer releases, 3 ``clk`` edges after ``rst_n`` rises, and an access
that you start around the release can be answered either way. A ``STATUS`` read
with bit 0 set tells you that the access was answered by the reset rule.

An access in progress when ``rst_n`` is asserted completes either normally,
with its effect undone by the reset, or under the reset rule. It never takes
effect after the reset ends.

An access in progress when ``reg_rst_n`` is asserted is abandoned without an
acknowledge. A write may or may not have taken effect, and it never takes
effect twice or after the reset ends.

The two resets can overlap in any way. Each must still meet its minimum
length, and the outcome is that of both.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are 0, and ``scan_out`` has
no defined value. In scan shift both are 1 and each clock runs at 100 MHz.
With ``test_mode`` at 1 the reset ports drive the logic directly, without
their synchronizers. Chain ``2b + c`` is chain ``c`` of bank ``b``, chains 16
and 17 hold the rest of the ``clk`` domain, and chain 18 the ``reg_clk``
domain.
