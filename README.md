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

![rx_group after global routing in run 11: the four partitions along the south edge, the top band with its eight memories above](runs/rx_group_grt_run11.png)

## Targets and results

Bench figures come from the workload run of the top testbench at commit
42ec3f1 (`signoff run signoff/rx_group.toml --only lock,design,bench`).
Layout figures name their run in `runs/runs.rst`. The RTL of every run from
run 9 on is that of commit 42ec3f1.

| target | limit | result | source | state |
|---|---|---|---|---|
| `phy_gbps` (lowest PHY) | >= 103.125 | 103.144 | bench, 42ec3f1 | met |
| `group_gbps` | >= 412.5 | 412.577 | bench, 42ec3f1 | met |
| `phy_latency_cycles` | <= 22 | 21 (design depth 22) | bench, 42ec3f1 | met |
| `top_latency_cycles` | <= 8 | 4 (top pipeline 5) | bench, 42ec3f1 | met |
| lines and branches covered | >= 90% | top 98.2% / 97.5%, partition 99.6% / 99.0% | `.ci/run` at 9a9698f (bench and RTL of 42ec3f1) | met |
| mutants caught | 26 of 30, 14 of 20 | 22 of 30, 18 of 20 (both levels) | `.ci/run` at 9a9698f | open |
| partition cells (plan 26,000, ceiling 52,000) | | 78,357 synthesized, 79,248 after the tree and global routing, at `LANES_PER_MATCHER` = 4 | runs 9 and 10 | over plan |
| top cells of its own logic (plan 16,000) | | 21,614 synthesized | run 11 | over plan |
| global route overflow, `rx_phy` | 0 | 0 | run 9 | met |
| setup and hold, every mode, both corners | closed | not signed off; flow figures on global-route parasitics: partition -96.8 ps setup, -268.4 ps hold before repair stopped | run 9 | open |
| SLVT share | <= 25% | 14.9% (`rx_phy`) | run 10 at global route, `scripts/check_layout_targets.py` | met |
| flops behind clock gates | >= 90% | 95.8% of 11,200 (`rx_phy`) | run 10 at global route, `scripts/check_layout_targets.py` | met |
| idle power, standard cells | <= 15% of full load | 7.6% (12.4 of 164.3 mW; RTL activity, typical corner, no parasitics) | `scripts/power_ratios.py` at 4761316, netlists of runs 10 and 11 after global routing | met, estimate |
| partial-load power, standard cells | <= 35% of full load | 34.4% (56.6 mW; as above) | as above | met, estimate, 0.6 points of margin |
| no memory enabled in idle, enables only on valid accesses | | 0 and 0 on all 24 memories | `scripts/macro_enables.py` at 4fb5b5b | met in RTL simulation |
| static IR drop at 1.25x full load | <= 3% | not run |  | open |
| MBIST of all 24 memories over AHB | passes | passes in RTL simulation (1,318 cycles) | bench, 42ec3f1 | final netlist open |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in
  `doc/`, with the second review's cases S1 to S5 settled in the design.
- Two Murphi models of the lane map and relock protocol (`make murphi`,
  outside CI), and a Python reference model of both levels
  (`python3 -m unittest model.test_rxpcs`).
- Full-size RTL of both levels in `rtl/`, with `LANES_PER_MATCHER` = 4.
- The top testbench in `tb/`: 12 runs in about 36 s, all passing, with
  coverage above 90% at both levels. Coverage and mutants run in CI, which
  passed on a clean clone of b18626a with an empty HOME in 37 minutes (with
  a routing run beside it).
- Constraints by mode (`func`, `shift`, `mbist`) for both levels.
- The project's own checks (`make own-checks`), each seen to reject its bad
  input in `tests/cases` (`scripts/bad_inputs.sh`, the quick ones in CI).

RTL freeze: the RTL is frozen at commit 42ec3f1. A later RTL change needs a
reason from a report, a review finding or a failing test.

Open:

- Neither level is signed off. The partition reached detailed routing in
  run 10 with no global-route overflow, and was stopped at the end of the
  session after three router iterations (10,433 violations left). It has no
  routed database or GDS yet. Run 10 has no repair after global routing:
  run 9 showed setup at -96.8 ps and hold at -268.4 ps (the memories' write
  data pins) on global-route parasitics, and its repair there did not
  converge. Setup and hold are to be repaired on the routed database by a
  post-route ECO stage, which is not written yet.
- The top was placed, given its tree and globally routed (run 11, no
  overflow) on partition views from the partition's tree, and stopped in
  detailed routing for time. It has no routed database or GDS.
- `signoff run` in full has not been run on either level, so flat timing,
  the static drop with bump sources (review finding R7), the scan shift and
  four-state checks on the final netlists, and the gate-level MBIST run are
  open. The own checks have run on intermediate databases and on their bad
  inputs only (figures in the table above).
- Mutants: 22 of 30 are caught at each level against a bar of 26. The
  survivors are listed in `tb/pending` with their causes.
- The flow's partition views must come from a database with a built tree:
  views from placement carry a clock tree path of 24.6 ns (run 11).
- The partition is three times its planned size, and the top's own logic
  1.35 times.
- The top's `cfg_*` copies are now registered per partition; whether they
  meet the partition's 450 ps input budget is open until the top is routed.
- The top's hand-off LEF and Liberty are not written yet.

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
