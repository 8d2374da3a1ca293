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

Flow check
----------

``scripts/check_flow.py`` reads the last stage's fault counts and slacks of
each routed level (``reports/final.checks.txt``) and fails on any that
``signoff/pending`` does not list (``make flow-check``). It was seen to fail
on a copy of the lane's report with ``unrouted_nets 3`` and
``hold_wns_ps_ff -2.0`` (both named as FAIL), and on a copy cut after three
lines (no figure for the rest); with both rows listed in a scratch pending
file the same copy passed with them shown as listed. Its first version counted
every character of the unconstrained-endpoint report and took the top's
unread ``pwdata[31:12]`` as endpoints (241); it now counts names, leaves out
input ports that nothing reads, and stops on a line that it cannot read.
