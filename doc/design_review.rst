.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and the runs that cover them
.. ----------------------------------------------------------------------------

=============================================
Teramo-PCS receive group: design review table
=============================================

1. Findings on the plan
=======================

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below was shown with a failing case. The table gives the case,
its severity, the fix and the test or run that covers it. Testbench runs are
named by their plusargs (``+test=NAME``) in the top testbench, and unit
testbenches by their file in ``tb/unit``.

=====  ===========================================  ========  ==========================================  ===========================================
id     failing case                                 severity  fix                                         covered by
=====  ===========================================  ========  ==========================================  ===========================================
R1     With oldest-first port arbitration,          high      Each write port is granted in read order,   ``lane_map`` (R1 worst map, permuted maps,
       logical lane 0 on a matcher's second lane               the round first, then the lowest logical    latency figure); ``phy_back_tb`` at
       is written 3 cycles late and lanes 18 and               lane. The port queue is a row of the        L = 1, 2 and 4 with 40 random maps each
       19 leave at 23 cycles against 22.                       latency budget.
R2     With every PHY down, the group gate also     high      Partitions are clocked ahead of the group   ``power`` (idle, partial load, wake from
       stopped the partitions' input and enable                gate. Configuration registers and the       idle), ``core_reset`` and ``mbist`` (reset
       registers, so the group never woke. Reset,              core side of every synchronizer are         and MBIST started in idle, configuration
       configuration and MBIST in idle stalled.                ungated. Enables reset open and stay open   write with every PHY down)
                                                               during reset, MBIST and crossings.
R3     A block completed while ``pma_valid`` is     high      Every valid leaving a gated region is       ``workload``, ``rates`` (spread and bursty
       low is held by the closed lane gate and                 qualified by the enable that let it         valid), ``power`` (a PHY taken down with
       taken twice. A partition closing its gate               update. A partition's gate closes only      blocks in flight); the scoreboard fails
       with ``blk_valid`` high repeats a pair.                 24 cycles after its last activity.          on any repeated block
R4     A fabric reset alone replayed a stale        high      Each domain's reset-active state is         ``core_reset``, ``fabric_reset``,
       write. A core reset alone replayed the last             synchronized into the other. Core-side      ``both_resets`` (each reset at its minimum
       command. An access during a core reset was              registers answer ERROR during a core        length in every phase of a crossing, first
       held for the whole reset.                               reset. The end of the fabric reset is       access after each end, both from a random
                                                               stated in fabric cycles.                    start); ``ctl_group_tb``
R5     Marker rows are removed at unrelated         high      The packer holds early members with         ``phy_skew`` (at the tolerance and beyond,
       times in the four PHYs, so the early                    ``blk_ready``, so marker gaps stay in the   marker gap at its worst phase),
       member's group store gained about 25                    lane stores. Top latency counts from the    ``workload`` (latency at zero skew);
       blocks and the tolerated skew fell to                   last member's part of a word. The skew      ``grp_core_tb``
       about 144 ns. Top latency reached 19.                   tolerance is stated (spec section 4.2).
R6     At 4 lanes per matcher a registered          medium    The read side's ready test counts the       ``workload`` and ``lane_map`` at the
       read enable made the read side see the                  block in the port register as stored.       design's L = 4; ``phy_back_tb`` at L = 1,
       write pointers one cycle late, for 23                                                               2 and 4
       cycles.
R7     Scaled from the kit's recorded drops, the    medium    The drop is shared 0.4% partition and       Partition: signoff ``ir`` on run 25, 0.38%
       top would drop 2.0 to 4.0%, over its share.            2.0% top. Bumps are fed as points along     on VDD and 0.36% on VSS with strap pairs at
                                                              the straps under each pad. Memories get     the rail ends by the memories (met; run 18
                                                              M5 straps of their own, and the top's M7    read 0.571% and 0.547%). Run 28, on the
                                                              to M9 are made denser and wider (grid       turn RTL, read 0.410% and 0.443%, at clock
                                                              study, runs record section 18).             buffers left beside a rail end and midway
                                                                                                          between strap pairs; run 35, after those
                                                                                                          were moved, reads 0.38% and 0.38% (met).
                                                                                                          Top: signoff ``ir`` on run 32 with bump
                                                                                                          sources, 1.64% on VDD and 1.51% on VSS, so
                                                                                                          2.05% and 1.88% at 1.25 times full load
                                                                                                          (met at the top; run 15 on the old grid
                                                                                                          read 6.52% and 5.93%)
R8     Two memories stacked against each side       medium    The four memories stand in a row flush      ``scripts/check_floorplan.py`` in CI
       edge take 67 um of an 84 um partition and               with the north edge as two facing pairs.    (input registers within 10 um of their
       push the corner lanes' input registers                  Their channels are 14.04 um wide and kept   pins, macro orientation and position),
       away from their pins.                                   free of logic for the pin routing (runs 8   the placed layout picture in ``runs/``
                                                               and 9).                                     and global routing of runs 9 and 10
=====  ===========================================  ========  ==========================================  ===========================================

2. Second review of the plan
============================

A second reading of the plan and the requirements gave the cases below. The
table gives each case, the outcome and the run that shows it.

=====  ==========================================  ========  ===========================================  ==========================================
id     failing case                                severity  outcome                                      covered by
=====  ==========================================  ========  ===========================================  ==========================================
S1     One member loses marker lock. The packer    high      Fixed. Loss of a member's alignment or       ``power`` (a member drops out and
       stops, the other members' stores and lane              overhead lock, or a store overflow, stops    returns); ``grp_core_tb``
       FIFOs overrun, and on its return old and               ``grp_valid``, empties every group store,
       new blocks are joined.                                 holds ``blk_ready`` high while discarding
                                                              and realigns (spec section 4.4).
S2     A lane's ``pma_valid`` stops for 40 block   high      Fixed. More than 128 low cycles lose block   ``power`` (one lane stopped for 40 block
       times and returns. The lane keeps lock,                lock, which flushes the lane and takes the   times, a PHY taken down and returned with
       the other FIFOs overrun and mixed rows                 PHY out of alignment. Any lane FIFO          new skew); ``fe_am_tb``
       leave as valid.                                        overflow realigns the PHY.
S3     Blocks already in the read pipeline when    high      Fixed. Every valid pair transfers whatever   ``phy_skew``; ``phy_back_tb`` (blk_ready
       ``blk_ready`` falls have no agreed owner,              ``blk_ready`` is. At most 5 pairs follow     toggling, asserts the 5-pair bound);
       so a top that drops them or waits for a                the first low cycle, and the top keeps 18    ``grp_core_tb`` (store filled to exactly
       full store loses blocks.                               blocks of reserve.                           256 entries)
S4     A header error turns a control block's      medium    Fixed. The two flag bits encode data,        ``power`` (an invalid header arrives as
       header into 11, and one sync flag turns it             control, marker and invalid, and an          ``grp_type`` 11 with header 00);
       into a legal data block.                               invalid header reaches ``grp_*`` as type     ``fe_am_tb``
                                                              11 with header 00.
S5     A core reset alone clears the core's copy   high      Fixed. While a domain is in reset or         ``core_reset`` (after an odd number of
       of the fabric toggle, so after an odd                  settling, its copy of the other domain's     accesses, and an MBIST start as the last
       number of accesses the last access (an                 toggle follows the synchronized value        access); ``ctl_group_tb``
       MBIST start) runs again.                               without acting, in both directions.
=====  ==========================================  ========  ===========================================  ==========================================

3. Runs with listed misses
==========================

No testbench run named above fails. The four misses that the first bench
listed (``phy_skew`` at exactly the stated inter-PHY skew and three reset
runs one fabric edge late) were settled at commit 42ec3f1, and sign-off's
``bench`` check passes its 15 items on run 28. R7 was met at both levels
on the earlier RTL (top run 24, partition run 25). On the turn RTL the
top's drop (run 32) meets its share, and the partition's met it again in
run 35 (0.38% on VDD and on VSS), after run 28 had read 0.410% and
0.443%. On the mended RTL the partition's layout from the flow of
``make signoff`` (run 58) reads 0.347% on VDD and 0.381% on VSS; the
top's drop has not been measured on a layout of the mended RTL.
