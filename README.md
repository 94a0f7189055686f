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

![rx_group in run 47, on the RTL of commit 0278a21, after its clock edits and with every signal wire routed again: the four partitions in a row under the top band with its eight memories, M7 to M9 mesh over the whole die](runs/rx_group_final_run47.png)

## Targets and results

The RTL changed at commits 246ccb5, 00cb603 and 4b9245e, which mend five
bugs (see the RTL freeze paragraph below). Bench figures come from the top
testbench at commit 5f0fd53, on the present RTL, the per-level latency
figures from the level-latency check at commit 719f7ce, and coverage and
mutants from `signoff run --only lock,design,bench,coverage,mutants` on
each level in the CI run of commit 11c7c06. Run 55 takes the partition of
the present RTL through the flow that `make signoff` runs (variant
`base`, flow of commit cff5cd5, with the post-route stage of commit
11c7c06) to a routed GDS with no routing violation. Run 56 takes the top through
global routing on run 55's clock-tree timing views (variant `t55`), and
its detailed route did not finish (runs record, section 52). Their
figures are the flow's own, except where a row names sign-off on run 55:
`signoff run signoff/rx_phy.toml -D variant=base --only` with the layout
and timing checks, at commit 7158f1b (`runs/signoff_rx_phy_run55.txt`,
runs record section 52); gatesim and rtl did not run on it. Every other layout figure is of the RTL of
commit 0278a21, before the mends, and names its run in `runs/runs.rst`.
Of those, the partition's last layout is run 40 (variant `r31`): run 28's
routed database with its clock tree edited and repaired after routing
(run 35, runs record section 41), then three rounds of
threshold-voltage swaps that move no wire (runs 37, 38 and 40, section
43), signed off with `signoff run signoff/rx_phy.toml -D variant=r31
--record` (configuration of commit 460fc57,
`runs/signoff_rx_phy_run40.txt`), and timed at the top through views
with the constraints' derates (variant `r31d`, section 45). The top's last
layout is run 47 (variant `t32`): run 42's routed top with four clock
buffers moved, one slew buffer, every signal wire routed again and
threshold-voltage swaps, signed off with `signoff run
signoff/rx_group.toml -D variant=t32 -D partition=r31d --record`
(configuration of commit 5a516e0, `runs/signoff_rx_group_run47.txt`). The
own checks ran on runs 40 and 47 with the scripts of commit 5a516e0
(section 47). The hand-run clock edits of those layouts are not part of
the flow that `make signoff` runs.
A clean-checkout `.ci/run` passed at commit 8b27797 in 23.6 minutes on
an otherwise idle machine, where the sign-off tool did not note the bench
runs as over its 40 s, and at 11c7c06 in 37.4 minutes beside run 55's
detailed route, where the bench runs took 43 s in all. Later commits
change only this file.

Rows whose figures come from runs 47 and earlier are of the layouts of
the RTL of commit 0278a21, and their states are those layouts' states.

