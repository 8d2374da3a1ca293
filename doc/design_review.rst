Design review
=============

The plan was reviewed by reading it against the requirements, before design
work, for faults in ordinary operation, at limits, errors and mode changes, and
against the budgets. A second reading of the plan added findings 11 to 15. Each
finding below was shown with a concrete failing case and has a fix in the
specification (Kalispell-ZDEC specification, and Kalispell-ZDEC interface).
The last column names the test or run that covers it. Its state is given in
Status at the end of this page.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A tolerance shared over static wires changes under the nine or so
       blocks that each lane still holds from the previous chunk: from -20 to
       -30 those blocks decode ten planes too many and run past their length,
       the other way they lose ten planes without a flag. An APB reset alone
       does the same.
     - high
     - ``minexp`` travels in every block's header word and is latched by the
       lane for that block.
     - bench run ``review`` (case ``review_tolerance``: back-to-back chunks
       of different tolerance with every lane's staging full), bench run
       ``apb_reset``
   * - 2
     - The deposit array keeps the previous block's low planes: a block of
       precision 29 after one of precision 31 on the same lane inherits planes
       34 and 33, an error of up to 2^34 without a flag. After power-up the
       unwritten planes are unknown.
     - high
     - A mask of the planes written in the current block is applied at the
       read ports.
     - bench run ``review`` (case ``review_precision``); gate-level runs from
       random start states
   * - 3
     - A chunk that ends inside a block misframes its lane: the lane takes the
       next block's words as the rest of the short block, and every later
       block on that lane is wrong until reset.
     - high
     - The cutter completes every block it has started to its header's word
       count with zero words, and marks it in the trailer word.
     - bench run ``review`` (case ``review_truncate``) and run ``malformed``
   * - 4
     - The first floorplan put the hub and the east spine inside the notch
       (3,840 um2 of the host interface) and the ECO wall above the notch's
       real edge.
     - high
     - Nothing east of x = 320 um lies above y = 160 um. The hub is the top of
       the merge column, the east strip is 12 um tall, and the ECO wall is
       x = 320 um, y = 160 to 320 um.
     - floorplan check in CI (outline, nothing in the notch, pin edges)
   * - 5
     - The register-to-register budget left out the flip-flop: with a scan
       flip-flop's 91 ps clock-to-output and 32 ps setup and the 5% derate,
       about 750 ps remain, and about 600 ps after a tile-bank read. A loop of
       800 ps passed the old figure of 860 ps.
     - high
     - The budgets are 750 ps and 600 ps, and the group-test loop is judged
       against 750 ps at placement.
     - placed timing at the slow corner with scan flip-flops, clock gates,
       derates and uncertainty, at both levels
   * - 6
     - In ZFP's loop order the first y lift reads a value that the z lift
       four cycles earlier is still writing, and the lift pipeline is deeper
       than that.
     - medium
     - The lift scheduler waits at each pass boundary until the pass's last
       write has landed.
     - assertion in the lane that no tile-bank read hits a write in flight;
       bench run ``review`` (case ``review_lift``) against the model
   * - 7
     - Eight lanes of four chains in pairs fill all 16 scan ports and leave
       none for the top's own four chains.
     - medium
     - Every lane chain has its own top port, so the scan ports are
       4 x ``LANES`` + 4 wide, and ``pclk`` has a chain of its own.
     - scan shift simulation through every chain at both levels
   * - 8
     - A core reset that clears the counter snapshot while the APB side
       captures it hands the APB side a mix of old and cleared bits.
     - medium
     - The snapshot register has no reset and is loaded only when the
       handshake is idle.
     - bench run ``crossing_sweep`` (core reset in each cycle of a counter
       read)
   * - 9
     - The plan fed the top's grid from an M8 and M9 mesh above the top's
       routing, where ASAP7 gives no resistance, and its 1.5% share was not
       credible.
     - medium
     - The top's grid ends at M7 with M7 supply pins, fed at the points under
       the chip's M8 straps at the pitch that the integration notes state. The
       two levels' drops add to at most 2%.
     - sign-off IR drop at both levels, and their sum
   * - 10
     - Restore with one rounding step differs from the library in the last
       bit near underflow (for example 2^61 + 1532 at emax -1022), and the
       library's scale is zero below 2^-1074.
     - medium
     - Restore rounds the integer to 53 bits, then scales, rounding again only
       for a subnormal result, and uses a zero scale below -1074.
     - bench run ``review`` (case ``review_underflow``), against the model,
       which is checked against the ZFP library
   * - 11
     - A block whose chunk ends early left the cutter as good data: the error
       flag in the header word had already gone out, the zero padding decoded
       exactly to the block's length, and the lane raised no flag.
     - high
     - The flag moves to a trailer word after the payload, and a lane starts a
       block's output only after reading it. The trailer counts in the
       staging limit (8,064 bits a block).
     - bench run ``review`` (case ``review_truncate``: a block whose
       coefficients are all significant loses its last words)
   * - 12
     - A chunk started right after a completed tolerance write could use the
       old tolerance, because the write completed before the core had the
       value.
     - high
     - A settings write holds ``pready`` until the core acknowledges a
       handshake that carries the value. While the core is in reset its side
       acknowledges at once, and the core fetches the settings before it
       raises ``s_axis_tready``.
     - bench run ``settings_race`` and the ``MINEXP`` writes of case
       ``review_tolerance``
   * - 13
     - The top's IR drop run would load the grid with the top's own cells
       only, leaving out the eight lanes and their 40 SRAMs.
     - medium
     - Sign-off adds each hardened block's power from the block's own run to
       every instance at the top. The lane's run includes its five SRAMs at
       2.5 mW each. No change to the limits is needed.
     - sign-off power and IR drop at the top, checked in its report
   * - 14
     - After a core reset in mid-chunk the parser took a payload beat of the
       interrupted chunk as a header.
     - high
     - ``s_axis_tuser`` marks a chunk's header beat. After a core reset, and
       whenever a header is expected, beats without the mark are discarded
       and counted.
     - bench run ``core_reset`` (the source keeps offering the interrupted
       chunk)
   * - 15
     - A reset synchronizer that asserts asynchronously releases its output
       at an arbitrary phase into flip-flops that sample it synchronously:
       some clear and some don't.
     - medium
     - Both resets are synchronized in assertion and release by two plain
       flip-flops in their own domain, and the minimum reset lengths allow
       for them.
     - bench runs ``core_reset``, ``apb_reset`` and ``both_resets`` at the
       minimum lengths; crossing check in sign-off

Noted without a fault: the tile-bank read ports are busy 112 of 160 cycles a
block (48 lift cycles on all four banks and 64 restore cycles on one), and a
lane of 100 x 148 um is about half full, so its footprint shrinks when the
outline is recomputed at RTL freeze.

Release 1.2
-----------

The plan for spare cells, decap and the metal-only revision ``zdec_meco`` was
read in the same way, from the requirements and that plan alone, before its
specification and RTL patch were written. Findings 16 to 20 came from it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 16
     - ``STOPPED`` watched only the input side, so a core reset after it rose
       dropped blocks still in the lanes: with one chunk of 64 blocks,
       ``STOPPED`` is read near cycle 880 while at least 16 blocks are still
       decoding (all 64 with ``m_axis_tready`` low).
     - high
     - ``STOPPED`` also waits for the cutter to dispatch every block, and the
       integration notes' sequence waits for a snapshot with ``BLOCKS_OUT``
       equal to ``BLOCKS_IN`` before a core reset.
     - bench run ``stop_resets`` of ``zdec_meco`` (drain sequence, then a
       core reset)
   * - 17
     - With back-to-back chunks and ``STOP`` in force, the registered
       ``s_axis_tready`` let the next header in the cycle after ``tlast``
       while the parser went idle: ``STOPPED`` could rise with that header
       held, or pulse for one or two ``clk`` cycles and be missed.
     - high
     - ``STOPPED`` needs ``s_axis_tready`` low and the input slice empty, and
       it stays 1 while ``STOP`` stays in force.
     - bench run ``stop_input`` of ``zdec_meco`` (``STOP`` in every cycle
       around a back-to-back boundary)
   * - 18
     - ``STOP`` applied only with the next chunk header, so on an idle stream
       ``STOPPED`` never rose, and after an APB reset alone the cleared
       ``STOP`` waited for a header that ``STOP`` itself held back.
     - medium
     - ``STOP`` takes effect at the next chunk boundary as soon as its update
       reaches the core. Only ``minexp`` waits for a header.
     - bench runs ``stop_input`` (idle stream) and ``stop_resets`` (APB
       reset alone) of ``zdec_meco``
   * - 19
     - A dont_touch spare flop stops the tree builder, and spare flops with
       tied clocks would add sinks to the frozen tree in the metal revision.
     - medium
     - Spare flops carry no dont_touch and hang on the clock of the unit
       beside them, and a check after each stage counts every spare and its
       place.
     - spare check after each stage; sign-off ``frozen`` with ``clock_tree``
       on ``zdec_meco``
   * - 20
     - The core-side ``STOPPED`` flop, built from an unchained spare, and its
       input logic would have no scan coverage.
     - low
     - It is stitched by metal into the nearest top ``clk`` chain, and the
       scan shift check takes that chain's new length.
     - scan shift simulation of every chain of ``zdec_meco``

The specification of ``STOPPED`` and the release 1.2 plan were then read once
more, from the requirements, the plan and the interface document alone, before
the RTL patch and the stage were written. Findings 21 to 25 came from it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 36

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - After a core reset the source sends a stray beat without ``tlast`` and
       pauses. The beat is discarded, but the chunk boundary is kept by
       ``tlast``, so a later ``STOP`` waits for the next ``tlast`` and
       ``STOPPED`` does not rise while the source pauses.
     - medium (the source breaks the rule that the first beat after a core
       reset is a header)
     - No change to the released input slice: the interface document states
       that such a beat opens a chunk for ``STOP``, and that a header which
       cuts a chunk short belongs to the chunk in progress.
     - no bench run; listed as open in the README
   * - 22
     - The stop condition joins the cutter's state with the input slice's
       and ``STOP``. Across the top (hub to west edge, about 350 um) one x1
       spare gate could not drive the wire.
     - medium
     - The stage takes the spares nearest to each gate's inputs and times
       the result; on the base the condition's registers stand within
       15 um of each other beside the settings receiver.
     - sign-off timing and electrical checks of ``zdec_meco``
   * - 23
     - With ``m_axis_tready`` held low the lanes fill, the input stops in
       mid-chunk and ``STOPPED`` waits for the output, while the integration
       notes spoke of the source alone.
     - low
     - The interface document and the drain sequence say so, and firmware
       bounds the wait.
     - bench run ``stop_resets`` of ``zdec_meco`` (output held back)
   * - 24
     - Spare flops beside a gated branch would be clocked only with that
       branch.
     - low
     - Every spare flop's clock pin is joined to the clock's root net before
       the tree is built, so the tree builder puts it on an ungated leaf.
     - spare check; clock reports of every level
   * - 25
     - Spares and decap raise the top's cell count, which the notch
       revision's 8% limit counts, and decap beside the clock buffers could
       take the sites that moved flops need.
     - low
     - The notch revision's limit stays at 5,600 cells, 8% of the release 1.0
       base's 70,003 placed cells, and decap stays out of the wall corner
       that is kept for that revision.
     - sign-off ``goals`` of ``zdec_eco``

The same reading found five places where two designs could differ at the
ports or registers: blocks of a truncated chunk, a header that cuts a chunk
short, ``presetn`` released while stopped, the cycle in which a core reset
clears the flag, and a header offered in the cycle ``STOP`` arrives. The
interface document now gives the outcome of each.

Noted without a fault: the kit gives decap no Liberty view, so its leakage and
capacitance are absent from power and IR drop; the kit has no plain two-input
mux; the kit's layers carry no antenna rule that would add diodes to a
metal-only change.

Status
------

The state of each finding's coverage is kept in the README's table of open
items, with the run that last showed it.
