Settings start against a fall of presetn
========================================

The APB side sends the settings word ``{stop, minexp[11:0]}`` to the core
through ``zdec_settings_sender``. In release 1.2 the term ``started`` sets the
request, clears the pending flag and loads the 13 flip-flops of
``settings_word``. It contains ``start_allowed``, the output of the start guard
``u_apb_start_guard``, whose two flip-flops ``presetn`` clears without a clock.
When ``presetn`` falls shortly before the ``pclk`` edge at which a handshake
starts, the guard's fall reaches those 14 flip-flops at different times around
the edge. The request can then be set while only some bits of the word have
loaded, and the core takes a word that was never written. The mended sender
loads the word on ``start_ready``, the same term without the guard, which
keeps the guard on the request, the pending flag and the write state only.

``make start-edge`` shows the fault at gate level on a routed top with its
extracted delays, and shows that the mended top is free of it.

Testbench
---------

The SDF is written by OpenSTA (``scripts/write_sdf.tcl``) from the top's
routed netlist and SPEF, the kit's SS Liberty of all three threshold flavours
and the lane's SS view, with the port drive and load of
``constraints/zdec_func.sdc`` and the clocks propagated. OpenSTA leaves preset
and clear arcs out of its delay calculation by default and then writes them as
zero delays, among them the guard's fall from ``RESETN``. The script turns
them on (``sta_preset_clear_arcs_enabled``), and the make rule refuses an SDF
that still holds a cell arc of zero delay.

``tb/start_edge/zdec_start_edge_tb.sv`` runs the netlist with the kit's cell
models, the delays of the SDF at their maximum and timing checks off. The
lanes are empty stubs, since the settings path runs outside them.
``scripts/gen_start_edge_tb.py`` finds the receiver's, the sender's and the
guard's flip-flops by name in the netlist and writes the bench folder with
run-time copies of the cell models. ``clk`` runs at 0.952 ns and ``pclk`` at
10 ns, as in the functional SDC. The kit's models set a precision of 10 ps,
so every module runs at 1 fs.

After both resets, each step of the bench runs one sequence:

#. write ``MINEXP`` = 25 and check that the core loads 0x0019 exactly once;
#. write ``MINEXP`` = -30 (0x0FE2) and let ``presetn`` fall d before the
   ``pclk`` edge E at which that write's handshake starts, as seen at the
   ports (the bench checks that the start is due at E);
#. sample the sender's request, pending flag, write state and word 2 ns after
   E, hold ``presetn`` low for 5 cycles and release it;
#. record every word that the core's receiver loads (on its own load
   condition, read from the netlist flip-flops) until the reset word 0x0BCE
   has arrived and the settings are no longer busy.

A step fails if the core loaded a word other than the previous word 0x0019,
the written word 0x0FE2 or the reset word 0x0BCE, or if the reset word did
not come last. The previous minexp differs from the written one in every bit
but bit 2, where both differ from the reset value, so every mix of the two is
caught and none passes for the reset word.

Two reference steps fix what "taking the start" means for each flip-flop
(d = -1500 ps, well after E, and d = 3000 ps, well before E). Bisection to
2 ps then finds the last d at which every flip-flop takes the start and the
first at which none does, and the bench sweeps that window at 0.5 ps. The
run fails if the sweep does not begin with every flip-flop taking the start
and end with none. The window therefore follows the layout, and no range has
to be set by hand. The bench prints one line a step and ends with
``START EDGE PASS`` or ``START EDGE FAIL``, with exit 1 on a failure.

Commands
--------

The mended base top is the layout of commit 41ba2d0 (RTL of 8b01ac2)::

   make start-edge