| target | limit | result | source | state |
|---|---|---|---|---|
| `phy_gbps` (lowest PHY) | >= 103.125 | 103.144 | bench, 5f0fd53 | met |
| `group_gbps` | >= 412.5 | 412.577 | bench, 5f0fd53 | met |
| `phy_latency_cycles`, partition alone | <= 22 | 22 (design depth 22), also with the overhead blocks on an odd stream position | level-latency check, 719f7ce | met |
| `top_latency_cycles`, top alone | <= 8 | 5 (top pipeline 5); a copy of the RTL with four more output registers reads 9 and fails | level-latency check, 719f7ce | met |
| any block end to end at zero skew | <= 30 | 27, also with the overhead blocks on an odd stream position (46 before the mends); 46 in a phase whose members' overhead blocks lie one block apart (see open items) | bench, 5f0fd53 | met at zero skew |
| lines and branches covered | >= 90% | partition 99.6% / 99.0% (833 of 836, 297 of 300), top 98.8% / 98.3% (1,227 of 1,242, 474 of 482) | `signoff run --only lock,design,bench,coverage,mutants` in CI, 11c7c06 | met |
| mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | as above | met |
| partition cells (plan 26,000, ceiling 52,000) | | 74,092 synthesized (runs 53 and 55; 77,648 in run 28); signoff `size` passed on run 55 | run 55 | over plan |
| top cells of its own logic (plan 16,000) | | 20,282 synthesized (runs 54 and 56; 21,614 in run 31) | run 54 | over plan |
| placed setup, slow corner, ideal clocks | about -47 ps or better | partition +45.0 ps (run 55; run 53 +17.9 ps), top +69.4 ps (run 54, whose placement run 56 keeps) | flow reports | met |
| global route overflow | 0 | partition 0 after 16 extra iterations of its first route, and 0 after each incremental route (run 55); top 0 (run 56) | flow reports | met |
| setup at global routing, after the flow's repair | nearly met before a detailed route | partition -6.0 ps (TNS -18.5 ps) with hold +5.0 ps after the hold repair (run 55; run 53 -192.1 ps); top -64.0 ps at `u_phy3/pma_data[105]` and hold -39.8 ps at fast at `u_phy2/pma_data[152]` on run 55's clock-tree views (run 56) | flow reports, runs 55 and 56 | partition met, top open |
| partition routed, GDS | clean | present RTL: run 55 routed with no violation after 15 iterations (3 h 13 min); signoff `routing`, `drc` and `lvs` pass. RTL of 0278a21: run 28 routed with no violation, run 35 after its repair kept one M4 spacing violation | signoff on run 55 | met |
| partition setup, slow corner | >= 0 | present RTL: -29.3 ps in func and mbist (6 of 20,753 endpoints, TNS -0.091 ns) from memory 2's read data into the MBIST comparator, after the swap stage (the route read -67.8 ps, flow). RTL of 0278a21: -57.3 ps on run 40 | signoff on run 55 | open |
| partition hold | >= 0 | met at every corner in every mode (run 55; also run 40) | signoff on run 55 | met |
| top routed, GDS | clean | present RTL: run 56's detailed route ended by the out-of-memory killer in its first iteration. RTL of 0278a21: after four clock buffers moved and one slew buffer, every signal wire routed again with no violation in seven passes (run 47), its cells swapped to other threshold voltages and streamed with run 40's layout; signoff `routing`, `drc` and `lvs` pass | signoff on run 47 | open |
| top setup | >= 0 | present RTL: -64.0 ps at global routing (run 56, flow). RTL of 0278a21: -46.8 ps at slow at the `pma_*` pins (720 endpoints, TNS -17.96 ns) with run 40's derated views; run 42 read -18.6 ps through views that left the partition's derates out | signoff on run 47 | open |
| top hold | >= 0 | present RTL: -39.8 ps at fast at global routing (run 56, flow). RTL of 0278a21: -12.5 ps at fast at the `pma_*` pins in every mode (118 endpoints, TNS -0.66 ns) with the derated views; met elsewhere; run 42 read hold met through views without the derates | signoff on run 47 | open |
| port registers within 47.05 ps of the mean clock arrival | every corner | partition 81 of 873 outside on run 55, the layout that `make signoff` builds, worst 73.0 ps at slow (run 28: 105; run 40 all, after hand-run clock edits); top all 546 of `core_clk` on run 47 | signoff `clocks` on runs 55 and 47 | open |
| register clock pin slew | <= 60 ps | partition met on run 55 (worst 26.4 ps); top 7 pins over at typical, up to 97.3 ps on run 47 | signoff `clocks` on runs 55 and 47 | open |
| signal slew | <= 320 ps | partition 52 pins over at slow, 38 at typical, 50 at fast (up to 390.6 ps) on run 55 (run 40: 73, 47 and 43); top met at every corner on run 47 | signoff `electrical` on runs 55 and 47 | open |
| flat timing across both levels | >= 0 | setup -57.3 ps slow (TNS -24.87 ns), the partition's own `u_rd.flush_all` paths, and the lane input registers behind `pma_*` at up to -52.1 ps; +57.5 ps fast; hold +15.2 ps slow, -16.7 ps fast (TNS -1.35 ns) at the same registers, within about 5 ps of the top's sign-off with the derated views (runs 40 and 42: -51.2 ps and -18.5 ps, about 30 ps from sign-off through views without the derates) | `scripts/flat_timing.tcl` on runs 40 and 47 | open |
| SLVT share | <= 25% | 14.8% (`rx_phy`), 9.1% (top's own cells); 13.8% and 7.8% before the swaps | `scripts/check_layout_targets.py` on runs 40 and 47 | met |
| flops behind clock gates | >= 90% | 95.7% of 11,215 (`rx_phy`), 95.8% of the group's 49,576 | `scripts/check_layout_targets.py` on runs 40 and 47 | met |
| idle power, standard cells | <= 15% of full load | 8.1% (RTL activity on the final netlists with their typical-corner parasitics); 7.7% on runs 28 and 32 | `scripts/power_ratios.py` on runs 40 and 47 | met, estimate |
| partial-load power, standard cells | <= 35% of full load | 33.7% (as above); 33.4% on runs 28 and 32 | as above | met, estimate |
| no memory enabled in idle, enables only on valid accesses | | 0 and 0 on all 24 memories | `scripts/macro_enables.py` on the RTL of 0278a21, with the scripts of 5a516e0 | met in RTL simulation |
| static drop, partition share at full load | <= 0.4% | 0.340% VDD, 0.304% VSS on run 55, the layout that `make signoff` builds (run 28: 0.410% and 0.443%) | signoff `ir` on run 55 | met |
| static drop, top share at full load | <= 2.0% | 1.64% VDD, 1.51% VSS, with the bumps as sources | signoff `ir` on runs 32, 36, 42 and 47 | met |
| static drop at 1.25x full load, top | <= 3% | 2.05% VDD, 1.88% VSS (the full-load figure times 1.25, since a static drop is linear in current) | as above | met |
| bursty line rate with lane skew inside the tolerance, no overflow | no overflow | no overflow and no loss of alignment with lanes 16 to 18 two blocks ahead of lane 19 in every PHY | bench `rates` run, 5f0fd53 | met |
| bursty line rate from reset, all 20 lanes in one phase | lock and align | every lane locks within 160 blocks and every PHY aligns within four marker periods after (no lane locked before the mends) | bench `rates` run, 5f0fd53 | met |
| a port's five lanes in one group of five, bursty and after a 128-cycle pause | no overflow | no overflow and no loss of alignment (hundreds of overflows before the mends) | bench `mbist` run, 5f0fd53 | met |
| MBIST of all 24 memories over AHB | passes | passes in RTL simulation and in every gate-level run | bench, 5f0fd53; signoff `gatesim` on runs 40 (partition) and 47 (top) | met |
| gate-level runs, synthesized and final netlists | pass | 24 of 24 on each level, from three random starts and all ones | signoff `gatesim` on runs 40 (partition) and 47 (top) | met |

## What is closed and what is open

Closed:

- Five bugs mended in the RTL, each with a testbench phase that fails on
  the RTL before the mend and passes after it: the partition's root gate
  opens on the lanes' input valid registers, so the first byte after a gap
  reaches the gearbox and bursty valid from reset locks (`rates` run); a
  group member reads whole pairs from the pair that holds its overhead
  block, so no word waits for the next row with the overhead blocks on an
  odd stream position (`fabric_reset` run, 27 cycles end to end, 46
  before); a slip is judged from an overhead block away from its locked
  place, so a block with a data header at that place is one miss and no
  restart (`workload` run); a marker matches on its code bytes alone
  (`workload` run); and a lane group passes one block to a write port in
  every cycle, with the port grant choosing between two selections formed
  ahead of it and the payload read from the lane's staging register
  (`mbist` run). The reference model and the group core's unit testbench
  follow the new group word format (interface, section 3.2) and test the
  miss, the slip and the marker match; the unit slip runs fail with the
  slip detection tied off.
- The partition's global placement keeps a band at 30% density, 12 um
  deep, under each memory pair, since the memories block M1 to M4 and
  every wire out of a pair's channel turns below the pair. Its global
  route (run 55) then had no overflow after each incremental route, and
  its setup repair ended at -6.0 ps (TNS -18.5 ps) with hold at +5.0 ps,
  against -192.1 ps and a stop on congestion without the bands (run 53,
  runs record, section 52). The flow's `scan_out` budget is 400 ps.
  Layout pictures of run 55 at global routing and routed:
  `runs/rx_phy_grt_run55.png`, `runs/rx_phy_final_run55.png`.
- Each level's latency is measured on its own by the level-latency check
  (`scripts/level_latency.sh`, in CI and in `make own-checks`), which
  observes the partitions' `blk_*` ports from a file bound into the
  testbench outside the sign-off testbench, since the sign-off testbench
  may not reach inside the design. It rejects a copy of the RTL with four
  more output registers in the packer (top 9 cycles). With one more
  register the top reads 6, within its limit, and the testbench's pair
  timing check fails instead. The sign-off testbench sees only the ports:
  it prints each level's figure as the end-to-end maximum less the other
  level's depth and holds every block to 30 cycles end to end.
- `make signoff` runs both levels whatever the partition's verdict and
  then fails unless each verdict is SIGNOFF PASS, or SIGNOFF OPEN with
  rows of that level in `signoff/pending` (`scripts/signoff_verdicts.py`,
  which rejects the case in `tests/cases/signoff_verdicts_bad`). `make
  handoff` builds both levels' views from a clean checkout, each from its
  own variant (`PHY_VARIANT`, `GROUP_VARIANT`), the top on the
  partition's views. The top's static crossing names only the twelve
  read-data bits that the partition ties to 0.
- Specification, interface, integration notes and the review table in
  `doc/`, with the second review's cases S1 to S5 settled in the design.
- Two Murphi models of the lane map and relock protocol (`make murphi`,
  outside CI), and a Python reference model of both levels
  (`python3 -m unittest model.test_rxpcs`).
- Full-size RTL of both levels in `rtl/`, with `LANES_PER_MATCHER` = 4.
- The top testbench in `tb/`: 12 runs, all passing, with coverage above
  90% at both levels. At commit 5f0fd53 the 12 runs took 34.7 s together
  with `tb/run_bench.sh`, within the 40 s that the sign-off tool asks
  for, on a machine with other work running; at commit 11c7c06, beside a
  detailed route, the sign-off bench read 43 s. A quiet-machine time has
  not been taken. Every group
  word's cycle is checked against the stage table, with each block's wait
  for its matcher turn counted from the core reset. The check fails on a
  copy of the marker engine whose turn count starts at 1 (workload and
  lane_map runs, 42 errors each; runs record, section 34).
- Surviving mutants: the pair timing check catches five survivors of
  earlier mutant runs, a phase of the `lane_map` run catches lane 19's
  crossbar period count held at 1, and at commit 5f0fd53 markers with a
  damaged complement byte, a good marker between mismatches and one lane
  alone beyond the held skew tolerance catch the marker compare held at
  1, an unlocked lane's miss count kept, and rank 3's issue to the lane
  stores held at 0; at commit 11c7c06 PHY 1 running bursty valid at the
  bursty lane skew tolerance, where one lane store takes and gives a block
  in one cycle at its last free entry, catches that store's full flag set
  in such a cycle, and a read-order case with two rounds exactly eight
  apart catches bit 3 of the crossbar's round difference held at 0 (the
  later block of two is written a cycle late, and its group word leaves a
  cycle later than its pairs allow); each check was shown failing on a
  copy of the RTL with its mutant applied by hand. The survivors of the
  runs at 5f0fd53
  that show at no port or register that the specification defines: the
  busy terms of the partition gate and of the lane stores held at 0 or 1
  (the gate also stays open for every block-locked lane, or never closes,
  which changes only power), the reset values of a lane's `in_valid` and
  of an overhead lock's held data bit (reloaded before use), and a lane
  front end's fill count without its lane reset (the block-lock search
  starts on another boundary; the specification sets no lock time). The
  last also leaves a register uncleared by the core reset, against the
  specification's sentence that a core reset clears every core register.
