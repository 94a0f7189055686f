.. ----------------------------------------------------------------------------
.. spec.rst  Receive group specification
.. ----------------------------------------------------------------------------

==============================================
Teramo-PCS receive group: specification
==============================================

1. The design
=============

Teramo-PCS is the receive multilane PCS and PHY-group aligner of a bonded
group of four 100GBASE-R PHYs (IEEE Std 802.3, Clause 82). Each PHY takes 20
PCS lanes from its PMA, locks each lane to its 66-bit blocks and alignment
markers, reorders and deskews the lanes, removes the markers and descrambles
the aggregate stream. The group then aligns the four PHYs on their overhead
blocks and delivers eight blocks a cycle to the group demultiplexer. The kit
is ASAP7 and every level runs at 1.0625 GHz (941 ps in every constraint).

The design has two levels, listed in the following table. The partition is
hardened once and placed four times in the top.

=============  ============  =========  ===========  ===============  ========
level          module        instances  cells (plan) cells (ceiling)  macros
=============  ============  =========  ===========  ===============  ========
partition      ``rx_phy``    4          26,000       52,000           4
top            ``rx_group``  1          16,000       32,000           8
group                                   120,000                       24
=============  ============  =========  ===========  ===============  ========

The ports and registers are specified in the interface document
(Teramo-PCS receive group: interface). Integration rules are in the
integration notes.

2. Rates and sizes
==================

A PCS lane carries 5.15625 Gb/s. The PMA delivers it as one byte with a
valid bit per core cycle, so ``pma_valid`` is high in 165 of every 272 cycles
on average. The derived rates are given in the following table.

=========================================  ===============================
quantity                                   value
=========================================  ===============================
core period                                941 ps (1.0627 GHz)
bits a cycle, one lane                     4.853 (165 x 8 / 272)
one block time on a lane                   12.8 ns, 13.6 cycles
blocks a cycle, one lane                   0.0735 (0.121 with ``pma_valid`` always high)
blocks a cycle, one PHY                    1.471 against 2 of output capacity
blocks a cycle, group                      5.882 against 8 of output capacity
PHY line rate                              103.125 Gb/s
group line rate                            412.5 Gb/s
=========================================  ===============================

The PMA cannot be stalled. A rate is sustained when no block is lost at it.
At ``pma_valid`` always high a PHY receives 2.42 blocks a cycle, more than
its output capacity, so that input rate holds only in bursts that the lane
stores absorb (section 3.4).

@@RATES@@

3. Partition ``rx_phy``
=======================

3.1 Lane front end
------------------

Each of the 20 lane front ends registers its byte and valid at the partition
edge, collects the bits into 66-bit blocks and locks on the sync headers as
Clause 82 states (49.2.13.2.2). A lane without lock tests one candidate
block boundary. Sixty-four valid headers in a row give lock, and an invalid
header moves the boundary by one bit (a slip) and restarts the count. A
locked lane counts invalid headers in windows of 1,024 headers and loses lock
at 65 in one window. A block with an invalid header is passed on with kind
invalid and is never given a legal header.

A lane whose ``pma_valid`` stays low for more than 128 consecutive cycles
has lost its signal. It then loses block lock at once. The longest gap of a
line-rate pattern is 107 cycles (165 cycles in 272 delivered as one burst), so
a lane running at line rate never reaches the limit.

3.2 Marker engine
-----------------

A marker engine serves ``LANES_PER_MATCHER`` lanes (1 to 4, set to
@@LPM@@). Its matcher compares each block of a locked lane with the 20 lane
codes of Clause 82 (Table 82-2), and its BIP-8 tree folds each block into the
lane's parity (Table 82-3). A marker matches lane n when its bytes M0, M1, M2,
M4, M5 and M6 equal the code of lane n and its complement exactly.

Marker lock follows the Clause 82 lock process. A block that matches any
code starts a candidate, and the block exactly ``AM_PERIOD`` blocks later must
match the same code for lock. Once locked, a mismatch at an expected marker
place is counted, four in a row lose lock, and a good marker clears the
count. Loss of block lock also loses marker lock. A marker whose BIP3 differs
from the computed parity counts one BIP error.

Each block leaves the engine with its logical lane number as a tag, so the
crossbar never reads the live lane map for a block in flight. Blocks of a lane
are passed on only while it holds marker lock, starting with the marker that
gave lock.

