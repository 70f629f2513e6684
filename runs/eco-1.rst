.. ===================================================================
.. eco-1.rst    ECO trials on the route-1 database
.. ===================================================================

==============================
eco-1: ECO on a routed block
==============================

The ECO stage (``flow/eco.tcl``) was run by the flow's ``run`` target on
route-1's routed database, which misses setup by 83.2 ps, hold by 25.4 ps
and has 24 slew violations on its own extraction.

1. Edits without the resizer
============================

The resizer cannot work on the routed database: it stops with RSZ-0074
or crashes in the global router's dirty-net tracking (route-1 record,
section 4). The stage therefore times the extracted parasitics and edits
the database itself. On route-1 it made 1,980 threshold swaps (cells of
each missing setup path and drivers of each slew violation, one flavour
faster, same footprint) and 195 ``BUFx2`` hold buffers (every endpoint
within 5 ps of a hold miss in either mode, up to four passes). The
timing after the edits was not measured before routing.

2. Routing the change
=====================

============================================  ==========================================
Form                                          Result
============================================  ==========================================
Incremental global routing opened after the   Detailed routing read no guides for many
swaps, touched nets' wires removed            nets (checkConnectivity) and crashed
                                              (signal 11)
Full global routing after the edits           Every net routed again over the remaining
                                              wires: 976,724 violations at 30% of the
                                              first pass, stopped
Incremental global routing opened before      Guides of all nets read, then every net
the hold buffers only                         routed again over the remaining wires:
                                              1.56 million violations at 60%, stopped
============================================  ==========================================

The detailed router keeps no wire that is already there: it routes every
net whose guides it reads. The stage now removes every signal wire when
it has added a buffer and routes the block again on the guides of
routing (new guides only for the changed nets); with threshold swaps
alone it routes nothing. That form has not yet been run to the end. A
full detailed routing of this block takes about 70 minutes and 31 GB on
12 threads, so the ECO then costs as much as the routing stage.