Release 1.2's routed top was built from commit 0b8ca8a in a checkout of its
own, and the target was pointed at that build with ``START_EDGE_NETLIST``,
``START_EDGE_SPEF``, ``START_EDGE_LANE_VIEWS`` and a ``START_EDGE_BUILD`` of
its own. ``START_EDGE_CORNER=ff`` runs the fast corner in the same way, and
``START_EDGE_SDC`` names the level's constraints (the 1.2 GHz top and the
notch revision have their own). The target reads the layout where it lies and
starts no layout stage. It keeps a stamp of the inputs' hashes, rewrites the
SDF only when one of them changes, and fails on a missing input. CI runs it on
the base and the 1.2 GHz top, ``make eco-checks`` and ``make meco-checks`` on
the two revisions, and ``make signoff`` with the own checks of both grades.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's routed top (commit 0b8ca8a)
     - the mended base top (commit 41ba2d0)
   * - flip-flops that take the start at E
     - request, pending flag, write state, 11 word bits
     - request, pending flag, write state
   * - window (every flip-flop takes it / none does)
     - d = 196.5 / 301.0 ps
     - d = 144.0 / 182.5 ps
   * - steps (sweep at 0.5 ps)
     - 235 (210)
     - 103 (78)
   * - steps that loaded a word never written
     - 184, from d = 198.5 to 287.0 ps
     - 0
   * - verdict
     - FAIL
     - PASS
   * - FF window
     - d = 87.0 / 140.5 ps
     - d = 60.5 / 79.5 ps
   * - FF steps that loaded a word never written
     - 96 of 133, from d = 88.5 to 133.0 ps (0x0FF2, 0x0FFB, 0x0A59, 0x0819)
     - 0 of 64
   * - FF verdict
     - FAIL
     - PASS

The rows without a corner are at SS. On the released top at SS the core
loaded these words in the sweep, and every step then loaded the reset word
0x0BCE.

.. list-table::
   :header-rows: 1

   * - d (ps)
     - request set at E
     - word loaded by the core
   * - 196.5 to 198.0
     - yes
     - 0x0FE2, written
   * - 198.5
     - yes
     - 0x0FFA, mixed
   * - 199.0 to 286.0
     - yes
     - 0x0FFB, mixed
   * - 286.5
     - yes
     - 0x0A59, mixed
   * - 287.0
     - yes
     - 0x0859, mixed
   * - 287.5 to 300.5
     - yes
     - 0x0019, previous
   * - 301.0
     - no
     - none

In 0x0FFB the bits that fall to 0 on the write (0, 3 and 4) kept their
previous value while the others loaded. The guard's fall turns their D pins
back to 1, and that rising edge arrives about 88 ps sooner than the falling
edge at the other bits. The lines of the log around the start of the mix
read::

   window: every flop takes the start at d 196.5 ps, the first misses it at 198.0 ps, none takes it from 301.0 ps
   step  30 sweep  d   198.5 ps  request 1  sender word 0x0ffa  sender flops 1cffa  core loaded 0x0ffa 0x0bce  MIXED
   step  31 sweep  d   199.0 ps  request 1  sender word 0x0ffb  sender flops 1cffb  core loaded 0x0ffb 0x0bce  MIXED
   step 234 sweep  d   300.5 ps  request 1  sender word 0x0019  sender flops 1a019  core loaded 0x0019 0x0bce  ok
   step 235 sweep  d   301.0 ps  request 0  sender word 0x0019  sender flops 0a019  core loaded 0x0bce  ok
   START EDGE FAIL: 184 of 235 steps from d 198.5 to 287.0 ps loaded words never written: 0x0ffb 0x0ffa 0x0a59 0x0859

The window lies where the delays put it. On the released top at SS,
``presetn`` reaches the guard's ``RESETN`` 68.9 ps after the port, the guard's
output follows 88.4 ps later, and it reaches the D pin of
``settings_word[3]`` 129 ps after that and the request's D pin 232 ps after.
``pclk`` reaches those clock pins 88 ps after its port. Bit 3 therefore misses
the start from d = 198 ps and the request from d = 301 ps.

On the mended top only the request, the pending flag and the write state
split in the window. Every step loaded the written word whole or none, and
then the reset word::

   window: every flop takes the start at d 144.0 ps, the first misses it at 145.5 ps, none takes it from 182.5 ps
   START EDGE PASS: 103 steps, 78 in the sweep from d 144.0 to 182.5 ps at 0.5 ps

