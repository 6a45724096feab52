.. ===========================================================================
.. interface.rst -- ports, protocols and registers of pbuf
.. ===========================================================================

=====================================
Efate-PBUF interface
=====================================

The block ``pbuf`` stores 64-byte cells from the crossbar and returns them,
one per cycle, to the egress pipeline of four ports. This document gives
everything that can be seen at the ports and through the registers. The
bench is written from it. Cycle numbers count rising edges of ``core_clk``,
and "cycle t" is the interval that ends at edge t.

1 Parameters
============

The parameters below fix the sizes used throughout this document.

===================  =======  =======================================================================
Name                 Value    Meaning
===================  =======  =======================================================================
``PORTS``            4        egress ports
``CLASSES``          6        classes per port (6 to 12 allowed)
``QUEUES``           24       ``PORTS * CLASSES``; queue q = port * CLASSES + class
``HALF_CELLS``       512      cells in each half-buffer
``OVF_CELLS``        64       cells in the overflow store
``EGRESS_CREDITS``   16       reset and saturation value of each egress credit counter
``RD_LATENCY``       4        cycles from a pick to ``rd_valid``
``CORE_RST_CYCLES``  2        cycles by which the internal core reset follows its pin
``REG_RST_CYCLES``   2        ``reg_clk`` cycles by which the internal register reset follows its pin
===================  =======  =======================================================================

2 Ports
=======

Every signal port is on the south edge. The table lists the ports by
interface. Directions are seen from the block.

===================  =====  =====  =========  =============================================
Port                 Dir    Width  Clock      Function
===================  =====  =====  =========  =============================================
``core_clk``         in     1      --         937.5 MHz core clock
``reg_clk``          in     1      --         468.75 MHz register clock, same source
``core_rst_n``       in     1      core_clk   core reset, active low, synchronous
``reg_rst_n``        in     1      reg_clk    register reset, active low, synchronous
``wr_valid``         in     1      core_clk   a cell is on the write bus
``wr_port``          in     2      core_clk   destination egress port
``wr_class``         in     4      core_clk   class; ``CLASSES`` and above is an error
``wr_sop``           in     1      core_clk   first cell of a packet
``wr_eop``           in     1      core_clk   last cell of a packet
``wr_data``          in     512    core_clk   cell payload
``wr_credit``        out    1      core_clk   one credit returned to the crossbar
``rd_valid``         out    1      core_clk   a cell is on the read bus
``rd_port``          out    2      core_clk   egress port of the cell
``rd_class``         out    4      core_clk   class of the cell
``rd_sop``           out    1      core_clk   cell starts a packet
``rd_eop``           out    1      core_clk   cell ends a packet
``rd_data``          out    512    core_clk   cell payload
``eg_credit``        in     4      core_clk   one pulse returns one credit of that port
``s_axil_awvalid``   in     1      reg_clk    AXI4-Lite write address channel
``s_axil_awready``   out    1      reg_clk
``s_axil_awaddr``    in     12     reg_clk
``s_axil_wvalid``    in     1      reg_clk    AXI4-Lite write data channel
``s_axil_wready``    out    1      reg_clk
``s_axil_wdata``     in     32     reg_clk
``s_axil_wstrb``     in     4      reg_clk
``s_axil_bvalid``    out    1      reg_clk    AXI4-Lite write response channel
``s_axil_bready``    in     1      reg_clk
``s_axil_bresp``     out    2      reg_clk
``s_axil_arvalid``   in     1      reg_clk    AXI4-Lite read address channel
``s_axil_arready``   out    1      reg_clk
``s_axil_araddr``    in     12     reg_clk
``s_axil_rvalid``    out    1      reg_clk    AXI4-Lite read data channel
``s_axil_rready``    in     1      reg_clk
``s_axil_rdata``     out    32     reg_clk
``s_axil_rresp``     out    2      reg_clk
``scan_en``          in     1      both       shift mode when high
``scan_in``          in     16     both       scan chain inputs
``scan_out``         out    16     both       scan chain outputs
===================  =====  =====  =========  =============================================

Every output is driven from a register, so no input reaches an output in
the same cycle. The pins follow the crossbar's order from west to east.
Byte lanes 0 to 31 come first, each as ``wr_data[8i+7:8i]`` followed by
``rd_data[8i+7:8i]``, bits ascending. The control group follows in the
order of the table above from ``wr_valid`` to ``scan_out``, with the clocks
and resets placed after ``eg_credit``. Byte lanes 32 to 63 close the edge
in the same pattern.

