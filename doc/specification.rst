Kalispell-ZDEC specification
============================

Kalispell-ZDEC is a ZFP fixed-accuracy decompression engine for
three-dimensional double-precision data, built in ASAP7 at 1.05 GHz, with a
1.2 GHz speed grade of the base (1.2 GHz grade, below). A shared
top receives compressed chunks on a 512-bit AXI4-Stream, cuts each 4x4x4
block's bit range out of the payload, and hands the blocks round-robin to
``LANES`` decoder lanes over credit-based 64-bit links. Each lane decodes one
block at a time and returns 64 doubles, which the top merges onto a 512-bit
AXI4-Stream. The ports, the chunk format and the registers are specified in
the interface document (Kalispell-ZDEC interface). This document covers the
structure behind them.

The design has two levels. ``zdec_lane`` is hardened once and placed
``LANES`` times; ``zdec`` holds the shared logic and the lanes.

Units and pipeline
------------------

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - input slice
     - registers every ``s_axis_*`` port at the west edge
   * - chunk parser
     - checks the header, reads the index into a 64-entry offset table and
       checks it before any block of the chunk is dispatched, tracks the
       chunk's end
   * - block cutter
     - a 576-to-64-bit funnel shifter that realigns each block's bit range
       to bit 0, and sends the block's header word, its payload words and its
       trailer word to one lane
   * - link senders
     - one credit counter for each lane; a block is sent only when its lane
       holds credits for all its words, so the cutter never stops inside a
       block
   * - output assemblers
     - one for each lane, collecting eight doubles into a 512-bit beat, two
       beats deep
   * - output merge
     - round-robin over the assemblers with a full beat, then the output
       slice
   * - APB registers
     - ``CONTROL``, ``MINEXP``, ``STATUS`` and the counter reads, in the
       ``pclk`` domain
   * - crossings
     - request and acknowledge handshakes for the settings (``pclk`` to
       ``clk``) and the counter snapshot (``clk`` to ``pclk``), and the reset
       synchronizers

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - function
   * - link receiver and staging
     - writes link words into a ``sram2p_128x64`` used as a 128-word FIFO,
       and returns one credit for each word read
   * - bit window
     - 192 bits, refilled 64 bits a cycle from the staging memory
   * - exponent decode
     - the first bit, the 11-bit exponent, and ``kmin`` from the block's own
       ``minexp``
   * - group-test decoder
     - one group-test step a cycle; the step that ends a plane also takes the
       next plane's verbatim bits
   * - deposit array
     - 64 coefficients of 64 bits in flip-flops, written a plane at a time
       with one clock gate per plane column, read four coefficients a cycle
   * - convert and reorder
     - negabinary to two's complement, and ZFP's sequency order to the
       spatial place, four coefficients a cycle
   * - tile banks
     - four ``sram2p_64x64``, holding four blocks, skewed so that every row of
       four values along x, y or z has one value in each bank
   * - inverse lift
     - one 4-point lift a cycle, pipelined, along z, then y, then x
   * - restore
     - 64-bit integer to IEEE double with the block scale, one value a cycle
   * - output link
     - one double a cycle with the block's index and error flag

Lane link
---------

Each lane has two links to the top, both registered at both ends. Port names
on the lane are ``in_*`` for signals from the top and ``out_*`` for signals to
the top.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - lane port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset, registered again in the lane
   * - ``in_valid``
     - in
     - 1
     - block word valid
   * - ``in_last``
     - in
     - 1
     - set on a block's trailer word
   * - ``in_data``
     - in
     - 64
     - block word
   * - ``out_credit``
     - out
     - 1
     - one staging word freed
   * - ``out_valid``
     - out
     - 1
     - output double valid
   * - ``out_last``
     - out
     - 1
     - set on a block's 64th double
   * - ``out_error``
     - out
     - 1
     - the block's error flag, with every double
   * - ``out_index``
     - out
     - 32
     - the block's index, with every double
   * - ``out_data``
     - out
     - 64
     - the double
   * - ``in_credit``
     - in
     - 1
     - one output beat (eight doubles) freed in the top's assembler
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Block words
~~~~~~~~~~~

