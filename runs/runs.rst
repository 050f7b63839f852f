Runs
====

One row for each run that decided something. Timing is the worst setup slack (WNS) and total
negative slack (TNS) at SS with the grade's derates, read by the flow's own timer unless the row
says sign-off. Placement rows use ideal clocks, so hold is not judged there, and the park store has
only a typical view, so every timing figure is an estimate. Area is the placed area of cells, taps
and macros, with the utilization of the core.

============ ===================== ========= ========= ========== ======== ========= ===== ==================== ===========================
Run          Level                 Stage     WNS (ps)  TNS (ns)   Hold     Overflow  DRC   Area (um2)           Record
============ ===================== ========= ========= ========== ======== ========= ===== ==================== ===========================
synth-1      ``amo_bank`` (12)     synthesis +2        0          n/a      n/a       n/a   21,863 cells         `Size`_
synth-1      ``salinas_amo``       synthesis +2        0          n/a      n/a       n/a   23,841 cells         `Size`_
place-1      ``amo_bank`` (12)     placement +38.5     0          n/a      n/a       n/a   5,826 (75.9%)        placement.rst, first
place-1      ``salinas_amo``       placement -150.1    -4.96      n/a      n/a       n/a   33.4% of the spine   placement.rst, first
synth-2      ``amo_bank`` (14)     synthesis                      n/a      n/a       n/a   23,311 cells         `Size`_
place-2      ``amo_bank`` (14)     placement +58.2     0          n/a      n/a       n/a   6,242 (54.1%)        placement.rst, second
place-2      ``salinas_amo``       placement -68.6     -0.53      n/a      176       n/a   18.9% of the spine   placement.rst, second
place-3      ``amo_bank`` (14)     placement +51.6     0          n/a      n/a       n/a   54.1%                `Threads`_
place-3      ``salinas_amo``       placement +14.9     0          n/a      n/a       n/a                        `Threads`_
route-1      ``amo_bank``          routed    +6.9      0          +19.2    0         359   n/a                  routing.rst, bank
route-2      ``amo_bank``          routed                                  0         0                          routing.rst, bank
signoff-1    ``amo_bank``          sign-off  +28.9     0          +11.3    0         0     5,948.5 (59.3%)      routing.rst, bank
signoff-3    ``amo_bank``          sign-off  +24.5     0          +11.3    0         0     5,946.0 (59.3%)      routing.rst, bank
signoff-4    ``amo_bank``          sign-off  +24.5     0          +11.3    0         0     5,946.0 (59.3%)      routing.rst, bank
route-1      ``salinas_amo``       routed    +32.6     0          +10.0    174       1                          routing.rst, top
route-2      ``salinas_amo``       routed                                  266       0                          routing.rst, top
route-3      ``salinas_amo``       routed    +74.0     0          +3.0     296       0                          routing.rst, top
signoff-2    ``salinas_amo``       sign-off  +82.5     0          +8.0     296       10830 10,547                routing.rst, top
route-4      ``salinas_amo``       routed    +71.9     0          +2.9                0                          routing.rst, top
signoff-3    ``salinas_amo``       sign-off  +72.0     0          +7.9                0     10,584               routing.rst, top
signoff-4    ``salinas_amo``       sign-off  +72.0     0          +7.9                0     10,584               routing.rst, top
flat-1       both, flat            flat      +24.5     0          +7.9                                           flat_timing.rst
route-5      ``salinas_amo``       sign-off  +71.3     0          +11.8               0                          closure.rst
route-6      ``salinas_amo``       sign-off  +51.2     0          +11.5               0                          closure.rst
route-7      ``salinas_amo``       sign-off  +40.4     0          +11.8               0                          closure.rst
route-8      ``salinas_amo``       sign-off  +51.2     0          +11.5               0                          closure.rst
route-9      ``salinas_amo``       sign-off  +12.3     0          +12.0               0                          closure.rst
flat-2       both, flat            flat      +24.1     0          +10.1                                          closure.rst
signoff-5    ``amo_bank``          sign-off  +24.1     0          +10.1               0     5,849.3              closure.rst
signoff-5    ``salinas_amo``       sign-off  +12.3     0          +12.0               0     10,451               closure.rst
flat-3       both, flat            flat      +6.0      0          +10.1                                          flat_timing.rst
route-10     ``salinas_amo``       sign-off  +29.5     0          +11.5               0                          closure.rst
flat-4       both, flat            flat      +24.1     0          +10.1                                          flat_timing.rst
signoff-6    ``salinas_amo``       sign-off  +29.5     0          +11.5               0     10,406               closure.rst
flat-5       both, flat            flat      +24.1     0          +10.1                                          flat_timing.rst
route-11     ``salinas_amo``       sign-off  +36.2     0          +10.9               0                          closure.rst
route-12     ``salinas_amo``       sign-off  +36.2     0          +10.9               0                          closure.rst
flat-6       both, flat            flat      +24.1     0          +10.1                                          closure.rst
route-13     ``salinas_amo``       sign-off  +29.0     0          +11.5               0                          closure.rst
flat-7       both, flat            flat      +24.1     0          +10.1                                          closure.rst
release-1    ``salinas_amo``       sign-off  +86.5     0          +7.2                0     10,509               release.rst
release-2    ``amo_bank``          sign-off  +24.1     0          +10.1               0     5,849.3              release.rst
release-2    ``salinas_amo``       sign-off  +29.0     0          +11.5               0     10,406               release.rst
release-2    both, flat            flat      +24.1     0          +10.1                                          release.rst
route-14     ``amo_bank``          routed    +25.7     0          +11.3               0                          flow_timing.rst
route-14     ``salinas_amo``       routed    +11.0     0          +12.4               0                          flow_timing.rst
signoff-7    ``amo_bank``          sign-off  +25.7     0          +11.3               0     5,854.9              flow_timing.rst
signoff-7    ``salinas_amo``       sign-off  +11.0     0          +12.4               0     10,333               flow_timing.rst
flat-8       both, flat            flat      +12.2     0          +11.3                                          release.rst
signoff-8    ``salinas_amo``       sign-off  +11.0     0          +12.4               0     10,333               release.rst
release-4    ``amo_bank``          sign-off  +25.7     0          +11.3               0     5,854.9              release.rst
release-4    ``salinas_amo``       sign-off  +11.0     0          +12.4               0     10,333               release.rst
release-4    both, flat            flat      +12.2     0          +11.3                                          release.rst
mutants-1    ``amo_bank``          bench     n/a       n/a        n/a                                            closure.rst
mutants-1    ``salinas_amo``       bench     n/a       n/a        n/a                                            closure.rst
signoff-9    ``amo_bank``          sign-off  +25.7     0          +11.3               0     5,854.9              closure.rst
signoff-9    ``salinas_amo``       sign-off  +11.0     0          +12.4               0     10,333               closure.rst
base-1       ``amo_bank``          routed    +23.2     0          +10.3               2                          spares.rst
base-1       ``salinas_amo``       routed    +44.2     0          +11.1                                          spares.rst
base-2       ``amo_bank``          sign-off  +64.2     0          +10.6               0     5,788.6              spares.rst
eco-route-1  ``amo_bank``          routed                                  0         0                          eco_route.rst
base-3       ``amo_bank``          sign-off  +30.7     0          +10.4               0     5,837.8              spares.rst
base-3       ``salinas_amo``       sign-off  +91.8     0          +12.6               0     10,418.1             spares.rst
flat-base-3  both, flat            flat      +30.7     0          +10.4                                          flat_timing.rst
eco-1        ``amo_bank``          routed    +30.0     0          +10.4               0                          eco.rst
flat-eco-1   both, flat            flat      +30.0     0          +10.4                                          flat_timing.rst
eco-2        ``amo_bank``          routed    +30.7     0          +10.4               0                          eco.rst
release-5    ``amo_bank``          sign-off  +30.7     0          +10.4               0     5,837.8              release.rst
release-5    ``salinas_amo``       sign-off  +91.8     0          +12.6               0     10,418.1             release.rst
release-5    ``amo_bank``, eco-2   sign-off  +30.7     0          +10.4               0     5,837.8              release.rst
release-5    both, flat, eco-2     flat      +30.7     0          +10.4                                          release.rst
route-15     ``salinas_amo``       routed    +64.4     0          +11.2    177       0                          defects.rst
signoff-10   ``amo_bank``          sign-off  +30.7     0          +10.4               0     5,837.8              defects.rst
signoff-10   ``salinas_amo``       sign-off  +64.4     0          +11.2               0     10,345.3             defects.rst
release-6    ``amo_bank``          sign-off  +30.7     0          +10.4               0     5,837.8              release.rst
release-6    ``salinas_amo``       sign-off  +64.4     0          +11.2               0     10,345.3             release.rst
release-6    both, flat            flat      +30.7     0          +10.4                                          release.rst
route-16     ``salinas_amo``       routed    +56.8     0          +11.1               0                          defects.rst
signoff-11   ``salinas_amo``       sign-off  +56.8     0          +11.1               0     10,283.6             defects.rst
flat-9       both, flat            flat      +30.7     0          +10.4                                          defects.rst
park-1       ``salinas_amo``, RTL  bench     n/a       n/a        n/a                                            contention.rst
clock-slew-1 both, check           routed    n/a       n/a        n/a                                            clock_slew.rst
route-17     ``amo_bank``          routed    +28.0     0          +10.8               0                          clock_slew.rst
route-17     ``salinas_amo``       routed    +66.7     0          +12.2               0                          clock_slew.rst
signoff-12   ``amo_bank``          sign-off  +28.0     0          +10.8               0     5,859.2              clock_slew.rst
signoff-12   ``salinas_amo``       sign-off  +66.7     0          +12.2               0     10,439.3             clock_slew.rst
clock-slew-5 both, check           routed    n/a       n/a        n/a                                            clock_slew.rst
flat-10      both, flat            flat      +28.0     0          +10.8                                          clock_slew.rst
============ ===================== ========= ========= ========== ======== ========= ===== ==================== ===========================