3 Clocks and modes
==================

``reg_clk`` is half the frequency of ``core_clk`` and comes from the same
source. Its rising edges coincide with every other rising edge of
``core_clk`` at the ports. The two clocks are related, and paths between
them are timed at one ``core_clk`` period. Nothing in the block is
asynchronous.

The skew between the ``core_clk`` and ``reg_clk`` pins must not exceed
20 ps in either direction at any corner. This is a requirement on chip
integration, because the block balances its two clock trees from the
pins and cannot correct skew that arrives at them. The block's
constraints add the 20 ps to the setup and hold uncertainty of every path
between the two clocks.

The mode is set by ``scan_en``, as the following table shows.

==========  ============  ========================  ========================
Mode        ``scan_en``   ``core_clk``              ``reg_clk``
==========  ============  ========================  ========================
``func``    0             937.5 MHz (1.0667 ns)     468.75 MHz (2.1333 ns)
``shift``   1             100 MHz                   100 MHz
==========  ============  ========================  ========================

In ``shift`` every clock gate is open and no memory is enabled, so shifting
writes no memory. The content of the flops after a shift is the shifted
pattern. The scan chains are stitched after synthesis. In the RTL,
``scan_out`` is driven low and ``scan_in`` is unread. In the layout each
``scan_out`` bit is the inverted output of its chain's last flop, which may
hold no reset value, so ``scan_out`` is defined only in ``shift`` and may
be unknown in ``func`` after a reset.

4 Write port
============

4.1 Credits
-----------

The crossbar may send a cell only while it holds a credit. Its credit count
for this tile is cleared by ``core_rst_n``. A high ``wr_credit`` in a cycle
returns exactly one credit, so at most one credit is returned per cycle.
The block returns a credit while the credits it has outstanding, plus the
cells it has received and not yet placed, are fewer than the space that is
certain to hold them.

The rule is exact, because credit timing is seen at the port. Let
``owed(t)`` be the number of cycles up to and including t in which
``wr_credit`` was high, minus the number of valid cells whose A1 cycle
(section 4.3) came before t, and never below zero. It is kept as
``owed(t+1) = max(0, owed(t) + wr_credit(t+1) - a1_valid(t))`` and cleared
by the core reset. Every valid cell counts in A1 whatever its outcome in
section 4.2, so the credit of a dropped cell is returned as soon as the
space allows it. Let ``space(t)`` be ``min(free0, free1) + free_ovf``,
the registered free counts at the start of cycle t (section 6.2). Then
``wr_credit`` is high in cycle t+1 exactly when the internal core reset is
inactive in cycle t and ``owed(t) < space(t)``.

After the internal reset ends, credits are therefore returned in every
cycle until 576 are outstanding.

4.2 Cells and packets
---------------------

A cell is on the write bus in the cycle where ``wr_valid`` is high. That
cycle is called A0. Its queue is ``q = wr_port * CLASSES + wr_class``.
Cells of one packet reach a queue contiguously, and packets of different
queues may interleave. Each queue has a packet state of two bits, *open*
and *dropping*, both cleared by the core reset. After the core reset no
packet is open, so a continuation cell sent before a first cell is
dropped by the third row of the table below.

Each cell is handled by exactly one row of the following table, the first
that applies.

==============================  ===========================================  ====================
Case                            Outcome                                      Counted in
==============================  ===========================================  ====================
``wr_class >= CLASSES``         dropped, no queue or packet state changes    ``ERR_CLASS``
``wr_sop`` high                 a new packet starts (4.2.1)                  see 4.2.1
``wr_sop`` low, queue not open  dropped, packet state unchanged              ``ERR_SEQUENCE``
``wr_sop`` low, dropping        dropped                                      ``DROPS[q]``
``wr_sop`` low, open            stored (4.2.2)                               see 4.2.2
==============================  ===========================================  ====================

4.2.1 First cell
~~~~~~~~~~~~~~~~

A first cell closes any packet that is still open in the queue. If the
queue holds cells at the end of the cycle in which the first cell is in
A1, its last stored cell is given the end flag, so it leaves with
``rd_eop`` high. The packet is then admitted when ``OCCUPANCY[q]`` is below
``THRESHOLD[q]``, both as they stand at the start of the first cell's A1
cycle. An admitted first cell is stored (4.2.2). A refused one sets
*dropping* and is counted in ``DROPS[q]``. In both cases *open* becomes
``!wr_eop``. A cell with ``wr_sop`` and ``wr_eop`` both high is a packet of
one cell.