- Constraints by mode (`func`, `shift`, `mbist`) for both levels.
- Both levels routed to GDS on the RTL of commit 0278a21: the partition in run 28
  with no routing violation and in run 35 after its clock edits and
  repair with one, the top in run 31 on run 28's views and again after
  its post-route repair in run 32, with no violation; then both by
  threshold-voltage swaps that move no wire (runs 37 to 42), and the top
  once more after its clock edits, with every signal wire routed again
  and no violation (run 47). `signoff run` in full passes 25 checks on
  each of runs 28, 32, 35, 40, 42 and 46, and 26 on run 47, among them
  drc, lvs, equiv, gatesim, bench, coverage, mutants, crossings and power
  (runs record, sections 38 to 46).
- The partition's static drop on run 35 (RTL of 0278a21): 0.38% on VDD
  and 0.38% on VSS against its 0.4% share, after hand-run clock edits
  moved the four clock buffers of the VSS drop's worst point and a clock
  load beside the VDD drop's. The flow of `make signoff` makes no such
  edit. On the present RTL its layout (run 55) reads 0.340% on VDD and
  0.304% on VSS, which meets review finding R7 at the partition.
- The top's static drop (1.64% on VDD, 1.51% on VSS with the bumps as
  sources, 2.05% and 1.88% at 1.25 times full load), review finding R7 at
  the top.
