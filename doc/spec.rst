.. ===========================================================================
.. spec.rst -- specification of the pbuf shared cell buffer
.. ===========================================================================

=====================================
Efate-PBUF specification
=====================================

1 Design
========

Efate-PBUF is the shared cell buffer of one tile of a 12.8 Tb/s switch. It
stores 64-byte cells from the crossbar in two half-buffers of 512 cells and
a 64-cell overflow store, keeps one linked list of cells per queue, and
returns one cell per cycle to the egress pipeline of four 100GbE ports. The
chip carries 32 tiles. The block is one flat level, ``pbuf``, in ASAP7 at
937.5 MHz, which is 1.2 times the 781.25 Mcell/s that 400 Gb/s of 64-byte
cells needs.

Each half is built from single-port macros, so a half can be written or
read in a cycle, never both. A phase bit alternates the halves between
write and read in every cycle, and the pair selector picks each cycle's
read from the half that is read next. This is the bank-conflict problem of
an N-port memory built from 1-port blocks (*Hierarchical N-Port Memory
Architecture based on 1-Port Memory Cells*, sections 2 and 3.1), reduced to
two blocks and two ports, where conflicts are avoided by a fixed schedule
instead of being detected and rejected. The overflow store absorbs the
arrivals that find their half full and can partner either half.

Free cells are tracked per store by a vacancy bit for each cell, a search
for a vacant cell and a vacancy count, as in the idle address generation
and the idle address counter of *A Scalable Shared Buffer ATM Switch
Architecture*, section 3.6 and the section before it. Arrivals are spread
over the halves by a turn bit rather than by comparing vacancies, which
that paper's section 2.3 does, because the turn bit splits every run of
arrivals evenly between the halves whatever the crossbar's credit loop.

What the ports and registers show is specified in *Efate-PBUF interface*,
and this document does not repeat it. Sections 2 to 6
give the structure that the RTL and the reference model share. The
physical design follows in sections 7 to 10.

2 Units
=======

The block is built from the units in the following table, one module per
file.

=========================  ===================================================
Module                     Contents
=========================  ===================================================
``pbuf``                   top level, every port of the interface
``pbuf_pkg``               parameters and cell id fields
``pbuf_reset``             pin register and replicated reset registers
``pbuf_write_port``        input register, admission, destination, allocation,
                           link request, A2 and hold registers, credit return
``pbuf_free_map``          bitmap, free count and free index of one store
``pbuf_queue_table``       per-queue head, successor, tail, count, ready
                           bits, start and end flags, packet state
``pbuf_pair_selector``     eligibility and pick, round-robin pointer, last port
``pbuf_link_store``        two link macros and the overflow store's link flops
``pbuf_cell_store``        ten cell macros, bank decode and write data select
``pbuf_read_port``         read pipeline R1 to R3, read multiplexer, egress
                           credit counters
``pbuf_counters``          event counters and the core-domain read multiplexer
``pbuf_regs``              AXI4-Lite slave and configuration registers
``pbuf_clock_gate``        wrapper of the kit's integrated clock gate
``pbuf_sram_256x256``      wrapper of ``fakeram7_256x256``
``pbuf_sram_64x256``       wrapper of ``fakeram7_64x256``
``pbuf_regfile_128x64``    wrapper of ``fakeregfile_128x64``
=========================  ===================================================

3 Cell ids and links
====================

A cell id is 11 bits wide, with the fields given in the following table.

=====  ==========  ==========================================================
Bits   Field       Meaning
=====  ==========  ==========================================================
10     overflow    1 for a cell of the overflow store
9      half        half 0 or 1 (0 in the overflow store)
8      bank        bank within the half (0 in the overflow store)
7:0    row         macro row; 5:0 in the overflow store, 7:6 zero
=====  ==========  ==========================================================

The cell's index within its half is ``{bank, row}`` (9 bits). A link entry
is 16 bits: the successor id in bits 10:0, the cell's end flag in bit 11,
and zero above. Each half's link macro (128 words of 64 bits) holds four
entries a word, entry ``index[1:0]`` of word ``index[8:2]``. Each arrival
writes at most one entry, the old tail's, under a 16-bit mask, and the old
tail's end flag is taken from the queue table, where it stays until then.
The overflow store's 64 entries are flops.

4 Pipeline
==========

4.1 Write pipeline
------------------