A block is sent as a header word, ``ceil(length / 64)`` payload words and a
trailer word, with ``in_last`` on the trailer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - field
   * - header
     - 31:0
     - block index
   * - header
     - 44:32
     - bit length, 1 to 8,064
   * - header
     - 56:45
     - ``minexp`` of the block's chunk, signed
   * - header
     - 63:57
     - zero
   * - payload
     - 63:0
     - block bits, the first in bit 0 of the first word; bits past the
       length are zero
   * - trailer
     - 0
     - truncated: the chunk ended inside the block, and the missing bits were
       sent as zero
   * - trailer
     - 63:1
     - zero

The trailer comes after the payload, so that a block whose chunk ends while it
is being sent can still be marked. A lane starts a block's output only after
it has read the block's trailer.

Credits
~~~~~~~

The top holds one credit counter for each lane's staging memory, 128 after
reset. A block of ``w`` payload words needs ``w + 2`` credits, and the cutter
starts it only when its lane has them all; 128 words hold a block of 8,064
bits with its header and trailer, which is the parser's length limit. The lane
pulses ``out_credit`` once for each word that it reads from staging.

The lane holds a counter of free output beats in the top's assembler, 2 after
reset. It sends the first double of each beat only when that counter is not
zero, and the top pulses ``in_credit`` each time a beat leaves its assembler.

Both sides are reset by the core reset. The lane leaves reset one cycle after
the top, and the top sends no word for far longer than that after the reset,
because the core must first fetch its settings.

Inside the lane
---------------

Deposit readout and tile bank layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Value ``(x, y, z)`` of a block lies in tile bank ``(x + y + z) mod 4`` at word
``16*slot + y + 4*z``, where ``slot`` (0 to 3) is the block's place among the
four resident blocks. Each row of four values along x, y or z then has one
value in every bank.

The deposit array is read in 16 cycles. In readout cycle ``r`` the four
values of the x-row ``y = r mod 4``, ``z = r / 4`` are read, one for each bank:
the read port of bank ``b`` takes the coefficient ``c`` whose place under ZFP's
permutation is ``x + 4y + 16z`` with ``x = (b - y - z) mod 4``. Each read port
therefore selects among only 16 coefficients. Bits of planes that were not
decoded for the current block are masked to zero at the read ports, because
the array has no reset and keeps the previous block's planes.

Lift schedule
~~~~~~~~~~~~~

A lift reads a row of four values from the four banks and writes the result
back to the same words. The lift pipeline is deeper than the distance between
some dependent lifts of consecutive passes, so the scheduler waits at each
pass boundary until the last write of the pass has landed, and restore starts
on a block only after its last x-pass write. An assertion in the lane checks
that no tile-bank read hits a word whose write is still in flight.

Size
----

At the first synthesis (slow corner, 952 ps) a lane had 23,123 cells with its
five SRAMs and 64 clock gates, and the top 55,565 cells of its own. Routed, a
lane holds 26,523 cells and the top 71,364, without taps, fill and decap, so
the design holds 283,548 cells against the planned 310,000 (sign-off runs of
the layouts of commit 41ba2d0). ``LANES`` is 8, the
largest count allowed and the nearest to the planned size.

Errors and counters
-------------------

Errors are found in three places. The parser finds header and index errors
and the ends of chunks, the cutter marks a block whose chunk ended inside it,
and the lane finds a block whose bit length does not match its decode. Every
error is counted once, in the counters of the interface document, and no error
stops the engine: a bad chunk is dropped up to its end, and a bad block is
still output, with its flag set, so that each lane's block order is kept.

Resets
------

Both resets pass through two plain flip-flops in their own domain, so that
assertion and release both reach the synchronous resets at a clock edge. The
lanes register the top's synchronized core reset once more, so a lane leaves
reset one cycle after the top. Datapath arrays (the deposit array, the tile
banks, pipeline data) have no reset. Each crossing's handshake is built so
that either side's reset leaves it in a state that the other side can finish
from: while the core is in reset its side of both handshakes acknowledges
whatever the APB side requests, without loading or changing anything, and the
registers that carry data across (the settings word and the counter snapshot)
have no reset and change only while their handshake is idle.

