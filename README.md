<!-- ------------------------------------------------------------------------
     README.md  Teramo-PCS receive group
     ------------------------------------------------------------------------ -->

# Teramo-PCS receive group

Teramo-PCS is the receive multilane PCS and PHY-group aligner of a bonded
group of four 100GBASE-R PHYs, in ASAP7 at 1.0625 GHz (941 ps). The partition
`rx_phy` holds one PHY (20 PCS lanes, block and marker lock, lane reorder and
deskew in four memories, descrambler) and is hardened once and placed four
times. The top `rx_group` holds the four partitions, the overhead lock and
group deskew of the four PHYs in eight memories, the packer that delivers
eight blocks a cycle, and an AHB-Lite slave. The design is not signed off.

![rx_phy in run 58, routed: the four memories in two facing pairs along the north edge, the lane front ends in the south band](runs/rx_phy_final_run58.png)

## Targets and results

The RTL is that of commit 4b9245e, which ends the mends of five bugs.
Both levels' layouts come from the flow that `make signoff` runs (variant
`base`): run 58 is the partition, and run 59 the top on run 58's final
timing views (runs record, section 54). The partition was signed off in
full with `signoff run signoff/rx_phy.toml -D variant=base --record`
(configuration of commit 1b1d91c, `runs/signoff_rx_phy_run58_full.txt`):
SIGNOFF OPEN, with 25 checks passed and three open rows in
`signoff/pending`. The top has no finished layout of the present RTL:
run 59 ended at its global route, and the top's figures below are the
flow's own. An earlier top of the present RTL, run 57 (on
the views of run 55, an earlier partition layout of the same RTL), was
routed with no violation, but its database was lost with the build
folder before its post-route stage. The top's last finished layout
is run 47, of the RTL of commit 0278a21, which lacks two of the mends
below: there, an overhead block with a data sync header at its locked
place restarts the whole group, and with the overhead blocks on an odd
stream position a block takes up to 46 cycles end to end. Bench figures come from the top
testbench at commit 5f0fd53 and equal those of the partition's sign-off
bench at fe8375c; coverage and mutants from `signoff run --only
lock,design,bench,coverage,mutants` on each level in the clean-checkout CI
run at commit 7f56ff1 (passed in 25.4 minutes, the same figures as at
commit 3d45a7f);
the per-level latency from the level-latency check at commit 719f7ce. The
partition's own checks (scan shift, four-state reset, layout targets) ran
on run 58 with the scripts of commit 1b1d91c, and the memory-enable check
on the present RTL. The top's own checks, flat timing and the power ratios need the top's sign-off and have not run on the present layouts.