A cell in A0 is registered at the pins. In A1 it is classified by the rules
of interface section 4.2, its destination is the turn half if that half's
registered free count is not zero, else the overflow store if its count is
not zero, and its cell is the store's registered free index. At the
end of A1 the queue table, the link entry of the old tail, the free map and
the counters are updated, and the cell moves with its data to the A2
register. The destination travels with the cell as the overflow bit of
its id. In A2 the data is written if the destination is the overflow
store or the half whose write phase is A2, and otherwise moves to the hold
register and is written in A3. The hold register therefore never holds an
overflow cell, and every overflow write is the A2 write of the cell that
was in A1 one cycle before. The A2 and hold registers never write the
same half in one cycle, because consecutive stored cells alternate halves:
a cell that follows a waiting one is bound for the other half and waits
too, or goes to the overflow store.

4.2 Free maps
-------------

Each store keeps a bitmap (1 is free), a registered free count and a
registered free index, which names a free cell whenever the count is not
zero. A cell picked in cycle P is released in R2. It enters the bitmap and
the count at the end of P+2, so it can be given out from P+3. An allocated
cell leaves the count at the end of A1 and the bitmap one cycle later, and
a register names it in between so that the search never offers it again.

The count and the index are registered at the same edge. A store whose
count is zero takes the cell released in that cycle as its index, so the
count never rises from zero ahead of an index that can supply the cell.
The destination choice in A1 and the selector's overflow rule both read
the registered zero flag of the count, never the index.

A half is never allocated in two cycles running, because the turn
alternates, so its next free index is searched over two cycles. The first
registers the lowest candidate of each group of 16 cells, and the second
picks a group. The index is therefore some free cell, not always the
lowest. In the cycle after an allocation the index still names the cell
just allocated, and the half cannot be allocated in that cycle. The
overflow store can be allocated in every cycle, so its search takes one
cycle, with both outcomes of the allocation prepared and the late allocate
signal selecting between them.

4.3 Queue table and pair selector
---------------------------------

The queue table holds the state of each queue in flops, as given in the
following table.

=================  ====  ======================================================
Field              Bits  Contents
=================  ====  ======================================================
``count``          11    cells held, less those already picked
``head``           11    id of the oldest cell
``head_sop``       1     start flag of the head
``successor``      11    id of the cell after the head
``successor_sop``  1     start flag of that cell, which is the head's end flag
``tail``           11    id of the newest cell
``tail_eop``       1     end flag of the tail
``open``           1     a packet is open
``dropping``       1     the open packet is refused
ready bits         2     head ready in the next read half, head in overflow
pick history       1     picked in the last cycle (R1 of its pick)
head pending       1     the arrival of the pick cycle becomes the head in R1
=================  ====  ======================================================

``head`` and ``successor`` take no reset. No flag marks the successor as
valid, because the count and the pick pipeline decide every use of it
(4.4).

The RTL keeps the pick out of the count register. It registers the pick
one-hot and subtracts it one cycle later, in R1, so the count register
of a picked queue still includes the picked cell in R1. The admission
compare and the occupancy read subtract the registered pick, and the R1
link read, which needs two cells left after the pick, tests the register
for at least three. The count as this section uses it is the register
less the registered pick.

The selector reads registered state only: counts, ready bits, the last
picked port, the round-robin pointer, the phase, the turn bit, the input
register's valid bit, the free counts, and the egress credits with their
registered pulses. Eligibility is computed per queue, the highest
eligible class is found, and the round-robin choice among at most three
ports is made within it. In revision ``pbuf_eco`` (section 11) a crowded
overflow store hides the half heads of every class that has an eligible
overflow head, ahead of eligibility, so the class search and the round
robin stay as they are.

The pick in cycle P changes the picked queue's count, ready bits, pick
history and head pending bit, the last port, the pointer and the egress
credit. It does not change the head or the successor, which move at the
end of R1, so the pick drives no head or successor multiplexer. A queue's
ready bits are cleared for P+1 by its pick, and are computed at the end
of every cycle except the pick cycle, from the head that the queue holds
in the next cycle. A queue picked in P can therefore be picked again in
P+2, when its new head is in the half read in P+3 or in the overflow
store. The port rule excludes it in P+1.

An arrival in A1 whose queue is empty after that cycle's pick becomes the
head, with its own start flag. If the queue was empty at the start of A1,
``head`` and ``head_sop`` are written from the arrival at the end of A1,
and no link is written.

If the pick of its own A1 cycle took the queue's only cell, ``head`` must
still name the picked cell for the cell read in R1, so the arrival becomes
the head one cycle later. The queue table registers the id and start flag
of every stored arrival for one cycle, the cell that the A2 register then
holds, and the pick sets the queue's head pending bit when an arrival to
that queue is stored in the pick cycle. At the end of R1 a queue whose
head pending bit is set takes the registered id into ``head`` and the
registered start flag into ``head_sop``. That start flag is the arrival's
own, never ``successor_sop``, which the same arrival's bypass has written
from its link entry (4.4). The arrival also writes the
entry of the old tail, the picked cell. That entry is never read, because
the picked cell is never a head again before it is freed and linked anew.

