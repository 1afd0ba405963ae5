.. ============================================================================
.. scan_outputs.rst   Run L12, buffered scan outputs and placed timing
.. ============================================================================

=======================================
BBRX Run L12: Scan Outputs
=======================================

1. Cause
========

Sign-off run full2 failed ``electrical`` on the layout of run L11::

    fail port_buffers: 35 ports meet logic with no buffer or pad between:
    scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 30 more

The scan stitching put a buffer before ``scan_out`` only where the chain's
last register already drove a port, so the other chains ended on a register
output that also feeds functional logic. The stitching now buffers every
chain end (commit ``562f373``). Run L12 took the netlist of run L11 through
the whole flow with that change, from ``make gds`` in a layout folder of its
own. Its ECO stage then had to add a fifth delay cell at a read enable, which
the router refused while the head cell was held against repair, so the
stage now lifts that hold for the insertion (commit ``9d1d7be``).

2. Result
=========

The table compares runs L11 and L12. Timing is the flow's final report in
the full mode with both corners loaded.

==============================  ============  ============
Figure                          L11           L12
==============================  ============  ============
Setup WNS (ps)                  +8.1          +6.1
Hold WNS (ps)                   +5.2          +5.0
Router markers                  0             0
Scan chains, own shift check    52, pass      52, pass
Floorplan and scan check        pass          pass
SLVT share                      4.0 %         4.2 %
Utilization                     52.1 %        52.3 %
==============================  ============  ============

3. Placed Timing
================

``make place-modes`` times the placed database of the full and reduced
modes at SS, with ideal clocks and wires estimated from the placement,
before and after a timing repair on the placed database (the flow's
``3_6_place_repair_timing`` step). On the netlist of the freeze RTL it gave
the figures below.

=======  ===============  ===============  =================  =================
Mode     WNS placed (ps)  TNS placed (ps)  WNS repaired (ps)  TNS repaired (ps)
=======  ===============  ===============  =================  =================
full     -83.5            -5,116.3         +30.3              0
reduced  +56.2            0                +69.1              0
=======  ===============  ===============  =================  =================

Before repair the worst path is a first-level adder of correlator 0, which
the synthesis for a provable netlist left about 85 ps longer than the
netlist of run L10 (placed at +4.2 ps). The layout flow reaches the tree
from the unrepaired placement and repairs after it, so the routed figures
of L11 and L12 come from that later repair.

4. Open
=======

Utilization rose to 52.3%, over the specification's 52%, with the 52 scan
output buffers and the ECO cells. Sign-off's slack and electrical checks on
L12 are in ``runs/signoff_first.rst`` where they ended.
