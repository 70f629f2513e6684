.. ===================================================================
.. interface.rst    Lirone-HFE ports, registers and ordering rules
.. ===================================================================

====================================
Lirone-HFE ports and registers
====================================

1. Design
=========

The halo fold and unfold engine adds ghost-charge packets from the 26
neighbouring nodes into the node's owned grid, serves the solver's reads and
writes of that grid, and sends the potential halos back to the neighbours.
Software moves it through the phases IDLE, FOLD, SOLVE and UNFOLD with
commands on the APB port. Packet formats, the grid layout, the phases and the
pipeline are defined in the specification (Lirone-HFE halo fold and unfold
engine), and section numbers below refer to it. What follows is stated as it
is seen at the ports and registers, with the outcome wherever two requests
can meet on one grid word, one register or one port.

2. Interfaces
=============

The engine has the interfaces listed below. Every data port is registered
inside the block. The core ports are in ``clk`` and the APB port and
interrupt in ``pclk``, which is asynchronous to ``clk``.

==================  ==============================================  =======  ==============
Interface           Ports                                           Clock    Transfer
==================  ==============================================  =======  ==============
Network ingress     ``net_in_valid``, ``net_in_ready``,             clk      valid/ready
                    ``net_in_last``, ``net_in_data[255:0]``
Network egress      ``net_out_valid``, ``net_out_ready``,           clk      valid/ready
                    ``net_out_last``, ``net_out_data[255:0]``
Solver request      ``sol_req_valid``, ``sol_req_ready``,           clk      valid/ready
                    ``sol_req_write``, ``sol_req_addr[9:0]``,
                    ``sol_req_data[255:0]``
Solver response     ``sol_rsp_valid``, ``sol_rsp_ready``,           clk      valid/ready
                    ``sol_rsp_data[255:0]``
Block-complete      ``blk_done_valid``, ``blk_done_id``             clk      strobe, no
                    (7 bits at ``TRACKER_ENTRIES`` = 128)                    back-pressure
APB                 ``apb_psel``, ``apb_penable``,                  pclk     APB with wait
                    ``apb_pwrite``, ``apb_paddr[11:0]``,                     states
                    ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
                    ``apb_pready``, ``apb_pslverr``
Interrupt           ``apb_irq``                                     pclk     level
Clocks and resets   ``clk``, ``rst_n``, ``pclk``, ``presetn``
Scan                ``scan_en``, ``scan_mode``,                     both     test only
                    ``scan_in[8:0]``, ``scan_out[8:0]``
==================  ==============================================  =======  ==============

``scan_en`` and ``scan_mode`` are held low in functional operation.

3. Transfer rules
=================

3.1 Handshakes
--------------

A valid/ready port transfers on a rising edge of ``clk`` at which both valid
and ready are high. The rules of each port are listed below.

===================  ================================================================
Port                 Rules
===================  ================================================================
``net_in``           ``net_in_ready`` is high in FOLD while the packet buffer has room.
                     ``net_in_last`` marks the last flit of a packet, and the flit
                     after it is always taken as a header.
``net_out``          Sends the 64 packets of an unfold, 1,920 flits in all.
                     ``net_out_last`` marks the last flit of each packet. The engine
                     holds ``net_out_valid``, ``net_out_data`` and ``net_out_last``
                     until ``net_out_ready`` is high. A packet whose header has been
                     presented is in progress.
``sol_req``          Each accepted read gives exactly one response beat. A write gives
                     none.
``sol_rsp``          Responses come in request order. The engine holds
                     ``sol_rsp_valid`` and ``sol_rsp_data`` until ``sol_rsp_ready`` is
                     high.
``blk_done``         ``blk_done_valid`` is high for one cycle per report, with the block
                     in ``blk_done_id`` in that cycle. There is no ready.
===================  ================================================================

The timing that is fixed or bounded at the ports is listed below. Other
latencies are not bounded, and a testbench must wait on the handshake.

==============================  ===============================================================
Item                            Value
==============================  ===============================================================
Unfold rate                     One flit per cycle from the first flit to the last while
                                ``net_out_ready`` is held high, with no gap
Block-complete latency          At most 13 cycles from the edge that accepts the last
                                contributing flit at ``net_in`` to the edge that registers
                                ``blk_done_valid``, without contending traffic
