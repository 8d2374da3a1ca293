Metal-only revision zdec_meco: STATUS.STOPPED from spares
=========================================================

The revision is made by ``make meco`` (``eco/meco.tcl``) on the base's routed
top, into ``build/zdec_meco/``. Its RTL is the base's with
``eco/meco/rtl.patch``, and its bench the released one with
``eco/meco/tb.patch``, both applied to a copy in ``build/meco/src/``. The
figures below come from the working tree of commit 123e791 and the runs named
with them, and, under Sign-off, from the clean-checkout run of release 1.2
(commit 7f8ea0c). The revision of the mended base is the last section's.

Bench, coverage and mutants
---------------------------

The bench's new runs were written from the interface document (Stopping the
input, Where requests meet) and the integration notes, not from the patch.
The sign-off command allows 12 runs a design, so the revision's bench keeps
ten of the base's twelve (the second seeds of ``core_reset`` and
``both_resets`` run on the base only, whose reset logic the patch leaves as
it is) and adds two runs of three sequences each.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - sequences
   * - ``stop_input``
     - ``STOP`` on an idle stream, after power-on, after a core reset and
       after traffic; ``STOP`` written so that its update lands in every
       cycle from 6 before to 2 after a back-to-back chunk boundary, with
       no header of the next chunk taken once ``STOPPED`` reads 1; ``STATUS``
       read in every ``pclk`` cycle from 3 before to 8 after each change of
       ``STOPPED`` (rising, falling, at a core reset)
   * - ``stop_resets``
     - the drain sequence with ``m_axis_tready`` held low for 1,500 to 3,000
       cycles, then a core reset and the next chunk; an APB reset alone
       while ``STOPPED`` is 1; core resets of 8 to 300 cycles with ``STOP``
       in force, with an access in the first cycle after each reset ends

The released ``registers`` run read ``STATUS`` as 1 while ``STOP`` was in
force and the input idle. On this revision ``STOPPED`` is 1 there, so the
patch changes that one expected value to 5, as the interface document gives
it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check (sign-off command, ``--only``)
     - result
   * - bench, 12 runs
     - pass, 115 cycles a block, as the base
   * - coverage
     - pass, 99.62% of lines and 99.19% of branches; the four lines not
       reached are the base's
   * - mutants
     - pass, 30 of 30 (all) and 20 of 20 (control); two of them lie in the
       new logic (the stop condition and the input-idle term), both caught
   * - the six sequences on the released RTL
     - each fails (``STOPPED`` never reads 1), so their checks can fail
   * - four-state simulator, 12 runs
     - pass

Stage
-----

1. The base's routed database is read with its fill. Every cell's master,
   place and orientation is recorded.
2. Each gate of the change takes the free spare of its kind nearest to the
   mean place of its inputs' drivers, and each flop the free spare flop on
   the right clock nearest to its data input. The core reset is taken from
   the copy of its repair tree nearest to its gate.
3. The spares' inputs leave their tie nets for the change's nets. The three
   flops take the names of the RTL registers that they hold.
4. The ``stopped`` flop goes into the ``clk`` chain whose neighbours it
   lengthens least, with its scan enable from the later neighbour.
5. The 47 nets whose pins changed lose their wires. Every other net with
   wiring within 5 um of the changed pins (19,455 nets) is held for the
   route as special wiring, a copy of its own shapes. The router then wires
   the 47 nets, the copies go again, and the router's check runs on the
   result.
6. No fill is placed. The final database, DEF, netlist, parasitics and
   reports are written as the base's final stage writes them.

