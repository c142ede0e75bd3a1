route2: the partition routed again and signed off
=================================================

``make final-lbc_port views_route-lbc_port THREADS=8`` at commit 737705f,
from floorplan to GDS, then ``signoff run signoff/lbc_port.toml --record``.
Detailed routing took 46 minutes on eight threads.

Cause
-----

The first whole sign-off run of the partition, on the database of
cts-route1, failed three items that the flow's own reports could not show:

.. code-block:: text

   fail slew/func/SS: 6510 pins over; worst u_lookup.entry_key[874]$_DFF_P_/SE 314.5 ns (at most 0.32)
   fail hold/shift/FF: -0.006413 ns (at least 0), rx_data[90] to p0_data[90]$_DFF_P_/D; 62 of 12885 endpoints miss
   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]

``scan_en`` drove every scan flop from one input buffer. ``repair_design``
skips nets held constant by case analysis, and the functional constraints
hold ``scan_en`` and ``test_mode`` at 0. Hold was repaired only with the
functional constraints, so the shift paths from the ``rx`` pins kept their
misses.

Fix
---

The netlist repair after global placement releases the test controls from
case analysis, which buffered them with 587 cells in four nets. The clock tree
stage repairs hold in shift mode as well, at FF and at SS, after the
functional rounds. The byte offset bits of ``cfg_addr`` are listed under
``[[allow]]``, since the partition's registers are whole words.

Result
------

=============================== ============== ==============
Partition, whole sign-off       cts-route1     route2
=============================== ============== ==============
Setup, func SS (ps)             +152.5         +155.9
Hold, func FF (ps)              +1.9           +2.2
Hold, shift FF (ps)             -6.4           +0.6
scan_en slew at SS              314.5 ns       within 320 ps
Clock skew, insertion (ps)      26.6, 303      42.3, 305
Clock slew at TT (ps)           51.9           58.5
Cells                           25,173         25,774
Utilization                     60.0%          61.8%
Power (mW)                      9.70           9.71
IR drop                         0.39%          0.38%
DRC, router violations          0, 0           0, 0
Verdict                         FAIL           SIGNOFF PASS
=============================== ============== ==============

The sign-off command's figures are from its own extraction and timing. The
clock slew at TT is 1.5 ps under the kit's 60 ps limit. The partition's
views for the top (LEF and one Liberty file per corner, each written in a
session of its own) come from this routed database.

.. image:: images/lbc_port_final.png
   :width: 700