4.2.2 Stored cells
~~~~~~~~~~~~~~~~~~

A cell that is to be stored goes to the half named by the turn bit if that
half's registered free count is not zero, else to the overflow store if its
free count is not zero. The turn bit is cleared by the core reset and
toggles with every stored cell. A cell that finds no space is dropped and
counted in ``ERR_SPACE``, its packet state updated as if it had been
stored. A first cell dropped for space therefore leaves its packet open,
and the packet's later cells are stored if they find space, with the
flags of section 5.2. A stored cell is counted in ``ARRIVALS[q]``. After a
cell with ``wr_eop`` high, *open* and *dropping* clear.

4.3 Write pipeline
------------------

The cell is registered at the pins at the end of A0. In A1 it is checked,
admitted and given a cell, and the queue and its link are updated. Its data
is written in A2. A cell bound for a half whose write phase is not A2 waits
one cycle in a hold stage and is written in A3. A cell bound for the
overflow store is always written in A2 and never waits, whatever the
phase. A stored cell may be picked from the cycle in which its data is
written, at the earliest.

5 Read port
===========

5.1 Picks
---------

In every cycle the block picks at most one cell, for the read slot of the
next cycle. The pick is seen at the port ``RD_LATENCY`` (4) cycles later:
a cell picked in cycle P has ``rd_valid`` high in cycle P+4, with its
port, class, packet flags and data. Cells of one queue leave in the order
in which they were stored.

A phase bit is cleared by the core reset and toggles in every cycle. In a
cycle with phase 0, half 0 is written and half 1 is read. A cell of a half
can therefore be read only in that half's read cycles, and a cell of the
overflow store in any cycle.

A queue is eligible in cycle P when all of the following hold.

1. It holds a cell at the start of P.
2. Its head is in the half read in P+1 (the half whose phase in P is its
   write phase), or it is in the overflow store and the overflow store is
   free in P+1. The overflow store is not free in P+1 when a valid cell is
   in A1 in cycle P and the registered free count of the turn half is zero
   at the start of P, whatever that cell's outcome. This is the count by
   which that cell's destination is chosen (4.2.2), and only a cell in A1
   in P can write the overflow store in P+1 (4.3).
3. Its port differs from the port picked in cycle P-1, if there was a pick
   in P-1. A cycle without a pick excludes no port in the next one.
4. Its port's egress credit count at the start of P plus the registered
   ``eg_credit`` bit of that port is not zero (section 5.3).

A queue picked in P-1 is excluded by rule 3, and a queue picked in P-2
is eligible again when its next cell meets rules 2 and 4, so one queue
can be picked in every other cycle.

Of the eligible queues, the highest class wins, and class ``CLASSES-1`` is
the highest. Between ports in that class a round-robin pointer decides:
the first eligible port in the order ``rr, rr+1, rr+2, rr+3`` (modulo 4)
wins. The pointer is cleared by the core reset and becomes the picked port
plus one after each pick. It does not move in a cycle without a pick.

While ``rd_valid`` is low, ``rd_port``, ``rd_class``, ``rd_sop``,
``rd_eop`` and ``rd_data`` hold the values of the last cell sent. The core
reset clears the four sideband outputs but not ``rd_data``, which is
unknown until the first cell after power-up.

5.2 Packet flags
----------------

``rd_eop`` is the cell's end flag: its own ``wr_eop``, or set when a later
first cell closed its packet (4.2.1). If the queue held only the picked
cell at the start of P, the flag is the one that the queue held for its
last cell at the start of P, so a first cell that arrives in P does not
change it. A cell that reached a queue that was empty after the pick of
its A1 cycle has ``rd_sop`` equal to its own ``wr_sop``. Any other cell has
``rd_sop`` equal to the ``rd_eop`` of the cell before it in its queue. A
queue's first cell after the core reset therefore has ``rd_sop`` equal to
its ``wr_sop``.

5.3 Egress credits
------------------

Each port has a credit counter that resets to ``EGRESS_CREDITS`` (16). A
pick of a port takes one credit. ``eg_credit[p]`` is registered at the
pins, so a pulse in cycle X counts in cycle X+1: the credit makes the port
eligible in X+1, and the counter becomes ``count - pick + pulse`` at the
end of X+1. A counter that would exceed 16 stays at 16, and the excess
pulse is counted in ``ERR_EGRESS_CREDIT``. The egress pipeline shares
``core_rst_n``.