Block-complete rate             At most one report per cycle
End of a fold                   FOLD moves to SOLVE and sets FOLD_DONE at the second ``clk``
                                edge after the edge that registers the last
                                ``blk_done_valid``. At a packet boundary ``net_in_ready``
                                falls at the edge after that.
``sol_req_ready`` at UNFOLD     Falls one cycle after the phase changes to UNFOLD
Solver port rate                With ``sol_req_valid`` and ``sol_rsp_ready`` held high, the
                                port sustains one write per cycle and one read per two cycles
APB access                      At least one wait state
``apb_irq``                     Follows a change of IRQ_STATUS or IRQ_ENABLE within four
                                ``pclk`` cycles
``apb_irq`` after APB reset     Shows the interrupt level again within five ``pclk`` cycles
                                after ``presetn`` rises
APB after ``rst_n`` rises       An access may still end with ``apb_pslverr`` for up to three
                                ``pclk`` cycles
==============================  ===============================================================

The fold throughput targets are given in section 14. They assume no solver
traffic, because a waiting solver request goes ahead of a waiting fold flit.

3.2 Network packets
-------------------

A packet on either network port is a header flit followed by its payload
flits, in the formats of section 4. Every ingress packet is checked as in
section 6.2, and a dropped packet leaves the grid and the block counts
unchanged. The checks set bits in the ERROR register and are counted in the
FLITS register.

On egress the engine sends the 64 packets in packet-number order (section
4.4). Each header holds the direction code of the neighbour that is to
receive it, the slab and the value of SEQ, with every other bit zero. A
header carries SEQ as it stands at the edge that first presents it. The
payload flits carry the grid's values as the walk reads them, in the layout
of section 4.3.

3.3 Solver port
---------------

``sol_req_addr`` is a grid flit index. Flit ``a`` is the z-run flit at
x = a[9:5], y = a[4:1] and h = a[0], and value ``i`` (bits ``32*i+31`` to
``32*i``) is the point z = 8h + i. A write stores ``sol_req_data`` in the
eight points of the flit. A read returns them in the same layout. A request
is judged by the phase in the cycle in which it is accepted, except that a
request accepted in the cycle after the phase changes to UNFOLD is carried
out as in SOLVE.

3.4 Block-complete
------------------

Every grid block is reported once per fold, when the count of its fold flits
whose sums are in the grid reaches its expected count (section 8). A
complete fold gives ``TRACKER_ENTRIES`` reports, 128 at the planned size.
The order of the reports follows the traffic. The port has no back-pressure,
so the receiver must take a report in the cycle in which it is given.

3.5 APB
-------

The register file decodes ``apb_paddr[11:0]`` into the registers listed
under Registers below, and adds at least one wait state to every access. An
access ends with ``apb_pslverr`` when it addresses an unmapped location (any
address other than the eight offsets listed under Registers, so also one
with ``apb_paddr[1:0]`` not zero), writes a read-only register, carries a
refused command, or meets a core reset. ``apb_irq`` is high while any
IRQ_STATUS bit is set together with its IRQ_ENABLE bit.

4. Phases
=========

The phase decides what each port does, as listed below. A phase changes by a
command written to CMD, by the engine's own progress, or by a core reset.

===================  ================  ================  ================  ================
Port                 IDLE              FOLD              SOLVE             UNFOLD
===================  ================  ================  ================  ================
``net_in_ready``     low at a packet   high while the    low at a packet   low at a packet
                     boundary          buffer has room   boundary          boundary
``net_out``          no new packet     no packet         no packet         64 packets
Solver read          accepted          accepted          accepted          refused
Solver write         accepted and      accepted and      accepted and      refused
                     written           dropped           written
===================  ================  ================  ================  ================

The commands are listed below. A command that is refused ends its access
with ``apb_pslverr`` and has no effect.

=========  =====  ==========================================  ========================================
Command    Value  Accepted when                               Effect
=========  =====  ==========================================  ========================================
FOLD       1      IDLE, INGRESS_BUSY and UNFOLD_BUSY clear    Clears the block counters, the packet
                                                              map and FLITS, and enters FOLD.
UNFOLD     2      SOLVE, INGRESS_BUSY and UNFOLD_BUSY clear   Enters UNFOLD and starts the walk.
STOP       3      any phase                                   Enters IDLE.
=========  =====  ==========================================  ========================================