4.4 Read pipeline and successor prefetch
----------------------------------------

The stages of a pick in cycle P are given in the following table, for a
queue that holds ``c`` cells at the start of P.

======  =====  ================================================================
Stage   Cycle  Work
======  =====  ================================================================
pick    P      eligibility and pick, count, credit and pointer update
R1      P+1    cell read of the head; picked cell's flags taken; for c >= 2
               ``head`` takes ``successor`` and ``head_sop`` takes
               ``successor_sop``, and the link entry of the new head is read
               if ``count`` at the start of P+1 is at least two; for c = 1
               with the head pending bit set, ``head`` and ``head_sop`` take
               the registered arrival's id and own start flag (4.3)
R2      P+2    three-way read multiplexer registered; the link entry read in
               R1, if any, written into ``successor`` and ``successor_sop``;
               the cell released to its free map
R3      P+3    output register loaded
port    P+4    ``rd_valid`` and the cell at the pins
======  =====  ================================================================

The picked cell's start flag is ``head_sop`` in R1. Its end flag is
``successor_sop`` in R1 when c >= 2. When c = 1 it is ``tail_eop`` as it
stood at the start of P, so that a first cell arriving in P does not
change it.

The link entry read in R1 is that of the new head, and it names the new
head's successor. It is read only when the count at the start of P+1 is
at least two, which means that the entry was requested by an arrival in
A1 at P or earlier. A half's entry is then in its macro before the read
edge. An overflow entry requested in A1 = P is written into its flop at
the end of P+1, the edge on which R1 reads it, so the link store forwards
that pending entry to R2.

The successor is written in exactly two ways, which never meet in one
cycle.

1. Refill. R2 of a pick with c >= 2 whose R1 read a link entry writes the
   entry into ``successor`` and ``successor_sop``.
2. Bypass. A stored arrival whose queue has ``count`` = 1 at the start of
   its A1 cycle writes its own id into ``successor`` and its link entry's
   end flag (``tail_eop`` or its own start flag) into ``successor_sop`` at
   the end of A1, while it writes the same entry to the link store. The
   queue's one cell is then both the tail whose entry is written and the
   head, or the new head in R1 of its predecessor's pick, whose successor
   is empty. If the same cycle's pick takes that one cell, the arrival
   becomes the head in R1 from the registered arrival, with its own start
   flag (4.3). The successor written is then never used, because the
   queue holds one cell after R1 and its next arrival is bypassed again.

A refill needs the count to be at least two at the start of R1, and a
bypass needs it to be one at the start of A1. The queue cannot be picked
in R1, so its count cannot fall from R1 to R2, and the two never meet.

The successor is valid, meaning that it names the second cell of the
queue, at the start of every cycle in which the count is at least two,
except in R1 and R2 of a pick with c >= 2. In R1 it names the first cell,
which the head takes at the end of R1. In R2 it still names the head
until the refill's edge. A queue picked in R2 of its previous pick uses
the successor in its own R1, after that edge.

The cell that follows the new head S of a pick in P with c >= 2 is
linked as given in the following table, by the cycle of its A1. Only the
first row has a refill, because a refill needs a count of at least two at
the start of P+1. While a refill is in flight, an arrival links to the
tail, which is then not the head, and no arrival is bypassed.

============  ====================  ============================================
Arrival A1    Count at start of A1  Outcome
============  ====================  ============================================
P or before   2                     entry in the link store before the R1 read
                                    (forwarded for an overflow entry in A1 =
                                    P); the count at the start of P+1 is 2, so
                                    R1 reads it and R2 refills the successor
P+1           1                     bypassed at the end of P+1, while ``head``
                                    takes S on the same edge, no link read
P+2           1                     bypassed at the end of P+2; if S is picked
                                    in P+2, the arrival becomes the head in R1
                                    (P+3) from the registered arrival (4.3)
P+3 or later  1                     bypassed, as for any head with an empty
                                    successor
============  ====================  ============================================

The following table gives a queue of three cells A, B and C in one half,
picked back to back, with no arrivals. A queue of two cells gives the
same work from P+2 on and the same registers from P+3 on, because its
successor already names its second cell at P+2. A queue of one cell is
the same from P+4 on.

======  =====  ====  =========  ============================================
Cycle   count  head  successor  Work
======  =====  ====  =========  ============================================
P       3      A     B          A picked
P+1     2      A     B          R1: A read, end flag from ``successor_sop``;
                                head takes B; entry of B read