The overflow of place-2 is a global-route check of the top's spine, at 75.6 um high. From route-1
on, overflow is that of the flow's global route and DRC the detailed router's count. Route rows
give the flow's timing after the clock tree (route-1) or on the extracted route (route-3), with both
corners in one session; sign-off rows give sign-off's worst setup at SS and hold at FF over both
modes; route-5 to route-13 are sign-off's slack and electrical checks alone, at SS and FF over both
modes, on each layout of the closure. flat-2, flat-4, flat-6 and flat-7 timed ``func`` alone. route-14 rows give the routed timing of the
repair stage, which runs in OpenROAD one corner a session and equals sign-off's (``flow_timing.rst``). signoff-2 of the bank, on the layout of signoff-3 with a GDS that still carried dates, also
passed. At the
plan's 50.22 um the same check gave 74,271.

Size
----

Cells are counted in the synthesized netlist, buffers and inverters included, before scan flops
are swapped in. The first synthesis of the bank, at the planned 12 ordering-table entries, gave
21,863 cells against the plan's 25,000. ``ORDER_ENTRIES`` was then set to 14, the accepted value
nearest 25,000, which gave 23,311. The top's own logic gave 23,841 cells against the plan's 17,000,
most of it in the faulting-page table (about 11,600 cells for three 36-bit compares against 32
entries, counts and generations).

