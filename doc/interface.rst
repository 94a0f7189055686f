.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules
.. ----------------------------------------------------------------------------

==========================================
Teramo-PCS receive group: interface
==========================================

1. Conventions
==============

Every port is synchronous to ``core_clk`` unless its table says otherwise.
Bits are numbered in receive order, so bit 0 of a lane byte or of a block is
the first bit on the line. A 66-bit block ``b[65:0]`` carries its sync header
in ``b[1:0]`` and its payload in ``b[65:2]``. The header codes are given in
the following table.

=============  ===========  ============  ===========================
block          ``b[0]``     ``b[1]``      ``b[1:0]`` as a vector
=============  ===========  ============  ===========================
data           0            1             ``2'b10``
control        1            0             ``2'b01``
invalid        equal        equal         ``2'b00`` or ``2'b11``
=============  ===========  ============  ===========================

Inside the design a block is held as a 64-bit payload (``payload[0]`` is
``b[2]``) and a 2-bit kind. The kind codes are listed below. The alignment
marker kind never leaves a partition.

==========  ============================================
kind        meaning
==========  ============================================
``2'b00``   data block
``2'b01``   control block
``2'b10``   alignment marker (partition only)
``2'b11``   invalid sync header, kept invalid end to end
==========  ============================================

2. Partition ``rx_phy``
=======================

2.1 Ports
---------

The partition has the following ports. ``SCAN_CHAINS`` is 33.

===================  =====  ===============  ==================================================
port                 dir    width            function
===================  =====  ===============  ==================================================
``core_clk``         in     1                core clock, 941 ps
``core_rst_n``       in     1                synchronous reset from the top's reset tree
``pma_data``         in     160              lane n on ``[8n+7:8n]``, bit ``8n`` first
``pma_valid``        in     20               lane n carries a byte in this cycle
``blk_data``         out    128              two descrambled payloads, the earlier in ``[63:0]``
``blk_type``         out    4                kind of each block, ``[1:0]`` for the earlier
``blk_valid``        out    1                both blocks are valid
``blk_ready``        in     1                the top accepts new reads (section 2.3)
``cfg_req``          in     1                register access strobe
``cfg_write``        in     1                the access is a write
``cfg_addr``         in     8                word address
``cfg_wdata``        in     32               write data
``sts_ack``          out    1                access complete, two cycles after ``cfg_req``
``sts_rdata``        out    32               read data with ``sts_ack`` (0 for a write)
``sts_aligned``      out    1                the PHY is aligned and delivers blocks
``bist_start``       in     1                one-cycle strobe that starts March C-
``bist_busy``        out    1                MBIST is running
``bist_fail``        out    1                a miscompare since the last start (sticky)
``test_mode``        in     1                test mode, 0 in the func and mbist modes
``scan_en``          in     1                scan shift enable
``scan_in``          in     ``SCAN_CHAINS``  scan chain inputs
``scan_out``         out    ``SCAN_CHAINS``  scan chain outputs
===================  =====  ===============  ==================================================

The partition registers ``core_rst_n`` twice. The partition's outputs are at
rest from the fourth ``core_clk`` edge after the pin falls, and its first
normal edge is the third after the pin rises. A ``cfg_req`` in the first two
cycles after the rise is not taken and gets no ``sts_ack``. The pin must stay
low for at least 2 core cycles, because the first reset edge opens every gate
enable and the gated regions take their reset on the second.

Pairs already read when ``sts_aligned`` falls still leave, at most four, in
its first low cycle and the three after it.

``test_mode`` must be 0 in the functional and MBIST modes. With it high every
lane gate stays open, so the lane gearboxes take a byte in every cycle,
valid or not, and do not work.

2.2 Registers
-------------

The partition registers are reached through ``cfg_*`` (and over AHB at the
top, section 3.3). Unlisted addresses read as 0 and ignore writes, and writes
to RO and RC registers are ignored. A write whose 32-bit value lies outside a
field's legal range, reserved bits included, is ignored whole. A read of an
RC register returns the count and clears it in the same cycle. An event
in that cycle is kept, so the counter then holds 1 and no event is lost.
Counters saturate at their maximum.