The router moved one wire of a neighbour (net11769, an M3 stub shifted by
72 nm) to make way for a new net in the first run, and again with
dont_touch on every other net and with every other net routed first. Held as
special wiring, no other net moves.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - spare
     - cell
     - place (um)
     - net driven
   * - ``spare_settings_pclk_nand0``
     - NAND2x1
     - 72.1, 165.4
     - ``meco_valid_not_ready``
   * - ``spare_parser_nand0``
     - NAND2x1
     - 38.6, 164.3
     - ``meco_slice_empty``
   * - ``spare_snapshot_pclk_nor1``
     - NOR2x1
     - 62.6, 167.8
     - ``meco_slice_idle``
   * - ``spare_cutter_nand0``
     - NAND2x1
     - 69.4, 145.4
     - ``meco_state_low``
   * - ``spare_snapshot_pclk_nand0``
     - NAND2x1
     - 65.8, 167.5
     - ``meco_state_high_idle``
   * - ``spare_settings_pclk_nor1``
     - NOR2x1
     - 69.1, 165.9
     - ``meco_parser_idle``
   * - ``spare_snapshot_pclk_nand1``
     - NAND2x1
     - 66.2, 167.5
     - ``meco_not_idle``
   * - ``spare_settings_pclk_nor0``
     - NOR2x1
     - 72.8, 165.4
     - ``meco_idle``
   * - ``spare_snapshot_pclk_nor0``
     - NOR2x1
     - 66.5, 167.5
     - ``meco_stop_between``
   * - ``spare_settings_pclk_nand1``
     - NAND2x1
     - 72.5, 165.4
     - ``meco_not_condition``
   * - ``spare_settings_clk_inv0``
     - INVx1
     - 75.3, 164.8
     - ``meco_condition``
   * - ``spare_settings_clk_flop0``, now ``u_control.u_stop_flag.stopped``
     - SDFHx1 on ``clk``
     - 76.7, 163.8
     - ``meco_not_stopped``
   * - ``spare_settings_clk_inv1``
     - INVx1
     - 75.5, 164.8
     - ``meco_stopped``
   * - ``spare_settings_pclk_flop1``, now ``...u_stopped_sync.stage1``
     - SDFHx1 on ``pclk``
     - 71.3, 165.6
     - ``meco_not_stopped_stage1``
   * - ``spare_settings_pclk_inv1``
     - INVx1
     - 69.4, 165.9
     - ``meco_stopped_stage1``
   * - ``spare_settings_pclk_flop0``, now ``...u_stopped_sync.stage2``
     - SDFHx1 on ``pclk``
     - 70.0, 165.6
     - ``meco_not_stopped_sync``
   * - ``spare_apb_inv0``
     - INVx1
     - 10.8, 166.7
     - ``meco_not_status``
   * - ``spare_parser_nor0``
     - NOR2x1
     - 39.2, 164.3
     - ``meco_status_stopped``
   * - ``spare_parser_inv1``
     - INVx1
     - 35.9, 164.6
     - ``meco_not_status_stopped``
   * - ``spare_apb_nor0``
     - NOR2x1
     - 14.5, 166.7
     - ``meco_status_read``
   * - ``spare_apb_nor1``
     - NOR2x1
     - 10.4, 167.0
     - ``meco_not_bit2``
   * - ``spare_apb_inv1``
     - INVx1
     - 11.0, 166.7
     - ``prdata[2]``'s buffer input (``meco_read_data_bit2``)

Nineteen gates and three flops from six islands (``settings_clk``,
``settings_pclk``, ``snapshot_pclk``, ``parser``, ``cutter`` and ``apb``).
The condition's registers stand within 15 um of each other beside the
settings receiver, so the longest new net is the STATUS path's, about 60 um
from the synchronizer to the APB read mux.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure (working tree of 123e791, flow reports)
     - value
   * - cells added, removed, resized or moved
     - 0 of 1,233,973 (fill and taps included)
   * - nets added / wired again
     - 22 / 25, on M1 to M7 and their vias
   * - other nets whose wiring differs from the base's
     - 0 of 73,613
   * - router's violations after the route
     - 0
   * - ``clk`` chain 32
     - 5,410 flops (5,409 in the base); scan shift passes through all 36
       chains
   * - equivalence with the patched RTL (``make meco-equiv``)
     - EQUIVALENT (exit 0)
   * - spare check against the base's record
     - pass, 378 spares in 27 islands, the three renamed flops counted under
       their spare names
   * - setup, func, SS (whole top) base / revision
     - +66.5 / +66.3 ps
   * - hold, func, FF (whole top) base / revision
     - +6.9 / +6.9 ps

The new paths, from the stage's report at both corners:

.. list-table::
   :header-rows: 1
   :widths: 55 22 23

   * - path
     - setup (ps)
     - hold (ps)
   * - registers into ``stopped``
     - +400.0
     - +55.6
   * - chain neighbour into ``stopped``'s scan input
     - not reported
     - +23.1
   * - ``stopped`` into the first synchronizer stage
     - +782.0 (the crossing's maximum delay)
     - not a hold path
   * - stage 1 into stage 2 (``pclk``)
     - +9,826
     - +30.1
   * - ``paddr`` to ``prdata[2]`` (APB budgets)
     - +308.0
     - not reported

The equivalence step first took the base's synthesis stages as hints, as the
notch revision does. Three runs of 15 minutes each (spare names, renamed
flops, and renamed flops with matching polarity) ended undecided: the hints
name the unpatched RTL's internal signals, and the search paired address
decode and read data wrongly. With the stages of the patched RTL's own
synthesis as hints it proves the routed netlist equal in about two minutes.

Sign-off checks run so far
--------------------------

The sign-off command ran on the revision with ``--only logic,gatesim`` and,
after the frozen table's change, ``--only frozen`` (commit 3ee9747's
layout, each with an output folder of its own).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - result
   * - equiv
     - pass, 6 of 6 items, against the patched RTL's synthesized netlist
   * - rtl
     - pass, 6 of 6 items, against the patched RTL
   * - structure
     - pass, 7 of 7
   * - crossings
     - pass, 7 of 7, with the new synchronizer's entry
   * - gatesim
     - pass, 24 of 24 runs of the revision's bench on the routed netlist
   * - frozen
     - first run: fail, ``clock_tree`` read the three renamed flops as three
       sinks removed and three added; ``base_layers``, ``ports``, ``pins``,
       ``pin_order`` and ``outline`` passed. With the renamed flops and the
       spare flops under ``except`` (reason in the configuration): pass, 7
       of 7; cells_added 3 and cells_removed 3 (the renames), cells_resized
       0, cells_moved 0, nets_rerouted 47

Sign-off
--------

In the release run (clean checkout of commit 7f8ea0c, ``signoff run
signoff/zdec_meco.toml -j 12 --record``, by hand, on the layout that the
checkout's ``make signoff`` had built, after an earlier start was ended by the
OOM killer; README, Closed and open): SIGNOFF PASS (30 checks).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (release run)
     - metal-only revision
   * - setup func SS / TT / FF (ps)
     - +69.9 / +225.7 / +300.3
     - +69.7 / +223.3 / +300.3 ps
   * - hold func SS / TT / FF (ps)
     - +20.1 / +12.7 / +6.9
     - +20.1 / +12.7 / +6.9 ps
   * - setup shift SS / hold shift FF (ps)
     - +337.1 / +6.9
     - +325.7 / +6.9 ps
   * - placed cells of the top
     - 72,225
     - 72,225
   * - IR drop VDD / VSS
     - 1.234 / 1.169%
     - 1.234% VDD, 1.169% VSS
   * - power (TT, workload)
     - 191.6 mW
     - 191.6 mW
   * - clock at the registers (SS)
     - 480.5 ps latency, 18.4 skew, 8.1 port skew
     - 480.5 ps latency, 18.4 ps skew, 8.2 ps port skew
   * - frozen
     - the start of the comparison
     - 3 added and 3 removed (the three spare flops renamed to their RTL registers), 0 resized, 0 moved; 47 nets rerouted
   * - DRC windows located in the sign-off draw
     - 378, pass
     - 378 of the 1,600 inside the outline
   * - flat timing with the lanes (``make meco-flat-timing``)
     - func setup +29.0 ps at SS, hold +5.1 ps at FF; links +206.6 / +14.2 ps
     - func setup +29.0 ps at SS (inside a lane) and hold +4.4 ps at FF (`m_axis_tready` into the output slice, +5.1 ps on the base); links +201.7 / +13.6 ps

``make meco-checks`` in the same checkout: (early checks, flow, pin order, spares, scan shift through all 36 chains with chain 32 at 5,410 flops, port clocks, equivalence EQUIVALENT, flat timing: all passed; run beside the end of its sign-off run).

The earlier runs of this record (``--only``) read the working tree's
layout, which the release run rebuilt.

On the mended base
------------------