- Clock-tree edits on a routed database as a stage of their own
  (`make flow-LEVEL-eco-clock`, `flow/rx_phy/eco_clock_*.tcl`): clock
  buffers moved to the median of their loads or to another driver, their
  nets routed again on M4 and M5. On run 28's tree they took the port
  registers outside the 47.05 ps window from 105 to 5 and the latest leaf
  input from 453 to 411 ps at the slow corner (runs record, section 41).
  The edit files (`flow/rx_phy/eco_clock_r26.tcl`, `eco_clock_r26b.tcl`,
  `vt_clock_r30.tcl`, `eco_edit_r34.tcl`, `eco_edit_r35.tcl`,
  `flow/rx_group/eco_clock_t30.tcl`, `eco_clock_t34.tcl`,
  `vt_clock_t28.tcl`) name cells of runs 28, 35, 42 and 47 by their
  generated names and run at commit b8391a2 on those databases. The flow
  of `make signoff` uses none of them.
- The own checks on runs 40 and 47 (and before on runs 28, 31, 32 and
  42): scan shift through all 33 partition chains and all 148 top chains,
  the four-state reset check, layout targets, clock trees, the memory
  enables and the power ratios pass; flat timing runs and fails (below).
- In the functional and MBIST modes the partition's `scan_in` setup paths
  are false, since `scan_en` is 0 there. The scan shift check proves it:
  it fails a `scan_in` port that reaches any load other than a scan input
  (a case of its bad input shows it).
