Floorplan check
===============

``scripts/check_floorplan.py`` holds each placed level to its floorplan and
scan targets: utilization, keep-outs (nothing in the notch, macro halos), pin
edges, macro orientation, scan chains and routing layers. On the placed
design of commit 2991972 it passes six checks on the lane and seven on the top
(the hub's registers included).

It was seen to fail on three bad inputs, each a copy of a placed DEF:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - lane pin ``in_data[0]`` moved to y = 0
     - exit 1, "pin in_data[0] is on the bottom edge, planned on the top"
   * - tile bank 0 turned from FN to N
     - exit 1, macro orientation
   * - a buffer moved into the notch
     - exit 1, keep-out

The scan shift simulation (``make scan-sim``) and the SLVT count (``make
vt-share``) were also seen to fail: a chain flop with its scan enable tied low,
two chain flops swapped, a wrong chain length, and a lane with every scan
flop renamed to SLVT (33.8% against 28%).