P+2     2      B     B          R2: successor takes C; B picked
P+3     1      B     C          R1: B read, end flag from ``successor_sop``;
                                head takes C; count is 1, no link read
P+4     1      C     C          R2: no refill; C picked with c = 1
P+5     0      C     C          R1: C read, end flag from ``tail_eop``
======  =====  ====  =========  ============================================

Overflow heads take part like half heads. A successor in the overflow
store that the head takes in R1 is ready for P+2, subject to the overflow
rule of section 6. Its own entry is read from the overflow link flops,
with the forwarding above.

The core reset clears the counts, the ready bits, the pick history, the
head pending bits and the valid bits of R1 to R3. A pick whose R1 falls in
a cycle of the internal reset therefore has no refill and no release. A
refill whose R2 falls in the first cycle of the internal reset can still
be written into ``successor``. It has no effect, because the count clears
on the same edge. The release of that R2 meets the reset of the free map,
and the reset takes priority. ``head`` and ``successor`` keep their
contents, which have no meaning while the count is zero. After the reset
the first stored cell of a queue becomes its head and the second is
bypassed into the successor, so a stale successor is never used.

With one active class per port and single-cell packets, the reference
model gives the throughput in the following table over 100,000 cycles,
measured with ``scripts/model_throughput.py`` (buffer filled before the
window, egress credits returned after 10 cycles, seed 1). This is the
one-class workload of section 5.5 of *Efate-PBUF interface*, with its bar
of 0.834. The sustained workload with every queue backlogged, which
carries the bar of 0.95, is a different run. The same runs without the
prefetch, where a picked queue waited until P+3, are given for
comparison. Seeds 2 and 3 give random-port figures down to 0.871.

=========================================  ==============  =============  =======
Arrival ports                              Crossbar delay  With prefetch  Without
=========================================  ==============  =============  =======
random                                     2               0.872          0.853
random                                     3               0.874          0.853
port order (cycle mod 4), arrival-limited  2               0.999          0.866
port order (cycle mod 4)                   3               0.999          0.838
=========================================  ==============  =============  =======

The run with port-order arrivals, the prefetch and a crossbar delay of 2
is arrival-limited. Its active queues were empty in 46,538 of the 400,000
queue-cycles of the window, so it does not keep every queue backlogged,
and its figure is set by the arrivals rather than by the selector. The
other three runs with the prefetch had no empty queue-cycle.


5 Memories
==========

The twelve macros are listed in the following table. Their Liberty views
are typical only, so timing on paths that touch them is an estimate under a
10% derate.

====================  ========================  =====  ==========================================
Store                 Macro                     Count  Organization
====================  ========================  =====  ==========================================
half 0 and 1 cells    ``fakeram7_256x256``      4 + 4  2 banks of 256 rows by 2 slices (511:256, 255:0)
overflow cells        ``fakeram7_64x256``       2      2 slices
links and end flags   ``fakeregfile_128x64``    2      one per half, 4 entries of 16 bits a word
====================  ========================  =====  ==========================================

The kit ships no usable model of ``fakeram7_64x256`` or
``fakeregfile_128x64``, and its model of ``fakeram7_256x256`` ORs write data
into the word. The project's own models (tb/macros/) write the word as
given and return the read data after the clock edge. When a read and a
write meet on one word of the link macro, the bits outside the write mask
are read as stored and the bits under it are unknown. The link pipeline
never reads an entry that is written on the same edge, because the entry
of a new head is read only when its successor arrived in an earlier
cycle (4.4). An arrival in the cycle of the read is bypassed instead.

In ``shift`` mode the wrappers hold every chip enable low.

6 Hazards
=========

The outcome of each case in the following table is given at the ports in
section 8 of *Efate-PBUF interface*. This table gives the mechanism.

==========================================  ================================================
Case                                        Mechanism
==========================================  ================================================
Overflow write meets an overflow read       Overflow heads are ineligible for slot P+1 when
                                            A1 holds a valid cell and the turn half's
                                            registered free count is zero; an overflow
                                            cell is written in A2 and never held
Count of a full half rises while a cell     The released cell becomes the index at the
for that half is in A1                      edge where the count rises, and both the
                                            destination and the overflow rule read the
                                            same registered zero flag
Arrival to a queue emptied by a pick        Becomes the head directly, no link written
                                            when the queue was empty at the start of A1
Arrival in the cycle that picks its         Id and own start flag registered for one
queue's only cell                           cycle, taken into the head at the end of R1
                                            through the head pending bit
