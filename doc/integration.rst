.. ===================================================================
.. integration.rst    Lirone-HFE chip integration notes
.. ===================================================================

=========================================
Lirone-HFE chip integration notes
=========================================

1. Design
===========

The halo fold and unfold engine (``hfe``) is one flat ASAP7 block with 12
SRAM macros, a core clock ``clk`` of 909 ps, an APB clock ``pclk`` of
10 ns and full scan. These notes give what chip integration needs to place,
clock, power and time the block from its hand-off views. Port behaviour and
registers are given in Lirone-HFE ports and registers, and section numbers
below refer to the specification (Lirone-HFE halo fold and unfold engine).

The views and every figure in these notes come from release 1.5 (commit
df111e8), whose layout is run route-15, and whose final database and
sign-off output the views were built from. The figures were read from
the views of route-15's sign-off, which equal the release's but for the
date line of the parasitics. Its sign-off passed, and every project's own
check. Against release 1.4 (commit 06e17bb, layout
route-14) the RTL is the same, and the clock tap of ``u_grid.g0`` hangs
two buffers higher in the tree, which gives that macro 71.5 ps of clock
lead at SS where release 1.4 had 44.2 ps. The register means moved by
0.6 ps at most. The ``clk`` pin's capacitance is 4.04 fF at SS (release
1.4: 4.03 fF; release 1.1, before the clock trunk of section 12.3:
15.29 fF). Release 1.0 (commit 71814f3, layout route-9) carried an
unknown ``blk_done_valid`` in a four-state simulation after reset, which
later releases no longer have (section 4.2).
Each table names its run, so a later run replaces the tables as they
stand.

2. Views
========

2.1 Files
---------

``make views`` writes the views into ``build/views`` from the final database
and the outputs of ``make signoff-run`` and ``make power-runs``. ``make
views-check`` first shows a spoiled copy of the views failing, then reads
each view back with the tool that uses it. On the views of release 1.5 it
passed, with the same 1,159 ports in the netlist, the abstract and the three
timing models. The files and their readers are listed below.

=======================  ==========================  ================================  ======================================
View                     File                        Read by                           Use at chip level
=======================  ==========================  ================================  ======================================
Abstract                 ``hfe.lef``                 OpenROAD, after the ASAP7         floorplan, placement, routing, power
                                                     technology LEF                    connection
Layout                   ``hfe.gds``                 KLayout                           GDS merge, DRC, LVS
Timing models            ``hfe_SS.lib``,             OpenSTA or OpenROAD, one a        chip timing with the block as one cell
                         ``hfe_TT.lib``,             corner
                         ``hfe_FF.lib``
Netlist                  ``hfe.v``                   OpenSTA, simulators, LVS          flat timing, gate-level simulation
Parasitics               ``hfe_SS.spef``,            OpenSTA, with ``hfe.v``           flat timing
                         ``hfe_TT.spef``,
                         ``hfe_FF.spef``
Constraints              ``hfe.sdc``                 OpenSTA, with ``hfe.v`` and the   the block's own timing in isolation
                                                     SPEF
Power                    ``power.txt``,              any text or JSON reader           power budget (section 7.3)
                         ``power_idle.json``,
                         ``power_quarter.json``,
                         ``power_full.json``
=======================  ==========================  ================================  ======================================

2.2 Reading the views
---------------------

The abstract obstructs every layer from M1 to M9 over the whole outline, so
no chip signal or supply routes across the block. Signal pins lie on the
edges on M4, M5 and M6 (section 3), and the only supply pins are the M9
straps (section 7.1). The block routes its signals on M1 to M7 and uses M8
and M9 for its own supply mesh.

The GDS holds the block's layout with the two SRAM cells, ``fakeram_256x128``
and ``fakeram7_64x256``, left empty, because the kit gives these macros as
abstracts only. The chip's GDS merge must bring in their layout, and a
chip-level DRC or LVS run sees them as empty cells until it does.

The timing models hold one cell ``hfe`` per corner (SS at 0.63 V, TT at
0.7 V, FF at 0.77 V), with ``VDD`` and ``VSS`` as supply pins at the
corner's voltage. They were written without a driver on any input, so the
chip's own drivers and loads set the port slews. Their clock pins carry the
block's insertion delay (section 4.1), which every setup, hold and
clock-to-output arc includes.