| target | limit | result | source | state |
|---|---|---|---|---|
| `phy_gbps` (lowest PHY) | >= 103.125 | 103.144 | bench | met |
| `group_gbps` | >= 412.5 | 412.577 | bench | met |
| `phy_latency_cycles`, partition alone | <= 22 | 22 (design depth 22), also with the overhead blocks on an odd stream position | level-latency check | met |
| `top_latency_cycles`, top alone | <= 8 | 5 (top pipeline 5); a copy of the RTL with four more output registers reads 9 and fails | level-latency check | met |
| any block end to end at zero skew | <= 30 | 27, also with the overhead blocks on an odd stream position; 46 at one block of skew where the members' overhead blocks fall in different pairs (specification, section 4.2) | bench | met at zero skew |
| lines and branches covered | >= 90% | partition 99.6% / 99.0% (833 of 836, 297 of 300), top 98.8% / 98.3% (1,227 of 1,242, 474 of 482) | CI, 7f56ff1 | met |
| mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | CI, 7f56ff1 | met |
| partition cells (plan 26,000, ceiling 52,000) | | 74,088 synthesized; signoff `size` passes | signoff on run 58 | over plan |
| top cells of its own logic (plan 16,000) | | 20,282 synthesized | flow, run 59 | over plan |
| placed setup, slow corner, ideal clocks | about -47 ps or better | partition +32.1 ps, top +79.0 ps | flow, runs 58 and 59 | met |
| global route overflow | 0 | partition 0 after 14 extra iterations, top 0 after 11 | flow, runs 58 and 59 | met |
| setup at global routing, after the flow's repair | nearly met before a detailed route | partition -13.7 ps with hold +1.1 ps; top -36.9 ps at `u_phy1/pma_valid[12]` (497 endpoints) with hold -10.9 ps at `u_phy0/pma_valid[18]` | flow, runs 58 and 59 | partition met, top open |
| partition routed, GDS | clean | no violation after 9 iterations; signoff `routing`, `drc` and `lvs` pass | signoff on run 58 | met |
| partition setup, slow corner | >= 0 | -25.7 ps in func and mbist, 4 of 20,753 endpoints (TNS -0.050 ns), between two bits of a crossbar lane group's `local_round` | signoff on run 58 | open |
| partition hold | >= 0 | met at every corner in every mode (+3.3 ps) | signoff on run 58 | met |
| partition port registers within 47.05 ps of the mean clock arrival | every corner | 41 of 873 outside, worst 100.3 ps at slow | signoff `clocks` on run 58 | open |
| partition register clock pin slew | <= 60 ps | worst 26.9 ps | signoff `clocks` on run 58 | met |
| partition signal slew | <= 320 ps | 70 pins over at slow, 65 at typical, 64 at fast (up to 433.8 ps) | signoff `electrical` on run 58 | open |
| static drop, partition share at full load | <= 0.4% | 0.347% VDD, 0.381% VSS | signoff `ir` on run 58 | met |
| partition gate-level runs and MBIST | pass | 24 of 24 on the synthesized and final netlists, MBIST of its four memories among them | signoff `gatesim` on run 58 | met |
| top routed | clean | run 57: no violation after 5 iterations (3 h 7 min); its database was lost before extraction, GDS and sign-off | flow, run 57 | open |
| top setup and hold, extracted | >= 0 | not read on a layout of the present RTL | | open |
| top static drop at 1.25 times full-load power | <= 3% per rail | not measured: only the top's sign-off measures it, and it has not run on a layout of the present RTL | | open |
| SLVT share | <= 25% | partition 12.9% of 73,088 cells (run 58); the top's own cells not read on a layout of the present RTL | `scripts/check_layout_targets.py` | partition met, top open |
| flops behind clock gates, whole group | >= 90% | partition 95.3% of 10,207 (run 58); the group's share also counts the top's own flops (about 4,600 in earlier layouts) and has not been read on a layout of the present RTL; were those all ungated, it would be about 86% | `scripts/check_layout_targets.py` | open |
| no memory enabled in idle, enables only on valid accesses | | 0 and 0 on all 24 memories | `scripts/macro_enables.py` on the present RTL | met in RTL simulation |
| idle and partial-load power, standard cells | <= 15% and <= 35% of full load | not run on the present layouts | `scripts/power_ratios.py` | open |
| bursty line rate with lane skew inside the tolerance, no overflow | no overflow | no overflow and no loss of alignment with lanes 16 to 18 two blocks ahead of lane 19 in every PHY | bench `rates` run | met |
| bursty line rate from reset, all 20 lanes in one phase | lock and align | every lane locks within 160 blocks and every PHY aligns within four marker periods after | bench `rates` run | met |
| a port's five lanes in one group of five, bursty and after a 128-cycle pause | no overflow | no overflow and no loss of alignment | bench `mbist` run | met |
| MBIST of all 24 memories over AHB, simulated on the final netlist | passes | passes in RTL simulation and in the partition's gate-level runs on run 58's synthesized and final netlists; no simulation of the group's final netlist, which holds the top's eight memories and its MBIST control, has run | bench, signoff `gatesim` on run 58 | open |

## What is closed and what is open

Closed:

- Five bugs mended in the RTL, each with a testbench phase that fails on
  the RTL before the mend and passes after it: the partition's root gate
  opens on the lanes' input valid registers, so the first byte after a gap
  reaches the gearbox and bursty valid from reset locks (`rates` run); a
  group member reads whole pairs from the pair that holds its overhead
  block, so no word waits for the next row with the overhead blocks on an
  odd stream position (`fabric_reset` run, 27 cycles end to end); a slip
  is judged from an overhead block away from its locked place, so a block
  with a data header at that place is one miss and no restart (`workload`
  run); a marker matches on its code bytes alone (`workload` run); and a
  lane group passes one block to a write port in every cycle (`mbist`
  run). The reference model and the group core's unit testbench follow the
  new group word format (interface, section 3.2).