3.3 Write crossbar
------------------

The crossbar steers 20 physical lanes onto the four memory write ports.
Logical lane n goes to memory n mod 4, in rows 24 x (n div 4) to
24 x (n div 4) + 23. Each physical lane has one staging register. Each port is
granted in read order, the block's round first and then the lowest logical
lane, so that the lanes that the read side needs first are written first.
Selection is split over two registered stages, 5:1 inside each group of five
physical lanes and then 4:1 across the groups, and the port register drives
the memory pins.

3.4 Deskew store
----------------

The store holds 20 logical FIFOs of 24 blocks each in four memories of 128
words. The payload goes to the memory, and the 2-bit kind of every entry is
held in flops (20 x 24 x 2 bits). @@LANESKEW@@

3.5 Read side
-------------

Once every lane holds marker lock under 20 distinct numbers, the read side
discards blocks until the head of every FIFO is a marker, and the PHY is then
aligned. It reads two logical lanes a cycle in logical order, lanes 2k and
2k+1 from memories 0 and 1 for even k and from memories 2 and 3 for odd k, so
a row of 20 lanes takes ten cycles. A row of markers is consumed without
output. A row in which only some heads are markers is a loss of alignment.
The ready test looks ahead at the port registers' valid and lane tag, so that
a pair written in this cycle can be read in the next.

The descrambler (x^58 + x^39 + 1, self-synchronizing) works on the payloads in
stream order, two blocks a cycle, and carries its 58 bits of state across
rows and marker rows. The first pair after alignment only seeds that state
and is not delivered. Setting ``PHY_CTRL[0]`` to 0 bypasses it.

A new pair is read only while ``blk_ready`` is high. @@INFLIGHT@@

3.6 Loss of lock, overflow and lane map errors
----------------------------------------------

A lane that loses marker lock, or block lock, flushes its staging register
and its logical FIFO, and the PHY leaves alignment until every lane has locked
again. Two physical lanes that claim one logical number hold the PHY out of
alignment and set the lane map error. A write to a full lane FIFO is an
overflow. The PHY then leaves alignment, empties every lane FIFO and staging
register and realigns, and the overflow is counted. An MBIST start holds the
datapath flushed until MBIST ends. In every case the PHY stops delivering
before it could deliver a block out of place.

3.7 Partition latency
---------------------

Latency is counted from the cycle that carries a block's last bit at
``pma_*`` to the cycle that presents the block at ``blk_*``, at zero skew.
The budget is given in the following table.

@@PHYLAT@@

4. Top ``rx_group``
===================

4.1 Overhead lock
-----------------

Each PHY's stream is searched for its overhead block, a control block whose
first payload byte is ``0x4B`` and whose O code (payload bits 35 to 32) is
``0x5``. The period is ``OH_PERIOD`` blocks of the delivered stream (20,461 by
default). A candidate starts a count, and an overhead block exactly
``OH_PERIOD`` blocks later gives lock. A locked PHY loses lock after three
misses in a row at the expected place, and when it leaves alignment.

4.2 Group deskew
----------------

Each PHY has two memories in the top, one for even and one for odd block
positions, which hold 256 blocks together. A pair at ``blk_*`` is written at
one address of both memories. The group aligns once every member is aligned
and holds overhead lock. Each member's read position then starts at its
overhead block, and the packer reads two blocks of every member in one cycle
whenever every member has two. The overhead blocks of all members must then
leave in one word at one position, or the group realigns. @@GRPSKEW@@

4.3 Packer and ``blk_ready``
----------------------------

The packer emits eight blocks with their types and one valid. It drives
``blk_ready`` low to a PHY whose store has fewer free entries than the pairs
that can still arrive after the fall, so that no store overflows. A PHY whose
partners are in a marker gap is held in its own lane stores in this way,
which absorbs marker removal and row bursts (one or two blocks a lane).
@@RESERVE@@

4.4 Group restart
-----------------

When any member leaves alignment or loses overhead lock, or any group store
overflows, ``grp_valid`` stops, every group store is emptied, ``blk_ready`` is
held high and the arriving blocks are discarded. The group aligns again once
every member is aligned and holds overhead lock. Each restart is counted in
``GRP_ERRORS``. A member that returns after an outage therefore never has its
new blocks joined to old ones.