``hfe.sdc`` is the block's functional constraint set written out as one
file. It sources nothing and names no path. Its port budgets are set with
``-reference_pin`` on a register inside the block, so the file can only be
read with ``hfe.v`` linked and the SPEF read first, and never with the
timing models. The reference registers are listed below. Each is the
register nearest the mean clock arrival at all three corners.

=======  ==============================================================
Clock    Reference pin in ``hfe.sdc``
=======  ==============================================================
clk      ``u_accum.u_entry.hold_half[127]$_DFFE_PP_/CLK``
pclk     ``u_regs.apb_prdata[25]$_DFFE_PP_/CLK``
=======  ==============================================================

The three SPEF files are identical, because the kit's extraction rules hold
a single RC corner. The SS and FF timing therefore differ in cell delay
only. For gate-level simulation the netlist needs the kit's cell models and
the SRAM models in ``tb/models``.

3. Pins
=======

The pin map below is generated from the abstract by ``python3
scripts/pin_map.py build/views/hfe.lef --run NAME -o doc/pin_map.rst``. The
west edge carries the network ports on M6 over the SRAM column, the
east edge the solver port on M4, the north edge the APB port, the
block-complete port, the clocks and the resets on M5, and the south edge
the scan ports on M5.

.. include:: pin_map.rst

``apb_pwdata[31:16]`` is never read, because no register has a writable bit
above bit 15, and its pins stand apart at the north-east corner. The chip
may tie these inputs low.

4. Clocks and resets
====================

4.1 Clocks
----------

``clk`` and ``pclk`` are asynchronous to each other. Every crossing between
them lies inside the block behind a two-flop synchronizer (section 12.1),
so the chip treats the two clocks as asynchronous. The clock pins are
listed below, with the pin capacitance from the timing models.

=======  =====================  =============  =============  =============  ===========
Clock    Period                 SS (fF)        TT (fF)        FF (fF)        Run
=======  =====================  =============  =============  =============  ===========
clk      909 ps (1.1 GHz)       4.04           4.22           4.50           release 1.5
pclk     10 ns (100 MHz)        7.06           7.42           7.97           release 1.5
=======  =====================  =============  =============  =============  ===========

The insertion delay of each clock from its pin is listed below for the
rising edge. The earliest and latest sinks are the timing models' minimum
and maximum clock tree paths. They equal the earliest and latest clock
arrivals that OpenSTA reports on the netlist and SPEF of the views with the
5% OCV derate taken out, so the chip's timer applies its own derate to
them. The register mean is the mean clock arrival of the registers (SRAM
macros left out), each taken midway between its early and late arrival. It
was measured in OpenSTA on the same views with no driver ahead of the pin,
the way the sign-off measures it.

=======  ======  ===============  ===============  ===============  ===========
Clock    Corner  Earliest sink    Latest sink      Register mean    Run
                 (ps)             (ps)             (ps)
=======  ======  ===============  ===============  ===============  ===========
clk      SS      216.6            411.1            372.1            release 1.5
clk      TT      169.8            312.8            282.7            release 1.5
clk      FF      143.3            259.3            232.3            release 1.5
pclk     SS      87.8             98.6             93.8             release 1.5
pclk     TT      66.1             74.6             70.5             release 1.5
pclk     FF      54.0             61.2             57.5             release 1.5
=======  ======  ===============  ===============  ===============  ===========

