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

========================  ============  ==================================================
Unit                      Instance      Contents
========================  ============  ==================================================
Ingress parser            ``u_ingress`` input register, framing checks, 128-flit packet
                                        buffer (``pb0``, ``pb1``), header decode, flit
                                        address generator
Bank scheduler and        ``u_accum``   issue arbiter, hazard tracking, eight 32-bit
accumulator                             lanes, write buffers, forwarding, retirement
Owned grid                ``u_grid``    banks ``g0`` to ``g7``, SRAM input registers,
                                        bank multiplexers
Tag tracker               ``u_tracker`` ``TRACKER_ENTRIES`` block counters, expected
                                        counts, block-complete register
Unfold generator and      ``u_unfold``  slab walk, staging SRAMs ``st0`` and ``st1``,
packetizer                              header insertion, egress register
Solver port               ``u_solver``  request capture, response queue
APB register file         ``u_regs``    APB slave, request and acknowledge crossing,
                                        control and status registers
Clocking                  ``u_clocks``  root clock gates, enable registers, reset
                                        synchronizers
========================  ============  ==================================================

2. Ports
========

Every data port is registered inside the block, and no output depends
combinationally on an input. All valid/ready ports transfer on a rising edge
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

The two words of every flit lie in one bank pair (banks ``2*pair`` and
``2*pair+1``) and have opposite parity. Along every walk, consecutive flits
of a packet lie in different bank pairs, because the innermost walk field
steps y by one or two.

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

A packet that is not dropped at its header marks its packet number as taken,
even if it later turns out short. The flit after a flit with
``net_in_last`` high is always taken as a header, so a wrong length never
takes the next packet's header as payload.

The FLITS register counts the payload flits added and the flits dropped
(headers included) since the FOLD command.

7. Accumulation
===============

Fold payload flits and solver requests share one pipeline into the grid.
Each fold flit reads its two words, adds its eight values lane by lane and
writes the sums back. A solver read reads the two words of its flit and
returns them. A solver write writes them. The requests take effect in the
order in which they enter the pipeline, exactly as if each completed before
the next began. A solver request waiting at the pipeline's entry goes ahead
of a waiting fold flit.

Lanes 0 to 3 add the word for the even bank of the pair and lanes 4 to 7 the
word for the odd bank. Reads take priority at a bank, and a sum waits in its
bank's write buffer (three entries) until the bank has a cycle with no read.
The pipeline's detailed stages, hazards and forwarding are given in section
7.1.

7.1 Pipeline
------------

(The stage table, forwarding sources and occupancy rule follow the
accumulator's ordering model; see section 7.2.)

7.2 Ordering model
------------------

(Results of the Murphi models.)

8. Tag tracker and block-complete
=================================

The grid is divided into ``TRACKER_ENTRIES`` blocks, each 8 points deep in z,
so every flit lies in one block. The block sizes are listed below.

=================  ==============  ==============================================
TRACKER_ENTRIES    Block (x,y,z)   Block index
=================  ==============  ==============================================
64                 4 x 4 x 8       {x[4:2], y[3:2], z[3]}
128 (planned)      4 x 2 x 8       {x[4:2], y[3:1], z[3]}
256                2 x 2 x 8       {x[4:1], y[3:1], z[3]}
=================  ==============  ==============================================

A block of ``c`` columns is covered by ``Nx*Ny`` directions with dz = 0 (less
the block's own, which is not a direction) and by ``Nx*Ny`` directions with
dz non-zero, where ``Nx`` is 2 if the block lies in the x halo (x block at
either end) and 1 otherwise, and ``Ny`` likewise. Its expected count of
payload flits is therefore ``Nx*Ny*(c + c/2) - c``, at most 40 at 128
entries.

The tracker counts each fold flit of a block once its two sums are in the
grid. When the count reaches the expected count it reports the block once on
``blk_done_valid`` and ``blk_done_id``. At most one block is reported per
cycle. A solver read issued after the report returns the final sums of the
block. From the edge that accepts the last contributing flit at ``net_in``
to the edge that registers ``blk_done_valid`` is at most 13 cycles when no
other traffic contends.

9. Solver port
==============

A request is accepted when ``sol_req_valid`` and ``sol_req_ready`` are
high. A read returns one ``sol_rsp`` beat, in request order, and the port
holds ``sol_rsp_valid`` and ``sol_rsp_data`` until ``sol_rsp_ready``.
Requests are accepted in IDLE, FOLD and SOLVE. A write accepted in FOLD
changes nothing and sets the error bit SOLVER_WRITE. In UNFOLD
``sol_req_ready`` is low. A request accepted before the UNFOLD command
completes before the unfold walk reads the grid, and a write accepted before
the FOLD command is in the grid before the first fold flit reads it.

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
access while the core is in reset ends with ``apb_pslverr``. The registers
are listed below.

=======  ===========  ======  =============================================================
Offset   Name         Access  Fields
=======  ===========  ======  =============================================================
0x000    ID           RO      [31:0] 0x48464501
0x004    CMD          WO      [1:0] command (section 3); reads return 0
0x008    STATUS       RO      [1:0] phase, [16:8] blocks complete
0x00C    SEQ          RW      [15:0] timestep sequence number
0x010    ERROR        RW1C    [0] MALFORMED, [1] DUPLICATE, [2] STALE, [3] SOLVER_WRITE
0x014    IRQ_ENABLE   RW      [0] FOLD_DONE, [1] UNFOLD_DONE, [2] ERROR
0x018    IRQ_STATUS   RW1C    [0] FOLD_DONE, [1] UNFOLD_DONE, [2] ERROR (read-only copy of
                              any ERROR bit set)
0x01C    FLITS        RO      [15:0] payload flits added, [31:16] flits dropped
=======  ===========  ======  =============================================================

``apb_irq`` is high while any bit of IRQ_STATUS is set with its enable.

12. Clocks and resets
=====================

12.1 Clocks
-----------

``clk`` and ``pclk`` are asynchronous. The only crossings are the APB
request and acknowledge handshake, the interrupt level, and the core reset
seen from ``pclk``. Each goes through a two-flop synchronizer.

The core clock tree is gated at its root, one gate per unit. A unit's gate
is open while the unit, or a unit that feeds it, holds work or has an output
pending, and while the core reset is active. The ``net_in`` and solver
request capture registers, the ready outputs and the ``clk`` side of the APB
synchronizers are on an ungated branch.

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
APB access ends with ``apb_pslverr``. A core reset returns the phase to IDLE
and clears the tracker, the packet map, the error bits and every pipeline.
It leaves the grid contents, except that a grid write in progress may be
lost.

While ``presetn`` is low, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``
are low. An APB reset alone leaves the core running. A command whose request
already reached the core is carried out.

A core reset during an APB access ends the access with ``apb_pslverr``. The
core never carries out a request that it saw before or during its reset.

13. Test
========

Full scan uses mux-D scan flops. The reset synchronizers are the only flops
outside the chains. There are eight chains in ``clk`` and one in ``pclk``,
``scan_in[i]`` to ``scan_out[i]``, with chain 8 in ``pclk``. ``scan_en``
selects shift and opens every clock gate. ``scan_mode`` holds the reset
synchronizer outputs inactive.

14. Targets
===========

(Sizes, floorplan, power and IR budgets, and the sign-off figures.)