- A post-route repair stage (`flow/scripts/post_route_eco.tcl`, run as
  `make flow-LEVEL-eco` on a routed database) that reroutes every signal
  wire from the kept global routes (`ECO_REROUTE = all`). `make
  flow-LEVEL-final` runs it once on each routed database whose checksum it
  has not stamped, before fill and GDS. It ran on the top in run 32 and
  on the partition in runs 26 (earlier RTL) and 35.

- A threshold-voltage swap stage on the routed database
  (`flow/scripts/vt_swap_stage.tcl`, run as `make flow-LEVEL-vt-swap`,
  and by `make flow-LEVEL-final` after the repair). The kit's three
  threshold voltages share each cell's footprint, pins and routing
  obstructions, so a swap moves no wire. Setup paths get faster cells
  where hold keeps its margin, hold paths slower ones where setup keeps
  +3 ps, drivers of nets over their slew limit SLVT, and a variant's file
  names clock-tree cells to swap. On run 35's partition three rounds took
  setup from -90.0 ps on 354 endpoints to -57.3 ps on 18, the `pma_*`
  inputs from -61.3 ps to met, hold from -4.8 ps to met and the slews over
  the limit at the slow corner from 108 to 73 (runs 37, 38 and 40; runs
  record, section 43).
- The routed-database stages load the database without constraints and
  read the SDC once, after the extracted parasitics, so that their port
  budgets are taken against the same reference registers as sign-off's;
  their slack before any change equalled sign-off's on runs 35 and 37.
