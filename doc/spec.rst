.. ===================================================================
.. spec.rst    Lirone-HFE halo fold and unfold engine specification
.. ===================================================================

===============================================
Lirone-HFE halo fold and unfold engine
===============================================

1. Design
=========

The halo fold and unfold engine (level and top module ``hfe``) sits on each
node chip of a 512-node molecular-dynamics machine. Before the long-range
solve it folds ghost charge from the 26 neighbouring nodes into the node's
owned grid. After the solve it reads the boundary shell of the grid and sends
the potential halos back to the neighbours. The engine is idle for most of a
timestep, and its idle power counts against the node's thermal budget.

The engine is one flat ASAP7 block of about 48,000 standard-cell instances
and 12 SRAM macros, clocked at 1.1 GHz (period 0.909 ns). The figures that
sign-off holds it to are listed in section 14.

The engine has these units.

========================  ===============  ==================================================
Unit                      Instance         Contents
========================  ===============  ==================================================
Ingress parser            ``u_ingress``    input register, framing checks, 128-flit packet
                                           buffer (``pb0``, ``pb1``), header decode, flit
                                           address generator
Bank scheduler and        ``u_accum``      issue arbiter, hazard tracking, eight 32-bit
accumulator                                lanes, write buffers, forwarding, retirement
Owned grid                ``u_grid``       banks ``g0`` to ``g7``, SRAM input registers,
                                           bank multiplexers
Tag tracker               ``u_tracker``    ``TRACKER_ENTRIES`` block counters, expected
                                           counts, block-complete register
Unfold generator and      ``u_unfold``     slab walk, staging SRAMs ``st0`` and ``st1``,
packetizer                                 header insertion, egress register
Solver port               ``u_solver``     request capture, response queue
APB register file         ``u_regs``       APB slave, request and acknowledge crossing,
                                           control and status registers
Clocking                  ``u_clocks``     root clock gates, enable registers, reset
                                           synchronizers
========================  ===============  ==================================================

2. Ports
========

Every data port is registered inside the block, and no output depends
combinationally on an input, except that the reset forces the ready and
valid outputs low (section 12.2). All valid/ready ports transfer on a rising edge
of ``clk`` where both valid and ready are high. The ports are listed below.

=======================  =====  ========  ==================================================
Port                     Dir    Width     Function
=======================  =====  ========  ==================================================
``clk``                  in     1         core clock, 1.1 GHz
``rst_n``                in     1         core reset, active low, asserted asynchronously
``pclk``                 in     1         APB clock, 100 MHz, asynchronous to ``clk``
``presetn``              in     1         APB reset, active low, asserted asynchronously
``net_in_valid``         in     1         ingress flit valid
``net_in_ready``         out    1         ingress flit accepted
``net_in_last``          in     1         last flit of a packet
``net_in_data``          in     256       ingress flit
``net_out_valid``        out    1         egress flit valid
``net_out_ready``        in     1         egress flit accepted
``net_out_last``         out    1         last flit of a packet
``net_out_data``         out    256       egress flit
``sol_req_valid``        in     1         solver request valid
``sol_req_ready``        out    1         solver request accepted
``sol_req_write``        in     1         1 for a write, 0 for a read
``sol_req_addr``         in     10        grid flit index
``sol_req_data``         in     256       write data
``sol_rsp_valid``        out    1         read response valid
``sol_rsp_ready``        in     1         read response accepted
``sol_rsp_data``         out    256       read data
``apb_psel``             in     1         APB select
``apb_penable``          in     1         APB enable
``apb_pwrite``           in     1         APB write
``apb_paddr``            in     12        APB byte address
``apb_pwdata``           in     32        APB write data
``apb_prdata``           out    32        APB read data
``apb_pready``           out    1         APB ready
``apb_pslverr``          out    1         APB error
``apb_irq``              out    1         interrupt, level, in ``pclk``
``blk_done_valid``       out    1         block-complete strobe, one cycle per block
``blk_done_id``          out    log2(T)   block index, T = ``TRACKER_ENTRIES``
``scan_en``              in     1         scan shift enable
``scan_mode``            in     1         scan test mode
``scan_in``              in     9         scan chain inputs
``scan_out``             out    9         scan chain outputs
=======================  =====  ========  ==================================================

The scan outputs are driven low in the RTL. The chains are stitched in the
layout (section 13).

3. Phases and commands
======================

The engine runs one of four phases, set by APB commands and by its own
progress. A timestep runs IDLE, FOLD, SOLVE, UNFOLD and back to IDLE.

=======  =====  ============================================================
Phase    Code   Activity
=======  =====  ============================================================
IDLE     0      Solver reads and writes. The node's own charge is written here.
FOLD     1      Ingress packets are added into the grid. Solver reads only.
SOLVE    2      Solver reads and writes. Potential is written here.
UNFOLD   3      The boundary shell is sent on the egress port. The solver
                port accepts nothing.
=======  =====  ============================================================

The commands are written to the CMD register (section 11). A command that
its phase does not allow ends its APB access with ``apb_pslverr`` and has no
effect.

=========  =====  ==============  ===================================================
Command    Value  Allowed in      Effect
=========  =====  ==============  ===================================================
FOLD       1      IDLE            Clears the block counters, the received-packet
                                  map and the FLITS counters, then enters FOLD.
UNFOLD     2      SOLVE           Enters UNFOLD and starts the unfold walk.
STOP       3      any phase       Enters IDLE. In FOLD the ingress port finishes
                                  the packet in progress and then accepts nothing.
                                  In UNFOLD the egress port finishes the packet in
                                  progress and sends no further packet.
=========  =====  ==============  ===================================================

A command value of 0 is refused. FOLD and UNFOLD are also refused while
STATUS.INGRESS_BUSY or STATUS.UNFOLD_BUSY is set. INGRESS_BUSY is set
outside FOLD until every flit that ``net_in`` accepted has been added to the
grid and counted, including whole packets that wait in the packet buffer at
a STOP. UNFOLD_BUSY is set outside UNFOLD while the unfold run that a STOP
left is still sending its packet in progress. Software that stops a fold
waits for STATUS.INGRESS_BUSY to clear before it writes the grid, because
the flits of that fold are still added.

FOLD moves to SOLVE by itself once every block is complete, and sets
IRQ_STATUS.FOLD_DONE. UNFOLD moves to IDLE by itself once the last flit of
the 64th packet has been accepted at the egress port, and sets
IRQ_STATUS.UNFOLD_DONE.

The engine never clears or loads the grid. The grid holds the potential of
the last timestep until it is overwritten, so the node's own charge must be
written to all 1,024 grid flits through the solver port in IDLE before every
FOLD command.

4. Packets
==========

4.1 Flits
---------

A flit is 256 bits. A packet is one header flit followed by its payload
flits. ``net_in_last`` and ``net_out_last`` are high on the last flit of a
packet. A payload flit holds eight signed 32-bit fixed-point values with 24
fraction bits. Value ``i`` occupies bits ``32*i+31`` to ``32*i``. Sums wrap
modulo 2^32, so the result is independent of the order of arrival.

The header flit has the fields below. All other bits are zero on egress and
are ignored on ingress.