5.4 Read latency
----------------

The pick cycle is defined from port events as follows. A cell that is
stored in an empty block (every queue empty, every egress credit counter at
16, no other cell in the write pipeline) is picked in the cycle in which its
data is written: A2 if the phase in A2 is the write phase of its half, else
A3. The phase in the first cycle after the internal core reset ends is 0.
The read latency is the cycle of ``rd_valid`` minus the pick cycle, and is
``RD_LATENCY`` for every cell.

5.5 Throughput
--------------

The throughput is specified for the two workloads in the following table.
Both return egress credits after a fixed delay, and each bar must hold at
crossbar credit-to-cell delays of 2 and 3 cycles.

==========================  ===========================================  ==========
Workload                    Traffic                                      Cells per
                                                                         cycle
==========================  ===========================================  ==========
Sustained                   every queue of every port backlogged         >= 0.95
One active class per port   one backlogged queue per port, all four of   >= 0.834
                            one class, single-cell packets, arrival
                            ports drawn at random or taken in port
                            order (cycle modulo 4)
==========================  ===========================================  ==========

With a different class on each port, a port whose class is below the
others' can get less than its line rate, because the highest eligible
class wins every read slot (0.78 to 0.81 cells per cycle in total with
one backlogged queue per port, the buffer filled before the window, every
credit used at once, crossbar delay 2 and egress credits returned 10
cycles after each cell leaves).

The sustained workload is the requirement's, and its bar of 0.95 applies
in full. The one-class bar is a separate property of the ping-pong
structure and does not replace it. Every read slot is tied to one half,
and with a single active queue per port a slot finds no head in its half
more often, so the one-class bar is set at the line rate of four 100GbE
ports, 781.25 Mcell/s at 937.5 MHz. The bar holds for each arrival order
at each delay, and the lowest of the four is the figure.

6 Registers
===========

6.1 Access
----------

The slave accepts one write and one read at a time, and handles them
independently. Addresses are byte addresses, and bits 1:0 are ignored.
``awready`` and ``wready`` are high while no write is in progress, and each
falls after its own handshake. When both handshakes have happened, the
write is done at the next ``reg_clk`` edge, where ``bvalid`` rises, and both
ready outputs rise again at the edge where ``bvalid`` and ``bready`` are
seen together. ``arready`` is high while no read is in progress. The read
data is captured at the first ``reg_clk`` edge after the read handshake,
where ``rvalid`` rises, and ``arready`` rises again at the edge where
``rvalid`` and ``rready`` are seen together.

While ``bvalid`` or ``rvalid`` is low, ``bresp``, ``rresp`` and ``rdata``
hold the values of the last response, and the register reset clears them.

A register in the core domain is read as it stands in the first
``core_clk`` cycle after the read handshake edge, and the read returns
SLVERR if the internal core reset is active in that cycle. A write to a
configuration register takes effect at the edge where ``bvalid`` rises,
and the core uses the new value from the next core cycle on.

The responses are given in the following table.

======================================================  ========  ==========
Access                                                  Response  Data
======================================================  ========  ==========
read of a mapped register                               OKAY      the value
read of a core-domain register in the core reset (6.1)  SLVERR    0
read of an unmapped address                             SLVERR    0
write of a configuration register (under ``wstrb``)     OKAY      --
write of a read-only register or an unmapped address    SLVERR    ignored
======================================================  ========  ==========

A read and a write of the same register may be in progress together. A
read whose data is captured at or before the edge where the write takes
effect returns the old value, and a later one the new value.

6.2 Register map
----------------

The register map is given in the following table. Per-queue registers sit
at ``base + 4*q``. Counters are 32 bits wide, wrap, and are cleared by the
core reset. Bits above a register's width read as 0 and ignore writes.