Until a synchronized reset has reached its domain, that domain runs on its
power-on state: for the first two clock edges after power-on with the reset
low. The core side of both handshakes only answers requests. A counter
snapshot that the APB side requests from its power-on state only loads the
snapshot register, which a read returns only after a request of its own, so
what matters is the settings handshake. Its start is therefore
also gated by a start guard: two flip-flops clocked by ``pclk`` that
``presetn`` clears asynchronously and that release two edges after it rises.
From the moment ``presetn`` is low, at power-on too, no settings handshake
can start, so the core never loads a settings word from the APB side's
power-on state. The guard holds back the request and the pending flag's
clear together, so a release one edge before or after the synchronized
reset's only delays the first start. The settings word does not wait for the
guard: it loads from the registers at every edge at which a handshake is due
and none is open, and holds still from a start until that handshake has
closed. The guard's fall comes without a clock and can meet a start at an
edge. It reaches only the request, the pending flag and the write state,
which may each resolve either way, and the synchronized reset sets all three
two edges later. The core therefore holds the previous settings or the
written ones whole until the reset values arrive as an ordinary update. Like
the synchronizers, the guard's flip-flops are outside the scan chains.

The minimum lengths in the interface document follow from this. The core
reset needs two synchronizer cycles, the lanes' reset register and one cycle
of reset at every flip-flop (4 cycles), doubled for margin. The APB reset needs
its two synchronizer cycles and one cycle of reset. Neither reset needs to
outlast a handshake.

Floorplan
---------

The outline is an L: a 640 x 320 um rectangle whose northeast quarter
(x = 320 to 640 um, y = 160 to 320 um) belongs to the host interface. Nothing
of the design lies in that quarter. The outline is derived below and is fixed
from RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - contents
   * - lanes L0 to L2
     - above the west spine, mirrored about the x axis (MX), so that their
       link pins face the spine
   * - west spine
     - between the two rows of lanes, from the west edge to the merge
       column; the input stream, APB, clock, reset and scan pins sit on the
       west edge beside it
   * - lanes L3 to L5
     - below the west spine, unmirrored (R0)
   * - merge column
     - x = 320 to 420 um, from the south edge up to y = 160 um; its top
       (y = 100 to 160 um) is the hub, which holds the link credit counters;
       the output stream pins sit on the south edge below it
   * - lanes L6 and L7
     - east of the merge column, unmirrored, with their links crossing the
       strip between them and the notch

A lane is 87.696 x 122.85 um, sized for 60% utilization of the cells, taps
and macros that it holds once placed and routed. Its link, clock, reset and scan pins are on its north edge,
inputs to the west of outputs. Inside, the data flows in a U: the staging SRAM
sits by the input pins, the deposit array in the middle with extra spacing
around its cells, the four tile banks along the far edge in facing pairs with
6 um channels, and the lift and restore logic back up to the output pins.
Channels between lanes are at most 12 um.

Outline
~~~~~~~

The lane's footprint follows from 60% utilization of its core by cells, taps
and macros, as the sign-off command counts it. Its synthesized cells take
4,269.5 um2 with every flip-flop counted as its scan twin, and its five SRAMs
1,629.8 um2. Placement (taps and repair) grows the cells to 1.051 times that
area, and the tree, hold and post-route repair to 1.088 times (the layout of
commit b60fd6b). The core is sized for the mean, 1.069, so that the placed and
the routed lane both measure 60% within one point: 10,323 um2. The outline's
spine bound below leaves the lane no height to spare, so the four tile banks
along the south edge keep the core at 447 rows (120.69 um), and the core is
85.536 um wide in whole sites. With its 1.08 um margin the lane is 87.696 x
122.85 um (10,773.5 um2).

The die is the smallest L whose 2:1 bounding rectangle, of width W, holds the
lanes as planned:

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - bound
     - rule
     - W at least
   * - three lanes side by side in the west half
     - W/2 >= 3 x 87.696 + 2 x 12 um channels
     - 574.2 um
   * - two lane rows and the spine in the west half
     - W/2 >= 2 x 122.85 + spine
     - 638.0 um
   * - one lane row and the strip under the notch
     - W/4 >= 122.85 + strip
     - 564.2 um
   * - the merge column and two lanes east of the west half
     - W/2 >= 100 + 2 x 87.696 + 12
     - 574.8 um

The spine and the strip are sized by the nets that cross them. On the routed
top of commit b60fd6b, 1,427 nets had pins on both sides of x = 300 um, 20 um
west of the hub (``build/zdec/reports/spine.txt``), and 354 nets (the links
of lanes 6 and 7) run along the strip. M4 and M6 give 35.4 horizontal tracks
per um once the M6 straps are taken out, and at 55% use of them the spine
needed 73.3 um and the strip 18.2 um. The spine set the bound, and W was
rounded up to 640 um, which leaves a spine of 74.3 um and a strip of
37.15 um. The outline is fixed from RTL freeze on. Once the repair buffers
were cut back (top cells 84,620 to 72,601), 882 nets cross the spine, which
then needs 45.3 um, so it holds them at 34% of its tracks. The die area is
0.75 x 640 x 320 = 153,600 um2, of which the eight lanes take 86,188 um2. The
sign-off command reports the die as its bounding rectangle, 204,800 um2.