==========  ========  ==============================================================
Bits        Field     Meaning
==========  ========  ==============================================================
4:0         source    direction code of the neighbour (section 4.2). On ingress the
                      neighbour that sent the packet, on egress the neighbour that
                      is to receive it.
7:5         slab      slab index within the direction's halo region
23:8        sequence  timestep number, compared with the SEQ register on ingress and
                      taken from it on egress
==========  ========  ==============================================================

4.2 Directions, regions and slabs
---------------------------------

A neighbour lies at offset (dx, dy, dz), with each component in {-1, 0, +1}
and not all zero. Its direction code is ``9*(dx+1) + 3*(dy+1) + (dz+1)``, so
the codes are 0 to 26 without 13.

The halo region of a direction is the set of grid points within four points
of the shared face, edge or corner. Along each axis the region covers the
coordinates below.

=========  ======================  ======================  ======================
Offset     x (0 to 31)             y (0 to 15)             z (0 to 15)
=========  ======================  ======================  ======================
-1         0 to 3                  0 to 3                  0 to 3
0          0 to 31                 0 to 15                 0 to 15
+1         28 to 31                12 to 15                12 to 15
=========  ======================  ======================  ======================

The region is walked in a fixed order of payload flits (section 4.3). Slab
``s`` of a direction is flits ``32*s`` to ``32*s+31`` of its walk, so a
packet holds 32 payload flits, except that a corner region (all three offsets
non-zero) is one packet of 8 payload flits. The slab count per direction is
the region's points divided by 256, and at least one. In total there are 64
packets and 1,856 payload flits, which move 14,848 points.

A packet is expected to have exactly the payload length above. Section 6
gives the handling of any other length.

4.3 Payload flits and the walk
------------------------------

A payload flit holds eight points of one grid block, as two grid words
(section 5). There are two kinds.

* A z-run flit (dz = 0) holds the points z = 8h to 8h+7 of one (x, y)
  column, h being 0 or 1. Value ``i`` is the point z = 8h + i.
* A z-face flit (dz non-zero) holds the z word ``zw`` (0 for dz = -1, 3 for
  dz = +1) of the columns (x, 2k) and (x, 2k+1). Values 0 to 3 are the
  points z = 4zw to 4zw+3 of column (x, 2k), and values 4 to 7 those of
  (x, 2k+1).

Let the region span ``Lx`` x values from ``x0`` and ``Ly`` y values from
``y0``. Flit ``g`` of the walk (counting from 0 over the whole region) is
found by splitting ``g`` into bit fields, most significant first.

==============  ============================================  ========================
Kind            Fields of g                                   Flit
==============  ============================================  ========================
z-run           xi (log2 Lx), h (1), yi (log2 Ly)             x = x0+xi, y = y0+yi, h
z-face          xi (log2 Lx), k (log2 Ly - 1)                 x = x0+xi, y = y0+2k, zw
==============  ============================================  ========================

4.4 Packet numbers
------------------

Each of the 64 packets has a number from 0 to 63. The non-corner packets
come first, in increasing direction code and then increasing slab, and the
eight corner packets follow in increasing direction code. The packet number
indexes the received-packet map on ingress and is the order of packets on
egress.

5. Grid and bank map
====================

The owned grid is 32 x 16 x 16 points (x, y, z). A grid word holds the four
points z = 4zw to 4zw+3 of one (x, y) column, with point z = 4zw + j in bits
``32*j+31`` to ``32*j``. There are 2,048 words in eight banks ``g0`` to
``g7`` of 256 words of 128 bits.

A word (x, y, zw) lies in the bank and at the address below, where ``+`` is
addition modulo 4 on two-bit values.