A CMD value of 0 is refused. FOLD moves to SOLVE by itself once every block
is complete, and sets IRQ_STATUS.FOLD_DONE. UNFOLD moves to IDLE by itself
once the last flit of the 64th packet has been accepted, and sets
IRQ_STATUS.UNFOLD_DONE.

A packet that has started at ``net_in`` when FOLD ends is taken to its last
flit and handled as in FOLD, and STATUS.INGRESS_BUSY stays set meanwhile. A
packet that is in progress at ``net_out`` when a STOP ends UNFOLD is sent to
its last flit, and STATUS.UNFOLD_BUSY is set until then. ``sol_req_ready``
is low while UNFOLD_BUSY is set.

The engine never clears or loads the grid. The node's own charge must be
written to all 1,024 grid flits through the solver port in IDLE before every
FOLD command, and software that stops a fold must wait for INGRESS_BUSY to
clear before it writes the grid.

5. Meeting cases
================

The cases in which two requests can meet on one grid word, one register or
one port are listed below with their outcome. Where the order is free, the
outcome does not depend on it.

==================================  =====================================================
Case                                Outcome
==================================  =====================================================
Two packets add to one grid word    Each of the four points of the word ends as its value
(point (0, 0, 0) lies in the        before FOLD plus every contribution, modulo 2^32. The
regions of directions 0, 1, 3,      order is free.
4, 9, 10 and 12)
Solver read of a block under fold   Returns the value before FOLD plus the contributions
                                    of every fold flit that entered the pipeline before
                                    the read.
                                    That point is not visible at the ports, so the value
                                    is fixed only for a reported block (next row).
Solver read after the block's       A read accepted on any edge after the edge that
report                              registers the block's ``blk_done_valid`` returns the
                                    block's final sums.
Solver read and write on one flit   Each takes effect as if it completed before the next
                                    began, in the order in which they enter the pipeline
                                    (section 7).
Solver write during FOLD            Accepted, changes nothing, gives no response and sets
                                    ERROR.SOLVER_WRITE.
Solver write in IDLE just before    A write accepted before the FOLD command is in the
FOLD                                grid before the first fold flit reads it. A write
                                    accepted while the APB access of the command is in
                                    progress is judged by the phase of its own cycle, so
                                    it is either written, or dropped with SOLVER_WRITE
                                    set.
Solver request just before UNFOLD   Every request accepted before ``sol_req_ready``
                                    falls completes before the walk reads the grid. The
                                    egress payload carries the written values.
FOLD or UNFOLD during traffic       Refused unless the phase allows it and INGRESS_BUSY
                                    and UNFOLD_BUSY are clear. Traffic, counters and the
                                    packet map are unchanged.
STOP in FOLD                        The phase becomes IDLE. The ingress packet in
                                    progress is taken to its last flit and added, and
                                    ``net_in_ready`` then stays low.
STOP in UNFOLD with                 The phase becomes IDLE. The packet in progress ends,
``net_out_ready`` low               with ``net_out_last`` on its last flit, once ready
                                    returns, and no further packet is sent.
Early ingress packet                ``net_in_ready`` stays low outside FOLD at a packet
                                    boundary, so the packet waits in the network. After
                                    the FOLD command it is accepted and dropped as STALE
                                    if its sequence differs from SEQ.
Duplicate ingress packet            The later copy is dropped and sets DUPLICATE. The grid
                                    holds the first copy's contribution once.
SEQ written during FOLD             The new value is used from the next header on.
Write-1-to-clear and a new event    The bit stays set.
on one edge
Core reset in any cycle of an APB   Every access ends. One that is in progress when
access                              ``rst_n`` falls, or starts while the core is in
                                    reset, ends with ``apb_pslverr``, except one whose
                                    ``apb_pready`` is already high when ``rst_n``
                                    falls, which keeps its normal end. An access
                                    that ends with ``apb_pslverr`` may already have
                                    taken effect if the core carried it out before the
                                    reset. The core carries out no request after its
                                    reset until it has seen the request low, so a
                                    command is never carried out twice, and never after
                                    its access ended with ``apb_pslverr``.
APB reset during an access          The APB side drops its request. A request that the
                                    core had already taken is carried out.