Arrival links to the head while the count   Bypassed into the successor; no link read is
is one at the start of A1                   issued for a new head without a successor
Overflow link entry requested in A1 = P     Written at the end of P+1 and forwarded by the
and read in R1 = P+1                        link store to R2
Refill and bypass of one queue              Never in one cycle, because the count cannot
                                            fall from R1 to R2
Core reset while a refill is in flight      R1 to R3 cleared. A refill in the first reset
                                            cycle can be written, with no effect because
                                            the count clears on the same edge, and the
                                            free map's reset wins over the release
Link read meets a masked write to the       Bits outside the mask read as stored
same word
Freed cell given out again                  Bitmap and count at the end of P+2, free from
                                            P+3; the half is written at A2 >= P+4 > R1
Free index older than the last              The cell allocated last is kept out of the
allocation of its store                     search until it has left the bitmap, so
                                            back-to-back allocations of the overflow
                                            store take different cells
Egress credit pulse meets a pick            Counter takes both, pulse usable from X+1
Cell without credit finds no space          Dropped in A1, no write is issued
Threshold written during traffic            Read at each first cell's A1
==========================================  ================================================

The block has no multicycle or false path inside a clock.

7 Floorplan
===========

7.1 Outline
-----------

The outline is that of the frozen RTL, which holds the synthesized cells
and the macros at the starting utilization of 53%, as OpenROAD counts it,
with width to height near 1.2 and the long edge to the south. It is fixed
from the RTL freeze on, so a later RTL change moves the utilization and
not the outline. The floorplan check holds the utilization within 53 +/- 1%.
The sizes are derived in the following table from the synthesis of the
frozen RTL.

=============================  ===================  ==============================
Quantity                       Value                Derivation
=============================  ===================  ==============================
Standard-cell area             7,107 um2            synthesis, CLASSES = 6
Macro area                     26,018 um2           8 x 2,793 + 2 x 1,556 + 2 x 281
Core area                      62,499 um2           (7,107 + 26,018) / 0.53
Core height                    228.96 um            sqrt(area / 1.2), in steps of 2.16 um
Core width                     272.97 um            area / height, in 0.054 um sites
Die                            277.29 x 233.28 um   core and a 2.16 um margin, 64,686 um2
=============================  ===================  ==============================

The 2.16 um step is common to the 0.27 um rows and the M4 tracks of the
macro pins, so macros stacked from the north edge keep their pins on
track.

The planned size of about 49,000 cells as placed is corrected to about
54,000 at CLASSES = 6. Synthesis gave 58,064 cells at eight classes and
51,079 at six, the smallest count allowed. The first complete placement
held 53,804 cells without taps, and the frozen RTL synthesizes to 52,791
cells and places at 54,174 without taps. The design is neither padded nor
cut to reach a size.

7.2 Regions
-----------

The cell slices split the die by bit, so each byte lane's pins, registers
and macro pins lie on one side. The regions are given in the following
table.

================  ======================================  ====================================
Region            Position and size                       Contents
================  ======================================  ====================================
Port strip        south, 60.48 um deep                    input and output registers of each
                                                          lane under its pins, control group
                                                          in the middle
West cell block   two columns of two 256x256 macros,      slice 0 (bits 255:0) of both halves,
                  168.48 um tall, 28.09 um channel        west column MY and east column R0
East cell block   mirrored                                slice 1 (bits 511:256)
Control column    83.79 um wide between the blocks        selector, queue table, free maps,
                                                          link macros, and the two overflow
                                                          macros at its north end
================  ======================================  ====================================

The port strip depth is the core height less two macro pitches of
84.24 um. The channel is what remains of the core width after four cell
macro columns, the two overflow macros side by side and two 8.64 um
corridors beside them, split between the two blocks. Every macro is
flush with the north edge or with the macro above it, and keeps a
2.16 um halo. Rows in the corridors beside the overflow and link macros
are cut, because rows narrower than 14 um get no tap.

Each byte lane's eight input registers are stacked under its write pins
and its eight output registers under its read pins, one register on every
other row from the south edge of the core. Placement finds them by
following each port net to its first flop, holds them there through
global placement, and then releases them to repair and legalization,
which move them only locally. The free rows between them take the
inverters and buffers at the pins.

7.3 Pins
--------

The 1,190 signal pins sit on the south edge in the order of the interface
specification, on M3 at 0.216 um (six M3 tracks), from x = 10.23 um to
267.06 um. M3 carries no supply strap, so no pin lies under one. Every
signal port meets a buffer at its pin, so that the neighbour sees one known
load or driver. Ports whose net reaches anything but a single buffer get a
BUFx4 after the clock tree is built.

