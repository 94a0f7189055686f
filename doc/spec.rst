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

=============  ============  =========  ============  ===============  ========
level          module        instances  cells (plan)  cells (ceiling)  macros
=============  ============  =========  ============  ===============  ========
partition      ``rx_phy``    4          26,000        52,000           4
top            ``rx_group``  1          16,000        32,000           8
group                                   120,000                        24
=============  ============  =========  ============  ===============  ========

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

The testbench clock runs at 941 ps, which is 0.02% faster than 1.0625 GHz,
so the line-rate pattern offers 103.144 Gb/s a PHY and 412.58 Gb/s a group
there. The marker overhead at the default spacing is one block in 16,384.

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
4, the value nearest the planned partition size (section 10)). The lanes of
a matcher are served in fixed turns. A turn count runs from 0 to L - 1 and
back, one step every core cycle on the ungated clock, and is 0 in the cycle
that ends at the first normal edge after a core reset (section 6.2), so a
closed partition gate does not move the turns. The lane in position k (from 0)
is served only in cycles of turn k, so a completed block waits 0 to L - 1
cycles, and the blocks of one lane leave the engine a whole number of turns
apart. A lane completes at most one block in eight cycles, so at L = 4 its
blocks reach the crossbar at least eight cycles apart, as they leave the
gearbox. The same holds at L = 1 and 2. At L = 3 two blocks of a lane can
leave six cycles apart, and that spacing has not been checked against the
staging register's wait for its port, so L = 3 must be checked before it is
used. A service order by
priority would let a lane served late be served again at once, five cycles
after its previous block, and a staging register can wait longer than that
for its port.

Its matcher compares each block of a locked lane with the 20 lane
codes of Clause 82 (Table 82-2), and its BIP-8 tree folds each block into the
lane's parity (Table 82-3). A marker matches lane n when its payload bytes
M0, M1, M2, M4, M5 and M6 equal the code of lane n and its complement
exactly. The sync header takes no part in the match, neither in the search
for a candidate nor in the compare at an expected marker place.

Marker lock follows the Clause 82 lock process. A block that matches any
code starts a candidate, and the block exactly ``AM_PERIOD`` blocks later must
match the same code for lock. Once locked, a mismatch at an expected marker
place is counted, four in a row lose lock, and a good marker clears the
count. Loss of block lock also loses marker lock. A marker whose BIP3 differs
from the computed parity counts one BIP error.

Once a lane is locked, the block at each expected marker place is passed on
as a marker whatever its content, so one damaged marker neither splits its
row nor loses lock. The fourth mismatch in a row is still passed on, and the
lane's flush follows one cycle later, so a flush covers every block of its
tag sent before it. After a failed candidate or a loss of lock the search
starts again at the next marker, so a relock under a new number takes five
to six marker periods. BIP-8 is compared at every marker from the one that
gives lock, and not at the one that loses it. A change of ``AM_PERIOD``
restarts marker lock on every lane and flushes the locked ones.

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
the memory pins. The lane that a port takes in a cycle is left out of the
group's next selection for that port, so a group passes one block to a write
port in every cycle.

3.4 Deskew store
----------------