==============  ===========================================================
Item            Value
==============  ===========================================================
bank[0]         zw[0] XOR y[0]  (the word's parity)
bank[2:1]       pair = x[1:0] + y[1:0]
address[7:0]    {x[4:0], y[3:2], zw[1]}
==============  ===========================================================

The two words of every flit lie in banks of opposite parity. The two words
of a z-run flit lie in one pair, while those of a z-face flit lie in
neighbouring pairs, because their y differs by one. Along every walk,
consecutive flits of a packet use four different banks, because the
innermost walk field steps y by one or two and the region's y span is a
multiple of four. The accumulator's lanes 0 to 3 always add the word for the
even bank and lanes 4 to 7 the word for the odd bank, so the two halves of a
flit are exchanged when its word 0 is odd (y[0] = 1 for a z-run flit, zw[0]
= 1 for a z-face flit).

The solver port addresses the grid in flits (``sol_req_addr``). Flit ``a``
is the z-run flit with x = a[9:5], y = a[4:1] and h = a[0], with the same
value layout as a z-run payload flit.

6. Ingress
==========

6.1 Acceptance
--------------

``net_in_ready`` is high in FOLD while the packet buffer has room. Outside
FOLD it is low once the parser is at a packet boundary, so packets that
arrive early wait in the network. A packet already started when FOLD ends
is taken to its last flit and handled as in FOLD.

The packet buffer holds 128 flits, headers included, in two single-port
SRAMs. Slot ``k`` lies in SRAM ``k mod 2``, so consecutive flits alternate
between the two and a flit is passed on without waiting for the rest of its
packet. When a write and a read meet in one SRAM, the read waits one cycle.

After a core reset the parser takes the next flit as a header. The network
interface must therefore be reset with the core.

6.2 Packet checks
-----------------

The parser checks each header and frames each packet by ``net_in_last``.
A dropped packet leaves the grid and the tracker unchanged.

=============================  ==========================  =====================
Case                           Action                      Error bit
=============================  ==========================  =====================
header with last high          dropped                     MALFORMED
code 13 or above 26            packet dropped              MALFORMED
slab beyond the direction's    packet dropped              MALFORMED
sequence not equal to SEQ      packet dropped              STALE
packet number already taken    packet dropped              DUPLICATE
in this fold
last earlier than the length   flits up to last added      MALFORMED
last later than the length     flits past the length       MALFORMED
                               dropped up to last
=============================  ==========================  =====================

A header that meets several cases takes the first row that applies. The
length of a packet dropped at its header is not checked. A packet that is
not dropped at its header marks its packet number as taken, even if it later
turns out short. The flit after a flit with ``net_in_last`` high is always
taken as a header, so a wrong length never takes the next packet's header as
payload.

The FLITS register counts the payload flits added and the flits dropped
(headers included) since the FOLD command.

7. Accumulation
===============

Fold payload flits and solver requests share one pipeline into the grid.
Fold flits enter the pipeline in the order in which ``net_in`` accepted
them, and after every solver request accepted at an earlier edge. Each fold
flit reads its two words, adds its eight values lane by lane and writes the
sums back. A solver read reads the two words of its flit and returns them. A
solver write writes them. The requests take effect in the order in which
they enter the pipeline, exactly as if each completed before the next began.
A solver request waiting at the pipeline's entry goes ahead of a waiting
fold flit.

Lanes 0 to 3 add the word for the even bank and lanes 4 to 7 the word for
the odd bank. Reads take priority at a bank, and a sum waits in its
bank's write buffer (three entries) until the bank has a cycle with no read.
The pipeline's detailed stages, hazards and forwarding are given in section
7.1.

7.1 Pipeline
------------

7.1.1 Stages
~~~~~~~~~~~~

Every request passes the same five stage registers, one edge apart, and
enters the pipeline at the edge that takes it from ``flit_*`` or ``sreq_*``
(its issue edge). The events of a fold flit that meets no contention are
listed below, with edges counted from the edge that accepts the flit at
``net_in``.

=====  ========  ==================================================================
Edge   Stage     Event
=====  ========  ==================================================================
3                flit registered at the ingress output, the read requests of its
                 two words presented to the grid in the following cycle
4      issue     flit taken, grid input registers loaded with both reads, request
                 registered, retirement entry allocated
5      read      banks read, pending-sum search and distance flags registered
6      data      read data registered in ``u_grid``, distance-3 sum taken
7      operand   operand registered
8      sum       sums registered, the write requests presented in the following
                 cycle
9                grid input registers loaded with both writes, bank write counts
                 updated
10               banks written, commit token registered (``tok_valid``)
11               tracker count updated
12               ``blk_done_valid`` registered at the latest
=====  ========  ==================================================================

The last flit of a block therefore reaches ``blk_done_valid`` 12 edges after
it is accepted, within the 13 edges of section 8.

7.1.2 Requests and issue
~~~~~~~~~~~~~~~~~~~~~~~~

A request is split into an even half (lanes 0 to 3) and an odd half (lanes 4
to 7), and each half serves one word in the bank of that parity. Its two
words are given below, where ``a`` is the solver flit address.

=================  ================================  ================================
Request            Word 0                            Word 1
=================  ================================  ================================
z-run flit         (x, y, zw)                        (x, y, zw+1)
z-face flit        (x, y, zw)                        (x, y+1, zw)
solver request     (a[9:5], a[4:1], 2*a[0])          (a[9:5], a[4:1], 2*a[0]+1)
=================  ================================  ================================

Both words have the address ``{x[4:0], y[3:2], zw[1]}``, because a z-run
flit starts at an even ``zw`` and a z-face flit at an even ``y``. The halves
of the data are exchanged when word 0 has odd parity, and exchanged back in a
solver read response. The pair of word 1 equals that of word 0 for a z-run
flit and is one higher (modulo 4) for a z-face flit, so each half carries its
own pair. The block index of section 8 is taken from word 0, with
z[3] = zw[1].

The entry issues at most one request per cycle. A solver request that is
offered goes first. A flit taken at the same edge as a solver request waits
in a holding register and issues in the next cycle without a solver request.
The ready outputs depend only on registered state and ``open_accum``, as
listed below.

================  ==================================================================
Output            High when
================  ==================================================================
``sreq_ready``    ``open_accum`` is high and the issue is not stalled
``flit_ready``    ``open_accum`` is high, the issue is not stalled, the holding
                  register is empty and the retirement FIFO has room
================  ==================================================================

7.1.3 Forwarding
~~~~~~~~~~~~~~~~

A bank read returns the word as it stands before any write
that lands after the read. The sum of an earlier request to the same word
that has not landed before the read is therefore taken in place of the read
data, and the youngest such sum wins. The distance ``d`` is the number of
edges from the issue of the earlier request A to the issue of the later
request B. Each source is taken by a register, so the sum stage holds only a
two-way select (distance 1) in front of a 32-bit add. The sources are listed
below.

==========  ===============================================  ======================
Distance    Place of A's sum                                 Taken by B at
==========  ===============================================  ======================
1           sum register, loaded at B's operand edge         sum stage select
2           sum register, loaded at B's data edge            operand stage
3           sum register, loaded at B's read edge            data stage
4 or more   sum register or write buffer of the bank, at     read stage (search,
            B's issue edge                                   youngest first)
other       landed before B's read                           bank read data
==========  ===============================================  ======================

The search in the read stage uses the state registered at B's issue edge.
Every sum that has not landed by B's read then lies in the sum register or
in the write buffer of its bank, because the bank takes no write in the cycle
in which B's read is presented. B keeps the value it found until its operand
stage, and this kept value takes the place of a store of recent writes in
each bank. The distance flags for 1 to 3 compare B with the three requests
ahead of it in the read stage, and a match needs the same half, the same
pair and the same address. Solver writes are sources like sums. Solver reads
write nothing and are never a source.

7.1.4 Write buffers and issue stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has a write buffer of three entries (address,
data and a fold flag), kept in arrival order. In every cycle a bank with no
read request writes its oldest pending sum, which is the buffer head or, with
an empty buffer, the sum register. A sum that is not written in the cycle
after its sum edge enters the buffer. Each bank therefore lands its writes in
issue order.

No request issues in a cycle in which some bank holds three
entries and the sum register holds a sum for it. In any other cycle a bank
ends the cycle with at most its entries plus its due sum, which is at most
three, even if it is read. In a stalled cycle no bank is read, so every bank
with a pending sum writes one and no buffer grows. Solver reads take bank
cycles exactly like fold reads and obey the same rule, and solver writes are
stalled too. The entries and the due sums are registered at the start of the
cycle, so the rule needs no request field.

7.1.5 Retirement and commit tokens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fold flits retire in issue order through a retirement FIFO
of eight entries (the pairs of both halves and the block index), allocated
at issue. Each bank counts the fold writes it has been given for flits that
have not retired. Because a bank writes in issue order, the word of the
oldest flit in a bank has been given to it once that bank's count is not
zero. The oldest flit is complete when the counts of both its banks are not
zero. It then retires, both counts drop by one, and ``tok_valid`` and
``tok_block`` are registered at the next edge, which is the edge at which its
last write lands in the bank. Both reset to 0 with the core. At most one
flit retires per cycle, so flits
that complete in the same cycle send their tokens in consecutive cycles.
Solver requests take no entry and send no token.

7.1.6 Solver requests
~~~~~~~~~~~~~~~~~~~~~

A solver read reads both words and forwards exactly
like a fold flit. Its operands, with the halves back in flit order, are
registered in ``srsp_data`` at its sum edge, and ``srsp_valid`` is high for
that one cycle. A solver write reads nothing. Its operand is forced to zero,
so its data passes the adder unchanged and is written like a sum. Every
request takes effect in issue order, so a read returns the sums of every
fold flit issued before it.

7.1.7 Throughput and busy
~~~~~~~~~~~~~~~~~~~~~~~~~

One fold flit issues per cycle while consecutive flits use
different banks, because a sum is then written in the cycle after its sum
edge and the buffers stay empty. A solver request takes one issue cycle from
the flit stream. A flit that is taken together with a solver request issues
from the holding register in the next cycle.

``busy`` is high while ``flit_valid`` or ``sreq_valid`` is high,
the holding register or any stage register holds a request, any write buffer
or retirement entry is held, or ``tok_valid`` or ``srsp_valid`` is set.

7.2 Ordering model
------------------

The ordering protocol of section 7.1 is checked by two Murphi models in
``formal/``, which ``formal/run_models.sh`` generates with rumur, compiles
and runs. Both run cycle by cycle against a sequential model and check the
properties listed below.

==================  ===========================================================
Property            Check
==================  ===========================================================
data                every sum and solver read equals the sequential value, and
                    a drained grid holds the sequential value in every word
order               commit tokens in issue order, at most one per cycle, each
                    at or after the landing of its flit's last write
ownership           at most one access per bank per cycle
write buffers       never more than three entries
progress            with no new request every cycle lowers a rank until the
                    pipeline is empty, so no state deadlocks or stalls forever
==================  ===========================================================

``hfe_messages.m`` holds the messages between the scheduler, the banks, the
tracker and the solver port (read issue, read data, write, commit token and
read response), and each receiver asserts that it expects the message it
gets. The scheduler keeps its requests in issue order and applies the rules
in their plain form. A read takes the sum of the youngest older writer whose
write had not landed when the bank performed the read, and the oldest fold
flit whose writes have all landed sends the token. It has two banks of one
word each.

``hfe_pipeline.m`` holds the stage registers, distance flags, kept values,
the three-entry write buffers with their search, the grid input and read
data registers, the retirement FIFO of eight entries and the per-bank write
counts, exactly as in section 7.1. It has two banks and three words (two in
the even bank, one in the odd bank). The requests are fold flits on both
banks, on the even bank alone or outside the model, solver reads and solver
writes. Fold flits come only in fold and solver writes only outside it, as
section 9 requires, and fold ends only once every fold flit has retired. The
search reaches the review cases DR-01 (distances 1 to 6, and distance 4
with the write deferred by a read), DR-03 (two flits complete in one cycle),
DR-04 (a full buffer with a sum due) and solver reads on a bank whose buffer
holds sums or is full.

Both models keep every value relative to the sequential value of its word
(sums modulo 4, a fold flit adding 1 and a solver write adding 2), so the
value of a drained word is 0 and the state space does not grow with the
history. The results below were measured with four threads.

==================  ============  ============  ========  =================
Model               States        Rules fired   Time      Result
==================  ============  ============  ========  =================
``hfe_messages``    3,429,292     13,183,206    174 s     no error
``hfe_pipeline``    2,053,992     8,893,852     71 s      no error
==================  ============  ============  ========  =================

With ``--bad`` the script removes the distance-3 source from a copy of the
pipeline model, which then fails within the first 20,000 states (the count
depends on the thread timing). Its trace is a fold flit or solver request
that reads a word three issue slots after another request wrote it.

The models leave out the following.

* Fold flits on the odd bank alone. The odd bank therefore never lags the
  even bank for one flit, and the count check of the odd bank at
  retirement is covered only because both banks use the same logic.
* Solver writes during fold, and solver requests on banks outside the
  model.
* The holding register and the priority of solver requests at the entry.
  Any request may issue in any cycle that the stall rule allows, which
  covers every order the entry can produce.
* The 32-bit lane values, the lane exchange and the block index.
* More than two words in a bank, and the pointer arithmetic of the
  retirement FIFO, which the model keeps as a shift register.

The models decided two points of section 7.1. A held write-buffer entry
always comes with a stage request, a retirement entry or a pending response
(an invariant of ``hfe_pipeline.m``), so the buffer term of ``busy`` is
redundant. The RTL keeps it as the gating rule of section 12.1 states it,
and a mutant of that term cannot be seen by any test. A liveness property was too slow for rumur at these sizes, so
progress is checked by the rank assertion on every quiet cycle instead.

8. Tag tracker and block-complete
=================================

The grid is divided into ``TRACKER_ENTRIES`` blocks, each 8 points deep in z,
so every flit lies in one block. The block sizes are listed below, with
the block index built from the point coordinates (z[3] is zw[1]).

=================  ==============  ==============================================
TRACKER_ENTRIES    Block (x,y,z)   Block index
=================  ==============  ==============================================
64                 4 x 4 x 8       {x[4:2], y[3:2], z[3]}
128 (planned)      4 x 2 x 8       {x[4:2], y[3:1], z[3]}
256                2 x 2 x 8       {x[4:1], y[3:1], z[3]}
=================  ==============  ==============================================

A block of ``c`` columns is covered by ``Nx*Ny`` directions with dz = 0 (less
the block's own, which is not a direction) and by ``Nx*Ny`` directions with
dz non-zero, where ``Nx`` is 2 if the block lies within x 0 to 3 or x 28 to
31 and 1 otherwise, and ``Ny`` is 2 if it lies within y 0 to 3 or y 12 to 15
and 1 otherwise. A dz = 0 direction adds one flit per column and a dz
non-zero direction one per column pair. The expected count of payload flits
is therefore ``Nx*Ny*(c + c/2) - c``. The counts at each size are listed
below, and they sum to 1,856 at every size.

=================  =======  ============  ============  ============
TRACKER_ENTRIES    c        Nx*Ny = 1     Nx*Ny = 2     Nx*Ny = 4
=================  =======  ============  ============  ============
64                 16       8             32            80
128                8        4             16            40
256                4        2             8             20
=================  =======  ============  ============  ============

The tracker counts each fold flit of a block once its two sums are in the
grid. When the count reaches the expected count it reports the block once on
``blk_done_valid`` and ``blk_done_id``. At most one block is reported per
cycle. A solver read issued after the report returns the final sums of the
block. From the edge that accepts the last contributing flit at ``net_in``
to the edge that registers ``blk_done_valid`` is at most 13 cycles when no
other traffic contends.

9. Solver port
==============

A request is accepted when ``sol_req_valid`` and ``sol_req_ready`` are high.
A read returns one ``sol_rsp`` beat, in request order, and the port holds
``sol_rsp_valid`` and ``sol_rsp_data`` until ``sol_rsp_ready``. Requests are
accepted in IDLE, FOLD and SOLVE. A request is judged by the phase in the
cycle in which it is accepted, except that a request accepted in the cycle
after the phase changes to UNFOLD is carried out as in SOLVE. A write
accepted in FOLD changes nothing and sets the error bit SOLVER_WRITE. In
UNFOLD, and while STATUS.UNFOLD_BUSY is set after a STOP, ``sol_req_ready``
is low. Because ``sol_req_ready`` is registered, it falls one cycle after
the phase changes to UNFOLD, and a request accepted in that cycle completes
before the unfold walk reads the grid. A write accepted before the FOLD
command is in the grid before the first fold flit reads it.

A waiting solver request goes ahead of a waiting fold flit. A solver that
issues a request in every cycle therefore holds the fold back, and the fold
throughput figures assume no solver traffic.

A read returns the sums of every fold flit that entered the pipeline before
it, so a read of a complete block returns its final sums.

10. Unfold
==========

The UNFOLD command starts the unfold walk. It sends the 64 packets in packet
number order, each a header flit (direction code, slab and SEQ) followed by
its payload flits in walk order, with the grid's current values in the
payload layout of section 4.3. There are 1,920 flits in all. With
``net_out_ready`` held high the engine sends one flit per cycle from the
first flit to the last, with no gap.

11. Registers
=============

The APB register file decodes ``apb_paddr[11:0]``. Every access takes at
least one wait state. An access to an unmapped address, a write to a
read-only register or a refused command ends with ``apb_pslverr``. An
access while the core is in reset ends with ``apb_pslverr``, except one whose
``apb_pready`` is already high when ``rst_n`` falls, which keeps its normal
end. The registers are listed below.

=======  ===========  ======  =============================================================
Offset   Name         Access  Fields
=======  ===========  ======  =============================================================
0x000    ID           RO      [31:0] 0x48464501
0x004    CMD          WO      [1:0] command (section 3); reads return 0
0x008    STATUS       RO      [1:0] phase, [2] INGRESS_BUSY (outside FOLD),
                              [3] UNFOLD_BUSY (outside UNFOLD), [16:8] blocks
                              complete
0x00C    SEQ          RW      [15:0] timestep sequence number
0x010    ERROR        RW1C    [0] MALFORMED, [1] DUPLICATE, [2] STALE, [3] SOLVER_WRITE
0x014    IRQ_ENABLE   RW      [0] FOLD_DONE, [1] UNFOLD_DONE, [2] ERROR
0x018    IRQ_STATUS   RW1C    [0] FOLD_DONE, [1] UNFOLD_DONE, [2] ERROR (read-only copy of
                              any ERROR bit set)
0x01C    FLITS        RO      [15:0] payload flits added, [31:16] flits dropped
=======  ===========  ======  =============================================================

Every register resets to 0 on a core reset, except ID. An APB reset alone
changes no register. A write-1-to-clear on the same edge as a new event
leaves the bit set. Writing IRQ_STATUS[2] has no effect. SEQ may be written
in any phase. It is compared with each header as it enters the packet
buffer, not as it leaves it, so a new value is used from the next header
on. The FLITS counters wrap.

``apb_irq`` is high while any bit of IRQ_STATUS is set with its enable. It
follows a change within four ``pclk`` cycles.

Every access crosses into ``clk`` by a four-phase handshake. The APB side
raises a request level and holds the address, the write flag and the write
data until the acknowledge returns. The core side carries out the access,
holds the read data and raises the acknowledge until the request falls. The
APB side raises no new request until it has seen the acknowledge fall.

12. Clocks and resets
=====================

12.1 Clocks
-----------

``clk`` and ``pclk`` are asynchronous. The only crossings are the APB
request and acknowledge handshake, the interrupt level, and the core reset
seen from ``pclk``. Each goes through a two-flop synchronizer.

The core clock tree is gated at its root, one gate per unit. A unit's gate
is open while the unit, or a unit that feeds it, holds work or has an output
pending, and while the core reset is active. The solver request capture
registers, the ready outputs and the ``clk`` side of the APB synchronizers
are on an ungated branch. The ``net_in`` capture register has a gate of its
own on that branch, enabled by the accept (``net_in_valid`` with the
registered ready).

Below the unit gates, synthesis gates each group of registers that shares a
load enable (four registers or more). The solver request fields (the write
flag, address and data of the head and skid registers, 534 registers) are
kept out of this, because their load enables come from ``sol_req_valid``
through the fill logic. They sit behind one coarse gate of their own on the
ungated branch instead, open while ``sol_req_valid`` is high or the skid
register is full, which covers every load of both fields. The gate's enable
is one OR gate behind the port's input buffer, and section 14.4 gives its
budget. The valid flags, the ready register and the response queue stay on
the ungated branch. The fields have no reset, so the gate needs no edge
during the core reset. These registers count as gated.

12.2 Resets
-----------

``rst_n`` resets the core and ``presetn`` the APB side. Each is asserted
asynchronously and released through a synchronizer. The minimum lengths are
listed below.

===========  ===========================  =========================================
Reset        Minimum length               Reason
===========  ===========================  =========================================
``rst_n``    8 ``clk`` cycles             synchronizer, enable register and one
                                          gated edge
``presetn``  4 ``pclk`` cycles            synchronizer and one edge
===========  ===========================  =========================================

While ``rst_n`` is low, ``net_in_ready``, ``sol_req_ready``,
``net_out_valid``, ``sol_rsp_valid`` and ``blk_done_valid`` are low, and an
APB access that starts meanwhile ends with ``apb_pslverr``. A core reset returns the phase to IDLE
and clears the tracker, the packet map, the error bits and every pipeline.
It leaves the grid contents, except that a grid write in progress may be
lost.

While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``
are low. An APB reset alone leaves the core running. A command whose request
already reached the core is carried out.

A core reset during an APB access ends the access with ``apb_pslverr``,
except one whose ``apb_pready`` is already high when ``rst_n`` falls, which
keeps its normal end. The APB side sees the core reset through a
synchronizer that is asserted asynchronously, so it sees even a reset
shorter than a ``pclk`` period, and then drops its request. The raw output
of that synchronizer reaches only the request register, the ready register
and its own registered copy, which the access's other registers read. A
reset that falls close to a ``pclk`` edge therefore cannot split the end of
an access between two registers, and a request raised at the edge at which
the copy first shows the reset is dropped at the next edge. After its reset
the core carries out no request until it has seen the request low, so a
request that was raised before or during the reset is never carried out
after it. An access that ends with ``apb_pslverr`` because of a core reset
may already have taken effect if the core carried it out before the reset.
An access in the first ``pclk`` cycle after ``rst_n`` rises may still end
with ``apb_pslverr``, for up to three ``pclk`` cycles while the release
passes the synchronizer.

An APB reset alone clears the APB side's request. A request that the core
had already taken is carried out, and its acknowledge is dropped when the
core sees the request low.

12.3 Clock tree
---------------

Every picosecond of clock path that a launching and a capturing register
do not share is derated 5% late on one side and 5% early on the other, so
a pair whose clocks part at ``clk`` loses a tenth of the insertion delay.
The budgets below follow from the port budgets of section 14.4 and from
hold at FF.

=====================================  ==================================  ===========================
Figure                                 Derivation                          Budget
=====================================  ==================================  ===========================
Insertion delay, ``clk`` to any        route-6 had 539 ps at SS (mean),    300 ps at SS, about 180
register                               308 ps at FF                        ps at FF
Common trunk, ``clk`` to the root      pin buffer, one wire to the         at least 70 ps at SS
gates at the centre                    centre, one buffer
Unshared path of two registers         300 - 70                            230 ps at SS, 140 ps at FF
OCV cost of a register pair            0.1 x 230 at SS, 0.1 x 140 at FF    23 ps at SS, 14 ps at FF
Port register skew from the mean       sign-off limit 45.45 ps (5% of      25 ps, the rest for the
                                       the period)                         estimate's error
Register skew within a unit            hold at FF: 30 ps clock-to-output   15 ps at FF
                                       with early derate, 8 ps
                                       uncertainty, 14 ps OCV
=====================================  ==================================  ===========================

The solver input leaves 409 ps between the reference register's clock and
the capture register's (section 14.4). The reference is a register of the
block, so its clock shares the trunk with the capture register's. Less
55 ps of setup and uncertainty, 23 ps of OCV and 25 ps of skew, 306 ps
remain, or 291 ps before the 5% late derate, for the input buffer, the
enable tree and the field multiplexer. On trial Q's tree, with
nothing shared below the ``clk`` pin, that path lost about 45 ps to OCV
and its capture register sat 32 ps before the reference. At FF a register to
register path of one short wire arrives about 40 ps after its launching
clock. With 14 ps of OCV and 8 ps of uncertainty it meets the flop's hold
when the two clocks are within about 15 ps at FF. The leaf balance trims
at SS only, so the skew at FF is measured in each trial. Route-6's tree cost such pairs about 30 ps at FF, and its
final layout held 8,803 hold buffers.

The tree is built to these budgets as follows.

============================  ===============================================================
Level                         Structure
============================  ===============================================================
Trunk                         a ``BUFx12f`` at the ``clk`` pin, one wire to the centre, and a
                              ``BUFx16f`` there that drives the root level
Root level                    the five unit gates (``ICGx4``, LVT) in a row at the centre, and
                              beside them the port branch's head, a ``BUFx12f``
Root balance                  the tree builder's delay buffers between the ``BUFx16f`` and a
                              unit gate or the head, and no other cell
Unit and port branches        one tree each, from the tree builder
Group gates                   synthesis's gates and the solver capture gate, ``ICGx2`` (LVT)
Leaves                        clusters of about 20 registers
============================  ===============================================================

The head of the port branch is a buffer rather than a clock gate held
open. OpenSTA passes no rising edge through a clock gate whose enable is
tied high, so the port registers would be left untimed in every flow
stage, and they carry the tightest paths of the block. The tree builder
gives the root level a tree of its own (a root buffer and one level of
H-tree buffers, about 38 ps at SS) although its six sinks stand within
10 um of the ``BUFx16f``. The flow takes those buffers out and keeps the
delay buffers, which even out the depth of the unit branches: the ingress
and unfold trees are shallower than the accumulator's, and their gates
are reached later.

The port branch is matched to the unit branches by its own tree and by
the group gates that hang on it (the solver capture gate and synthesis's
ungated gates), not by one long chain. Route-6's port branch ran through
a chain of ``BUFx12f`` delay buffers (about 270 ps), which draws power at
every load, and its tree held 3,675 buffers and 222 gates for 12,241
sinks. The tree builder still adds delay buffers to the port branch (17
on the placement of trial cts-3), because the port registers' own tree is
shallower than a gated branch.

The five unit gates stand in a row at the core's centre and are the first
level of the tree. The tree below them is built with the wire RC of M5,
where its trunks run, and the tree builder balances the gated branches
against the ungated one with delay buffers. It adds no dummy loads. The
steps after it estimate clock wires with the RC of M6, which came closest
to the extracted clock arrivals of a routed layout. A register whose
clock pin sees more than 45 ps of slew at SS on that estimate is given a
``BUFx4`` of its own beside it before the leaf balance, which keeps the
extracted slew under the 60 ps limit at TT.

Its balance is then measured and trimmed (leaf balance). The registers of
each leaf net are timed at SS; a delay buffer of the tree builder is taken
out where the leaves below it are late by more than its delay, and a
``BUFx4`` is put ahead of a tree buffer whose leaves are early by more
than about 15 ps, in rounds that are each timed again. The 15 ps is the
delay that the balance assumes for the added buffer, which takes about
30 ps at SS (trial cts-4), so each addition overshoots and the register
mean rises over the rounds, by 24 ps on route-12's tree. The port
registers sit in the ungated branch and the ingress unit, the subtrees
that the tree builder left latest, so this step also brings them to the
register mean. Four exceptions follow.

=============================  ==============================================  ===========================
Sinks                          Clock taken from                                Lead on the register mean
=============================  ==============================================  ===========================
SRAM clock pins                own buffer on a net of the unit's tree          60 to 100 ps at SS
Core reset synchronizer,       own buffer on the ungated (port) branch         150 ps at SS
second stage
Input registers within 20 ps   own buffer on their leaf net                    up to 25 ps behind it
of missing setup after the                                                     at SS and FF
tree
Everything else                the tree                                        none
=============================  ==============================================  ===========================

Each SRAM leads the registers that drive its inputs, which gives its inputs
hold margin and its read path time. The tap is chosen by measuring every
candidate at SS on the placement estimate. The extracted wires read a
tap's own wire and the upper levels of the tree faster than that estimate
(route-9: leads 3 to 10 ps over it on leaf nets, 0.3 ps a micrometre of
tap wire elsewhere), so each candidate's lead is corrected by those
amounts and aimed at 70 to 110 ps.

On the routed block the ECO measures each lead again on the extracted
wires, and a macro whose lead lies outside 68 to 92 ps gets its tap buffer
in the size and threshold flavour (``BUFx3`` to ``BUFx16f``) that brings
the lead nearest 80 ps. The clock pin's slew, the worse of the two
corners, must stay within 150 ps, or within its slew as built where that
is more, and never over 200 ps. Where no size brings the lead up to 68 ps
and the tap net's driver is a buffer whose input is a clock net, the tap
buffer takes its input from that net instead, which gains the buffer's
delay and the wire to it, and the sizes are tried again. This repeats,
three times at most, while it brings the lead nearer 80 ps and not over
92 ps. The block is then routed again with the ECO's other edits, also
when a tap was the only change. A moved input has no wire while the sizes are
tried, so the final stage measures every lead once more on the final
extraction. A lead still outside 68 to 92 ps there takes the threshold
flavour of its tap buffer that brings it nearest 80 ps (on route-14's
final database, +4 to +5 ps from L to SL and -7 to -9 ps from L to R). The flavour must
keep the worst hold at 5 ps or its value before, whichever is less, add
no setup miss, and keep the clock pin's slew within its routed value or
150 ps and never over 200 ps, since the macro's clock tables end at
227 ps. Flavours share a footprint, so no wire changes. The stage names
every macro whose lead is then outside 60 to 100 ps.

The lead is mostly cell delay, so at FF it is about half of the SS figure.
A tap with a long wire to its pin keeps less at FF, because the wire's
delay does not scale with the cells (``u_grid.g0`` on route-15: 71.5 ps at
SS and 14.7 ps at FF, behind about 91 um of wire). At FF the lead is reported,
and sign-off's setup and hold at the macro pins decide.

An input register is a candidate for the later clock when it is within
20 ps of missing setup on the placement estimate, because that estimate
read route-6's solver field path at +15.5 ps against -21.1 ps at
sign-off.

An input register is clocked later only where the paths that it starts
have 1.2 times the 25 ps. The port registers may sit 45.45 ps from the
register mean, so 25 ps leaves room for the estimate's error. The short
paths from the data inputs into such a register, and the scan hop into
it, need about 20 ps more hold at FF, which the tree repair's hold passes
in both modes add.

Hold is repaired with the kit's delay cells (``HB1xp67`` to ``HB4xp67``,
RVT) as well as its buffers. An ``HB4xp67`` gives about 38 ps at FF for
0.36 fJ of internal energy for a rise and a fall, where a ``BUFx2`` gives about
17 ps for 0.66 fJ, so the same hold takes fewer cells and less power at
every load. The platform bars these cells, and they are freed for the hold
repair alone, so that no setup repair picks them.

The core reset passes through several levels of logic into the pipeline
registers and the enables of the unit gates, whose clock pins lead their
registers by the depth of the tree below them (about 200 to 310 ps at SS on
trial cts-3). Launching the reset early gives those paths time back. They
are timed in every stage and by sign-off. The short reset paths get hold
buffers instead.

13. Test
========

Full scan uses mux-D scan flops. The reset synchronizers are the only flops
outside the chains. There are eight chains in ``clk`` and one in ``pclk``,
``scan_in[i]`` to ``scan_out[i]``, with chain 8 in ``pclk``. ``scan_en``
selects shift and opens every clock gate. ``scan_mode`` holds the reset
synchronizer outputs inactive.

The ``clk`` flops are cut into eight stripes of equal count from west to
east. Within a stripe the chain runs through the flops of each clock gate
in turn, since subtrees of different gates can stand 175 ps apart and each
step between them needs hold buffers.

Once the tree is built, and before its hold repair, each chain is ordered
again within itself: its steps are grouped by the clock nets above each
flop (grandparent, parent and leaf net, each in the order in which the
chain first reaches it), so that a step leaves a leaf net only where the
chain moves on, and then to a sibling leaf where it can. A chain keeps its
flops, its ports and the buffers at either end, and a synchronizer's two
stages stay together in their order. On route-10's tree this took the
steps between leaf nets from 5,104 to 2,044 and the hold cells after the
tree repair from 5,002 to 3,486 (trial recorded in ``runs/route-11.rst``).

14. Targets
===========

14.1 Sign-off figures
---------------------

The engine is signed off against the figures below. The timing, IR, macro
area and bench figures are the specification's sign-off limits, and the
project's own scripts check the power ratios, the cell shares and the
floorplan rules.

===========================  =====================================================  =====================
Figure                       Target                                                 Checked by
===========================  =====================================================  =====================
Core clock ``clk``           0.909 ns (1.1 GHz)                                     sign-off timing
APB clock ``pclk``           10 ns, asynchronous to ``clk``                         sign-off timing
Scan shift                   10 ns on both clocks                                   sign-off timing
Clock uncertainty            30 ps setup, 8 ps hold                                 sign-off timing
On-chip variation            5% derate, early and late                              sign-off timing
Slow corner                  SS, 0.63 V, 100 C, maximum RC                          sign-off timing
Fast corner                  FF, 0.77 V, 0 C, minimum RC                            sign-off timing
Network ports                400 ps outside the block, input and output             sign-off timing
Solver port                  500 ps outside the block, input and output             sign-off timing
Block-complete port          500 ps outside the block, output                       sign-off timing
APB port                     5 ns outside the block, input and output               sign-off timing
Scan ports                   50% of the mode's period                               sign-off timing
Port driver and load         ``BUFx4_ASAP7_75t_R``, 10 fF                           sign-off timing
Port registers               within 45.45 ps (5%) of the register mean, every       sign-off clocks
                             corner
Clock pin slew               at most 60 ps at the typical corner                    sign-off clocks
Fold, random order           at least 500 payload flits per 1,000 cycles            sign-off goals
Fold, banked stream          at least 1,000 flits per 1,000 cycles, headers         sign-off goals
                             included
Unfold                       at least 1,000 flits per 1,000 cycles                  sign-off goals
Block-complete latency       at most 13 cycles                                      sign-off goals
Idle power                   at most 15% of full-load standard-cell power           project script
Quarter-rate fold power      at most 40% of full-load standard-cell power           project script
Gated flops                  at least 90% of flops behind a clock gate              project script
SLVT cells                   at most 35% of instances                               project script
Static IR drop               3% per rail at 1.25 times workload power, so 2.4% at   sign-off ir
                             the workload's own power
SRAM power for IR            2.0 mW per ``fakeram_256x128``, 2.5 mW per             sign-off ir
                             ``fakeram7_64x256``, at full access
Macro area                   at least 17,460 um2                                    sign-off goals
Starting utilization         54%, macros included                                   floorplan check
Routing layers               M1 to M7                                               floorplan check
Standard cells               about 48,000 planned, 96,000 as the sign-off ceiling   sign-off size
===========================  =====================================================  =====================

Setup and hold must be met in both modes at both corners. The bench figures are
printed by the testbench runs (``test=workload``, ``test=banked``,
``test=unfold`` and ``test=latency``). The full-load power is the
standard-cell power of ``test=workload``, a full-rate fold with random data
in random order, and the idle and quarter-rate figures come from the windows
that ``test=quarter`` prints. All three are taken on the final netlist with
extracted parasitics at the typical corner. Figures that rest on the
typical-only SRAM models are estimates.

14.2 Macro area and outline
---------------------------

The twelve SRAM macros take

    8 x 16.72 um x 84.0 um + 4 x 33.25 um x 46.8 um = 11,236 um2 + 6,224 um2 = 17,460 um2.

The outline is a rectangle, fixed at RTL freeze from the synthesized cell
area at a starting utilization of 54% with the macros counted:

    core area = (cell area + 17,460 um2) / 0.54

The flow places the outline fixed at the RTL freeze, a core of 218.160 x
207.900 um (45,355.5 um2) and a die of 222.480 x 212.220 um (47,214.7
um2), and no longer derives it from synthesis; the starting utilization
check reads 54.05% (release 1.0). The planned outline was about 215 um
wide and 205 um high (44,075 um2). At
54% it holds 23,800 um2 of cells and macros, which leaves about 6,340 um2
for standard cells, or 0.13 um2 per instance at 48,000 instances. The macros
alone fill 40% of the core.

The macros fit the planned outline with room for the channels. The west
column of four ``fakeram7_64x256`` is 4 x 46.8 = 187.2 um high, which leaves
17.8 um of the 205 um edge. The two rows of grid banks take 2 x 84 = 168 um
of the height and leave 37 um for the middle channel and the margins. Across
the block, a row of banks takes 4 x 16.72 = 66.9 um and its two channels at
least 40 um. With the 33.25 um column this leaves about 75 um for the
ingress and unfold strip, the solver strip, the gap between the bank pairs
and the macro halos.

14.3 Pins and routing tracks
----------------------------

The pins are counted from the port list at ``TRACKER_ENTRIES`` = 128, as
listed below.

==========  ==================================================  =========
Edge        Ports                                               Pins
==========  ==================================================  =========
West        ``net_in_*`` (north half) 259, ``net_out_*``        518
            (south half) 259
East        ``sol_req_*`` 269, ``sol_rsp_*`` 258                527
North       ``apb_*`` 82, ``blk_*`` 8, clocks and resets 4      94
South       ``scan_*`` 20                                       20
Total                                                           1,159
==========  ==================================================  =========

The four ``fakeram7_64x256`` macros obstruct M1 to M4 over 187.2 um of the
west edge, and M5 and M7 are vertical, so the west pins are placed on M6.
The technology LEF (``$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef``)
gives M6 as horizontal with a 64 nm pitch. Over the column this is
187.2 / 0.064 = 2,925 tracks, or 1,462 in each half. Each half needs 259 of
them to carry its pins across the column, 18% of the supply. The M6 straps
over the column may therefore take at most 1,203 tracks in each half, and
must leave at least 259 free.

The other edges are not short of tracks. The east edge has no macro, and
M4 alone (48 nm pitch) gives 205 / 0.048 = 4,270 tracks for its 527 pins.
The north edge has 215 / 0.048 = 4,479 tracks on M5 for 94 pins.

14.4 Timing budgets
-------------------

The register figures below are read from the kit's slow-corner Liberty for
``DFFHQNx1_ASAP7_75t_R`` (RVT) at about 40 ps slew: a clock-to-output of
about 100 ps and a setup of about 25 ps. At the fast corner the
clock-to-output is about 32 ps, or 30 ps with the early derate. A
``NAND2xp5`` with a fan-out of about three takes about 45 ps at the slow
corner. The SRAM views are typical-only, with a 218 ps clock-to-output and
50 ps setup and hold, and are derated by 10% (240 ps and 55 ps). The SRAM
clock pins are balanced 60 to 100 ps ahead of the registers that drive the
SRAM inputs. The budgets of the critical paths are listed below, before and
after the 5% late derate on the path.

=====================================  ===========================================  =======  =========
Path                                   Arithmetic (ps)                              Left     With OCV
=====================================  ===========================================  =======  =========
Forwarded-sum loop                     909 - 30 - 100 - 25                          754 ps   718 ps
SRAM read data to register             909 - 30 - 25 - (240 - 60)                   674 ps   642 ps
Register to SRAM input                 909 - 30 - 100 - 55 - 100                    624 ps   594 ps
Network input (400 ps outside)         909 - 400 - 30 - 25                          454 ps   432 ps
Network output (400 ps outside)        909 - 400 - 30 - 100                         379 ps   361 ps
Solver input (500 ps outside)          909 - 500 - 30 - 25                          354 ps   337 ps
Solver and block-complete output       909 - 500 - 30 - 100                         279 ps   266 ps
(500 ps outside)
=====================================  ===========================================  =======  =========

The forwarded-sum loop is a two-way select and a 32-bit add in one cycle.
Its 718 ps hold about 16 gate levels of 45 ps. The select takes one or two
levels and a parallel-prefix 32-bit add eight to ten, which leaves about
five levels for wires and loading.

The SRAM read data arrives at most 240 - 60 = 180 ps after the register
clock, because the SRAM clock runs early. Data for the SRAM inputs is
launched by registers placed beside the pins and must arrive 100 ps earlier
in the worst case, which the short wire absorbs. The same early clock covers
hold at the SRAM inputs at SS. At FF the lead is about half, so hold at
the macro inputs may need buffers there, which the tree repair adds. The data arrives at least
60 + 30 = 90 ps after the SRAM clock edge, against 55 ps of hold and 8 ps
of uncertainty, a margin of 27 ps before any wire delay.

The network budgets of 400 ps leave 509 ps inside the block, and the solver
and block-complete budgets of 500 ps leave 409 ps. The table leaves out
the clock's OCV and the port registers' skew from the mean, which section
12.3 budgets at 23 and 25 ps. The port registers sit
on the ungated leaf branch near their edge, so this time is spent on the
port buffer and the wire to the register. The solver and block-complete
outputs have the least margin, 266 ps after derating. The solver capture
gate's enable has the solver's 409 ps less the gate's clock lead over its
registers (about 110 ps at SS with two buffer levels below it), 40 ps of
gate setup, 30 ps of uncertainty, 23 ps of OCV and 25 ps of skew, which
after the late derate leaves about 170 ps for the input buffer, the wire and
the OR gate, or about 60 ps of margin. The APB budget of
5 ns leaves half of the 10 ns ``pclk`` period inside the block.

14.5 Power and IR
-----------------

The IR analysis counts every SRAM at full access:

    8 x 2.0 mW + 4 x 2.5 mW = 26 mW.

Bumps sit on a 50 um grid over the block with VDD and VSS alternating in a
checkerboard, so each rail has one bump per 2 x 50 x 50 = 5,000 um2, and its
nearest bumps are 70.7 um apart. The planned outline of 44,075 um2 holds
about 8.8 bumps per rail, and the SRAMs add on average 26 / 8.8 = 3.0 mW to
each bump. The load per bump is listed below.

==================================  ===========  ==============  ==============  ==================
Region                              SRAM power   Bumps per rail  SRAM power per  At 1.25 times
                                                                 bump
==================================  ===========  ==============  ==============  ==================
Whole block                         26 mW        8.8             3.0 mW          3.7 mW
West column (``pb0``, ``pb1``,      10 mW        2               5.0 mW          6.25 mW
``st0``, ``st1``)
==================================  ===========  ==============  ==============  ==================

The west column lies within the westmost column of bump sites, which has
four sites along its 187.2 um, two for each rail. Each of these bumps
carries 5 mW of SRAM power before its share of the standard cells, 1.7 times
the average, so the west column sets the mesh.

The IR check takes the static drop at the workload's power at the typical
corner (0.7 V). The limit of 2.4% is 16.8 mV. At 5 mW a west bump delivers
5 / 0.7 = 7.1 mA, so the resistance from the bump's pad to the supply pins
of its SRAMs must stay below 16.8 / 7.1 = 2.4 ohm, less the drop taken by the
standard-cell current of the same area. The M8 and M9 mesh and the M5
straps over the column are sized to this budget, and each bump is given to
the analysis as source points on the M9 straps under its 16 um pad, a
point every strap width along each strap.

The grid is listed below. The lower straps set the drop: with M3 and M4
at 10.8 um the route-1 layout read 4.99%, and with the pitches below
2.19% (run ir-1).

=====  ===============  ===========  ===========  ==========================
Layer  Use              Width (um)   Pitch (um)   Note
=====  ===============  ===========  ===========  ==========================
M1     rails            0.018        0.54         follow pins
M2     rails            0.018        0.54         follow pins
M3     straps           0.090        5.4
M4     straps           0.120        5.4          cut at the SRAMs
M5     straps           0.120        2.7          2.16 over the SRAMs
M6     straps           0.288        5.4
M7     straps           0.544        10.8
M8     mesh             1.6          8.0
M9     mesh, pins       1.6          8.0          under the bumps
=====  ===============  ===========  ===========  ==========================

14.6 As built
-------------

Release 1.0 (run route-9) was built to the figures below, each from its
sign-off or from the project's own checks on the final database. Timing
is at SS unless stated.

==================================  =================================================
Figure                              Release 1.0
==================================  =================================================
Register mean clock arrival         437.5 ps at SS, 324.9 ps at TT, 262.1 ps at FF
Port registers from the mean        25.7 ps at SS, 18.8 ps at TT, 15.5 ps at FF
Clock pin slew at TT                49.1 ps worst
Clock tree                          2,302 tree buffers, 123 delay buffers, 877 leaf
                                    balance buffers, 121 slew buffers, 223 gates
Hold cells                          4,929 (4,829 ``HB4xp67``), and 3 from the ECO
Worst setup and hold                +3.0 ps setup at SS, +5.5 ps hold at FF
Flops behind clock gates            99.13% of 12,229
Utilization                         54.05% at the floorplan, 59.6% placed
Static IR drop                      VDD 2.244%, VSS 2.052% at full load
Standard-cell power                 30.00 mW full, 1.85 mW idle (6.2%), 11.27 mW
                                    quarter rate (37.6%)
==================================  =================================================

The clock tree is the tree builder's below the five unit gates. The short
tree of section 12.3, with its common trunk and 300 ps of insertion, is
not built, so the register mean stands about 140 ps over that plan.