8 Clocks and timing budgets
===========================

Both clocks enter at the middle of the south edge. ``reg_clk`` is timed as
a related clock: paths between the domains get one core period. The
budgets below follow from the period, the setup uncertainty of 32 ps and
the port delays of the interface, before register overhead and the 5%
derate.

=================================  ========  ===================================
Path                               Budget    Derivation
=================================  ========  ===================================
Register to register, core         1,035 ps  1,066.7 - 32
Write bus and resets, pin to flop  615 ps    1,066.7 - 420 - 32
Egress credits, pin to flop        505 ps    1,066.7 - 530 - 32
Read bus and credit, flop to pin   585 ps    1,066.7 - 450 - 32
AXI4-Lite, each way                1,141 ps  2,133.4 - 960 - 32
Core to register domain            1,015 ps  1,066.7 - 32 - 20 of pin skew
Cell macro read, R1 to R2 flop     795 ps    1,035 - 218 x 1.1 (macro clock to output, typical, 10% derate)
Selector loop logic                795 ps    1,035 - 150 reserve - about 90 of flop clock-to-output and setup
=================================  ========  ===================================

The macro views are typical only, so every path that touches a macro is
an estimate. Each macro input needs 50 ps of hold at every corner, which
the channels leave room to buffer.

The ``core_clk`` tree is built for the flops alone, with LVT buffers
and leaf clusters of up to 16 flops within 30 um. A flop that the tree
builder hangs on a branch net beside its leaf buffers gets a leaf buffer
of its own, because such outliers broke the 60 ps clock pin slew at TT.
The ten clock gates of the byte lanes' port registers get buffers ahead
of them where their flops come out more than 12 ps before the ungated
flops.

The fourteen macro clock pins are taken off the net before the tree is
built. Each macro then gets a clock path of its own: a buffer beside its
clock pins, legalized before any estimate, fed by a repeater halfway and
by a repeater at the driver of the tree net that it takes its clock
from. That net is first the one above the leaf nearest the macro, and
the path moves up the tree while the macro comes out more than 12 ps
late on the mean of its offsets at SS and FF, but never onto the delay
chain that the tree builder puts above the register root. The target
leads the mean of the ungated flops by 25 ps at each corner. A macro's
clock path has more wire than the registers' and so speeds up less from
SS to FF; aiming at the mean of the two offsets keeps the macro inside
the window at both corners. The overflow macros' clock pins face
corridors without rows, so their buffers stand about 44 um from the
pins. Private paths keep the register root's net short: with the
repeaters on its far pins, as in runs release_01 and release_02, it
spanned 170 um and its wire delay made every macro on it late at FF
(run release_03, section 3). The lead is chosen from the
setup slack that the routed block of run route_02 measured on each side
of the macros, given in the following table. Every macro input needs
50 ps of hold, so an early macro clock moves read-side slack, of which
there is plenty, to the write side, where it saves hold buffers.

============================================  =================  ==========
Side                                          Worst setup at SS  Hold at FF
============================================  =================  ==========
Write data, A2 and hold registers to macro    175.9 ps           -8.0 ps
Address, overflow macro                       56.2 ps            56.1 ps
Chip enable                                   153.6 ps           12.7 ps
Write enable                                  473.4 ps           75.3 ps
Macro output to R2 and queue table            264.0 ps           177.4 ps
============================================  =================  ==========

The ``reg_clk`` tree has 341 sinks and comes out about 240 ps before
``core_clk``, so buffers at its root bring its mean register latency to
the ``core_clk`` mean. The placement estimate overstates the deep
``core_clk`` tree by about 28 ps more than the short ``reg_clk`` chain
(route_02 read 374.6 and 376.8 ps at placement and 333.7 and 363.6 ps
extracted), so the root buffers aim 27.7 ps below the estimated
``core_clk`` mean. The clock report checks the extracted means on every
build against the 15 ps of this plan. The chip keeps the skew
between the two clock pins within the 20 ps that the interface allows,
and the constraints add it to the setup and hold uncertainty of the paths
between the domains.

The repair stages aim past zero by the margins in the following table,
which cover the step from each stage's wire estimate to the extraction.

==========================  ============  ============  ====================
Stage                       Setup margin  Hold margin   Selector loop
==========================  ============  ============  ====================
Placement                   20 ps         --            period - 180 ps
Repair with the tree        10 ps         10 ps         period - 180 ps
Global route                40 ps         10 ps         period - 180 ps
Routed block                0 ps          4 ps          --
==========================  ============  ============  ====================

