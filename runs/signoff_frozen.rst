Sign-off on the frozen outline
==============================

Two whole runs of ``signoff run signoff/pisces_rsb.toml -j 6 --record`` were made on the
frozen outline.

The first, on route_16 (commit 369ce0a), passed 26 checks and failed only IR drop, DRC
and the record, each because a pending row no longer had anything under it::

    FAIL  ir     fail pending/drop/VDD: nothing fails under the pending row pisces_rsb:ir:drop/VDD: remove the row
    FAIL  drc    fail pending/rule/M6.W.2: nothing fails under the pending row pisces_rsb:drc:rule/M6.W.2: remove the row
    FAIL  record fail pending/*: nothing fails under the pending row pisces_rsb:record: remove the row

It also showed hold at FF at +0.96 ps. The rows were removed, the ECO was given a hold
margin of 5 ps (see the record of the layout on the frozen outline), and the bench's model
learnt to count discarded descriptors, which changed the bench.

The second run is on route_17, the layout of commit 130e55b, with the repository at
19c6f3e. It ended in ``SIGNOFF PASS pisces_rsb: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. Its lines, with times and most notes left
out::

    PASS  size         61215 cells (at most 2.55e+05), buffers and ties aside; 170000 planned
    PASS  design, structure, crossings, placement, equiv, grid, lvs, parasitics,
          electrical, corners, macros, exceptions, constrained, sdc, rtl, routing, gatesim
    PASS  bench        16 of 16 items passed (all 12 runs)
    PASS  coverage     lines 98.859 %, 1040 of 1052; branches 97.736 %, 259 of 265 (at least 90)
    PASS  mutants      all 90 % (27 of 30), control 95 % (19 of 20)
    PASS  slack        setup/func/SS 0.009814 ns, u_banks.read_pair_delay[2][7] to u_banks.rd_data[114]
                       hold/func/FF 0.008821 ns, apb_pwdata[19] to u_config.pwdata_q[19]
                       setup/shift/SS 0.19463 ns, hold/shift/FF 0.008821 ns
    PASS  clocks       port_skew/func/SS/clk 0.023569 ns (at most 0.037035); clock slew 23.2 ps
    PASS  power        157.9 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD 1.8273 % (at most 3), 12.8 mV; drop/VSS 1.6661 %, 11.7 mV
    PASS  drc          ran 258 rules; 0 markers outside the rules that stock blocks break
                       (83,483 markers in those rules, not judged); 128 of 637 windows
    PASS  goals        symbol_lane_cycles 4096 (at most 4096), bench_latency_cycles 23 (at most 28)
    N/A   record       18 figures were written to runs/signoff.csv, not compared

Power and IR drop rest on the abstract memory models, whose power is only what their
Liberty views and the limits' full-load figures state, so they are estimates. Memory
timing comes from typical views only. The DRC deck treats the memories as black boxes
with their LEF pins.

The sign-off does not measure the clock tree's skew and insertion against the
specification's targets. The project's clock report does, and fails on route_17 with
71.0 ps of skew and 459.4 ps of insertion at SS against 40 ps and 350 ps. Both stay in
``signoff/pending``. The other own checks pass on route_17: the scan flush of all 12
chains, the reset X check, equivalence of the final netlist with the RTL, utilization
(64.4%), the Vt mix (SLVT 2.0%, LVT 13.2%, RVT 84.8%) and the floorplan and scan check.

A third whole run came from ``make signoff`` on a clean build folder at commit 0f7d31c. The
flow rebuilt route_17 with the same figures, and the run ended in ``SIGNOFF PASS
pisces_rsb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, the
record check passing against runs/signoff.csv. The target then failed only on the clock
report::

    report_clock: FAIL: clk skew 71.0 ps at SS is over 40 ps
    report_clock: FAIL: clk insertion 459.4 ps at SS is over 350 ps