The lane routes on M1 to M5, and its grid of M1 rails and M5 straps ends in
its M5 supply pins. The top routes on M1 to M7. Its M7 straps run over the
whole die and are its supply pins. Its M6 straps run at a 10.8 um pitch
outside the lanes, and at 2.7 um over each lane, where they join the lane's
M5 pin straps below and the M7 straps above, because a lane draws its whole
current through its own pin straps.

Clocking
--------

``clk`` clocks the whole data path, top and lanes alike. ``pclk`` clocks only
the APB registers and the APB side of the two handshakes, and is asynchronous
to ``clk``. In scan shift mode both clocks run at 10 ns with ``scan_en`` at 1.
The deposit array's 64 plane columns each have a clock gate, whose test enable
is ``scan_en``. The SRAMs' clock pins are on the register tree.

At the top, ``clk`` enters on the west edge. A trunk of BUFx16f buffers, one
every 120 um at most, runs along the spine to a tap 8 um short of the merge
column and on under the notch to the last lane column, with a branch buffer
beside the clock pin of each eastern lane that it passes. The western lanes are
fed from that tap by a branch back along the spine, so that the farthest lanes
of both rows are reached at about the same time. The register tree's root sits
in the hub and is fed from the same tap.

A lane must see its clock earlier than the mean of the top's registers by its
own insertion delay, the middle of the minimum and maximum clock-tree paths in
its timing view (174.5 ps at SS), so that the link's registers at both ends are
clocked together. Both arrivals are taken at SS midway between early and
late. The registers are placed at the latest lane's time plus that delay, with
delay buffers before the root if they would come earlier, and delay buffers at
the clock pins of the other lanes bring each within 8 ps of its time. The
balance is judged on estimates from the kit's extraction rules, because the
flow's own estimates overstate the trunk's stages by about a quarter. The
routed register tree still comes out 13 ps later than foretold relative to the
lanes, so the lanes are aimed at a 13 ps smaller lead. The trunk, branches and
delay buffers are then held, and get double width and spacing. ``pclk`` gets a
tree of its own.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - quantity
     - derivation
     - value
   * - period
     - 1 / 1.05 GHz
     - 952 ps
   * - register-to-register logic
     - (952 - 30 uncertainty - 32 setup - 10 clock derate) / 1.05 - 91
       clock-to-output of a scan flip-flop
     - about 750 ps
   * - after a tile-bank read
     - 750 - 218 ps read, less 10% for a typical-only view
     - about 600 ps
   * - input stream path
     - 952 - 360 input delay - 30 - setup and derate
     - about 510 ps to a flip-flop at the west edge
   * - output stream path
     - 952 - 380 output delay - 30 - derate, clock-to-output included
     - about 520 ps from the hub's flip-flops
   * - lane link
     - registered at both ends, 55% of the period outside the lane
     - 524 ps in and out at the lane's ports
   * - lane staging
     - 128 words of 64 bits, less a header and a trailer word
     - blocks up to 8,064 bits, against about 4,300 bits for the largest
       block of doubles
   * - lane block time
     - about 20 planes, 60 significance steps, 16 readout cycles and the
       header and refill cycles; the back end needs 48 lift and 64 restore
       cycles of the tile banks' read ports, plus pass-boundary waits
     - about 120 to 130 of 160 cycles
   * - cutter load
     - about 12 payload words, one header and one trailer word a block, one
       block every 160 / 8 = 20 cycles
     - about 70% of one word a cycle
   * - throughput
     - 8 lanes x 64 values / 160 cycles at 1.05 GHz
     - 3.2 doubles a cycle, 26.9 GB/s
   * - IR drop
     - top, from its M7 supply pins, 1.5%; lane, from its M5 pins, 0.5%
     - 2.0% a rail
   * - partition utilization
     - (cells + macros) / lane core
     - 60%

The bound of 160 cycles holds for a lane that has its next block at hand: on
the workload, such a lane completes a block at least every 160 cycles. A gap
between two blocks of one lane also holds its wait for the cutter.

