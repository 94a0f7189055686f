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

![rx_group after detailed routing in run 15: the four partitions in a row under the top band with its eight memories, M9 straps north to south](runs/rx_group_final_run15.png)

![rx_phy after detailed routing in run 12: the four memories along the north edge, signal routing on M2 to M5 under the M5 and M6 straps](runs/rx_phy_final_run12.png)

## Targets and results

Bench figures come from the workload run of the top testbench at commit
42ec3f1. Layout figures name their run in `runs/runs.rst`. The RTL of every
run from run 9 on is that of commit 42ec3f1 (run 18 on: e6ad9f2, whose
logic is the same). The partition's sign-off figures come from `signoff
run signoff/rx_phy.toml -D variant=r18`, in full, on run 18's routed
database before any post-route repair, with the configuration of commit
aa90828 (excerpt in `runs/signoff_rx_phy_run18_full.txt`); run 12's
figures are in `runs/signoff_rx_phy_run12_15f1d98.txt`. The top's sign-off
figures come from `signoff run signoff/rx_group.toml -D variant=r12 -D
partition=r9g` on run 15, with the configuration of commit 73575a6 (record
in `runs/signoff_rx_group_run15.txt`), and from the runs of single checks
at commits 1b8cc1c and e6ad9f2 that `runs/runs.rst` names. Figures of runs
17 and 19 to 23 are the flow's own or estimates of the flow's drop
analysis, not sign-off's. A clean-checkout `.ci/run` passed at commit
5e34230.

| target | limit | result | source | state |
|---|---|---|---|---|
| `phy_gbps` (lowest PHY) | >= 103.125 | 103.144 | bench, 42ec3f1 | met |
| `group_gbps` | >= 412.5 | 412.577 | bench, 42ec3f1 | met |
| `phy_latency_cycles` | <= 22 | 21 (design depth 22) | bench, 42ec3f1 | met |
| `top_latency_cycles` | <= 8 | 4 (top pipeline 5) | bench, 42ec3f1 | met |
| lines and branches covered | >= 90% | top 98.2% / 97.5%, partition 99.6% / 99.0% | `.ci/run` at 9a9698f | met |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 18 of 20 (bench of 4bf1613); top 26 of 30 and 18 of 20 (bench of 4fa0ebc) | `signoff --only mutants` | met |
| partition cells (plan 26,000, ceiling 52,000) | | 78,357 synthesized, signoff `size` passes | run 12 | over plan |
| top cells of its own logic (plan 16,000) | | 21,614 synthesized | run 11 | over plan |
| global route overflow | 0 | 0 at both levels | runs 10 and 14 | met |
| partition routed, GDS | clean | run 18 routed with no violation and streamed; signoff `routing`, `drc` and `lvs` pass | signoff on run 18 at aa90828 | met |
| partition setup, slow corner | >= 0 | -151.6 ps (549 endpoints), before any post-route repair; typical and fast corners met; the repair of run 21 estimated -37.9 ps before its reroute failed | signoff on run 18 at aa90828; run 21 | open |
| partition hold | >= 0 | -91.4 ps slow, -107.6 ps fast (repair left to the routed database); the repair of run 21 estimated +3.7 ps | signoff on run 18 at aa90828; run 21 | open |
| top routed, GDS | clean | routed with no violation and streamed with the partitions' layout; signoff `routing`, `drc` and `lvs` pass | run 15 | met |
| top setup, slow corner | >= 0 | -169.0 ps (769 endpoints, packer to the partitions' `blk_ready`); run 23 at global route: -179.0 ps, all but two endpoints at the partitions' `pma_*` pins | signoff on run 15; flow on run 23 | open |
| top hold | >= 0 | -7.0 ps slow, -2.8 ps fast (a scan input, a configuration register) | signoff on run 15 | open |
| flat timing across both levels | >= 0 | setup -558.9 ps slow, -146.4 ps fast; hold -232.4 ps slow, -150.0 ps fast (the partition's own paths) | `scripts/flat_timing.tcl` on runs 12 and 15 | open |
| SLVT share | <= 25% | 14.9% (`rx_phy`) | run 10 at global route, `scripts/check_layout_targets.py` | met |
| flops behind clock gates | >= 90% | 95.8% of 11,200 (`rx_phy`) | run 10 at global route | met |
| idle power, standard cells | <= 15% of full load | 7.1% (RTL activity on the final netlists with their typical-corner parasitics) | `scripts/power_ratios.py` on runs 12 and 15 | met, estimate |
| partial-load power, standard cells | <= 35% of full load | 33.2% (as above) | as above | met, estimate |
| no memory enabled in idle, enables only on valid accesses | | 0 and 0 on all 24 memories | `scripts/macro_enables.py` at 4fb5b5b | met in RTL simulation |
| static drop, partition share at full load | <= 0.4% | 0.571% VDD, 0.547% VSS at a rail end beside a memory; the changed grid of run 22 is estimated at 0.315% and 0.367% at the tree | signoff `ir` on run 18 at aa90828; estimate in runs record section 26 | open |
| static drop, top share at full load | <= 2.0% | 6.52% VDD, 5.93% VSS, with the bumps as sources; the new grid estimated at 1.36% and 1.41% on run 23 at global route | signoff `ir` on run 15 at 1b8cc1c; estimate in runs record section 29 | open |
| static drop at 1.25x full load, top | <= 3% | 8.15% VDD, 7.41% VSS (the full-load figure times 1.25, since a static drop is linear in current) | as above | open |
| MBIST of all 24 memories over AHB | passes | passes in RTL simulation (1,318 cycles) and in every gate-level run | bench, 42ec3f1; signoff `gatesim` on runs 12 and 15 at e6ad9f2 | met |
| gate-level runs, synthesized and final netlists | pass | 24 of 24 on each level, from three random starts and all ones | signoff `gatesim` at e6ad9f2 (top, run 15) and aa90828 (partition, run 18) | met |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in
  `doc/`, with the second review's cases S1 to S5 settled in the design.
- Two Murphi models of the lane map and relock protocol (`make murphi`,
  outside CI), and a Python reference model of both levels
  (`python3 -m unittest model.test_rxpcs`).
- Full-size RTL of both levels in `rtl/`, with `LANES_PER_MATCHER` = 4.
- The top testbench in `tb/`: 12 runs, all passing, with coverage above
  90% at both levels. Against the limit of 40 s, the runs took 33 s with
  `tb/run_bench.sh` on a quiet machine, and 41 s in signoff's bench check
  of a clean-checkout `.ci/run` at a0558d8 while a flow job shared the
  machine, so the limit is not shown met.
- Constraints by mode (`func`, `shift`, `mbist`) for both levels.
- The partition routed to GDS (run 18, on the denser grid, with no
  violation). `signoff run` in full on it passes 24 checks, among them
  lock, design, bench, coverage, mutants, gatesim, structure, size, equiv,
  crossings, placement, macros, grid, routing, drc, lvs, parasitics,
  corners, sdc, constrained, exceptions, power, rtl and goals, and leaves
  ir, slack, clocks and electrical open. Its `record` check failed on
  that run, since runs/signoff.csv still held run 12's slacks; the slack
  figures were recorded again from run 18.
- In the functional and MBIST modes the partition's `scan_in` setup paths
  are false, since `scan_en` is 0 there. The scan shift check proves it:
  it now fails a `scan_in` port that reaches any load other than a scan
  input (a case of its bad input shows it).
- The top routed to GDS on the partition's final views (run 15), with
  its hand-off views (LEF and Liberty, one corner a session). `signoff
  run` in full on it passes lock, placement, size, design, grid,
  parasitics, macros, corners, equiv, coverage, bench, routing,
  exceptions, constrained, power, sdc, rtl, lvs, drc and goals; later
  runs of single checks pass structure, crossings and gatesim.
- Gate-level runs of both levels, from random starts and from all ones.
- The own checks on the final databases: scan shift through all 32
  partition chains and all 144 chains of the top, the four-state reset
  check, clock trees and layout targets pass on runs 12 and 15, and the
  partition's pass again on run 18 (runs record, section 30); flat timing
  runs and fails on runs 12 and 15 (below). The power ratios pass on the final netlists with RTL
  activity; memory enables are checked in RTL simulation.
- A post-route repair stage (`flow/scripts/post_route_eco.tcl`, run as
  `make flow-LEVEL-eco` on a routed database), which reroutes the nets of
  the changed cells and of the cells beside them, or, for the partition,
  every signal wire (`ECO_REROUTE = all`, not yet run). `make
  flow-LEVEL-final` runs it once on each routed database whose checksum
  it has not stamped, before fill and GDS.
- Top mutants: 26 of 30 and 18 of 20 in control logic, passing at
  commit 4fa0ebc (`runs/mutants_rx_group_4fa0ebc.txt`).

RTL freeze: the RTL is frozen at commit 42ec3f1. A later RTL change needs a
reason from a report, a review finding or a failing test. Since then only
the lane store's assertions changed (e6ad9f2, after the gate-level check
found them firing before the first reset); the logic is unchanged.

Open (each sign-off miss has its row and figure in `signoff/pending`):

- Partition timing, slews and clocks. Run 18 carries the settings that
  brought run 17 to -94.2 ps at global routing (placement timed with the
  routed wires' capacitance, memory clock gates beside their memories,
  repair at global routing) and the denser grid, with hold left to the
  repair on the routed database. Routed, it reads -151.6 ps of setup at
  the slow corner (typical and fast met), -91.4 and -107.6 ps of hold,
  268 slews over the limit, 23 port registers outside the 47 ps window
  and 10 clock pins over 60 ps of slew. The post-route repair (run 21)
  estimated -37.9 ps of setup and +3.7 ps of hold, but its incremental
  detailed route of 19,045 nets stopped on DRT-1231 after 80 minutes, so
  no repaired database exists. The repair now routes every signal wire
  again from the kept global routes, which has not run yet. The global
  route detours nets around the memory channels: the MBIST clock leaf
  net runs 329 um for a 42 um span and holds all 10 clock slew misses,
  the worst port register and the worst hold endpoint (runs record,
  sections 25, 27 and 28).
- Partition static drop: 0.571% and 0.547% on run 18 against 0.4%, at
  rail ends beside the memories that the strap pitch left fed from one
  side. The grid generator now puts a strap pair at each such end. Run
  22, placed with it and taken to global routing (setup -94.0 ps, no
  overflow), reads 0.315% and 0.367% in the flow's drop estimate at the
  tree against 0.443% and 0.424% for run 18 by the same method (runs
  record, section 26). It has not been routed or signed off.
- The top's timing: setup -169.0 ps from the packer into the partitions'
  `blk_ready` (a BUFx3 drives 46 fF to the pin), hold -7.0 ps, 52 slews
  over the limit, 72 register clock pins over 60 ps of slew at typical and
  one port register 55.4 ps from the mean clock arrival (47.05 ps
  allowed). The top was routed without repair after global routing. The
  post-route repair of run 16 reached -142.4 ps of setup and +9.5 ps of
  hold before rerouting (the nets into the partitions' pins could not be
  buffered), and its detailed routing stopped in the third iteration with
  DRT-1231 on an untouched pin, so it has no routed database.
- The top's static drop, 6.52% on VDD and 5.93% on VSS against 2.0% (and
  so 8.15% and 7.41% at 1.25 times full load, review finding R7). The
  grid generator now makes the M7 to M9 mesh denser and wider, places
  the top's memory pairs midway between a VDD and a VSS bump column with
  M5 at half pitch over them, and the bump points stand on every strap
  under each pad. The flow's drop analysis reads 1.41% on VDD and 1.45%
  on VSS on the placed top of run 20 (section 24), and 1.36% and 1.41%
  on run 23's global-route database (section 29). Run 23's detailed
  route was stopped unfinished, so no routed top has used the new grid.
- The `pma_*` interface across both levels: with a minimum input delay
  of 0 the partition's input paths need hold buffers worth about 180 ps
  at the slow corner, and with about 700 ps of clock latency on each side
  the top reads -81.6 ps of setup at global routing on all 721 partition
  `pma_*` pins with the tree views (run 19, section 23) and -179.0 ps on
  1,221 of them with run 18's routed views (run 23, section 29). The
  SerDes' minimum output delay is asked for in the integration notes,
  section 3.
- `make signoff` (both levels from a clean checkout to GDS and sign-off)
  has not been run end to end.
- Flat timing across both levels fails on the partition's own paths
  (-558.9 ps setup and -232.4 ps hold at the slow corner).
- The top's `levels` check fails, since the partition's own sign-off
  fails.
- The partition is three times its planned size, and the top's own logic
  1.35 times.
- Flat timing through the partitions' pins at the slow corner (runs 12
  and 15): `cfg_*` +64.0 ps, `sts_*` +33.5 ps, `pma_*` -40.0 ps,
  `bist_*` -35.8 ps and `blk_ready` -247.1 ps of setup. The `cfg_*`
  copies, registered per partition, meet their path across both levels.

## Using the repository

`signoff` (installed at /opt/signoff) is the sign-off tool that this project
needs, with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, OpenSTA,
Verilator, Icarus Verilog and Python 3. The CI test command is `.ci/run`.
Other targets:

| command | what it does |
|---|---|
| `.ci/run` | model tests, own checks on their bad inputs, bench, coverage and mutants on both levels, `rx_phy` through global placement with its checks, top synthesis, `signoff run --early` on both levels |
| `make bench` | builds the top testbench with Verilator and runs every run |
| `make model` | Python model tests and the Murphi models (needs the rumur package) |
| `make flow-rx_phy-final`, `make flow-rx_group-final` | the flow of each level to its routed database and GDS |
| `make flow-rx_phy-abstract` | the partition's LEF and Liberty for the top, one corner a session |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make own-checks` |
| `make own-checks` | scan shift, four-state reset, layout targets, clock trees, flat timing, memory enables and power ratios |
| `make bump-sources` | the top's bump feed points for the drop analysis, found on the M9 straps of its routed database |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

`build/` holds every result and is never committed.