==========  ==============  ======  ==========  ======================================================
address     name            access  reset       fields
==========  ==============  ======  ==========  ======================================================
``0x00``    ``PHY_CTRL``    RW      ``0x1``     [0] descrambler enable
``0x01``    ``AM_PERIOD``   RW      ``16384``   [15:0] marker spacing in blocks per lane, marker
                                                included, legal 64 to 16384
``0x02``    ``PHY_STATUS``  RO      0           [0] aligned, [1] lane map error
``0x03``    ``BLOCK_LOCK``  RO      0           [19:0] block lock per physical lane
``0x04``    ``AM_LOCK``     RO      0           [19:0] marker lock per physical lane
``0x05``    ``ALIGN_LOSS``  RC      0           [15:0] losses of alignment
``0x06``    ``OVERFLOW``    RC      0           [15:0] lane store overflows
``0x20+p``  ``LANE_MAP``    RO      0           [4:0] logical lane of physical lane p, [8] marker lock
``0x40+p``  ``BIP_ERRORS``  RC      0           [15:0] BIP-8 errors of physical lane p
==========  ==============  ======  ==========  ======================================================

2.3 Transfers and ordering
--------------------------

A register access is a one-cycle ``cfg_req``. The top starts no new access
before ``sts_ack``. A write takes effect in the cycle of its ``sts_ack``. A
configuration write during traffic applies from the next block, and a change
of ``AM_PERIOD`` restarts marker lock on every lane.

Blocks leave in pairs, in the order of the aggregate stream, with alignment
markers removed. Every cycle with ``blk_valid`` high transfers a pair,
whatever ``blk_ready`` is in that cycle. ``blk_ready`` only stops the
partition from starting new reads. At most ``BLK_INFLIGHT`` pairs appear from
the first cycle in which ``blk_ready`` is low (specification, section 3.5),
and the top must accept them.

``bist_start`` during traffic is allowed. The PHY then leaves alignment,
its lane stores are emptied, and it realigns on the markers once MBIST ends.
Memory contents are not kept across MBIST.

3. Top ``rx_group``
===================

3.1 Ports
---------

The top has the following ports. PHY p's lane n is on
``pma_data[160p+8n+7:160p+8n]`` and ``pma_valid[20p+n]``.

===================  =====  ======  ===========  ============================================
port                 dir    width   clock        function
===================  =====  ======  ===========  ============================================
``core_clk``         in     1                    core clock, 941 ps
``fabric_clk``       in     1                    bus clock, 2.5 ns, asynchronous to core
``core_rst_n``       in     1       async        core domain reset, active low
``fabric_rst_n``     in     1       async        fabric domain reset, active low
``pma_data``         in     640     core         four PHYs of 20 lanes
``pma_valid``        in     80      core         byte valid per lane
``grp_data``         out    528     core         eight 66-bit blocks (section 3.2)
``grp_type``         out    16      core         2 bits per block (section 3.2)
``grp_valid``        out    1       core         the word is valid
``ahb_hsel``         in     1       fabric       AHB-Lite slave select
``ahb_haddr``        in     16      fabric       byte address
``ahb_htrans``       in     2       fabric       transfer type
``ahb_hwrite``       in     1       fabric       write
``ahb_hsize``        in     3       fabric       size, only ``3'b010`` is accepted
``ahb_hburst``       in     3       fabric       burst (beats are taken as single transfers)
``ahb_hprot``        in     4       fabric       protection (ignored)
``ahb_hwdata``       in     32      fabric       write data
``ahb_hready``       in     1       fabric       bus ready
``ahb_hrdata``       out    32      fabric       read data
``ahb_hreadyout``    out    1       fabric       slave ready
``ahb_hresp``        out    1       fabric       1 for ERROR
``test_mode``        in     1                    test mode, 0 in the func and mbist modes
``scan_en``          in     1                    scan shift enable
``scan_in``          in     148     per chain    [15:0] top chains, ``[16+33p +: 33]`` PHY p
``scan_out``         out    148     per chain    as ``scan_in``
===================  =====  ======  ===========  ============================================

3.2 Output word
---------------

``grp_data[66j+65:66j]`` holds block j of the word, for j from 0 to 7.
Block j comes from PHY ``j/2``, and of each PHY's two blocks the earlier is
the even one. The header is rebuilt as ``2'b10`` for data, ``2'b01`` for
control and ``2'b00`` for an invalid header. ``grp_type[2j+1:2j]`` gives the
block's type as shown in the following table.