The base was laid out again with the mended settings start (commit
8b01ac2; run record Mended settings start), and the stage ran on it at
commit 9f1ba24. Its first run there took the STATUS read decode by the gate
name that release 1.2's synthesis had given it, ``_067951_``, which on the
new base is another gate: the stage joined ``prdata[2]`` to a ``clk``
register of the output assembler. ``make meco-equiv`` found the revision
NOT-EQUIVALENT on ``prdata[2]``, and its sign-off run failed equiv, rtl,
crossings (an unlisted ``clk`` to ``pclk`` path into ``prdata[2]``) and
gatesim (STATUS read 1 where 5 was due). ``eco/status_decode.py`` now names
the gate for any base: it evaluates every gate's cone in the base's netlist
over all 4,096 addresses, with the other inputs drawn at random four times,
and takes the one gate that is 1 exactly at 0x00C. It names ``_067951_`` on
release 1.2's base and ``_059333_`` on the mended one, and it fails on a
netlist without the decode (the lane's: no module ``zdec``).

The stage then used 19 gates and 3 flops from seven islands, wired 48 nets
(22 added, 26 rerouted) on M1 to M7 and their vias, and changed no other
net of 72,758. ``make meco-equiv`` proves the revision equal to the patched
RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - spare
     - cell
     - place (um)
     - net driven
   * - ``spare_settings_pclk_nand0``
     - NAND2x1
     - 66.9, 172.1
     - ``meco_valid_not_ready``
   * - ``spare_apb_nand0``
     - NAND2x1
     - 25.1, 173.2
     - ``meco_slice_empty``
   * - ``spare_snapshot_pclk_nor1``
     - NOR2x1
     - 45.1, 173.5
     - ``meco_slice_idle``
   * - ``spare_settings_pclk_nand1``
     - NAND2x1
     - 67.2, 171.9
     - ``meco_state_low``
   * - ``spare_cutter_nand1``
     - NAND2x1
     - 78.3, 154.3
     - ``meco_state_high_idle``
   * - ``spare_settings_clk_nor0``
     - NOR2x1
     - 73.8, 170.8
     - ``meco_parser_idle``
   * - ``spare_snapshot_pclk_nand1``
     - NAND2x1
     - 48.5, 173.5
     - ``meco_not_idle``
   * - ``spare_snapshot_pclk_nor0``
     - NOR2x1
     - 49.0, 173.5
     - ``meco_idle``
   * - ``spare_settings_pclk_nor1``
     - NOR2x1
     - 63.8, 172.1
     - ``meco_stop_between``
   * - ``spare_snapshot_pclk_nand0``
     - NAND2x1
     - 48.2, 173.5
     - ``meco_not_condition``
   * - ``spare_snapshot_pclk_inv1``
     - INVx1
     - 45.5, 173.5
     - ``meco_condition``
   * - ``spare_snapshot_clk_flop0``, now ``u_control.u_stop_flag.stopped``
     - SDFHx1
     - 48.3, 182.7
     - ``meco_not_stopped``
   * - ``spare_snapshot_clk_inv1``
     - INVx1
     - 47.5, 183.2
     - ``meco_stopped``
   * - ``spare_snapshot_pclk_flop1``, now ``u_control.u_apb_regs.u_stopped_sync.stage1``
     - SDFHx1
     - 47.3, 173.2
     - ``meco_not_stopped_stage1``
   * - ``spare_snapshot_pclk_inv0``
     - INVx1
     - 45.2, 173.7
     - ``meco_stopped_stage1``
   * - ``spare_snapshot_pclk_flop0``, now ``u_control.u_apb_regs.u_stopped_sync.stage2``
     - SDFHx1
     - 46.0, 173.2
     - ``meco_not_stopped_sync``
   * - ``spare_apb_inv0``
     - INVx1
     - 22.2, 173.7
     - ``meco_not_status``
   * - ``spare_apb_nor0``
     - NOR2x1
     - 25.6, 173.2
     - ``meco_status_stopped``
   * - ``spare_apb_inv1``
     - INVx1
     - 22.4, 173.7
     - ``meco_not_status_stopped``
   * - ``spare_apb_nor1``
     - NOR2x1
     - 21.9, 173.7
     - ``meco_status_read``
   * - ``spare_input_nor0``
     - NOR2x1
     - 17.9, 142.7
     - ``meco_not_bit2``
   * - ``spare_input_inv1``
     - INVx1
     - 14.7, 143.2
     - ``meco_read_data_bit2``

The sign-off command's run on it (``signoff run signoff/zdec_meco.toml -j 7
--record``) gave SIGNOFF PASS with 30 checks: setup +104.1 / +236.5 /
+296.4 ps and hold +20.1 / +10.9 / +5.8 ps (SS / TT / FF), 191.6 mW at TT,
the base's IR drop (1.234% on VDD, 1.169% on VSS), ``frozen`` with 3 cells
added and 3 removed (the renamed flops), none resized or moved and 48 nets
rerouted, and mutants 30 of 30. ``make meco-checks`` and ``make
meco-flat-timing`` passed: ``clk`` chain 32 holds 5,410 flops, the settings
start passes at SS (103 steps), and flat timing reads +29.0 ps at SS and
+5.9 ps of hold at FF.