======  ========================  ======  ======  ==============================  ==============================================
Offset  Name                      Access  Domain  Bits                            Content
======  ========================  ======  ======  ==============================  ==============================================
0x000   ``BLOCK_ID``              RO      reg     32                              0x50425546
0x004   ``BLOCK_CONFIG``          RO      reg     16                              ``CLASSES`` in 3:0, ``EGRESS_CREDITS`` in 15:8
0x010   ``ERR_CLASS``             RO      core    32                              cells with a class of ``CLASSES`` or above
0x014   ``ERR_SPACE``             RO      core    32                              cells dropped for lack of space
0x018   ``ERR_SEQUENCE``          RO      core    32                              continuation cells with no open packet
0x01C   ``ERR_EGRESS_CREDIT`` RO  core    32      egress credit pulses beyond 16
0x020   ``FREE_HALF0``            RO      core    10                              registered free count of half 0
0x024   ``FREE_HALF1``            RO      core    10                              registered free count of half 1
0x028   ``FREE_OVERFLOW``         RO      core    7                               registered free count of the overflow store
0x100   ``THRESHOLD[q]``          RW      reg     11                              admission threshold, reset 2047
0x200   ``OCCUPANCY[q]``          RO      core    11                              cells held by queue q
0x300   ``ARRIVALS[q]``           RO      core    32                              cells stored in queue q
0x400   ``DROPS[q]``              RO      core    32                              cells of refused packets of queue q
0x500   ``DEPARTURES[q]``         RO      core    32                              cells picked from queue q
======  ========================  ======  ======  ==============================  ==============================================

Event counters change at the end of the cycle of their event: A1 for
``ARRIVALS``, ``DROPS`` and the ``ERR_*`` counters of the write port, the
pick cycle for ``DEPARTURES``, and the cycle after the pin pulse for
``ERR_EGRESS_CREDIT``. ``OCCUPANCY[q]`` rises at the end of a stored cell's
A1 and falls at the end of its pick cycle. A free count falls at the end
of A1 of a cell placed in its store and rises at the end of cycle P+2 of a
cell picked in P, so the cell can be given out again from P+3.

7 Resets
========

Both resets are active low and synchronous to their own clocks. Each is
registered at its pin and fanned out through replicated reset registers.
The internal core reset is active in cycle t exactly when ``core_rst_n``
was low in cycle t-2, and the internal register reset follows
``reg_rst_n`` in the same way by two ``reg_clk`` cycles. The state is
cleared at every edge that ends a cycle with the internal reset active.

The outcome of a reset of one domain alone is given in the following
table.

=================  ===========================================================
Reset              Outcome
=================  ===========================================================
``core_rst_n``     Queues, free counts, links, packet states, the turn and
                   phase bits, the round-robin pointer, credits owed and the
                   counters clear, and the egress credit counters return to
                   16. Stored cells are lost. ``wr_credit`` and ``rd_valid``
                   are low from the cycle after the first cycle with the
                   internal reset active until credits and picks resume.
                   A cell or an egress credit on the pins in cycle t is
                   ignored if the internal reset is active in t or t+1.
                   Configuration registers keep their values. Reads of
                   core-domain registers return SLVERR with zero data.
``reg_rst_n``      Configuration registers return to their reset values,
                   which the core uses from the next core cycle. The AXI4-Lite
                   ready and valid outputs fall at the first ``reg_clk`` edge
                   that ends a cycle with the internal register reset active,
                   and the ready outputs rise at the first edge that ends a
                   cycle without it. A transfer in progress is abandoned.
                   Traffic continues.
=================  ===========================================================

The crossbar's credit count and the egress pipeline share ``core_rst_n``,
and the AXI4-Lite master shares ``reg_rst_n``. A neighbour that shares a
reset pin must treat every cycle in which the pin is low as a reset cycle,
in which it ignores the block's outputs and starts no transfer.

``core_rst_n`` must stay low for at least three cycles, and ``reg_rst_n``
for at least three ``reg_clk`` cycles. With the pin low in cycles R to
R+W-1, the outputs are as given in the following table.

==================  ===============  ========================================================
Cycles              Internal reset   ``wr_credit``, ``rd_valid``, AXI4-Lite ready and valid
==================  ===============  ========================================================
R+1 and R+2         from R+2         may still be high, while the neighbours are in reset
R+3 to R+W+2        to R+W+1         low
==================  ===============  ========================================================

With W at least 3, the neighbours restart in R+W, when the outputs are
already low, and they stay low until after the internal reset ends. A
shorter pulse is not allowed: with W = 1, a credit returned in R+1 or R+2
would be counted by the crossbar and then cleared from the credits owed,
and an AXI4-Lite read accepted in R+1 would never be answered. The cycles
of the ``reg_rst_n`` rows are ``reg_clk`` cycles. A transfer presented in
the first cycle after a reset pin rises waits for its handshake or its
credit and is then handled as in any other cycle.

