.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

==============================================
Teramo-PCS receive group: integration notes
==============================================

1. The block at the chip level
==============================

``rx_group`` is one receive group of four bonded 100GBASE-R PHYs. The switch
chip carries 32 of them. The group takes 80 PCS lanes from the SerDes
gearboxes on its south edge and delivers eight aligned blocks a cycle to the
group demultiplexer on its north edge. It is configured and tested over one
AHB-Lite slave on the fabric clock. The partition ``rx_phy`` is hardened once
and placed four times inside the top, so chip integration sees ``rx_group``
only.

2. Clocks and resets
====================

``core_clk`` (941 ps) and ``fabric_clk`` (2.5 ns) are asynchronous and enter
at the centre of the north edge. Both resets are asynchronous, active low, and
synchronized inside the block. ``core_rst_n`` must stay low for at least 8
core cycles and ``fabric_rst_n`` for at least 4 fabric cycles. The first bus
transfer after a fabric reset may start 11 fabric cycles after
``fabric_rst_n`` rises. Core-side registers answer ERROR while the core domain
is in reset and settling, and ``BUS_STATUS[0]`` shows that state.

3. Interfaces
=============

The port budgets at the top's pins are given in the following table. The
input and output delays count from the mean clock arrival at the block's
registers.

==============  ===========  =========================================================
interface       budget       notes
==============  ===========  =========================================================
``pma_*``       612 ps in    retimed at the die edge; no top logic on these nets
``grp_*``       400 ps out   registered at the top's output register
``ahb_*``       1.1 ns       in and out, on ``fabric_clk``
``scan_*``      5 ns         in and out in shift mode at 100 MHz
==============  ===========  =========================================================

The ``pma_*`` inputs are constrained with a minimum input delay of 0 from
the mean clock arrival, since the requirements give only the maximum. At
that minimum the inputs need hold buffers at the fast corner. With run
18's partition they cost about 180 ps at the slow corner, and the 612 ps
budget left too little for setup across both levels (runs record,
section 23). With run 28's partition under run 32's top, setup holds
across both levels, while flat timing misses hold by up to 32.5 ps at the
fast corner at the lane input registers (runs record, section 40). The
SerDes' minimum output delay is needed: from about 70 ps on, the hold
buffers can go.

The PMA cannot be stalled. Every lane must deliver 165 valid bytes in 272
core cycles on average, with no gap of more than 128 cycles while the lane is
meant to be up. A gap beyond that is taken as loss of signal. Lane skew within
a PHY may reach 17 blocks (217.6 ns), and skew between PHYs 210.8 ns, each
taken alone (specification section 3.4 and 4.2).

``grp_valid`` has no ready. The demultiplexer must take every valid word.
Each word holds one delivered pair of each PHY, with the overhead blocks
marked in ``grp_type``. An overhead block at an odd stream position is the
second block of its PHY's pair, and the members' overhead blocks can leave in
two neighbouring words (interface, section 3.2).

4. Configuration at start-up
============================

After reset the defaults serve a standard group: markers every 16,384 blocks
and overhead blocks every 20,461. No write is needed before traffic. The
PHYs align on their own once their lanes lock, and the group aligns once
every member is aligned and has found its overhead blocks. ``GRP_STATUS``
shows the progress. MBIST is started by writing 1 to ``BIST_CTRL``, and
``BIST_STATUS`` shows when it is done (specification, section 7). It drops
traffic until the PHYs and the group realign.

5. Physical integration
=======================

The block is a rectangle with the four partitions in a row along its south
edge. Signals use M1 to M7. M8 and M9 carry only supply, as a mesh under the
chip's bumps on a 50 um grid, VDD and VSS in alternate columns. The drop
limit of 3% at 1.25 times full load is 2.4% at full load, shared as 0.4%
inside a partition and 2.0% in the top. The drop analysis feeds each bump as
points along the M9 strap under its pad (``signoff/rx_group.sources.toml``,
written by the floorplan script), so a different bump map needs a new
analysis.

The hand-off views are the GDS, LEF, Liberty at the slow and fast corners,
the netlist, SPEF and the SDC of each mode, built by ``make handoff`` from
the repository into ``build/handoff``. The partition's Liberty views are
written from its routed database, one corner a session and without port
drivers, and carry its clock insertion delay in every arc. Their setup and
hold values carry the constraints' 5% derates of the partition's own clock
and data delays, which the timing-model writer leaves out and which the
top, reading them as checks, does not add; their clock-to-output arcs are
nominal, and the top derates them as cell delays. The top's tree
builder balances the top's registers and memories against that insertion
delay, and the partitions take ``core_clk`` ahead of the group clock gate.
Each partition receives its own registered copy of the configuration request
(``cfg_*``), so that each copy can be placed at its partition's pins.
