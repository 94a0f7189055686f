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
locked uncertainty. Placement timing uses ideal clocks. No run has reached
clock tree synthesis, so the overflow and DRC columns are empty. The runs are
listed in the following table.

===  ==========  ========================  =========  ========  =========  =====================  ========  =====  =============
no.  level       RTL                       stage      WNS (ps)  TNS (ps)   hold WNS slow / fast   overflow  DRC    cell area um2
===  ==========  ========================  =========  ========  =========  =====================  ========  =====  =============
1    ``rx_phy``  f51fe54, L = 2            placement  +23.0     0          +6.7 / -0.8            n/a       n/a    10,597.7
2    ``rx_phy``  f51fe54, L = 1 to 4       synthesis                                                                see record
3    ``rx_group`` f51fe54, views of run 1   placement  -84.8     -978.0     -26.8 / -51.0          n/a       n/a    3,519.9
4    ``rx_phy``  L = 4                     placement  +11.7     0          +7.1 / -2.7            n/a       n/a    10,345.5
5    ``rx_group`` L = 4, views of run 4     placement  +61.6     0          -26.3 / -51.7          n/a       n/a    3,470.0
6    ``rx_phy``  e89e9b8                   placement  +17.5     0          n/a / -0.8             n/a       n/a    10,333
7    ``rx_group`` e89e9b8, views of run 6   placement  +65.5     0          n/a / -51.7            n/a       n/a    3,468
8    ``rx_phy``  07374e4                   global     -13.7     n/a        -142.6 / n/a           3,271     n/a    see record
                                              route
===  ==========  ========================  =========  ========  =========  =====================  ========  =====  =============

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
