.. ----------------------------------------------------------------------------
.. runs.rst  Flow runs and what each decided
.. ----------------------------------------------------------------------------

=====================================
Teramo-PCS receive group: flow runs
=====================================

1. Runs table
=============

Every run is of the flow in ``flow/`` at the slow (SS, 0.63 V, 100 C) and
fast corners, with scan flops swapped in, clock gates, 5% derates and the
locked uncertainty. Placement timing uses ideal clocks, later stages the
built tree. Timing columns are the flow's own figures with estimated or
global-route parasitics, not sign-off's. The runs are listed in the
following table.

===  ============  =======================  ==============  ==========  ========  ====================  ========  =====  =============
no.  level         RTL                      stage           WNS (ps)    TNS (ps)  hold WNS slow / fast  overflow  DRC    cell area um2
===  ============  =======================  ==============  ==========  ========  ====================  ========  =====  =============
1    ``rx_phy``    f51fe54, L = 2           placement       +23.0       0         +6.7 / -0.8           n/a       n/a    10,597.7
2    ``rx_phy``    f51fe54, L = 1 to 4      synthesis                                                                    see record
3    ``rx_group``  f51fe54, views of run 1  placement       -84.8       -978.0    -26.8 / -51.0         n/a       n/a    3,519.9
4    ``rx_phy``    L = 4                    placement       +11.7       0         +7.1 / -2.7           n/a       n/a    10,345.5
5    ``rx_group``  L = 4, views of run 4    placement       +61.6       0         -26.3 / -51.7         n/a       n/a    3,470.0
6    ``rx_phy``    e89e9b8                  placement       +17.5       0         n/a / -0.8            n/a       n/a    10,333
7    ``rx_group``  e89e9b8, views of run 6  placement       +65.5       0         n/a / -51.7           n/a       n/a    3,468
8    ``rx_phy``    07374e4                  global route    -13.7       n/a       n/a / -142.6          3,271     n/a    see record
9    ``rx_phy``    42ec3f1                  global route    -96.8       -3,156    n/a / -268.4          0         n/a    11,043
10   ``rx_phy``    42ec3f1, tree of run 9   detailed route  see record                                  0         10433  11,043
11   ``rx_group``  42ec3f1, views of run 9  detailed route  -116.9      -3,326    n/a / -31.9           0         6370   5,105
===  ============  =======================  ==============  ==========  ========  ====================  ========  =====  =============

Runs 4 and 5 were made on the RTL of the commit that first records them in
this table. Hold at placement is before the clock tree and hold repair.

2. Run 2: lanes per matcher
===========================

The partition was synthesized at each value of ``LANES_PER_MATCHER`` to set
it nearest the planned 26,000 cells. The counts are in
``rx_phy_lanes_per_matcher.txt``. Every value is far over the plan, because
the 20 lane front ends alone take about 27,000 generic gates and the
crossbar's two registered stages about 26,000. The value 4 gives the fewest
cells of the values that serve all 20 lanes, so it was chosen. The row for 3
in that file was made before the RTL gave the last matcher the two leftover
lanes, so it served only 18 lanes and its count is not valid. At 4 the
partition latency is 22 cycles, at its limit.

3. Run 3 and run 5: top timing
==============================

Run 3 placed the top on the views of run 1 and missed setup by 84.8 ps on 25
endpoints. Run 5 placed it on the views of run 4 and met setup with 61.6 ps
to spare. The worst path of run 5 runs from the packer's ``blk_ready``
register to the partition's pin, where the partition's view asks for
487.7 ps of setup (its ``blk_ready`` is used unregistered in the read
decision). Excerpts are in ``rx_group_place_report.txt``. Hold at the fast
corner (-51.7 ps) is for clock tree synthesis and hold repair, which have not
run yet.

4. Runs 6 and 7: setup repair after detailed placement
======================================================