Figures that rest on the two-port SRAM views (their area, read time and
power) are estimates, because the views are abstract and typical-only.

ECO revision
------------

A second revision of the top moves the output stream's ports (``m_axis_*``)
from the south edge to the notch's west-facing wall (x = 320 um, y = 160 to
197.1 um, below the upper lane row) and times the input stream against 480 ps
and the output stream against 520 ps. It is made as an ECO on the routed
base: the lanes, their places and the top's clock tree stay as they are, no
register stage is added, and the base keeps a corner west of the hub (x = 314
to 320 um, y = 100 to 197.1 um) free for the revision's buffers and wires.

At most 8% of the top's own instances may be added or moved. The count is the
sum of the sign-off command's ``cells_added`` and ``cells_moved`` against the
base, and the limit is 8% of the base top's ``placed_cells`` (cells without
taps, fill and decap). A removed cell, a resized cell in its place and a
rerouted net are not counted. The revision's sign-off configuration holds the
count as a goal.

1.2 GHz grade
-------------

A speed grade of the base runs ``clk`` at 1.2 GHz (833 ps). It has the same
RTL, lane count, outline, pins, port budgets and targets, and is built from
constraints and flow settings of its own. ``pclk`` and scan shift are
unchanged, and the ECO revision is not made on this grade. At the same bound
of 160 cycles a block, the eight lanes give 3.2 doubles a cycle, which is
30.7 GB/s at each stream port.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - quantity
     - derivation
     - value
   * - period
     - 1 / 1.2 GHz
     - 833 ps
   * - register-to-register logic
     - (833 - 30 uncertainty - 32 setup - 10 clock derate) / 1.05 - 91
       clock-to-output of a scan flip-flop
     - about 634 ps
   * - after a tile-bank read
     - 634 - 218 ps read x 1.1 for a typical-only view
     - about 394 ps
   * - input stream path
     - 833 - 360 input delay - 30 - setup and derate
     - about 390 ps to a flip-flop at the west edge
   * - output stream path
     - 833 - 380 output delay - 30 - derate, clock-to-output included
     - about 400 ps from the hub's flip-flops
   * - lane link
     - registered at both ends, 55% of the period outside the lane
     - 458 ps in and out at the lane's ports
   * - throughput
     - 8 lanes x 64 values / 160 cycles at 1.2 GHz
     - 3.2 doubles a cycle, 30.7 GB/s

The link keeps the base's split of the period. Timed flat at 833 ps, the
links of the base's routed layout kept 101 ps of setup slack at SS, so the
top's flip-flops and the wires across the channels fit in 55% of the shorter
period too. Inside the lane, 833 - 458 = 375 ps remain for the port paths,
which end or start at the lane's link registers.

The lead of each lane's clock pin over the mean of the top's registers is
derived as in the base (Clocking) from the grade's own lane: its timing view
at SS gives an insertion delay of 189.6 ps, and the lanes are aimed at
189.6 - 13 = 176.6 ps.

The lane's synthesized cells take 4,288.5 um2 with scan twins, 19 um2 more
than the base's, so at the same growth factor and 447 rows its core is
85.86 um wide and the lane is 88.020 x 122.85 um. Its tile-bank channels are
7.5 um wide instead of 6 um, inside the same core, because the repaired read
paths of the banks crowd the channels' mouths, and at 6 um the global route
kept one track of overflow there. The outline holds the wider lane: three
lanes and two 12 um channels take 288.1 um of the west half's 320 um, the
merge column, two lanes and a channel take 288.0 um east of it, and the rows
keep their height.

Power rises with the clock, to about 221 mW at the top and 22.7 mW a lane on
the workload, so the top's M6 straps over the lanes are 0.416 um wide instead
of 0.288 um, at the same 2.7 um pitch. The M7 straps, which are the supply
pins, and the IR shares of the Budgets are unchanged.

Spare cells and decap
---------------------

Every level carries islands of spare cells, from which a metal-only revision
builds its changed logic, and decap cells on its supply. Both are placed by
the flow in both grades, and neither changes the logic, the outline or the
lane's core.

Spare islands
~~~~~~~~~~~~~

An island is one fixed mix of 14 kit cells, 1.779 um2, with a tie-high and a
tie-low cell of its own. Every input is tied, and every output is left open.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - role
     - cell
     - count
     - inputs
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``CLK`` on the clock of the unit beside the island; ``D``, ``SI`` and
       ``SE`` low
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - low
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_R``
     - 1
     - low
   * - ``oai``
     - ``OAI22x1_ASAP7_75t_R``
     - 1
     - high
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - none