4.5 Top latency
---------------

Top latency is counted from the cycle in which the last member presents its
part of a word at ``blk_*`` to the cycle in which the word is at ``grp_*``.
@@TOPLAT@@

5. Memories
===========

All 24 memories are ``fakeregfile_128x64`` macros of the kit: one write and
one read port on two clocks, 128 words of 64 bits, 8.36 x 33.6 um, with signal
and supply pins on the west edge on M4. The kit gives a typical timing view
only (clock to output 218 ps), so every constraint derates the macro by 10%
at both corners. Every macro stands behind the wrapper ``mem_2p_128x64``,
which holds the BIST multiplexers and a clock gate on each macro clock. A
write or read enable is asserted only for a valid access, and its clock gate
opens only then, so no memory is clocked in idle. Read data is valid in the
cycle after the read edge and holds until the next read. The design never
reads a word in the cycle in which it is written. Power counts 4 mW for each
macro at full load, as an estimate.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are given in the following table.

==============  ================  =========  ========  =====================
clock           port              func       shift     uncertainty (setup,
                                  and mbist            hold)
==============  ================  =========  ========  =====================
``core_clk``    ``core_clk``      941 ps     10 ns     28 ps, 8 ps
``fabric_clk``  ``fabric_clk``    2.5 ns     10 ns     75 ps, 75 ps
==============  ================  =========  ========  =====================

The two clocks are asynchronous. Every crossing is at the top, inside the
named synchronizer wrappers. Each partition's ``core_clk`` is taken from the
top's core root ahead of the group clock gate.

6.2 Resets
----------

@@RESETS@@

6.3 Clock gating
----------------

Gating is hierarchical. The group gate at the top's core root covers the
overhead lock, group deskew and packer. Each partition has a gate at its own
root, each lane front end a gate below it, and each macro clock a gate in its
wrapper. Every enable is computed one cycle early and registered beside its
gate, because a root gate sees the clock ahead of the tree's insertion delay.
The input and valid registers, the enable logic, the configuration registers
and the core side of every synchronizer run on ungated clocks, so that a PHY
wakes when its ``pma_valid`` returns and a bus access is taken with every PHY
down. Every enable register resets open and is held open during its reset,
MBIST and a pending crossing. A partition's enable falls only after the PHY is
out of alignment, flushed, and ``blk_valid`` has been low for the depth of its
pipeline. Every valid that leaves a gated region is qualified by the region's
registered enable for the same cycle, so a valid held by a closed gate is
never taken twice.

6.4 Bus and crossings
---------------------

@@BUS@@

6.5 Modes
---------

The modes are ``func``, ``shift`` (scan shift at 100 MHz) and ``mbist``
(March C- at the core clock with the paths from the BIST controllers into the
macros timed). Every constraint set derates cells and nets by 5% early and
late, and the macros by 10%.

7. Test
=======

Flops are swapped to SDFH scan flops after synthesis and stitched by
location into chains of at most 350 flops. Each chain has one clock, and
partition and top chains are separate. No chain ends on the first stage of a
synchronizer. Every clock gate takes ``test_mode`` or ``scan_en`` on its test
pin. @@SCAN@@

MBIST runs March C- on all 24 memories in parallel, started by a write to
``BIST_CTRL``. The elements are (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), (r0), on all-zero and all-one words. @@MBIST@@

8. Floorplan and power
======================

@@FLOORPLAN@@

9. Figures
==========

The testbench's workload run drives all four PHYs at line rate (165 valid
cycles in 272 on every lane, evenly spread) with scrambled random payload at
zero skew, and prints four figures, defined as follows.

``phy_gbps``
    For each PHY, the blocks of its aggregate stream that were offered in a
    measurement window and delivered intact and in order, plus the markers
    removed at their places, times 66 bits, over the input time of that
    window. The figure is the lowest of the four PHYs. A lost, repeated or
    corrupted block lowers it.

``group_gbps``
    The same count over all four PHYs, taken at ``grp_*``.

``phy_latency_cycles``
    @@PHYLATDEF@@

``top_latency_cycles``
    The largest number of cycles from the cycle in which the last member
    presents its part of a word at ``blk_*`` to the cycle in which the word
    is at ``grp_*``.

The limits are at least 103.125 Gb/s and 412.5 Gb/s, and at most 22 and 8
cycles.