Runs 6 and 7 add setup repair after detailed placement and a setup false
path from the top's ``scan_in`` and to its ``scan_out`` in the functional and
MBIST modes, where hold stays checked. Without it the 700 um from the west-end
scan pins to the fourth partition gave -84.8 ps. Excerpts are in
``rx_phy_place.txt`` and ``rx_group_place.txt``. The top's ``cfg_*`` nets
reach the first partition 630 ps after the clock, over the partition's
450 ps budget, which is open. The hold misses at the fast corner are shift
paths on ``fabric_clk`` and one memory pin, for repair after the clock tree.

5. Run 8: global routing overflow at the partition's memories
==============================================================

Run 8 took the partition from synthesis through the clock tree into global
routing, the first run to go past placement. Global routing did not converge.
After 25 of its 30 congestion iterations the report still held 2,539 gcells
over capacity (3,271 tracks of overflow, 2,398 of them horizontal), and the
run was stopped there. Every overflowing gcell lay in the north band of the
partition, over the four memories and in the 10.8 um channels between each
facing pair, where the memories block M2 to M4 and the 300 memory pins of a
pair leave towards the crossbar. The rest of the partition had none. The
following lines show the gcell counts per region of the congestion report
(18 columns of 9.9 um, north band rows only).

::

   0    0    0  248    0  167    0    0    0    0    0    0  107    0  175    0    0    0
   0    0    0  252    0   75    0    0    0    0    0    0  126    0  238    0    0    0
   0    0    0  202    0  174    0    0    0    0    0    0  111    2  207    0    0    0
   0    0    0  215  249  157    0    0    0    0    0    0  201  214  151    0    0    0

The clock tree of run 8 also showed two faults. The tree builder balanced the
gated branches with chains of delay buffers, and the registers' clock
arrival at the slow corner spread from 460 to 620 ps (mean about 525 ps).
Hold repair after the tree inserted 2,508 buffers and left 235 endpoints
failing, the worst by 142.6 ps, all on scan inputs (SI). The shift paths from
``scan_in`` to the first flop of each chain need about 150 ps of delay, but
the flow timed ``scan_in`` with the functional budget of 750 ps, which left
those paths only 87 ps of setup slack, so the repair could not add it.

The fixes went into run 9: the channels between facing memories are widened
to 14.04 um and kept free of logic by soft placement blockages down to 5 um
below the memories, the tree builder estimates clock wires on M5 and builds
with BUFx12, the flow times ``scan_in`` with 250 ps (the functional modes
hold ``scan_en`` at 0, where no ``scan_in`` path is timed), and every chain
ends on a flop with a synchronous reset, so that ``scan_out`` is known after
reset.

6. Run 9: the partition routes globally, repair does not converge
=================================================================

Run 9 carried the fixes of run 8. Global routing ended with no overflow
after its congestion iterations (3,767 tracks over at the fifth, 7 at the
twentieth). The clock tree at the slow corner, with parasitics estimated
from placement, now reaches the registers between 325.5 and 441.7 ps (mean
371.2 ps) and the memories at 345.1 ps, against a spread of 460 to 620 ps in
run 8 (``scripts/clock_tree_report.tcl`` on ``4_cts.odb``). Repair after the
tree met setup (+1.7 ps) and left hold within 2 ps of its 10 ps margin, with
2,719 hold buffers.

Global-route parasitics then showed setup at -152 ps on 2,643 endpoints,
most of them long crossbar nets between the port groups and the lane
arbiters. Repair took 40 minutes to reach -96.8 ps (127 endpoints, the worst
on ``scan_out[7]``, whose chain now ends on a flop further from its pin). Hold
repair then started at -268.4 ps on 1,000 endpoints, all at the memories'
write data pins, and after 30 minutes had gained only 20 ps, with a detailed
placement of 77,000 cells after each batch. The run was stopped there.

The partition's global-route repair is skipped from run 10 on
(``SKIP_INCREMENTAL_REPAIR``), and setup and hold are to be repaired on the
routed database by a post-route stage. The ``scan_out`` setup path is false in
the functional and MBIST modes at both levels, with its reason in the SDC.

7. Run 10: the partition without global-route repair
====================================================

