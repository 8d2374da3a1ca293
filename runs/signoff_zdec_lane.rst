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
in ``zdec_output_assembler`` and ``zdec_lane_front``. The two DRC markers are
V0 vias narrower than their M1 in the routed lane.

Second run: SIGNOFF PASS
------------------------

Two fixes followed. The testbench now holds the design's assertions off from
time 0 until both resets have been held for their minimum lengths and
released; no assertion changed, and a copy of the credit counter that counts
each return twice still fails its assertion in mid-traffic. The DRC markers
were router M1 jogs that crossed a cell's via 0 both ways where a net
branches at an input pin lying between two M2 tracks; a run of that one rule
over the whole die found four, two of them in windows that sign-off does not
sample. The router now puts via 1 inside the M1 pin where it fits
(``-via_in_pin_bottom_layer M1``), and the rule finds none over the whole die.

``signoff run signoff/zdec_lane.toml -j 8`` on the routed lane of commit
dee9d37 (views from the routed lane) gave::

    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 117 windows; --seed draws others
            note: 13040 markers lie in 10 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS zdec_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack, func, SS / FF
     - +43.7 / +265.7 ps
     - +43.6 / +262.4 ps
   * - hold slack, func, SS / FF
     - +19.9 / +4.9 ps
     - +19.9 / +5.3 ps
   * - gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - DRC markers outside the stock classes
     - 2
     - 0
   * - power, IR drop
     - 19.8 mW, 0.28%
     - 19.8 mW, 0.28%

A repeat of that run with ``--record`` (``--out build/signoff/zdec_lane.record``)
gave the same verdict and wrote its figures to ``runs/signoff.csv``. DRC
samples 36 of the 117 windows, so the other 81 were checked for V0.M1.AUX.3
alone.

Third run: the lane at 60%
--------------------------

The lane's core was widened to 85.536 um so that the routed lane holds 60%
(see the run record "Lane utilization"), and the testbench now enables the
design's assertions once the core reset has acted. ``signoff run
signoff/zdec_lane.toml -j 4 --record`` on the routed lane of commit 53089e9
(views written from it, one corner a session), run at commit 465df62::

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS zdec_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +37.0 / +222.0 / +264.7 ps
   * - hold slack, func, SS / TT / FF
     - +25.0 / +14.3 / +4.7 ps
   * - setup slack, shift, SS
     - +5.220 ns
   * - clock latency, skew, port skew
     - 183.1 ps, 24.0 ps, 9.4 ps
   * - power on the workload (TT)
     - 19.57 mW, of which 12.55 mW is the five SRAMs
   * - static IR drop
     - 0.30% (2.1 mV), against the lane's share of 0.5%
   * - placed cells, utilization
     - 26,224, 60.40%
   * - die
     - 87.696 x 122.85 um

The sign-off DRC drew 36 of the lane's 117 windows. Further draws of the same
GDS with other seeds are counted in the run record "DRC windows".

Release 1.0
-----------

The clean-checkout run of release 1.0 (commit 50fd053, ``make signoff``)
rebuilt the lane to the same layout (its DEF equals the one of the
clean-checkout run of 8ec66d3, since the lane's RTL and scripts did not
change) and its run of
``signoff run signoff/zdec_lane.toml -j 10 --record`` gave SIGNOFF PASS with
27 checks passing and the figures above; ``runs/signoff.csv`` kept the
lane's rows. The lane's bench check compiles the top's RTL too, so it ran
with the start guard.
