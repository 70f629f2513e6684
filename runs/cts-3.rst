.. ===================================================================
.. cts-3.rst    Clock trunk and port branch head, from the tree to global route
.. ===================================================================

=====================================================
cts-3: clock trunk and buffer head at the centre
=====================================================

Trial cts-3 built the clock tree of commit cf7807e on route-11's placed
database and took it through the clock taps, the tree repair and global
routing with four threads. The placed database is the same file as
route-11's and route-12's (equal checksums), and route-12's own tree
and clock tap stages wrote the same databases as the trial. From the
tree repair on they differ: route-12's global routing read -6.1 ps of
setup and +5.2 ps of hold against the trial's -3.5 and +5.9 ps
(``route-12.rst``). Arrivals are late clock arrivals at SS on the
placement estimate with M6 clock wire RC, as in the flow's tree reports.

1. Change
=========

``flow/cts.tcl`` now builds the top of the tree itself, as cts-2
concluded was needed. A ``BUFx12f`` beside the ``clk`` pin drives one wire
to a ``BUFx16f`` at the core's centre, which drives the five unit gates
and a ``BUFx12f`` head for every other sink of ``clk``. After the tree
builder, its three buffers between the ``BUFx16f`` and the root level are
taken out and its ten delay buffers there are kept. In cts-2 a pin buffer
or a common head alone added 15 to 60 ps, because the tree builder built
a tree over the root level and balanced around it.

2. Results
==========

The trial is compared below with route-11's stages on the same placement.

===================================  ============  ============
Figure (SS)                          Route-11      cts-3
===================================  ============  ============
Tree stage, register mean (ps)       453.7         399.0
Tree stage, earliest/latest (ps)     400.2/540.5   354.2/446.6
Tree builder's delay buffers         164           148
Leaf balance, buffers added          813           1,043
Tree repair, register mean (ps)      467.1         422.9
Tree repair, setup WNS (ps)          -2.05         -0.37
Tree repair, hold WNS (ps)           +6.02         +9.44
Tree repair, hold cells              3,486         3,465
Global route, register mean (ps)     486.1         434.6
Global route, setup WNS (ps)         -16.91        -3.54
Global route, hold WNS (ps)          +0.75         +5.92
Global route, hold cells             3,667         3,602
Global route, latest port register   +23.4         +33.4
from the mean (ps)
Global route, routing overflow       0             0
===================================  ============  ============

At the tree stage the branches read as follows (registers of ``clk``):

=============  =========  =====================  =====================
Branch         Registers  Route-11 mean (range)  cts-3 mean (range)
=============  =========  =====================  =====================
Accumulator    6,135      435.7 (400-462)        399.2 (366-421)
Grid           2,136      447.8 (426-507)        399.2 (382-437)
Ingress        522        505.5 (498-514)        418.7 (409-429)
Tracker        788        470.5 (437-499)        392.3 (354-423)
Unfold         641        464.9 (451-480)        405.6 (398-427)
Port branch    1,941      492.5 (475-541)        393.5 (378-447)
=============  =========  =====================  =====================

The trunk reaches the ``BUFx16f`` input at 52.6 ps and the root gates at
85.6 (tracker) to 193.2 ps (ingress, four delay buffers ahead of it). The
leaf balance took one of those four out, which put the ingress gate at
176.5 ps and its branch mean 3.7 ps after the register mean. The port
branch keeps 17 delay buffers, and the latest register of the block at
the tree stage is a port register behind nine of them.

3. Reading
==========

The trunk takes 45 to 55 ps off every register, and the spread narrows
from 140 to 92 ps before the leaf balance. The balance then adds 230 more
buffers than on route-11 and lifts the mean by 24 ps, because it brings
the early leaves to the mean and has no way to make the latest ones
earlier. Hold cells hardly change: they follow the skew at FF between
the leaves and the 15 ps margin of the tree repair, not the insertion
delay. Setup at global routing improves by 13.4 ps. Part of that is
OCV, since 50 ps less of unshared clock path on each side of a path is
worth about 5 ps at 5%.

The latest leaves set the tree's depth. On the tree stage they are the
port registers behind the port branch's delay chain, the group gates
(``ICGx2``, 45 to 65 ps with 68 to 82 ps of output slew into 10 to 13 fF)
and the tree below each group gate, about three buffer levels.

4. Variants
===========

Two variants were taken from the same tree stage, each in a session of
its own. Neither went into the flow.

==========================================  ==========  ===========  ==========
Figure (SS)                                 cts-3       Group gates  FF lead
                                                        ICGx4        floor
==========================================  ==========  ===========  ==========
Tree stage, register mean (ps)              399.0       390.2        399.0
Tree repair, register mean (ps)             422.9       421.3        422.9
Tree repair, hold cells                     3,465       3,471        3,326
Global route, register mean (ps)            434.6       435.8        not run
Global route, setup WNS (ps)                -3.54       -14.26       not run
==========================================  ==========  ===========  ==========

Group gates in ``ICGx4`` take 9 ps off the mean at the tree stage, but
the leaf balance gives it back and global routing reads 10.7 ps worse
setup, so the gates stay ``ICGx2``. The FF lead floor scores an SRAM tap
candidate also by its corrected lead at FF, below 40 ps, in the clock tap
stage. It moved two macros (``u_grid.g6`` from 32.9 to 41.2 ps and
``u_grid.g7`` from 10.6 to 46.7 ps at FF on the estimate) and saved 139
hold cells at the tree repair. ``u_ingress.pb0`` stayed at 0.2 ps: each
of its candidates lies about 100 um away, and a long tap wire takes the
same time at both corners, so it removes far more of the shorter lead at
FF. The floor changes the clock plan of specification 12.3 and was not
reviewed, so it is recorded here and not used.

5. Open
=======

* The register mean is about 420 to 435 ps on the estimate against the
  300 ps of specification 12.3. The latest leaves (port branch chain,
  group gates, the trees below them) set it, and the leaf balance pads
  every other leaf up to them.
* ``u_ingress.pb0`` has no tap candidate near it that leads it at FF.