The chip's tree should treat the ``clk`` and ``pclk`` pins as sinks whose
insertion delay is the register mean, so that the chip's registers at the
block's ports are clocked with the block's registers. The spread between
earliest and latest sink lies inside the block and is signed off there. For
``clk`` the earliest sink is the second stage of the core reset
synchronizer, and the SRAM clock pins come next; both lead the registers
on purpose (section 12.3). ``hfe.sdc`` keeps a ``BUFx4`` driver
ahead of the pin, as the sign-off does, which puts its mean and reference
later (386.1 ps for ``clk`` at SS in the release's sign-off).

4.2 Resets
----------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asserted
asynchronously and released through a synchronizer inside the block. The
release needs no timing relation to either clock. Assertion forces the held
outputs low at once, not on a clock edge, so the logic that receives them
must be reset by the same assertion: the network interfaces, the solver's
port logic and the receiver of ``blk_done`` with ``rst_n``, and the APB
bridge with ``presetn``. The constraints bound each reset's path from its
pin into the block to one ``clk`` period with no hold check. The minimum
lengths (section 12.2) are listed below.

===========  ==================  ==================================================
Reset        Minimum length      Outputs held low while asserted
===========  ==================  ==================================================
``rst_n``    8 ``clk`` cycles    ``net_in_ready``, ``sol_req_ready``,
                                 ``net_out_valid``, ``sol_rsp_valid``,
                                 ``blk_done_valid``
``presetn``  4 ``pclk`` cycles   ``apb_pready``, ``apb_pslverr``, ``apb_irq``
===========  ==================  ==================================================

The held outputs fall within one period of their clock after the reset
falls, with the output budget of section 5 counted in that period. After
``rst_n`` the parser takes the next flit as a header. While ``scan_mode`` is
high the reset synchronizers hold both resets inactive.

``u_accum.u_retire.tok_block`` resets to 0 with the core (specification
7.1.5). The four-state reset simulation of the release's final netlist
finds every control output known on every ``clk`` edge after the reset,
with no bit forced. Release 1.0's views lack that reset: there
``blk_done_valid`` reads unknown after the reset in a four-state
simulation, and a chip-level simulation of those views has to force the
seven bits of ``tok_block`` to 0.

5. Port timing
==============

The block is signed off against the budgets below (section 14.1), in the
functional mode (``scan_en`` and ``scan_mode`` low). Each budget is the time
allowed outside the block, counted from the clock edge at the block's mean
register arrival, the reference pin of ``hfe.sdc``. It applies to inputs and
outputs alike, as an input or output delay with a minimum of 0.

=============================================  =======  ==========
Ports                                          Clock    Outside
=============================================  =======  ==========
``net_in_*``, ``net_out_*``                    clk      400 ps
``sol_req_*``, ``sol_rsp_*``                   clk      500 ps
``blk_done_valid``, ``blk_done_id``            clk      500 ps
``apb_*``                                      pclk     5 ns
``scan_in[7:0]``, ``scan_out[7:0]``            clk      454.5 ps
``scan_en``, ``scan_mode``                     clk      454.5 ps
``scan_in[8]``, ``scan_out[8]``                pclk     5 ns
=============================================  =======  ==========

The sign-off drives every input with a ``BUFx4_ASAP7_75t_R`` and loads every
output with 10 fF, with 30 ps of setup and 8 ps of hold uncertainty and a
5% OCV derate. Every port register is clocked within 45.45 ps of the
register mean at every corner, which the sign-off checks, so the budgets
hold port by port.

For the chip this means the following.

* A chip path into the block, from its launching register's clock through
  clock-to-output, logic and wire to the pin, may take the budget. A path
  out of the block, from the pin to the capturing register including its
  setup, may take the same.
* The budget counts from the block's register mean. A chip register clocked
  later than that mean loses the difference from an input budget and gains
  it on an output budget, and an earlier one the reverse.
* With a minimum of 0, the block meets hold for any input that changes at or
  after the reference edge, and its outputs change no earlier than that
  edge. The chip's own hold at its capturing registers rests on the
  clock-to-output arcs of the timing models.
* Release 1.5 meets every budget at every corner. The least margin is on
  the solver port at SS: 1.7 ps on the request data (``sol_req_data[9]``
  into ``u_solver.skid_data_q[9]``) and 1.2 ps on the response data
  (``sol_rsp_data[37]``).

6. Scan
=======

The block has full scan with mux-D scan flops. Only the reset synchronizers
are outside the chains. The chains of release 1.5 are listed below; within
each chain the flops follow the clock tree (specification section 13).

=======  ================================  =======  ============  ===========
Chain    Ports                             Clock    Flops         Run
=======  ================================  =======  ============  ===========
0        ``scan_in[0]``, ``scan_out[0]``   clk      1,521         release 1.5
1 to 7   ``scan_in[i]``, ``scan_out[i]``   clk      1,520 each    release 1.5
8        ``scan_in[8]``, ``scan_out[8]``   pclk     62            release 1.5
Total                                               12,223        release 1.5
=======  ================================  =======  ============  ===========

``scan_en`` selects shift and opens every clock gate. ``scan_mode`` holds
the reset synchronizers inactive. Both are held low in functional
operation. Shift runs with both high and both clocks at 100 MHz (10 ns),
with half a period (5 ns) outside the block on every port. A full load
takes 1,521 shift cycles, 15.2 us at 100 MHz. In release 1.5 shift setup has
4.52 ns of slack at SS, and the shift of every bit through all nine chains
passed in simulation of the final netlist. Capture, with ``scan_mode`` high
and ``scan_en`` low, is not one of the timed modes.

7. Power
========

7.1 Supply connection
---------------------

The block takes its supply from bumps placed directly over it. The bumps
land on the M9 straps of the pin map (section 3), which carry ``VDD`` and
``VSS`` in turn every 4 um. Below them the M8 mesh runs horizontally across
the block at the same width and pitch, and the straps from M7 down to the
M1 and M2 rails are given in section 14.5. The sign-off analysis puts 16 bumps over the
block, 4 x 4 on a 50 um grid centred on the outline, with ``VDD`` and
``VSS`` alternating in a checkerboard. Each bump is a 16 um pad, which
covers two straps of its own net wherever it lands. The bump centres are
listed below in um from the block's south-west corner.

==========  =========  =========  =========  =========  ===========
y (um)      x 36.24    x 86.24    x 136.24   x 186.24   Run
==========  =========  =========  =========  =========  ===========
181.11      VSS        VDD        VSS        VDD        release 1.5
131.11      VDD        VSS        VDD        VSS        release 1.5
81.11       VSS        VDD        VSS        VDD        release 1.5
31.11       VDD        VSS        VDD        VSS        release 1.5
==========  =========  =========  =========  =========  ===========

The IR figures of section 7.2 hold for these positions. A chip bump grid
that lands elsewhere over the block needs the block's IR analysis run again
with its own positions.

7.2 IR drop
-----------

The specification gives the block 3% of the supply per rail at 1.25 times
its full-load power (``test=workload``), as its share of the chip's IR
budget. The analysis feeds the grid at the bump pads, so the drop in the
bumps, the package and the chip's supply network above M9 lies outside this
share. Drop is linear in current, so the sign-off limit at full load is
3 / 1.25 = 2.4%, or 16.8 mV of the 0.7 V typical supply. The static drop of
release 1.5 at its full-load power (section 7.3) is listed below.

=====  ==================  ===========  ====================  ===========  ===========
Rail   At full load        Limit        At 1.25 times         Share        Run
=====  ==================  ===========  ====================  ===========  ===========
VDD    2.217%              2.4%         2.77%                 3%           release 1.5
VSS    2.063%              2.4%         2.58%                 3%           release 1.5
=====  ==================  ===========  ====================  ===========  ===========

7.3 Power
---------

``power.txt`` and the three JSON reports give the block's power for three
loads at the typical corner, each from a gate-level bench run on the final
netlist with extracted parasitics. The figures of release 1.5 are listed below.

========  =================  ==========  ==========  ==========  ==========  ==========  ===========
Load      Bench run          Total (mW)  SRAM (mW)   Cells (mW)  Clock (mW)  Leakage     Run
                                                                             (mW)
========  =================  ==========  ==========  ==========  ==========  ==========  ===========
Idle      ``test=quarter``   28.99       27.55       1.45        0.57        1.64        release 1.5
Quarter   ``test=quarter``   68.19       57.25       10.94       4.11        1.63        release 1.5
Full      ``test=workload``  87.10       57.51       29.59       7.41        1.63        release 1.5
========  =================  ==========  ==========  ==========  ==========  ==========  ===========

8. Estimates
============

The SRAM macros have typical-only models. Every power figure of section 7.3
and both IR drops of section 7.2 rest on them and are therefore estimates,
the more so as the SRAMs draw nearly two thirds of the full-load power. The
SRAM arcs inside the SS and FF timing models come from the same typical
data, derated by 10% in the sign-off where the standard cells get 5%.
