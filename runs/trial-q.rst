.. ===================================================================
.. trial-q.rst    Trial Q routed and signed off
.. ===================================================================

==================================
Trial Q: routed and through sign-off
==================================

Trial Q is route-6's placement and tree (RTL 3df7eee) with the clock tap,
tree repair and global routing stages of commit a07a486: clock wires
estimated with M6 RC, useful skew for late input registers (guard 25 ps,
before the 1.2 times guard of 6bca88f), scan shift timed by case analysis
on the flops' SE pins, 20% slew margin at global routing and in the ECO,
and the clock slew buffer from 45 ps at SS. After its global routing
(``README.rst``, table of runs) it was taken through detailed routing,
the ECO with the full reroute, the final stage, the GDS and a whole
sign-off, with a copy of ``signoff/hfe.toml`` that names its database
and no pending file. The project's own checks did not run on it.

1. Stages
=========

Detailed routing took 53.6 minutes (peak 29.8 GB, 0 violations), the ECO
69 minutes, sign-off 17 minutes. The ECO log gives:

.. code-block:: text

   Before the ECO: setup -42.7 ps, hold 0.6 ps, shift hold 0.6 ps, 135 slew violations
   ECO: 402 threshold swaps
   ECO: 1 buffers for loads near the slew limit, 0 slew violations left
   ECO: 20 hold buffers, 0 endpoints without setup slack for one
   After the edits, new nets estimated: setup 1.5 ps, hold 5.5 ps, shift hold 5.5 ps, 0 slew violations
   After the ECO: setup -17.9 ps, hold 0.4 ps, shift hold 0.4 ps, 0 slew violations

2. Sign-off
===========

Sign-off ended SIGNOFF FAIL with 27 checks passed. Setup is the only
design check that fails; ``record`` failed because the copy's name has no
row in ``runs/signoff.csv``.

==============================  ==================  ==================
Check                           Route-6             Trial Q
==============================  ==================  ==================
Setup, func, SS                 -21.1 ps, 31 ends   -28.9 ps, 65 ends
Output setup, func, SS          -24.5 ps            pass
Hold, worst (FF)                +5.9 ps             +0.4 ps
Clock slew at TT                64.8 ps, 15 pins    51.6 ps, none over
Port register skew, worst       30.3 ps (FF)        20.3 ps (FF)
Signal slew, worst              318.7 ps            270 ps
IR drop, VDD / VSS              2.279 / 2.251%      2.208 / 2.283%
Power, workload                 90.6 mW             90.19 mW
Routing, DRC, LVS               pass                pass
==============================  ==================  ==================

The setup misses all start at ``sol_req_valid`` and end at the solver's
skid fields (worst ``u_solver.skid_data_q[202]``, -623.9 ps over 65
endpoints). The path in sign-off's report at SS:

.. code-block:: text

   1.0121  input external delay (500 ps after the reference register's clock)
   1.1458  place11298/Y (BUFx24)     fanout 18
   1.2016  wire20701/Y (BUFx24)      fanout 116, 110.1 fF
   1.3208  _68490_/Y (AO21x1)        119.2 ps
   1.3423  capture clock at u_solver.skid_data_q[202]/CLK

The capture register's clock arrives 79 ps before the reference
register's (late against early derate), and the field enable reaches 116
multiplexers on one repeater net, whose far AO21 takes 119 ps. Both have
a fix in the flow: the enable nets behind the core input ports get buffer
trees split by location at placement, and input registers within 20 ps
of missing setup at the tree repair are candidates for useful skew
(commit f81bc3f).