==========  ========================================================================
type        block
==========  ========================================================================
``2'b00``   data
``2'b01``   control
``2'b10``   control block at the PHY's locked overhead position, whatever its payload
``2'b11``   invalid sync header
==========  ========================================================================

A block at the locked overhead position with a data header has type ``2'b00``,
and one with an invalid header ``2'b11``. A block there that is not an
overhead block counts only as a miss of the overhead lock (specification,
section 4.1) and is delivered.

Each word holds one pair of each PHY as the PHY delivered it at ``blk_*``,
and every pair in a word lies the same number of pairs after the pair that
held its PHY's overhead block at the alignment. PHY p's overhead block is
block 2p when its position in the PHY's delivered stream is even, and 2p + 1
when it is odd. The overhead blocks of all members leave in the first word
after the alignment. With an odd ``OH_PERIOD`` the parity of a position
alternates from period to period, so where the members' overhead blocks had
different parities at the alignment, they leave in two neighbouring words in
every other period.

3.3 Registers
-------------

The bus slave accepts single 32-bit word transfers. Any other size or an
unaligned address gets an ERROR response. Fabric-side registers answer with
no wait state. Core-side registers cross to the core domain and answer after
the wait states given in the specification (section 6.4). While the core
domain is in reset, a core-side access gets an ERROR response. Unmapped
addresses read as 0 and ignore writes, and writes to RO and RC registers are
ignored. A write whose 32-bit value lies outside a field's legal range,
reserved bits included, is ignored whole.

==========================  ================  ======  ==========  ======================================
address                     name              access  reset       fields
==========================  ================  ======  ==========  ======================================
``0x0000``                  ``ID``            RO      see field   [31:0] ``0x52504353``
``0x0004``                  ``SCRATCH``       RW      0           [31:0] free for software
``0x0008``                  ``BUS_STATUS``    RO      0           [0] core domain in reset
``0x0100``                  ``GRP_CTRL``      RW      ``0x1``     [0] group enable
``0x0104``                  ``OH_PERIOD``     RW      ``20461``   [14:0] overhead period in blocks,
                                                                  legal 1024 to 32767
``0x0108``                  ``GRP_STATUS``    RO      0           [3:0] member aligned, [7:4] overhead
                                                                  lock, [8] group aligned
``0x010C``                  ``GRP_ERRORS``    RC      0           [15:0] group restarts
``0x0110``                  ``BIST_CTRL``     WO      0           [0] write 1 to start MBIST on all
                                                                  24 memories, reads as 0
``0x0114``                  ``BIST_STATUS``   RO      0           [0] busy, [1] done, [2] any fail,
                                                                  [3] top fail, [7:4] PHY 0 to 3 fail
``0x1000+0x400p+4a``        PHY p register a  as 2.2  as 2.2      partition register a of PHY p, for
                                                                  every a from 0 to 255
==========================  ================  ======  ==========  ======================================

Setting ``GRP_CTRL[0]`` to 0 stops the group as a restart does
(specification, section 4.4), with no count in ``GRP_ERRORS``. The group
aligns again once the bit is 1.

``GRP_ERRORS`` counts each stop of specification, section 4.4 and each
expired start window of section 4.2. When the start falls between the
members' overhead blocks of one frame, the window expires, so one fault can
count twice and an alignment can count one with no fault.

A start while MBIST runs restarts it on all 24 memories, and
``BIST_STATUS[1]`` clears at every start.

An unlisted a is still a partition access, with the partition's wait states
(specification, section 6.4), and reads 0 and ignores writes.

3.4 Ordering rules
------------------

Two lanes never share one write port in one cycle. Each memory write port
takes one block a cycle, granted in read order (the block's round first,
then the lowest logical lane), so the order between requests on one port is
fixed. A counter read while it counts returns the count before the event of
that cycle, and the event is kept in the cleared counter. A configuration
write during traffic applies from the next block. An MBIST start during
traffic drops traffic until the PHYs and the group realign. An MBIST start
counts one loss in the ``ALIGN_LOSS`` of each aligned PHY and no restart in
``GRP_ERRORS``. A bus access during a core reset gets ERROR. A bus access
during a fabric reset is not taken, and ``ahb_hreadyout`` is high during that
reset.