8 Collisions
============

Requests that meet on one address or resource have the outcomes in the
following table.

==========================================================  ====================================================
Case                                                        Outcome
==========================================================  ====================================================
A cell goes to the overflow store in the cycle that a       The write wins. Overflow heads are not eligible for
read of it would use                                        that read slot (5.1, rule 2).
A cell reaches a queue that is empty after the pick of      The cell becomes the head. The cell picked last
its A1 cycle                                                keeps the end flag it had at its pick.
A pick empties its queue and a cell reaches that queue      The new cell is the next one sent, and no cell is
one or two cycles later                                     lost or sent twice.
A pick leaves one cell in its queue, and a cell reaches     The new cell follows the one left, and both leave
that queue 0 to 3 cycles later                              in order. The cell left may be picked from P+2.
Two cells of one queue, or of two queues, share a link      Both links hold, and each queue sends its cells in
word, and one is read while the other is written            order.
A freed cell is given out again                             Never before its read: it is free from P+3.
A cell picked from a full half is free from P+3, and a      The cell is stored in that half, and an overflow
cell bound for that half is in A1 in P+3                    head may be picked in P+3, because the count is
                                                            not zero (5.1, rule 2).
A cell is sent without a credit and finds no space          It is dropped and counted in ``ERR_SPACE``; no
                                                            stored cell changes.
An egress credit is returned in the cycle a pick uses one   Both count, and the returned credit enables picks
                                                            from the next cycle (5.3).
A threshold is written during traffic                       It applies from the next first cell of a packet
                                                            whose A1 cycle follows the write (6.1).
A read and a write of one register are in progress          As section 6.1 gives.
A first cell arrives in the cycle that the queue's only     The picked cell keeps its end flag (5.2); the new
cell is picked                                              cell is the head.
==========================================================  ====================================================

9 Revision pbuf_eco
===================

Revision ``pbuf_eco`` gives the read slot to overflow heads over half
heads of their class while the overflow store is crowded. Because the
cells of a queue leave in order, the rule reaches only cells that are
heads, so it does not drain overflow cells that wait behind half cells of
their own queue, and an incast to one queue stalls arrivals about as long
as in the base revision. The revision differs from the base revision in
the pick rule of section 5.1 alone, and everything else in this document
holds for both revisions.

9.1 Crowded overflow store
--------------------------

The overflow store is crowded in cycle P when its registered free count
(``FREE_OVERFLOW``) at the start of cycle P-1 is below 16, that is, when
it held more than 48 of its 64 cells at that time. The core reset clears
the crowded state together with the stored cells.

9.2 Pick rule
-------------

Eligibility (section 5.1, rules 1 to 4) and the choice of the highest
class are unchanged. In a crowded cycle, if an eligible queue of the
winning class has its head in the overflow store, the queues of that
class whose heads are in a half do not take part, and the round-robin
pointer decides among the overflow heads alone. In any other cycle the
pointer decides among all eligible queues of the class, as in the base
revision. The pointer moves after each pick as section 5.1 gives.

9.3 Boundary cases
------------------

The outcomes at the threshold and where a change of the count meets a
pick are given in the following table. The free count changes as section
6.2 gives: it falls at the end of A1 of a cell placed in the overflow
store and rises at the end of P+2 of an overflow cell picked in P.

==========================================================  ====================================================
Case                                                        Outcome
==========================================================  ====================================================
48 cells held (free count 16) at the start of P-1           P is not crowded. The pointer decides between
                                                            overflow and half heads of the winning class.
49 cells held (free count 15) at the start of P-1           P is crowded. An eligible overflow head of the
                                                            winning class is picked before its half heads.
A cell reaches the overflow store with A1 in cycle X and    The picks of X and X+1 are not crowded, and the
the count rises from 48 to 49 at the end of X               pick of X+2 is the first crowded one.
An overflow cell picked in P brings the count from 49 to    The picks up to P+3 are crowded, and P+4 is the
48 at the end of P+2                                        first that is not.
The count crosses 48 in the pick cycle P itself             The pick of P uses the count at the start of P-1,
                                                            so the change acts from P+2.
An overflow head is not eligible in a crowded cycle (rule   It hides no half head: the pointer decides among
2 of section 5.1, or any other rule)                        the eligible half heads as in the base revision.
The crowded state and the only eligible queue of the        That queue is picked, whatever the store of its
winning class meet                                          head.
==========================================================  ====================================================