- The partition's `clocks` check passes on runs 38 and 40 (RTL of 0278a21, after the hand-run clock edits): every port
  register within 47.05 ps of the mean clock arrival at every corner,
  after one leaf buffer of deskew lane 1 went to SLVT.
- The partition's timing views carry the constraints' derates on their
  setup and hold values (`flow/scripts/view_derates.tcl`, run by
  `abstract.tcl`): OpenROAD's `write_timing_model` writes nominal delays,
  and a check value is not derated at the top, so the top read the
  `pma_*` window about 30 ps wider at each side than flat timing did. With
  the derated views the top's sign-off and flat timing agree within about
  5 ps there (runs record, sections 45 and 47).
- The top's signal slews are met (22 pins over in run 42), and its
  register clock pins over 60 ps went from 45 to 7, after four buffers of
  the ungated register tree moved to their loads and every signal wire was
  routed again (run 47; `make flow-LEVEL-eco-clock` with `ECO_REROUTE=all`,
  and `ECO_REPAIR=design` for the slew repair alone).

RTL freeze: the RTL was frozen at commit 42ec3f1. A later RTL change needs
a reason from a report, a review finding or a failing test. Two have been
made. The lane store's assertions changed at e6ad9f2, after the gate-level
check found them firing before the first reset, with the logic unchanged.
At 0270ad7 the marker engine serves its lanes in fixed turns instead of by
priority, for the failing bench case of bursty line rate with lane skew
inside the tolerance. There a lane served last was served again at once,
so two of its blocks reached the write crossbar 5 cycles apart and overran
its staging register while the earlier one waited for write port 3, and
the group never aligned. In fixed turns a lane's blocks leave at least 8
cycles apart (specification, section 3.2). The case now passes as a phase
of the bench's `rates` run, and mutant 2 of the pipeline model (service by
priority) reaches the overrun (protocol models document, rule M5). The
turn counts' ten flops took the partition past 32 chains of 350 flops, so
the partition declares 33 chains and the top 148 scan ports (0278a21). The
change called for new layouts of both levels, since runs 9 to 26 are of
the earlier RTL. Runs 28 and 35 (partition) and 31, 32 and 36 (top) are
those layouts. Five bugs, each with a bench case that fails on the RTL
before it, were mended at 246ccb5 (partition: root gate, marker match,
crossbar rate), 00cb603 (top: group read start, slip judgement) and
4b9245e (the crossbar again, after the first form put the port grant
ahead of 1,312 local registers and run 51's global route started its
setup repair at -430.2 ps). They call for new layouts of both levels;
runs 53 and 54 took them to global routing, run 55 routed the partition,
and run 56's detailed route of the top did not finish.

Open (each sign-off miss has its row and figure in `signoff/pending`):

