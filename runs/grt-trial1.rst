grt-trial1: first global route of both levels
=============================================

Commit 54f5271, a global route of each placed database (``3_place.odb`` of
placement1) outside the flow, signal layers M2 to the level's top layer, a
layer adjustment of 0.25, eight threads.

================ =========== ============== ========
Level            Overflow    Layers         Time
================ =========== ============== ========
lbc_port         0           M2 to M6       1.5 min
lbc_top          13,065      M2 to M7       11.5 min
================ =========== ============== ========

The partition routes with no overflow. In the top, 12,005 of the overflowed
gcell edges are on M3 over ports 1 and 2, while M7 is 3.7% used. The nets
that overflow are those of ports 0 and 3, which cross their neighbor
partition to reach the core band. Keeping logic out of the channels between
the partitions did not change the result.

Diagnosis and next step
-----------------------

The plan routes the crossing nets of ports 0 and 3 on M7 over the neighbor
partition, with repeaters in the channel. The trial left the router free to
take M3 over the partitions, so the next run must give those nets M7 and
place their repeaters in the channels. The top is not detailed-routed until
its global route has no overflow.
