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

![rx_phy after detailed routing in run 12: the four memories along the north edge, signal routing on M2 to M5 under the M5 and M6 straps](runs/rx_phy_final_run12.png)

## Targets and results

Bench figures come from the workload run of the top testbench at commit
42ec3f1. Layout figures name their run in `runs/runs.rst`. The RTL of every
run from run 9 on is that of commit 42ec3f1. Sign-off figures of the
partition come from `signoff run signoff/rx_phy.toml -D variant=r9g` on
run 12, with the configuration of commit 4bf1613 (record in
`runs/signoff_rx_phy_run12.txt`).

| target | limit | result | source | state |
|---|---|---|---|---|
| `phy_gbps` (lowest PHY) | >= 103.125 | 103.144 | bench, 42ec3f1 | met |
| `group_gbps` | >= 412.5 | 412.577 | bench, 42ec3f1 | met |
| `phy_latency_cycles` | <= 22 | 21 (design depth 22) | bench, 42ec3f1 | met |
| `top_latency_cycles` | <= 8 | 4 (top pipeline 5) | bench, 42ec3f1 | met |
| lines and branches covered | >= 90% | top 98.2% / 97.5%, partition 99.6% / 99.0% | `.ci/run` at 9a9698f | met |
| mutants caught | 26 of 30, 14 of 20 | partition 26 of 30 and 18 of 20; top 25 of 30 and 18 of 20 | `signoff --only mutants` at 4bf1613's bench | partition met, top open |
| partition cells (plan 26,000, ceiling 52,000) | | 78,357 synthesized, signoff `size` passes | run 12 | over plan |
| top cells of its own logic (plan 16,000) | | 21,614 synthesized | run 11 | over plan |
| global route overflow | 0 | 0 at both levels | runs 10 and 14 | met |
| partition routed, GDS | clean | routed and streamed, 1 short left (M4, `blk_data[109]` at a memory) | run 12, signoff `routing`, `drc` passes, `lvs` passes | open |
| partition setup, slow corner | >= 0 | -558.9 ps (no repair after the tree); -142.5 ps after the post-route repair, before rerouting | signoff on run 12; flow figure of run 13 | open |
| partition hold | >= 0 | -232.5 ps (memory write data); -11.5 ps after the post-route repair, before rerouting | signoff on run 12; run 13 | open |
| top routed, GDS | | global route with no overflow, detailed routing stopped at 1,118 violations | run 14 | open |
| SLVT share | <= 25% | 14.9% (`rx_phy`) | run 10 at global route, `scripts/check_layout_targets.py` | met |
| flops behind clock gates | >= 90% | 95.8% of 11,200 (`rx_phy`) | run 10 at global route | met |
| idle power, standard cells | <= 15% of full load | 7.6% (RTL activity, typical corner, no parasitics) | `scripts/power_ratios.py` at 4761316 | met, estimate |
| partial-load power, standard cells | <= 35% of full load | 34.4% (as above) | as above | met, estimate, 0.6 points of margin |
| no memory enabled in idle, enables only on valid accesses | | 0 and 0 on all 24 memories | `scripts/macro_enables.py` at 4fb5b5b | met in RTL simulation |
| static drop, partition share at full load | <= 0.4% | 0.61% VDD, 0.74% VSS | signoff `ir` on run 12 | open |
| static drop at 1.25x full load, whole group | <= 3% | not run: the top has no routed grid yet | | open |
| MBIST of all 24 memories over AHB | passes | passes in RTL simulation (1,318 cycles); gate-level runs fail from the all-ones start | bench, 42ec3f1; signoff `gatesim` on run 12 | open |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in
  `doc/`, with the second review's cases S1 to S5 settled in the design.
- Two Murphi models of the lane map and relock protocol (`make murphi`,
  outside CI), and a Python reference model of both levels
  (`python3 -m unittest model.test_rxpcs`).
- Full-size RTL of both levels in `rtl/`, with `LANES_PER_MATCHER` = 4.
- The top testbench in `tb/`: 12 runs, all passing, with coverage above
  90% at both levels. The runs took 33 s with `tb/run_bench.sh` and 48 s
  in signoff's bench check, both on a loaded machine, against a limit of
  40 s, which CI's idle run is to show.
- Constraints by mode (`func`, `shift`, `mbist`) for both levels.
- The partition routed to GDS (run 12). `signoff run` in full on it passes
  lock, design, bench, coverage, mutants, size, equiv, crossings,
  placement, macros, grid, drc, lvs, parasitics, corners, sdc,
  constrained, exceptions and power.
- A post-route repair stage (`flow/scripts/post_route_eco.tcl`, as the
  partition's `POST_DETAIL_ROUTE_TCL` and as `make flow-LEVEL-eco`).

RTL freeze: the RTL is frozen at commit 42ec3f1. A later RTL change needs a
reason from a report, a review finding or a failing test.

Open (each sign-off miss has its row and figure in `signoff/pending`):

- Partition timing, slews and clocks: run 12 was routed with no repair
  after the tree, and misses setup by 558.9 ps and hold by 232.5 ps. The
  placement's wire estimate hid long paths across the partition, which
  the routed wires show. Run 13 repairs run 12's routed database
  (-142.5 ps setup, -11.5 ps hold before rerouting); its detailed routing
  was running at the end of the session and it has no database yet. The
  partition's port registers sit up to 128 ps from the mean clock arrival
  against 47 ps.
- Partition static drop (0.61% and 0.74% against 0.4%), one router short,
  and the gate-level runs, which fail from the all-ones start on both the
  synthesized and the final netlist.
- The structure check listed 12 constant outputs (`sts_rdata[31:20]`,
  unused by every register); they are now allowed in the configuration
  with their reason, which no run has checked yet.
- The top was placed, given its tree and globally routed with no overflow
  (run 14, on views of the partition's tree), and was stopped in detailed
  routing. It has no routed database, GDS or sign-off run, so flat timing,
  the group's drop with bump sources at 1.25 times full load (review
  finding R7), the scan shift and four-state checks on the final netlists
  and the top's hand-off views are open. The own checks have run only on
  earlier databases and on their bad inputs.
- Top mutants: 25 of 30 against 26, survivors in `signoff/pending`.
- The partition is three times its planned size, and the top's own logic
  1.35 times.
- The top's `cfg_*` copies are registered per partition; whether they meet
  the partition's 450 ps input budget is open until the top is routed.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

`build/` holds every result and is never committed.