- The partition of the present RTL, run 58, from the flow that `make
  signoff` runs: routed with no violation, signed off in full with 25
  checks passed (bench, coverage, mutants, gatesim, rtl, equiv,
  crossings, drc, lvs, routing, ir, power among them) and its static drop
  within its share, which closes review finding R7 at the partition.
  Its global placement keeps a band at 30% density under each memory
  pair, so its global route had no overflow.
- `make signoff` runs both levels whatever the partition's verdict and
  then fails unless each verdict is SIGNOFF PASS, or SIGNOFF OPEN with
  rows of that level in `signoff/pending` (`scripts/signoff_verdicts.py`,
  which rejects the case in `tests/cases/signoff_verdicts_bad`). `make
  handoff` builds both levels' views from a clean checkout, each from its
  own variant (`PHY_VARIANT`, `GROUP_VARIANT`), the top on the
  partition's views. The stage after each level's detailed route only
  extracts and reports, and the swap stage mends what the route left
  without moving a wire, so no hand-run edit is part of either layout.
- Each level's latency is measured on its own by the level-latency check
  (`scripts/level_latency.sh`, in CI and in `make own-checks`), which
  observes the partitions' `blk_*` ports from a file bound into the
  testbench outside the sign-off testbench. It rejects a copy of the RTL
  with four more output registers in the packer (top 9 cycles).
- The specification states the pairing that the group keeps when the
  members' overhead blocks lie one block apart (section 4.2): a word can
  then wait for the next row, 46 cycles end to end in the mixed-parity
  phase of the `fabric_reset` run, and the latency limits apply at zero
  skew.
- Specification, interface, integration notes and the review table in
  `doc/`; two Murphi models of the lane map and relock protocol (`make
  murphi`, outside CI) and a Python reference model of both levels.
- The top testbench in `tb/`: 12 runs, all passing, with coverage above
  90% at both levels. Surviving mutants got new checks where they show at
  a port or register that the specification defines; the survivors left
  (the busy terms of the partition gate and of the lane stores, reset
  values that are reloaded before use, a lane front end's fill count
  without its lane reset) change only power or the block-lock search
  start. The last also leaves a register uncleared by the core reset,
  against the specification's sentence that a core reset clears every
  core register.
- Constraints by mode (`func`, `shift`, `mbist`) for both levels, and the
  partition's timing views written one corner a session, without port
  drivers, with the constraints' derates on the inputs' setup and hold
  values.

Open (each sign-off miss has its row and figure in `signoff/pending`):

- Neither level is signed off. The top has no finished layout of the
  present RTL: run 59, on run 58's views, ended at its global route,
  so its detailed route, post-route stage, GDS, sign-off and own checks
  have not run. At global routing it read -36.9 ps of setup at
  `u_phy1/pma_valid[12]` (497 endpoints, TNS -7.53 ns) and -10.9 ps of
  hold at `u_phy0/pma_valid[18]`, both at the `pma_*` window below. The top's last finished
  layout, run 47, is of the RTL of commit 0278a21 and lacks the mends
  of the group's slip judgement and of the group deskew's pair reads.
- The group's MBIST on its final netlist, its static drop at 1.25 times
  full-load power, its share of flops behind clock gates and its SLVT
  share: each needs a finished top layout of the present RTL.
- The partition's setup: -25.7 ps on 4 endpoints, between two bits of a
  crossbar lane group's `local_round`, over two long wires (178 ps into
  `_076603_`, the partition's worst slew pin, and 107 ps into the
  endpoint). Its 70 slew misses are at the far ends of long wires too. A repair after routing with
  repeaters on those wires (runs 43 and 48, earlier RTL) routed the
  changed nets again around fixed ones, longer than before, and lost
  setup, so these need a new placement with the repeaters in it and a
  new route.
- The partition's port registers: 41 of 873 outside the 47.05 ps window
  at every corner, worst 100.3 ps late (a lane store's `read_pointer`).
- The partition's layout does not repeat from its inputs: run 58 took
  run 55's RTL, configuration and thread counts and gave the same
  synthesized netlist, but its tree needed 2,116 hold buffers against
  2,353, and its figures differ (setup -25.7 ps against -29.3 ps, 70 slew
  pins against 52, 41 port registers outside the window against 81).
- The `pma_*` window at the top. The input delay counts from a top
  register at the top's mean clock arrival (about 770 ps at the slow
  corner), the lane input registers inside the partitions are clocked
  about as late, and the two clock paths share only the port and a few
  buffers, for which sign-off gives no reconvergence credit on an input
  delay with a reference pin. The 5% derates therefore take about 75 ps
  of the slow corner's window and 45 ps of the fast corner's, and a hold
  buffer costs about twice its fast-corner delay at the slow corner. On
  run 57's global route (run 55's views) the windows fell 26 to 83 ps
  short by partition, the most where the clock pin is reached over long
  wires (runs record, section 53); on run 59's, setup reads -36.9 ps and
  hold -10.9 ps there. It closes only with less insertion delay at both
  levels.