Blocks completing together          Reported at most one per cycle, each exactly once
                                    per fold. The order is free.
==================================  =====================================================

6. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer.
No port accepts a transfer while the logic behind it is in reset. What the
ports show during and after each reset is listed below.

==============  ============  =====================================  =====================================
Reset           Minimum       During                                 After
==============  ============  =====================================  =====================================
``rst_n``       8 ``clk``     ``net_in_ready``, ``sol_req_ready``,   Phase IDLE. Every register is 0
alone           cycles        ``net_out_valid``, ``sol_rsp_valid``   except ID. The tracker, the packet
                              and ``blk_done_valid`` low. An APB     map and every pipeline are cleared.
                              access that starts meanwhile ends      The grid is kept, except that a grid
                              with ``apb_pslverr``. ``apb_irq``      write in progress (accepted, but not
                              falls within four ``pclk`` cycles,     yet landed in its bank) may be lost.
                              because the registers are cleared.     Solver reads accepted before the
                                                                     reset get no response. The next
                                                                     ingress flit is taken as a header.
``presetn``     4 ``pclk``    ``apb_pready``, ``apb_pslverr`` and    No register is changed. The APB side
alone           cycles        ``apb_irq`` low. The core ports keep   has no request. A request that the
                              running.                               core had already taken is carried
                                                                     out.
Both            both of the   Both of the above                      As after ``rst_n`` alone, with no APB
                above                                                request pending
==============  ============  =====================================  =====================================

A core reset can cut an ingress packet in progress. The network interface
must then be reset with the core, because the parser takes the next flit as
a header (section 6.1). The own charge is written again before the next
FOLD, as before every FOLD.

7. Registers
============

The registers are listed below. Offsets are byte addresses on
``apb_paddr[11:0]``.

=======  ===========  ======  =======  ==============  ==================================================
Offset   Register     Access  Bits     Field           Meaning
=======  ===========  ======  =======  ==============  ==================================================
0x000    ID           RO      [31:0]   ID              0x48464501
0x004    CMD          WO      [1:0]    command         1 FOLD, 2 UNFOLD, 3 STOP, 0 refused. Reads
                                                       return 0.
0x008    STATUS       RO      [1:0]    phase           0 IDLE, 1 FOLD, 2 SOLVE, 3 UNFOLD
                              [2]      INGRESS_BUSY    set outside FOLD until every flit that
                                                       ``net_in`` accepted has been added to the grid
                                                       and counted, including whole packets that wait
                                                       in the packet buffer at a STOP
                              [3]      UNFOLD_BUSY     an egress packet in progress at a STOP is still
                                                       being sent
                              [16:8]   blocks          number of blocks complete
0x00C    SEQ          RW      [15:0]   SEQ             timestep sequence number, compared with each
                                                       header as it enters the packet buffer, not as
                                                       it leaves it
0x010    ERROR        RW1C    [0]      MALFORMED       framing, code or slab error (section 6.2)
                              [1]      DUPLICATE       packet number already taken in this fold
                              [2]      STALE           sequence not equal to SEQ
                              [3]      SOLVER_WRITE    solver write accepted in FOLD
0x014    IRQ_ENABLE   RW      [0]      FOLD_DONE       enables IRQ_STATUS[0]
                              [1]      UNFOLD_DONE     enables IRQ_STATUS[1]
                              [2]      ERROR           enables IRQ_STATUS[2]
0x018    IRQ_STATUS   RW1C    [0]      FOLD_DONE       FOLD moved to SOLVE
                              [1]      UNFOLD_DONE     UNFOLD moved to IDLE after the 64th packet
                              [2]      ERROR           read-only copy, set while any ERROR bit is set.
                                                       Writing it has no effect.
0x01C    FLITS        RO      [15:0]   added           payload flits added since the FOLD command
                              [31:16]  dropped         flits dropped since the FOLD command, headers
                                                       included
=======  ===========  ======  =======  ==============  ==================================================

Bits outside the listed fields read 0 and are ignored on writes, so CMD
takes only ``apb_pwdata[1:0]``. Every register resets to 0 on a core reset,
except ID, and an APB reset alone changes no register. The FLITS counters
wrap. Each access crosses into ``clk`` by a four-phase request and
acknowledge handshake, and the APB side raises no new request until it has
seen the acknowledge fall.