Run 10 starts from run 9's clock tree database and routes with no repair
after global routing. Global routing again ended with no overflow (M2 67%,
M3 56%, M4 44%, M5 23% of the derated tracks). Detailed routing was started
with 7 threads beside the top's run and was restarted with 14 once the top's
run had been stopped. The picture of its placement after global routing is
``rx_phy_grt_run10.png``, where the channels between the facing memories
stand free of logic.

Detailed routing converged slowly. Its iterations ended with 47,281, then
34,294 and then 10,433 violations, and the run was stopped at the end of the
session while the fourth iteration ran. It has no routed database yet. The
next run restarts detailed routing from its saved global-route database
(``5_1_grt.odb``).

8. Run 11: the top on views of the partition's tree
===================================================

Run 11 placed and routed the top on partition views written from run 9's
clock tree database (``ABSTRACT_SOURCE = 4_cts``, one session a corner), so
that it could start before the partition was routed. Its synthesis gave
21,614 cells of the top's own logic. Two findings came from it.

First, views written from a placed database without a tree carry a
``max_clock_tree_path`` of 24.6 ns, the delay of the unbuffered clock net
over 11,200 sinks, and the tree builder balanced the top's registers to it
with 4,904 delay buffers (about 24 ns of latency). Views are therefore
written only from a database with a built tree, with propagated clocks. From
run 9's tree the view gives 503.6 ps at the slow corner, and the top's tree
balanced its registers to it.

Second, the top's hold repair needed 4,791 buffers after the tree and 211
after global routing, and left -31.9 ps at the partitions' ``pma_data``
pins, where each top pin lies directly below its partition pin and the
partition's view asks for its internal insertion delay as hold. Global
routing ended with no overflow (M2 18%, M6 21%, M7 0.1%). The worst setup
path of the flow (-116.9 ps) runs from ``scan_en`` to the test pin of a clone
of the group clock gate, which the flow times from the mean clock arrival at
941 ps; sign-off holds ``scan_en`` constant in the functional modes and
times it at 10 ns in shift mode.

Detailed routing ended its first iteration with 6,370 violations and its
second stood at 8,909 after 20% of the die. It was stopped there for time.
The top has no routed database yet. The picture of its placement after
global routing is ``rx_group_grt_run11.png``.

9. Run 10's global route read one corner at a time
==================================================

Run 10's global-route database was timed again in a session of its own for
each corner, with the flow SDC, propagated clocks and global-route
parasitics (``read_guides``, ``estimate_parasitics -global_routing``). The
figures differ widely from those that run 9's flow printed after its repair
of slews at the same stage:

==============================  ==================  ===================
reading                         setup WNS (ps)      hold WNS (ps)
==============================  ==================  ===================
run 9, flow, after slew repair  -269.0 (2,643)      -268.4 (1,000)
run 10, slow corner alone       -5.3 (2)            -37.9
run 10, fast corner alone       met                 -32.0
run 10, both corners loaded     -5.3                -37.9
==============================  ==================  ===================

Run 9's repair of slews inserted 847 buffers in 434 nets before its timing
repair, and run 10 has no such repair, so the two databases are not the
same. Which of those buffers moved the memories' clock arrival was not
traced. On run 10 every hold miss is on a ``scan_en`` path, which sign-off
holds constant in every mode, and the two setup misses are a ``scan_out``
path (false in the functional and MBIST modes) and one ``pma_data`` input
at -0.5 ps.

The slew check of the same database found 16 pins over the slow corner's
limit of 320 ps. Eight are the memories' clock pins, each driven alone by
its ICGx1 gate (357 ps), and the rest lie on one register output with a
large fanout. The memories' clock gates are now ICGx4, set in the tree
step and, for run 10's database, in the post-route repair stage, which also
runs ``repair_design`` ahead of its timing repair.

The post-route repair stage (``flow/scripts/post_route_eco.tcl``) was
first tried on a small routed block of the flow's own examples. With the
parasitics extracted in the same session, detailed routing afterwards
stopped on pins of untouched nets ("pin not visited"), because
``extract_parasitics`` drops the router's patches. Extraction now runs in a
session of its own on a copy of the database. The stage then inserted and
routed a hold buffer with no violation left.