A repair works only on paths below its own margin, so without a bound of
its own the selector loop would keep whatever slack placement leaves it.
Its register-to-register paths are therefore held to the period less
180 ps during each setup repair, which is the 150 ps reserve and 30 ps for
the step from the estimate to the extraction. The bound is removed before
every report and before the database is written, and sign-off holds no
path to it. The routed block keeps 3 ps of hold at FF rather than zero,
because the ECO reroutes wires beside the frozen clock tree and cannot
repair the tree itself; its repair aims at 4 ps, since its own
extraction and sign-off's read one path up to 0.54 ps apart. In run
release_03 the ECO took 1.4 ps of hold from the base's worst path in that
way. The routed repair swaps thresholds first, since a twin of the same
footprint moves no wire; an endpoint that no swap lifts to its aim gets a delay cell in front of its pin,
placed with every other cell locked and routed incrementally. In run
release_07 one scan input path kept +1.24 ps at sign-off for want of that
step.

Hold repair before routing pads short paths with the kit's HB delay
cells, which the platform otherwise keeps from the flow. One delay cell
gives the delay of several buffers for its area, so the same hold slack
costs less area and fewer cells: from release_07's tree, 988 delay cells
took the place of 2,091 buffers and 51 um2. The setup margin at global
route covers the useful skew that its estimate overstates: global route's
estimate still puts more wire on the later clock branches, and in run
release_06 the worst path lost 10 ps from global route to extraction
although its data path came out 10 ps faster.

The flops behind the write port's hold gates are aimed 23 ps after the
free flops' mean latency in the tree's estimate, since the estimate
overstates the gated branches by more than the free tree, and their
flops launch the paths into the cell macros' write data that need
50 ps of hold. The flops behind the other clock gates capture from the
crossbar's inputs and are aimed at the free mean, so that hold repair
does not pad the input paths for a clock lateness that the extraction
does not show.

9 Power
=======

The grid has M1 and M2 rails under every row, M5 straps of 0.12 um and M6
straps of 0.288 um at a 5.4 um pitch over the whole core including the
macros, and M7 straps of 0.544 um at a 10.8 um pitch, which are the
block's supply pins. The macros' M4 rails connect to the M5 straps. The
chip's M8 straps run east to west at a 21.6 um pitch for each net, VDD
and VSS 10.8 um apart, and feed the M7 straps where they cross. The
sign-off sources stand at those crossings, 275 for VDD and 260 for VSS.
They are written into the build folder by scripts/power_sources.py from
each new floorplan database (``make sources``), and the sign-off
configuration includes them from there, so the drop is always judged at
the straps of the floorplan that was built.

The macro power estimates add up to 112 mW (8 x 12, 2 x 5 and 2 x 3).
Sign-off judges power and static drop at SS, 0.63 V, 100 C, where every
target holds. The static drop limit is 3% of 0.63 V, 18.9 mV, on each
rail, from the bump to the cell. The block is judged from the crossings of its M7 straps with
the chip's M8 straps, and the drops of the two levels add, so what the
block's own drop leaves of the 3% is the chip's share. The integration
notes give both.

10 Scan
=======

Every flop is a scan flop (SDFHx1) from synthesis on, with SE on
``scan_en``. Sixteen chains are stitched by placement, ordered in
horizontal bands, each on one clock, so no lock-up latch is needed. The
placed design has 15 chains of 593 or 594 flops on ``core_clk`` and one
of 341 flops on ``reg_clk`` (run route_03), so a load takes 594 shift
cycles, 5.94 us at 100 MHz. SDFHx1 has only an inverted output, so every stage inverts.
``scan_en`` reaches its loads through a buffer tree of three levels
built by location.

11 Revision pbuf_eco
====================

Revision ``pbuf_eco`` changes the pick rule while the overflow store is
crowded. The rule, and where its effect stops, are given in section 9 of
*Efate-PBUF interface*. The base revision ships
without it, and both revisions are built from one checkout.

11.1 Logic
----------

The change lies in the pair selector. The crowded flag is a new register
of the selector, loaded every cycle from the registered free count of the
overflow store and cleared by the selector's copy of the core reset. It is
set when fewer than 16 cells are free. Because it reads the registered
count, no term of the write port enters the selector loop, and the flag
follows the count one cycle later.

For each class, the selector forms the OR over the four ports of the
overflow heads that are ready and whose port term is set. While the flag
is set and the overflow store is free for the registered turn, that OR
hides the half heads of the class before eligibility is formed, so only
its overflow heads reach the round robin. The overflow free term is the
same for every port, so it is left out of the OR and taken at the last
gate in front of eligibility, because it follows the turn register late
in the cycle. A queue's head lies in one store, so the class search, the
round robin and the pointer are those of the base revision, and a class
keeps an eligible queue whenever it had one. In the synthesized netlist
the change is the register and a cone of 82 gates.