The mix follows from the fixes that a unit is likely to need, each within
one island:

* one more state bit and its next-state logic: a flop, with the AOI22 and an
  inverter as the two-way select that the kit lacks as a cell (the flop's
  ``QN`` output undoes the AOI22's inversion);
* a decode of up to four bits: two NAND2 into a NOR2, or two NOR2 into a
  NAND2;
* a gated flag: a NAND2 and an inverter, registered in the second flop;
* a fix of a comparison: the XOR2 for one more bit of an equality, joined
  to the existing compare by a NAND2, NOR2 or OAI22, or an inverter to turn
  its sense;
* a buffer for a wire that a fix makes longer.

Both flops of an island on the other clock make a two-stage synchronizer for
a new flag that crosses between ``clk`` and ``pclk``. An island cannot hold a
third register, a counter of more than two bits, an adder or a comparison of
more than one bit, a select of more than two inputs, a clock gate or a
register with a reset (the kit's scan flops have none). A larger fix takes
cells from the islands nearby.

The resizer's don't-use list bars the ``xp`` and ``x1p`` sizes, so every gate
is at the smallest size that the resizer and the logic use. All cells are
RVT, the flavour of 77% of the lane's cells and 94% of the top's own. The
flop is the scan flop that the scan swap makes of every register, so a new
register times like the others and can join a chain by metal. The XOR2 is
the x2 size because in this kit it is smaller than the x1 and is the one the
logic uses most. Any constant keeps a cell's output static. Inputs of the
NAND2 and the OAI22 are tied high and all others low, so that each tie cell
has loads.

Count and places
~~~~~~~~~~~~~~~~

The lane must hold 60% utilization within one point with its spares, in the
same core. Routed, the base lane stood at 60.40% and the grade's lane at
60.57% (release 1.1), which leaves 62 um2 and 45 um2 below 61%. The islands
take about half of that, and the rest is left to the repair, which grew by
about 20 um2 once the spares were in place. The lane's islands stand on a grid
of 4 by 5 points over its core. A point without a free place within half a
grid cell, clear of the SRAMs by 4 um (which also keeps the tile-bank channels
and their mouths free), is dropped.

The top has no utilization target. It has an island beside every unit below,
at the median place of the unit's cells, and a grid of 8 by 4 points over
the die, one every 80 um, of which each point with free rows within 40 um
keeps an island. The grid keeps every row of the top within about 57 um of
an island, and a 40 um grid would double the spare flops that the register
tree takes on.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - island
     - cells of the unit
     - clock of the flops
   * - ``apb``
     - ``u_control.u_apb_regs.*``
     - ``pclk``
   * - ``settings_pclk``
     - ``u_control.u_settings_sender.*``
     - ``pclk``
   * - ``snapshot_pclk``
     - ``u_control.u_apb_regs.*snap*``
     - ``pclk``
   * - ``settings_clk``
     - ``u_control.u_settings_receiver.*``
     - ``clk``
   * - ``snapshot_clk``
     - ``u_control.u_snapshot.*``
     - ``clk``
   * - ``counters``
     - ``u_control.u_counters.*``
     - ``clk``
   * - ``input``
     - ``u_dispatch.u_input_slice.*``
     - ``clk``
   * - ``parser``
     - ``u_dispatch.u_chunk_parser.*``
     - ``clk``
   * - ``cutter``
     - ``u_dispatch.u_block_cutter.*``
     - ``clk``
   * - ``links``
     - ``u_dispatch.u_link_credit.*``
     - ``clk``
   * - ``merge``
     - ``u_collect.u_output_merge.*``
     - ``clk``
   * - ``output``
     - ``u_collect.u_output_slice.*``
     - ``clk``

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - level
     - islands
     - cells
     - area
     - routed utilization
   * - lane
     - 17 on the grid
     - 238
     - 30.2 um2
     - 60.91%
   * - lane, 1.2 GHz
     - 15 on the grid
     - 210
     - 26.7 um2
     - 60.90%
   * - top, both grades
     - 12 beside units, 15 on the grid
     - 378
     - 48.0 um2
     - no target

The grade's lane has two islands fewer: its wider tile-bank channels push
the outer banks toward the core's edges, which leaves no room for the two
grid points of the bottom row that the base lane keeps beside them.

Spares go in after global placement and before the scan chains are
stitched, which leave them out, so that the chains keep their counts and
lengths. Detailed placement legalizes them with the other cells and then
fixes them, so the tree, the repairs and the router cannot move them. No
island stands in the wall corner, the notch or the rows cut at the lane
halos, and an island inside the hub region joins its group. The flops' clock
pins are joined to the root net of their clock before the tree is built, so
the tree builder puts them on ungated leaves. They carry no dont_touch,
because the tree builder refuses a held sink (ODB-0370). The gates, the tie
cells and the tie nets are held dont_touch, so the resizer neither resizes
nor removes them.

A spare cell is named ``spare_ISLAND_ROLE``, with an index after every role
but the ties (``spare_apb_flop0``, ``spare_apb_nand1``, ``spare_apb_tiehi``,
``spare_grid7_xor0``). Placement writes ``reports/spares.txt`` at each level,
where a later stage finds them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - line
     - fields
   * - ``stage``
     - the stage that wrote the record (``detail_place`` once legalized)
   * - ``units``
     - database units per micron
   * - ``island``
     - name, mean place in um, clock of its flops, cell count
   * - ``cell``
     - name, master, place in database units, orientation, placement status

``scripts/check_spares.py`` reads a stage's DEF and fails on a spare that is
missing, moved or resized against that record, on one that is not fixed, on
an island whose mix differs from the settings and on a spare in a keep-out.
``make spare-check`` runs it on every stage's DEF from global placement on,
at both levels, and ``make eco-checks`` on the notch revision against the
base's record. ``make spare-check-fails`` runs it on a copy of the routed
lane with one spare moved, one removed and one resized, and passes only if
the check fails on all three.

Decap
~~~~~

The charge that a level switches in a cycle is Q = P / (VDD x f), from its
dynamic power on the workload at TT (0.7 V), which is the sign-off power less
its macros (the SRAMs, and at the top the lanes) and leakage. The decap was
sized from the sign-off power of release 1.1's layouts, which the table
gives. The layouts handed over draw within 1% of it (README, Targets and
results).

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 14 14 16

   * - level
     - power
     - macros and leakage
     - dynamic
     - f
     - Q
   * - lane
     - 19.57 mW
     - 12.55 and 0.04 mW
     - 6.98 mW
     - 1.05 GHz
     - 9.49 pC
   * - lane, 1.2 GHz
     - 22.74 mW
     - 14.37 and 0.05 mW
     - 8.31 mW
     - 1.2 GHz
     - 9.90 pC
   * - top
     - 191.4 mW
     - 156.5 and 0.05 mW
     - 34.8 mW
     - 1.05 GHz
     - 47.3 pC
   * - top, 1.2 GHz
     - 221.4 mW
     - 181.9 and 0.07 mW
     - 39.4 mW
     - 1.2 GHz
     - 47.0 pC

The slow corner's cells are characterized at 0.63 V, 10% under nominal, and
the static drop takes 2% (Budgets), so the droop that a step in activity
causes may take 8% (56 mV). Until the package follows such a step, a cycle's
charge comes from the capacitance on the die, and holding it within 56 mV
takes Q / 56 mV: 170 pF a lane (177 pF in the grade) and 845 pF at the top
(838 pF). Most of it is the capacitance of the cells that do not switch in a
cycle, of the wires and of the SRAMs, and the chip's own decoupling. The
decap cells add a tenth of it, which takes over a third of the lane's free
sites and leaves the rest to fill and to the router, since the cells block
M1 over their sites.

The kit gives its decap cells no Liberty view, so their capacitance and
leakage are absent from power and IR drop. The capacitance is estimated from
the cells' transistors in the kit's CDL (a cross-coupled pair of RVT devices,
3 fins a side in ``DECAPx1`` and 30 in ``DECAPx10``) with the kit's BSIM-CMG
model at TT, as the small-signal capacitance between the rails at 0.7 V
(``scripts/decap_capacitance.sp``, in ngspice). Wiring inside the cell is
left out. The same run gives 24 pA of leakage for a ``DECAPx10``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - cell
     - area
     - capacitance
     - per area
   * - ``DECAPx1_ASAP7_75t_R``
     - 0.058 um2
     - 0.40 fF
     - 6.8 fF/um2
   * - ``DECAPx2_ASAP7_75t_R``
     - 0.087 um2
     - 0.79 fF
     - 9.0 fF/um2
   * - ``DECAPx4_ASAP7_75t_R``
     - 0.146 um2
     - 1.58 fF
     - 10.8 fF/um2
   * - ``DECAPx6_ASAP7_75t_R``
     - 0.204 um2
     - 2.37 fF
     - 11.6 fF/um2
   * - ``DECAPx10_ASAP7_75t_R``
     - 0.321 um2
     - 3.95 fF
     - 12.3 fF/um2

Decap is placed in the routing stage, after the repairs at global route and
before detailed routing. The drop of the grid is analyzed on VDD with its
straps as the sources. The clock network's share of the level's dynamic power
(25% to 27%) sets the share of the capacitance that goes into free sites
beside the clock cells (the buffers, inverters and clock gates of both trees),
in their row and the two rows on either side, from 3 um of each cell out to 12
um. The rest goes first, where the grid drops most, and what the rows about
the clock cells cannot hold goes beside the cells of the lowest supply. Decap
stays out of the wall corner at the top and out of the tile-bank channels and
their mouths in the lane, and fill takes the sites that are left.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - level
     - target
     - cells
     - area
     - capacitance
     - beside clock cells
   * - lane
     - 16.95 pF
     - 9,321
     - 1,522 um2
     - 16.94 pF
     - 4.23 pF
   * - lane, 1.2 GHz
     - 17.67 pF
     - 9,482
     - 1,589 um2
     - 17.79 pF
     - 4.89 pF
   * - top
     - 84.50 pF
     - 37,578
     - 7,316 um2
     - 84.29 pF
     - 21.76 pF
   * - top, 1.2 GHz
     - 83.85 pF
     - 38,582
     - 7,307 um2
     - 83.77 pF
     - 21.72 pF

Each level writes its figures to ``reports/decap.txt``.

The notch revision keeps the base's spares and decap, but for the decap in
the rows directly above and below each cell of the stream cones (3,010 of
the base's 37,578 cells), which gives way to the repair's buffers. With all
of it in place the repair's buffers were pushed out of the cones, and setup
at SS came out at -0.5 ps.

Metal-only revision
-------------------

The revision ``zdec_meco`` adds ``STATUS.STOPPED`` (Kalispell-ZDEC interface,
Stopping the input) to the base top at 1.05 GHz in metal and via layers
alone. It is made on the routed base, whose cells, places, fill, ports, pins,
outline, lanes and clock tree it keeps. Its RTL is the base's with the patch
of ``eco/meco/``, and its sign-off configuration freezes the base with
``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``.

The change is built from spares as the RTL patch gives it. Because the scan
flops have only an inverted output, each condition input is taken from the
``QN`` of its register, and the condition is a tree of NAND2 and NOR2 gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - logic
     - spare cells
   * - stop condition at the core
     - 5 NAND2, 4 NOR2 and an inverter over settings valid, ``STOP``,
       between chunks, ``s_axis_tready``, the input slice's two beats, the
       parser's three state bits, the cutter's chunk flag and the core reset
   * - ``stopped`` flop
     - a ``clk`` spare flop, stitched into the nearest ``clk`` chain
   * - two-stage synchronizer
     - two ``pclk`` spare flops, each behind an inverter, so that every
       register holds its RTL value as synthesis builds the other
       synchronizers
   * - ``STATUS`` bit 2
     - 3 NOR2 and 3 inverters: the base's read data of bit 2, or a read of
       ``STATUS`` (``pwrite`` low and the address decode of 0x00C) with the
       synchronized flag

Each gate takes the free spare of its kind nearest to the mean place of its
inputs' drivers, and each flop the free spare flop on the right clock
nearest to its data input. The core reset is taken from the copy of its
repair tree nearest to its gate. The three flops take the names of the RTL
registers that they hold, so that equivalence pairs them by name, and the
stage lists each with its spare name for the spare check.

The ``stopped`` flop goes between the two neighbours of a ``clk`` chain that
it lengthens least, with its scan enable from the later neighbour's net; the
stage writes the chain list with it. The synchronizer's flops stay off the
chains.

Only the nets whose pins changed are routed again. The router moves nearby
wires to make way, so every other net with wiring within 5 um of the changed
pins is held for the route as special wiring (a copy of its own shapes, taken
away afterwards), and a check compares every net's wiring with the base's.
