.. ===================================================================
.. place-1.rst    Trial synthesis and placement at 0.909 ns
.. ===================================================================

==============================
place-1: trial placement
==============================

1. Run
======

The RTL of commit a5dbd93 was synthesized by the flow (``make synth``) at
the slow corner and taken through the project's own stages to detailed
placement (``make place``), with the scan flop swap in. The run used 4
threads.

2. Synthesis
============

The synthesized netlist has the cell counts below, with
``TRACKER_ENTRIES`` at 128.

==============================  ==========
Item                            Count
==============================  ==========
Cells, macros included          50,159
SRAM macros                     12
Flops (DFFHQNx1, LVT)           12,217
Reset synchronizer flops        6
Clock gates (ICGx1)             96
SLVT cells                      4,597 (9.2%)
Cell area, macros included      24,032 um2
==============================  ==========

The count is 4.5% over the planned 48,000. The tracker's own synthesis at
64 entries is 1,215 cells smaller than at 128, which would bring the total
to about 48,900. The count at 64 was not measured on the whole design, and
the bench and model are written for 128, so 128 stays for this run and the
choice is open.

3. Floorplan
============

The outline follows from 54% starting utilization: the die is 222.10 x
211.95 um and the core 217.78 x 207.63 um (45,218 um2), and the floorplan
stage reports 54.0%.

4. Placement
============

Placement timing at the slow corner with ideal clocks, scan flops, clock
gates, OCV and uncertainty meets the 0.909 ns period after repair. The
repair started from a worst slack of -50.6 ps on the accumulator's write
buffer data (``u_accum.g_bank[0].u_bank.data_q[0][14]``). The stage's
report ends::

    check_setup: clean apart from 12217 open scan inputs
    Design area 25642 um^2 57% utilization.
    tns max 0.00
    wns max 0.00
    worst slack max 2.88
    worst slack min 13.90

The worst paths now run from the core reset synchronizer to the forced
ready outputs (2.9 ps on ``net_in_ready``, 3.3 ps on ``sol_req_ready``) and
into the accumulator's write buffers (9.3 ps). The reset paths fan out to
every synchronous reset while the clocks are ideal, so they will change
with the clock tree.

5. Open
=======

The placed database still has 14 slew violations of up to 82 ps over the
320 ps limit, on nets of the reset fan-out, which repair after the clock
tree must clear. The scan inputs are open until the chains are stitched.
Hold is not meaningful before the clock tree.