Every top of the mended design holds the same logic, and each passes at SS
on its own layout and extraction (commit 41ba2d0; the notch revision with its
own constraints, the metal-only revision with the base's):

.. list-table::
   :header-rows: 1

   * - top
     - window (every flip-flop takes it / none does)
     - steps
     - verdict
   * - base
     - d = 144.0 / 182.5 ps
     - 103
     - PASS
   * - 1.2 GHz top
     - d = 124.5 / 213.5 ps
     - 203
     - PASS
   * - notch revision
     - d = 144.0 / 182.5 ps
     - 103
     - PASS
   * - metal-only revision
     - d = 144.0 / 182.5 ps
     - 103
     - PASS

The bench drives ``clk`` at 952 ps on the 1.2 GHz top too. Only the pace of
the core's side changes with it, and the start edge lies in the ``pclk``
domain.

RTL run
-------

``make start-edge-rtl`` runs the same bench on the RTL, with the lanes as
stubs and no delays, so that every flip-flop takes the start at one instant.
It judges the guard itself: a start must be taken whole with ``presetn``
falling after the edge and held back whole with it falling before. On the
mended RTL the window closes to one step (every flip-flop takes the start at
d = -1.0 ps and none from 0.5 ps) and the run passes in 29 steps. The word
loads on both sides of the window, so only the request, the pending flag and
the write state take part.

The sign-off command's mutation check draws, among its 30 mutants, one that
leaves the guard's second flip-flop without its reset (``rtl/top/zdec_start_guard.sv``
line 19, survivor 29). The guard then falls one ``pclk`` edge late, and a
start due at the first edge after ``presetn`` falls still goes out. The
sign-off bench, which is held as released, does not tell it apart, because
the interface allows a write met by an APB reset to reach the core whole.
The RTL run catches it at its second reference step: with ``presetn`` down
3 ns before the edge, the mutant set the request and the core loaded the
written word. The mutant's copy was run with ``START_EDGE_SWAP``::

   step   2 late   d  3000.0 ps  request 1  sender word 0x0fe2  sender flops 14fe2  core loaded 0x0fe2 0x0bce  ok
   START EDGE FAIL: the reference steps did not take the start whole and hold it back whole (at 938.137 ns)

CI runs ``make start-edge-rtl`` with the other RTL checks.

Annotation
----------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2's routed top
     - the mended top
   * - cells matched by instance and type
     - 72,170 of 72,170
     - 71,309 of 71,309
   * - cells with every path annotated
     - 72,161, and the 8 lane stubs in part
     - 71,300, and the 8 lane stubs in part
   * - cell paths applied
     - 1,092,609 of 1,093,441
     - 1,092,008 of 1,092,840
   * - wire delays applied
     - 222,214 of 222,214
     - 221,234 of 221,234
   * - drivers without parasitics (OpenSTA), all without a load
     - 350
     - 346

The 832 paths not applied are the lanes' conditional duplicates, for which
the stubs have no paths. The target fails unless every cell is matched, every
wire delay resolved and every cell but the stubs fully annotated. Three
control runs show why these checks are needed:

* before the preset and clear arcs were turned on, the guard's fall had no
  delay, and the released top failed with the window about 88 ps early
  (d = 107.0 to 213.5 ps);
* with no SDF, every flip-flop samples at one instant, the window shrinks to
  one step at d = 0 and the released top passes;
* with the mended top's SDF on the released netlist, 36,421 of 71,309 cells
  matched and the bench passed, and the target failed on the annotation.

Runtime
-------

Writing the SDF takes about 80 s and 1.3 GB in a single thread. The
simulation takes 11 to 22 s and 0.83 GB at 4 threads. A run with a new SDF
took 1 min 43 s on the released top and 1 min 32 s on the mended top.

Not covered
-----------

* SS and FF at the SDF's late delays. TT and the early delays were not run,
  and neither was an SDF with the derates of the SDC.
* Timing checks are off, so each flip-flop takes its D as it stands at its
  own clock pin. A real flip-flop in the window can also go metastable. The
  bench shows the flip-flops disagreeing, which metastability can only add to,
  and it does not model the settling time.
* The ports switch with no slew, where the SDC's driving cell gives ``pclk``
  27 ps more before its first buffer. This shifts the window and leaves its
  width nearly unchanged.
* A step that lands within the time resolution of a flip-flop's threshold is
  decided by the order of events. The sweep steps 0.5 ps, so a state that
  lasts less than that between two thresholds can be missed.
* The bisection assumes that each flip-flop changes its outcome once as d
  grows. Only the sweep's ends are checked against that.
* One pair of words, written to ``MINEXP``. ``CONTROL``, other words and a
  start that follows a core fetch were not run.
* The lanes are stubs, and no stream runs during the steps.
