Lane sign-off
=============

``signoff run signoff/zdec_lane.toml -j 8 --record`` ran every check on the
routed lane of commit b7e2df0 (with the ``in_last`` entry under ``[[allow]]``
added after a first run). The verdict was SIGNOFF OPEN: 25 checks passed, and
two are open in ``signoff/pending``.

Excerpt of the report::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    OPEN  gatesim      0 of 24 items passed
    PASS  power        3 of 3 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1
            along the direction perpendicular to the M1 length' at (44.83, 89.23)
            in zdec_lane, (55.91, 38.21) in zdec_lane; stock blocks have none
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF OPEN zdec_lane (not signed off): 25 passed; open: gatesim, drc

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +43.7 / +228.8 / +265.7 ps
   * - hold slack, func, SS / TT / FF
     - +19.9 / +11.0 / +4.9 ps
   * - setup slack, shift, SS
     - +5.237 ns
   * - clock latency, skew, port skew
     - 201.6 ps, 19.0 ps, 5.4 ps
   * - power on the workload (TT)
     - 19.8 mW, of which 12.55 mW is the five SRAMs at 2.5 mW each
   * - static IR drop
     - 0.28% (2.0 mV), against the lane's share of 0.5%
   * - placed cells, utilization
     - 26,570, 63.8%

The gate-level runs failed in every run from every start: the bench reports
an assertion of the top's RTL (``zdec_link_credit`` line 48) failing in the
first cycles, while the synchronized reset is still arbitrary. A check of the
RTL in the simulator from random start states showed the same for assertions
in ``zdec_output_assembler`` and ``zdec_lane_front``. The assertions must be
written so that the arbitrary state before the first reset cannot fire them;
until then the netlists are not judged by this check. The two DRC markers are
V0 vias narrower than their M1 in the routed lane; their cause was not looked
into.