The store holds 20 logical FIFOs of 24 blocks each in four memories of 128
words. The payload goes to the memory, and the 2-bit kind of every entry is
held in flops (20 x 24 x 2 bits). A block is counted in its FIFO from the cycle in which
the crossbar chooses it. While the PHY aligns, a marker that waits at a FIFO
head is dropped once the FIFO holds 23 entries, so that alignment restarts
on a later marker row. The lane skew that each store tolerates, with no block
lost and no overflow, is given in the following table (measured in the
partition's unit testbench and held by the top testbench).

==================================================  =========  ========
input pattern                                       blocks     ns
==================================================  =========  ========
evenly spread line rate, ``blk_ready`` high         21         268.8
bursty line rate (165 cycles high, 107 low)         19         243.2
bursty line rate with ``blk_ready`` held low        17         217.6
for 20 cycles (two blocks a lane)
==================================================  =========  ========

The stated tolerance is the last row, 17 blocks (217.6 ns), which covers the
180 ns of lane skew that Clause 80 allows at the PCS input. The store depth
and the skew must stay below ``AM_PERIOD``, so that alignment is made on
markers of one period. With evenly spread valid the PHY never aligns from
one block and one byte beyond the tolerance of the first row. At exactly one
block beyond it, the late lane's marker and the early lane's 22nd block after
its own marker are chosen in the same cycle, and the marker engines' turns
decide whether the PHY aligns. In the bursty rows the outcome beyond the
tolerance depends on the phase of the bursts, and some phases still align
a block or more beyond. Beyond the tolerance the PHY never delivers a block
out of place.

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
rows and marker rows. Setting ``PHY_CTRL[0]`` to 0 bypasses it. The first pair
after alignment only seeds that state and is not delivered, with the
descrambler bypassed or not.

A new pair is read only while ``blk_ready`` is high. ``blk_ready`` is used unregistered in the read decision.
If it is low in cycle c, at most ``BLK_INFLIGHT`` = 5 pairs appear at
``blk_*``, in cycles c to c + 4, and the top must accept them.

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

================================================  =============
stage                                             cycles
================================================  =============
input register, gearbox                           2
marker engine, including sharing                  1 + (L - 1)
crossbar (staging, port register)                 2
port queue, hidden under the read wait            0 to 4
memory write, read, read register                 3
descrambler, output register                      2
wait for the read of the last lane pair           up to 9
total                                             18 + L
================================================  =============

At ``LANES_PER_MATCHER`` = 4 the total is 22 cycles, exactly the limit of
section 9. Because each write port is granted in read order, the worst lane
map of the design review (logical lane 0 on a matcher's last lane) costs no
cycle.

4. Top ``rx_group``
===================

4.1 Overhead lock
-----------------

Each PHY's stream is searched for its overhead block, a control block whose
first payload byte is ``0x4B`` and whose O code (payload bits 35 to 32) is
``0x5``. The period is ``OH_PERIOD`` blocks of the delivered stream (20,461 by
default). A candidate starts a count, and an overhead block exactly
``OH_PERIOD`` blocks later gives lock. A locked PHY loses lock after three
misses in a row at the expected place, and when it leaves alignment. A block
at the expected place that is not an overhead block counts only as a miss,
whatever its header. An overhead block at any other place of a locked PHY
means that its stream has slipped, and the group restarts (section 4.4).

4.2 Group deskew
----------------

Each PHY has two memories in the top, one for even and one for odd block
positions, which hold 256 blocks together. A pair at ``blk_*`` is written at
one address of both memories. The group aligns once every member is aligned
and holds overhead lock. Each member's read position then starts at the pair
that holds its overhead block, and the packer reads one pair of every member
in one cycle whenever every member has one. Pairs are never split, so a word
never waits for a block of the next row. An overhead block at an odd stream
position is the second block of its pair, so the first word after such an
alignment begins with the block before it. The overhead blocks of all members
leave in that first word, and in later periods in one word or, where their
parities differ, in two neighbouring words (interface, section 3.2).

With ``OH_PERIOD`` odd, the parity of the overhead position alternates from
frame to frame. Members whose overhead blocks lie one block apart therefore
share a pair in every other frame and fall in neighbouring pairs in the
others. The group keeps the pairing of the frame in which it aligns. Aligned
in a frame of the second kind, the members stay one pair apart, and a word
that joins one member's last pair of a row with another's first pair of the
next waits for that row, up to 46 cycles end to end. The latency limits of
section 9 apply at zero skew, where every member's overhead block has the
same position and no word waits for another row.

The skew between members is measured between the cycles in which the first
and the last member present their overhead block at ``blk_*``. The group
stores alone hold 157 cycles (147.7 ns, about 231 blocks) while keeping
``RESERVE`` free. Up to 224 cycles (210.8 ns) the group still aligns with no
block lost, because ``blk_ready`` then holds the early members in their lane
stores (up to 5 blocks a lane). This is the stated inter-PHY skew tolerance,
at zero lane skew. Beyond 224 cycles the group never aligns and delivers
nothing. The two tolerances are not additive. Lane skew in a member reduces
the room left in its lane stores for inter-PHY skew, and the combination has
not been characterized.

A member's store discards blocks until its overhead block while the group is
not aligned. A member whose overhead block arrives more than 224 cycles after
the first member's restarts the alignment. Because a wrong pairing of
overhead blocks of different frames must be impossible, ``OH_PERIOD`` is
limited to at least 1,024 blocks (696 cycles), more than twice the 224-cycle
window.

4.3 Packer and ``blk_ready``
----------------------------

The packer emits eight blocks with their types and one valid. It drives
``blk_ready`` low to a PHY whose store has fewer free entries than the pairs
that can still arrive after the fall, so that no store overflows. A PHY whose
partners are in a marker gap is held in its own lane stores in this way,
which absorbs marker removal and row bursts (one or two blocks a lane).
``RESERVE`` is 18 blocks, so ``blk_ready`` to PHY p is
high while its store holds at most 238 blocks. It covers the pair in the
first low cycle, the four pairs of ``BLK_INFLIGHT`` after it, the pair whose
ready is being computed and the pair in the top's input register.

4.4 Group restart
-----------------

When any member leaves alignment, loses overhead lock or shows an overhead
block away from its locked place, or any group store overflows, ``grp_valid``
stops, every group store is emptied, ``blk_ready`` is held high and the
arriving blocks are discarded. A slip also clears the overhead lock of every
member. The group aligns again once every member is aligned and holds overhead
lock. Each restart is counted in ``GRP_ERRORS``. A member that returns after
an outage therefore never has its new blocks joined to old ones.

4.5 Top latency
---------------

Top latency is counted from the cycle in which the last member presents its
part of a word at ``blk_*`` to the cycle in which the word is at ``grp_*``.
The top's pipeline is fixed at 5 cycles: input register, memory write, memory
read, read register, and the packer logic in front of the output register. The
limit is given in section 9.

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

The partition's tree is built from its root gate with BUFx12 buffers, on an
M5 wire estimate. The tree builder balances the gated branches against each
other with delay buffers. The partition's timing views carry its insertion
delay in their arcs, and the top's tree builder balances the top's
registers and memories against it. The port budgets count from the mean
clock arrival at each level's registers.

6.2 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are asserted
asynchronously and released through a two-stage synchronizer in each domain
at the top, followed by a pipelined reset tree. ASAP7 scan flops have no
asynchronous reset, so every flop but the synchronizers resets synchronously.
The partitions receive the top's synchronized core reset on their own
``core_rst_n``. The timing of each reset is given in the following table, in
edges of its own clock counted after the pin moves.

====================================  ================================  ===============================
event                                 core reset                        fabric reset
====================================  ================================  ===============================
minimum length                        8 core cycles                     4 fabric cycles
covers                                2 synchronizer stages, 4 tree     2 synchronizer stages, 1 tree
                                      stages, the enable register,      stage, one edge
                                      one gated edge
after the pin falls                   edge 5: ungated flops reset and   edge 2 on: ``ahb_hreadyout``
                                      every gate enable open; edge 6:   high, no transfer taken
                                      gated regions reset
end, after the pin rises              edge 7 is the first normal edge   the first address phase is
                                      of the partitions and the top     taken at edge 11
bus side                              core-side registers answer        not applicable
                                      ERROR until edge 19, then within
                                      2 fabric cycles normal service
====================================  ================================  ===============================

A core reset alone clears every core register, counter and store, and every
PHY and the group realign. The bus slave answers core-side accesses with
ERROR while the core domain is in reset and for the settle time after it
(``BUS_STATUS[0]`` is high for exactly that time), and fabric-side accesses
normally. A fabric reset alone leaves the core configuration and traffic as
they were. A request that is crossing when either reset hits is either done
once or not at all, and is never repeated. Each domain's reset-active state
is synchronized into the other. While either domain is in reset or settling,
each side loads its copy of the other side's toggle from the synchronized
value without acting on it, so a toggle left over from before the reset is
never taken as a new request. The synchronizers of the toggles and of the
reset-active flags are never reset.

From power-up until edge 6 after ``core_rst_n`` falls, the group and
partition outputs hold whatever their registers started with, and
``grp_valid`` may be high. They are defined from that edge on.

6.3 Clock gating
----------------

Gating is hierarchical. The group gate at the top's core root covers the
overhead lock, group deskew and packer. Each partition has a gate at its own
root, each lane front end a gate below it, and each macro clock a gate in its
wrapper. Every enable is computed one cycle early and registered beside its
gate, because a root gate sees the clock ahead of the tree's insertion delay.
The partition root gate is the one exception. It also opens on the lanes'
input valid registers directly, so that it opens for the edge after the one
that takes a lane's first byte after a gap, as the lane gate does. A
registered enable alone would open a closed root gate one edge late, and the
first byte of the burst that opens it would be lost. The input and valid
registers, the enable logic, the marker engines' turn counts, the
configuration registers and the core side of every synchronizer run on ungated
clocks, so that a PHY wakes when its ``pma_valid`` returns and a bus access is
taken with every PHY down. Every enable register resets open and is held open
during its reset, MBIST and a pending crossing. A partition's enable falls
only after the PHY is out of alignment, flushed, and ``blk_valid`` has been
low for the depth of its pipeline. Every valid that leaves a gated region is
qualified by a register that records whether the region's last edge was let
through, so a valid held by a closed gate is never taken twice.

6.4 Bus and crossings
---------------------

The AHB-Lite slave runs on ``fabric_clk`` and accepts
single 32-bit transfers. Fabric-side registers (``ID``, ``SCRATCH``,
``BUS_STATUS``) answer with no wait state. A core-side access is carried by
a toggle handshake: the request toggle and the held address and write data
cross through ``cdc_sync2``, and the response toggle and held read data come
back the same way. Held data is taken only after its toggle has been
synchronized. The wait states are given in the following table (one more is
possible where a synchronizer resolves late).

==============================================  ==============================================
access                                          wait states
==============================================  ==============================================
fabric-side register or unmapped address        0
ERROR (size, alignment, core in reset)          1, with ``ahb_hresp`` high (the first cycle of
                                                the ERROR response), then the ERROR cycle
core group register (``0x0100`` to ``0x0114``)  5
partition (``0x1000+0x400p+4a``, any a)         6
==============================================  ==============================================

A write whose 32-bit value lies outside a field's legal range, reserved bits
included, is ignored whole. Crossings are constrained with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.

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
partition and top chains are separate. Every chain ends on a flop with a
synchronous reset, so that ``scan_out`` is known after reset in the
functional modes, and no chain ends on the first stage of a synchronizer.
In the functional and MBIST modes ``scan_en`` is 0, the chains carry no
data, and the setup paths from ``scan_in`` and to ``scan_out`` are false
at both levels, with hold still checked. The scan shift check
(``scripts/scan_shift_sim.py``) traces every partition chain to a top
``scan_out`` port with no other load, and fails a ``scan_in`` port that
reaches any load other than a scan flop's SI pin or a partition's
``scan_in`` pin (through buffers and inverters), which is the proof that
nothing else reads those paths. Every clock gate takes ``test_mode`` or ``scan_en`` on its test
pin. The chain counts follow the synthesized flop counts. The partition
declares 33 chains for its 11,215 flops and the top 16 chains, and the top
carries the partitions' chains to its own ports (148 in all). The partition
had 32 chains for exactly 11,200 flops until the marker engines' turn
counts added ten.

MBIST runs March C- on all 24 memories in parallel, started by a write to
``BIST_CTRL``. The elements are (w0), up (r0, w1), up (r1, w0), down (r0, w1),
down (r1, w0), (r0), on all-zero and all-one words. Each read-and-write
element takes two cycles a word, so every write lands before the next word
is read. Each controller takes 1,283 cycles. ``BIST_STATUS[1]`` (done) is set
1,276 or 1,277 core cycles after the ``BIST_CTRL`` write completes on the bus,
with the phase between the clocks.

8. Floorplan and power
======================

The partition is a 3:2 rectangle at 52% utilization,
taken as cell and macro area over core area from the first synthesis. The
four memories stand in a row flush with the north core edge as two facing
pairs (MY and R0), so each pair's pins face a shared channel of 14.04 um.
The channel and a band 5 um below its mouth are kept free of logic for the
300 pin connections of the pair, which need every horizontal track there
because the memories block M2 to M4. The port and read registers stand just
below the mouth. ``pma_data`` and ``pma_valid`` are on the south edge
in lane order, lane 0 at the west, and every other port is on the north edge.
The lane front ends form the south band with each input register within
10 um of its pin. Signals route on M1 to M5. The grid is M1 and M2 rails with
M5 and M6 straps, and the M6 straps are the block's supply pins.

The top places the four partitions at R0 in a row along the south edge with
channels of at most 12 um. Each top ``pma_*`` pin lies directly below its
partition pin. Above each partition sit that PHY's overhead lock, deskew
control and two memories, with its ``grp_*`` pins on the north edge above it.
The bus slave and ``ahb_*`` pins are at the east end of the north edge, the
clocks and resets at its centre and the scan ports at its west end. Signals
route on M1 to M7, and M8 and M9 carry only supply in a mesh with M7 straps
down to the partitions' M6 pins. Bumps stand on a 50 um grid with VDD and VSS
in alternate columns, and each bump is fed to the drop analysis as points
along the straps under its pad.

The static drop limit is 3% at 1.25 times full-load power, which is 2.4% at
full load. It is shared as 0.4% inside a partition and 2.0% at the top.
Full-load power is the standard-cell power of the workload run plus 4 mW for
each macro, an estimate.

9. Figures
==========

The workload run of the top testbench drives all four PHYs at line rate (165
valid cycles in 272 on every lane, evenly spread) with scrambled random
payload at zero skew. Four figures are defined over its measurement window as
follows.

``phy_gbps``
    For each PHY, the blocks of its aggregate stream that were offered in a
    measurement window and delivered intact and in order, plus the markers
    removed at their places, times 66 bits, over the input time of that
    window. The figure is the lowest of the four PHYs. A lost, repeated or
    corrupted block lowers it.

``group_gbps``
    The same count over all four PHYs, taken at ``grp_*``.

``phy_latency_cycles``
    The largest partition latency of any block whose last bit is at
    ``pma_*`` inside the measurement window, over all four PHYs. A block's
    partition latency is the number of core cycles from the cycle that
    carries its last bit at ``pma_*`` to the cycle in which its PHY presents
    the pair that holds it at ``blk_*`` (``blk_valid`` high).

``top_latency_cycles``
    The largest top latency of any group word whose blocks were all offered
    inside the measurement window, the first word after an alignment
    excluded. A word's top latency is the number of core cycles from the
    latest cycle in which one of its eight blocks was presented at ``blk_*``
    (the last member's part of the word, section 4.5) to the cycle in which
    the word is at ``grp_*``.

Cycles are counted as every port is sampled, just before the clock edge that
ends the cycle. The limits are given in the following table.

======================================  =====================
figure                                  limit
======================================  =====================
``phy_gbps``                            at least 103.125 Gb/s
``group_gbps``                          at least 412.5 Gb/s
``phy_latency_cycles``                  at most 22 cycles
``top_latency_cycles``                  at most 8 cycles
end to end, ``pma_*`` to ``grp_*``      at most 30 cycles
======================================  =====================

The top testbench sees only the design's own ports. It times every block end
to end, from the cycle that carries its last bit at ``pma_*`` to the cycle in
which its word is at ``grp_*``, and holds every block to the end-to-end
limit. It prints the largest end-to-end latency of a word, counted from the
last bit of its latest block, as ``end_to_end_latency_cycles``. It prints
``phy_latency_cycles`` and ``top_latency_cycles`` as that figure less the
other level's design depth, 5 cycles for the top (section 4.5) and 22 for
the partition (section 3.7), so an excess in either level raises both
printed figures.

The two latency figures as defined above are measured by the level-latency
check, which observes the ``blk_*`` ports of the partition instances
``u_phy0`` to ``u_phy3`` and identifies each pair there by its two payloads
and kinds. It is a check of its own outside the top testbench, because the
testbench may not reach inside the design. It runs the workload run and the
``fabric_reset`` run, whose overhead blocks lie at an odd stream position,
prints ``level_phy_latency_cycles`` and ``level_top_latency_cycles`` and
holds each to its own limit, so an excess in one level does not raise the
other's figure.

10. Model checking
==================

The lane map and relock rules were model-checked in Murphi before the marker
engine, crossbar and deskew store were written. The models, their sizes, what
they leave out and the rules they settled (M1 to M10) are given in the
protocol models document (Teramo-PCS receive group: lane map protocol
models). The rules that bind the design are the following. A flush of a lane
stops the grant of its staging register in the same cycle (M1). A flush of
a FIFO takes priority over a write to it at the same edge (M2). The read side
starts no read in a cycle that carries a flush or an overflow (M3). The
checker showed that under these rules no block outlives its lane's lock, so
the carried tag and the live map always agree (M4).