11.2 Sources
------------

The frozen RTL, model and bench stay as they are. The change is kept as
three patches in eco/ (RTL, reference model, bench), which ``make
eco-rtl`` applies to a copy in build/eco/src. The bench patch gives the
bench's own prediction the same rule and adds an incast sequence to the
``overflow`` run, since the bench already has the twelve runs that
sign-off allows. In that sequence, ports 1 and 3 hold half heads of one
class, ports 0 and 2 send a burst of the same class into the overflow
store once both halves are full, and all four drain together. The burst
comes from two ports because the port rule keeps a single burst port out
of the cycle after each of its picks, which is the cycle in which the
flag still stands after the count has fallen. The sequence runs three
times (class 5 with the store full, class 4 with 6 cells free, class 5
with 12 free) and requires an overflow head to win its class while the
flag is set (also at exactly 49 cells), a half head to win over an
eligible overflow head of its class at 48 cells or fewer (also at exactly
48), and an overflow head to win in the cycle after the count falls to
48.

11.3 Physical change
--------------------

The ECO is a script on the base's routed database (flow/eco.tcl, then
flow/eco_route.tcl and the timing repair of flow/eco_repair.tcl), not a
rebuild. Macros, the clock tree, the pins and
the outline are kept, and no cell of the base is moved or removed.

The functional patch comes from the synthesized patched RTL
(scripts/eco_cone.py). The base selector is mapped flat, and its pick
terms reach the queue table without passing through any one named net,
so the patch is cut at the outputs of the 24 ``ready_half`` registers of
the queue table, which feed nothing but the selector's eligibility. The
cone of each ``half_ready`` net in the patched netlist is taken back to
register outputs and named nets of the base and to the new register,
mapped again for delay on its own (flow/eco_map.tcl) because it lies in
the selector loop, and added to the database. The loads of each
``ready_half`` register then move to the new logic, which drives them
with the masked value in the register's polarity. Strings of
buffers and inverters after the register are followed to their ends. A
string that reaches only the scan successor (hold buffers, in this
design) stays on the register, and where one cell feeds both functional
loads and the scan successor, the scan successor gets a copy of that cell
on the register's output. No gate of the base loses its function, so
none is swept.

The new cells are placed in the room that placement kept beside the
selector, except those that drive cells of the base, which start beside
their loads. Only new cells are legalized, with every other cell locked.
Register outputs that feed four new cells or more get a buffer for them.
The new register takes the clock leaf, the scan enable net and the chain
position of the nearest selector register, so its chain grows by one
flop, and the chain report of the ECO build says so. Nets whose pins
changed lose their wires and are routed again by global and detailed
route, and fill is placed again. A detailed route that stops on a pin
without access point (DRT-1231) is run again with that pin's net
unrouted as well.

The routed ECO is then extracted and repaired on data paths alone, since
the clock tree is frozen. Hold is repaired to 3 ps at FF, and an edit is
kept only while setup at SS stays above 10 ps and no lower than before the
repair; the incremental route after the edits can still move setup a
little, since it reroutes wires near the clock nets. Gates of a
failing path first take the threshold twin of the same footprint, and a
miss that is left, such as a scan hop with no cell between the flops,
gets a delay cell (HB1xp67 to HB4xp67) in front of its endpoint pin. The
delay cells are legalized with every other cell locked, their nets are
routed again, and fill is placed again. Both modes are then checked on
the extracted result, and the cells that the ECO added or moved are
counted against the base.

11.4 Verification
-----------------

The ECO revision is judged by ``signoff run signoff/pbuf_eco.toml``, with
the limits of the base revision, its own [frozen] table and a goal of at
most 300 cells added or moved. Its bench, coverage and mutants run on the
patched sources, the trace compare runs the patched model against the
patched RTL (``make eco-trace``), and the reset simulation runs on the
patched RTL (``make eco-reset``). The patched bench fails on the base
RTL, in the ``workload``, ``one_class``, ``overflow`` and ``protocol``
runs. The own checks of the base revision run on the ECO build too: the
scan shift check reads the chain report that the ECO writes, in which
chain 8 holds 594 flops, as many as the longest chains of the base, so a
load still takes 594 shift cycles.

The added term lies in front of eligibility, on the path from the turn
register. Before detailed routing it leaves the block's worst setup slack
at SS as it was, and *Run record: incast ECO, revision pbuf_eco* gives
the figures.