- Neither level of the present RTL is signed off. The partition's run 55,
  with the flow of `make signoff` (variant `base`), routed with no
  violation in 3 hours 13 minutes and ended at -29.3 ps of setup (TNS
  -90.9 ps) and +2.6 ps of hold after the swap stage, the worst path from
  a lane group's `local_round` through the write port's grant. Its
  global route had no overflow once a band at 30% density under each
  memory pair kept cells from the mouths of the pairs' channels, and its
  setup repair there ended at -6.0 ps (run 53, without the bands, at
  -192.1 ps, after which its incremental route stopped on congestion).
  The top's run 56, on run 55's clock-tree views, reached global routing
  with no overflow, setup -64.0 ps and hold -39.8 ps at fast, both at
  `pma_*`, the window below. Its detailed route was ended by the
  machine's out-of-memory killer in its first iteration, beside run 55's
  route and a CI run, so the top has no routed layout of the present RTL
  (runs record, section 52). The sign-off misses below of runs 40 and 47
  are of the RTL of commit 0278a21, and each still needs a run on the
  present layouts.
- Run 55's detailed route took 3 hours 13 minutes on 10 threads, and a
  partition route with every wire routed again after a repair would take
  as long, so the partition's flow now ends with extraction and
  threshold-voltage swaps after its route, and no repair that moves a
  cell. `make signoff` still runs a full route of each level, which does
  not fit in one working session on this machine.
- The top's static crossing now names the partition's read-data bits 20
  to 31 one by one. The `crossings` check, which fails a name that
  matches nothing, runs only in a full sign-off on a routed top, and has
  not run on this entry.
- Where the members' overhead blocks lie one block apart and the group
  aligns in a period in which they fall in different pairs, the members
  stay one pair apart, and a word that joins one member's last pair of a
  row with another's first pair of the next waits for that row: 46 cycles
  end to end for one block in the mixed-parity phase of the
  `fabric_reset` run, whose word figures read 22, 5 and 27. That input
  is one block of skew, outside the zero-skew latency target, and the
  specification does not yet say which of the two alignments the group
  takes.
- The lane-store check of commit 11c7c06 stands at the edge of the
  bursty skew tolerance, where the store really fills to its last entry,
  and catches its mutant only when PHY 1 starts in the second turn of the
  marker engines. A change to how PHY 1 starts in that phase (its turn or
  its lane map) could leave the mutant uncaught without failing any run.
- The reference model counts a group restart only when the group was
  aligned, while the RTL also counts a stop from its start state in
  `GRP_ERRORS`; its committed vectors do not exercise the difference.
- The word and place checks of the `fabric_reset` run's mixed-parity
  phase have not been seen to fail on a bad input.
- The inter-PHY skew case beyond the tolerance delays a member by four
  cycles more than the tolerance at `pma_*`, so that the matcher turns
  keep its skew at `blk_*`; skews of one to three cycles beyond the
  tolerance at `blk_*` are not tested.
- Partition setup on run 40 (RTL of 0278a21): -57.3 ps at the slow corner on 18
  endpoints (TNS -0.30 ns), from the crossbar's group flags into
  `u_rd.flush_all` and `u_rd.overflow`, the MBIST comparator behind memory
  2's read data and crossbar lane 17. Their largest stages are long wires
  behind small drivers (an OR4x1 206 ps behind a 39 fF net, memory 2's read
  data 471 ps across the die), which a threshold voltage does not mend.
  A placement repair with the incremental route estimated -28.3 ps, but
  when run through (run 43) the 560 nets that it routed again came out
  longer and it read -69.4 ps, so it was not kept (runs record, sections
  43 and 46). The slowest stages are wires: 109 to 117 ps of wire delay
  with 326 to 350 ps of slew behind BUFx4f and BUFx6f drivers. Run 48
  put a repeater on each of the 191 nets with a load over 280 ps
  (`eco_split_slow_nets`, `flow/rx_phy/eco_edit_r35.tcl`) and routed its
  3,908 nets again with no violation, but some of those wires came out
  far longer than before (50.2 fF between two cells 32 um apart), and it
  read -230.6 ps; it was not kept (runs record, section 48). The
  partition's setup needs a new placement, with the repeaters in it, and
  a new route. Run 50 started one from run 28's global placement with
  the repair's slew margin at 40%: at the global route it buffered 960
  nets (run 28: 320) and the setup repair started from 422 failing
  endpoints (run 28: 728); it was stopped before the detailed route
  (runs record, section 50).