================= ============= ============ ============
Level             Plan          synth-1      synth-2
================= ============= ============ ============
``amo_bank``      25,000        21,863       23,311
``salinas_amo``   17,000        23,841       23,841
total             217,000       198,745      210,329
================= ============= ============ ============

Bench
-----

The bench run is ``signoff run signoff/salinas_amo.toml --only lock,design,bench,coverage,mutants``
at commit ``0aa520b``, as CI runs it. All twelve runs pass in 8.8 s of simulation. The workload
gives ``bench_take_per_cycle`` 2, ``bench_return_per_cycle`` 2 and ``bench_park_cycles_max`` 6.
Coverage reaches 100% of lines and 99.8% of branches. Mutants are caught at 90% (27 of 30) and 95%
in control logic (19 of 20). The survivors are a read-data bit that only a counter past 2^24 sets,
an inverted write clock of one park-store memory, the unreset first stage of the ``reg_clk``
reset synchronizer and a frozen age in the intake FIFO, none of which a short run at the ports
shows.

Threads
-------

place-3 is place-2's netlists placed again with 8 layout threads in place of 4, and nothing else
changed. The top's worst setup slack moved from -68.6 ps to +14.9 ps and the bank's from +58.2 ps
to +51.6 ps, so the register-block counters and the largest park latency, which were place-2's
worst top paths, needed no RTL change. The layout tool's placement and repairs depend on the thread
count, so every later run uses 8 and the count is part of each layout stage's stamp.

Landing checks
--------------

``.ci/run`` on a clean clone of commit ``517da62`` with an empty home: 14 passed, 0 failed, both
lanes in 1,260 s, beside the top's layout stages of route-17 and the start of its sign-off, so the
machine was shared. ``clock-slew-bank`` joined the flow lane after the bank views and took 118 s.
The commits after ``517da62`` change documents and records only; a clean clone of commit
``1b6c5f1``, alone on this machine, passed 14 of 14 in 1,128 s. The run of commit ``8f57956``, alone,
took 939 s. Each step's time in the run of ``517da62``::

    [function] ci: model passed in 0 s
    [flow] ci: flow-bank passed in 154 s
    [flow] ci: equivalence-bank passed in 8 s
    [flow] ci: early-bank passed in 104 s
    [function] ci: function-top passed in 591 s
    [function] ci: function-bank passed in 141 s
    [function] ci: workload-entries passed in 7 s
    [function] ci: reset-four-state passed in 2 s
    [function] ci: park-contention passed in 78 s
    [flow] ci: bank-views passed in 555 s
    [flow] ci: clock-slew-bank passed in 118 s
    [flow] ci: synth-top passed in 23 s
    [flow] ci: early-top passed in 53 s
    [flow] ci: flow-top passed in 244 s
