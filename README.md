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

![rx_phy placed at 941 ps](runs/rx_phy_place.png)

## Targets and results

The bench figures below come from commit 30941ca and the layout figures from
placement runs 4 and 5 of `runs/runs.rst`, made on the RTL of commit 35ad1ec
(the later RTL changes touch only the decode of register writes).
Bench figures are from the workload run of the top testbench
(`signoff run signoff/rx_group.toml --only lock,design,bench`), layout
figures from the flow's placement reports (`make flow-rx_phy-report`,
`make flow-rx_group-report`).

| target | limit | result | state |
|---|---|---|---|
| `phy_gbps` (lowest PHY) | >= 103.125 | 103.144 | met |
| `group_gbps` | >= 412.5 | 412.577 | met |
| `phy_latency_cycles` | <= 22 | 21 (design depth 22, see open items) | met |
| `top_latency_cycles` | <= 8 | 4 (design depth 5) | met |
| partition cells (plan 26,000, ceiling 52,000) | | 78,692 synthesized, 70,827 placed, at `LANES_PER_MATCHER` = 4 | over plan |
| top cells of its own logic (plan 16,000) | | 21,335 synthesized | over plan |
| placed setup WNS, slow corner, `rx_phy` | about -47 ps | +11.7 ps | met |
| placed setup WNS, slow corner, `rx_group` | about -47 ps | +61.6 ps | met |
| SLVT share | <= 25% | 13.7% (`rx_phy`) | met at placement |
| flops behind clock gates | >= 90% | 95.8% (`rx_phy`) | met at placement |
| partition utilization at floorplan | 52% | 54.7% after placement | |
| setup and hold, every mode, both corners, routed | closed | not routed yet | open |
| static IR drop at 1.25x full load | <= 3% | not run | open |
| idle and partial-load power | <= 15%, <= 35% | not run | open |
| MBIST of all 24 memories over AHB | passes | passes in RTL simulation (1,318 cycles) | final netlist open |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and the review table in
  `doc/`, with the second review's cases S1 to S5 settled in the design.
- Two Murphi models of the lane map and relock protocol (`make murphi`,
  outside CI), and a Python reference model of both levels
  (`python3 -m unittest model.test_rxpcs`).
- Full-size RTL of both levels in `rtl/`, with `LANES_PER_MATCHER` = 4, the
  value nearest the planned partition size (`runs/rx_phy_lanes_per_matcher.txt`).
- The top testbench in `tb/`: 12 runs in about 20 s, of which 8 pass. The
  4 that fail are listed in `tb/pending` with their cause.
- Constraints by mode (`func`, `shift`, `mbist`) for both levels, and the
  flow through placement of both levels on the designed floorplan.

Open:

- `tb/pending` lists the misses: the group restarts at exactly the stated
  inter-PHY skew of 224 cycles (220 to 223 align); the end of the fabric
  reset is one fabric edge later than the specification states; the ERROR
  window after a core reset ends up to one fabric cycle late.
- The testbench reads the design's outputs right after each clock edge, where
  Verilator 5.046 already shows the values of that edge, so its latency
  figures can read one cycle low. The bus master was changed to sample before
  the edge; the scoreboard was not yet. The design depths (22 and 5 cycles)
  still meet both limits.
- The top's `cfg_*` nets reach the first partition 630 ps after the clock,
  over the partition's 450 ps input budget. The top's setup false path on
  `scan_in` and `scan_out` in the functional modes rests on the case analysis
  of `scan_en` and needs its proof written down.
- The partition is three times its planned size. Most of it is the 20 lane
  front ends and the crossbar's two registered stages.
- Scan chains are stitched but not yet simulated. Clock trees, routing, GDS,
  the full `signoff run`, flat timing, drop, power and coverage are not run.
  Mutants are not in CI, because the bench does not yet pass whole.

## Using the repository

`signoff` (installed at /opt/signoff) is the sign-off tool that this project
needs, with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, OpenROAD, Verilator
and Python 3. The CI test command is `.ci/run`. Other targets:

| command | what it does |
|---|---|
| `.ci/run` | model tests, floorplan check on a bad input, bench on both levels, `rx_phy` through global placement with its checks, top synthesis, `signoff run --early` on both levels |
| `make bench` | builds the top testbench with Verilator and runs every run |
| `make model` | Python model tests and the Murphi models (needs the rumur package) |
| `make flow-rx_phy-place`, `make flow-rx_group-place` | the flow of each level through placement |
| `make flow-rx_phy-abstract` | the partition's LEF and Liberty for the top |
| `make signoff` | `signoff run` on both levels |

`build/` holds every result and is never committed.