- The partition's slews: 73 pins over the 320 ps limit at the slow
  corner, 47 at typical and 43 at fast (108, 49 and 43 on run 35), at
  the far ends of long wires, whose own resistance and capacitance give
  the slew (run 48's repeaters, not kept, above).
- The partition's one routing violation, a metal spacing on M4 between
  `blk_data[63]` and memory 0's edge, a stub of the wire from the port's
  buffer, which stands west of memory 0, round the memory to its pin on the
  north edge. Run 45 moves the buffer under its pin
  (`flow/rx_phy/eco_edit_r34.tcl`, `make flow-rx_phy-eco-edit`), but its
  detailed route stopped on DRT-1231 and then for the machine's memory;
  run 48 moved it too and routed with no violation, but was not kept for
  its setup.
- The `pma_*` interface at the top on run 47: setup -46.8 ps at the slow
  corner (720 endpoints, TNS -17.96 ns) and hold -12.5 ps at the fast
  corner in every mode (118 endpoints, TNS -0.66 ns). Every partition
  misses setup (-34.8 to -46.8 ps); only `u_phy0`, whose clock arrives
  last after 95 um of wire, misses hold, and the other three meet it by
  3.2 to 21.8 ps (runs record, section 48). The window between
  the two is about 73 ps short. The input delay counts from the top's mean
  register, clocked about 760 ps after `core_clk` at the slow corner, and
  the lane input registers inside the partitions about 684 ps after it, on
  clock paths that share only the port and its first buffer, so the 5%
  derates take about 67 ps of the slow corner's window and 42 ps of the
  fast corner's; a hold buffer costs about twice its fast-corner delay at
  the slow corner. Clock-tree threshold voltages do not mend it (a probe
  with every clock buffer of both levels in SLVT gained 11 ps). It closes
  only with less insertion delay at both levels: new trees whose gated
  branches are shallower, so that the chains that balance the levels
  (about 190 ps ahead of the group gate, about 350 ps ahead of the lane
  input registers) shrink (runs record, section 45).
- The top's register clock slews on run 47: 7 pins over the 60 ps limit
  at the typical corner (97.3 ps at `u_grp_regs.cfg_req[1]`), each at the
  far end of a long wire from a buffer at its other end. Run 49 moves the
  seven buffers along their wires (`flow/rx_group/eco_clock_t34.tcl`),
  but its detailed route of the 135 nets around them stopped twice on
  DRT-1231 at scan pins; it needs every signal
  wire routed again, as run 47 was (runs record, section 49).
- Flat timing across both levels on runs 40 and 47: setup -57.3 ps at
  the slow corner (TNS -24.87 ns), the partition's own paths into
  `u_rd.flush_all` and then the lane input registers behind `pma_*` at up
  to -52.1 ps; hold -16.7 ps at the fast corner (TNS -1.35 ns) at the same
  registers. Its gap to the top's sign-off at `pma_*`, about 30 ps on
  runs 40 and 42, was the views' missing derates, and is about 5 ps now.
- The top's `levels` check, since the partition is not signed off.
- The partition's port registers on the layout that `make signoff`
  builds: run 55 has 81 of 873 outside the 47.05 ps window (run 28: 105).
  Its static drop is within the share on run 55 (0.340% on VDD, 0.304% on
  VSS), which closes review finding R7 at the partition for the present
  layout.
- `make signoff` (both levels from a clean checkout to GDS and sign-off)
  has not been run end to end. On this machine the partition's detailed
  route alone took over three hours beside other work (run 55), and the
  top's route after its repair still routes every wire again, so the
  stages have been run one by one from saved databases.
- The partition is three times its planned size, and the top's own logic
  1.35 times.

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