- The top's `levels` check, since the partition is not signed off.
- `make signoff` has not been run end to end in one go: the stages were
  run one by one in the order that it runs them, from saved databases.
  The partition's detailed route took 2 hours 10 minutes (run 58) and the
  top's 3 hours 7 minutes (run 57) on this machine.
- The lane-store check of commit 11c7c06 catches its mutant only when
  PHY 1 starts in the second turn of the marker engines; a change to how
  PHY 1 starts in that phase could leave the mutant uncaught without
  failing any run. The word and place checks of the `fabric_reset` run's
  mixed-parity phase have not been seen to fail on a bad input.
- The reference model counts a group restart only when the group was
  aligned, while the RTL also counts a stop from its start state in
  `GRP_ERRORS`; its committed vectors do not exercise the difference.
- The inter-PHY skew case beyond the tolerance delays a member by four
  cycles more than the tolerance at `pma_*`; skews of one to three cycles
  beyond the tolerance at `blk_*` are not tested.
- The partition is three times its planned size, and the top's own logic
  1.27 times.
- Clock-tree and placement edit files of earlier layouts
  (`flow/rx_phy/eco_clock_r26.tcl`, `eco_clock_r26b.tcl`,
  `vt_clock_r30.tcl`, `eco_edit_r34.tcl`, `eco_edit_r35.tcl`,
  `flow/rx_group/eco_clock_t30.tcl`, `eco_clock_t34.tcl`,
  `vt_clock_t28.tcl`) name cells of runs 28, 35, 42 and 47 by their
  generated names, run at commit b8391a2 on those databases, and serve
  no present layout.

## Using the repository

`signoff` (installed at /opt/signoff) is the sign-off tool that this project
needs, with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and Python 3. The CI test command is `.ci/run`.
Other targets:

| command | what it does |
|---|---|
| `.ci/run` | model tests, own checks on their bad inputs, bench, coverage and mutants on both levels, the level-latency check, `rx_phy` through global placement with its checks, top synthesis, `signoff run --early` on both levels |
| `make bench` | builds the top testbench with Verilator and runs every run |
| `make model` | Python model tests and the Murphi models (needs the rumur package) |
| `make flow-rx_phy-final`, `make flow-rx_group-final` | the flow of each level to its routed database and GDS |
| `make flow-LEVEL-eco`, `make flow-LEVEL-eco-clock`, `make flow-LEVEL-eco-edit`, `make flow-LEVEL-vt-swap` | on a level's routed database: the post-route repair; clock-tree edits named in `flow/LEVEL/eco_clock_VARIANT.tcl`; placement edits of other cells named in `flow/LEVEL/eco_edit_VARIANT.tcl` (moves, resizes, and repeaters on nets over a slew threshold); threshold-voltage swaps, with clock-tree swaps named in `flow/LEVEL/vt_clock_VARIANT.tcl` (`VT_CLOCK_NAME` for another variant's file) |
| `make flow-rx_phy-abstract` | the partition's LEF and Liberty for the top, one corner a session, with the constraints' derates on the inputs' setup and hold values |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make own-checks`; fails unless each verdict is PASS, or OPEN with pending rows of its level |
| `make level-latency` | each level's latency on its own, at the partitions' `blk_*` ports (also in `make own-checks`) |
| `make own-checks` | scan shift, four-state reset, level latency, layout targets, clock trees, flat timing, memory enables and power ratios; `PHY_VARIANT`, `GROUP_VARIANT`, `PHY_SIGNOFF` and `GROUP_SIGNOFF` name each level's run and sign-off folder |
| `make bump-sources` | the top's bump feed points for the drop analysis, found on the M9 straps of its routed database |
| `make handoff` | builds both levels (`PHY_VARIANT`, `GROUP_VARIANT`) and puts GDS, LEF, Liberty, netlist, SPEF and SDC of each in `build/handoff` |

`build/` holds every result and is never committed.
