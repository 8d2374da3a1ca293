Kalispell-ZDEC interface
========================

Kalispell-ZDEC decompresses ZFP fixed-accuracy streams of three-dimensional
double-precision data. Compressed chunks enter on a 512-bit AXI4-Stream
(``s_axis_*``), blocks of 64 doubles leave on a 512-bit AXI4-Stream
(``m_axis_*``), and an APB3 port on its own clock sets the tolerance and reads
the counters. This page states what is seen at the ports and registers. The
decoding of each block follows the ZFP library's fixed-accuracy decoder for
three-dimensional doubles, bit for bit (ZFP 1.0, "Algorithm" section of its
documentation).

Ports
-----

``LANES`` is the number of decoder lanes (8 in this design).

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 1.05 GHz (952 ps)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``
   * - ``s_axis_tvalid``
     - in
     - 1
     - input stream valid
   * - ``s_axis_tready``
     - out
     - 1
     - input stream ready
   * - ``s_axis_tdata``
     - in
     - 512
     - input stream data
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a chunk
   * - ``s_axis_tuser``
     - in
     - 1
     - set on the header beat of a chunk, and on no other beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - output stream valid
   * - ``m_axis_tready``
     - in
     - 1
     - output stream ready
   * - ``m_axis_tdata``
     - out
     - 512
     - eight doubles of one block
   * - ``m_axis_tlast``
     - out
     - 1
     - set on the eighth and last beat of a block
   * - ``m_axis_tid``
     - out
     - 3
     - number of the lane that decoded the block
   * - ``m_axis_tuser``
     - out
     - 36
     - block index, beat number and error flag (see below)
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk``
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - byte address
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data
   * - ``pready``
     - out
     - 1
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - transfer error, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 x ``LANES`` + 4
     - scan chains (see Scan)

Both streams follow AXI4-Stream: a beat is transferred in a cycle where valid
and ready are both 1, and a source that raises valid holds the beat unchanged
until it is transferred. ``s_axis_tready`` may depend on nothing but internal
state. Each output beat of a block is presented in order, but beats of
blocks of different lanes may interleave.

Input chunk format
------------------

A chunk is one packet: a header beat, one or more index beats, and the payload
beats, with ``s_axis_tlast`` on the last payload beat. Only the header beat has
``s_axis_tuser`` set. Fields are little-endian: bit 0 of a field is its lowest
bit.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - description
   * - 15:0
     - magic
     - ``0x5A46``
   * - 22:16
     - block count
     - 1 to 64
   * - 31:23
     - reserved
     - must be zero
   * - 63:32
     - first index
     - index of the chunk's first block; block ``i`` of the chunk has index
       ``first index + i`` (modulo 2^32)
   * - 95:64
     - payload bits
     - length of the payload in bits, 1 to 516,096
   * - 511:96
     - reserved
     - must be zero

Index beats
~~~~~~~~~~~

There are ``ceil(block count / 16)`` index beats. Entry ``i`` is the starting
bit offset of block ``i`` within the payload, at bits ``32*(i mod 16) + 31``
down to ``32*(i mod 16)`` of index beat ``i / 16``. Entries past the block count
in the last index beat are ignored.

Block ``i`` has the bit length ``offset[i+1] - offset[i]``; the last block has
``payload bits - offset[count-1]``.

Payload beats
~~~~~~~~~~~~~

There are ``ceil(payload bits / 512)`` payload beats. Payload bit ``j`` is bit
``j mod 512`` of payload beat ``j / 512``. This is the ZFP bit stream as the
library writes it, in 64-bit words with the first bit in bit 0, eight words to
a beat. Bits past the payload length in the last beat are ignored.

Checks
~~~~~~

A chunk's header and index are checked before any of its blocks is dispatched.
The chunk has a header error, and none of its blocks is dispatched, when any of
these holds:

* the magic is wrong, or a reserved bit is set;
* the block count is 0 or more than 64;
* the payload length is 0 or more than 516,096;
* ``offset[0]`` is not 0, or the offsets do not strictly increase;
* ``offset[count-1]`` is not below the payload length;
* a block is longer than 8,064 bits, which is what a lane's staging memory
  holds besides the block's header and trailer words.

After a header error, every beat up to and including the next ``tlast`` is
discarded, unless a beat with ``s_axis_tuser`` set comes first, which starts a
new chunk.

End of a chunk
~~~~~~~~~~~~~~

``tlast`` is expected on the last payload beat.

* **Truncated chunk.** ``tlast`` arrives earlier, on the header or an index
  beat, or on an earlier payload beat. Let ``R`` be the number of payload bits
  received (512 times the payload beats received). Every block that lies wholly
  below ``R`` is decoded as usual. The block that contains bit ``R``, if any,
  is decoded with its missing bits taken as zero and is flagged as an error.
  Later blocks of the chunk are not output. A chunk truncated on its header or
  index beats outputs no block.
* **Overlong chunk.** ``tlast`` is not set on the last payload beat. All blocks
  are output as usual, and every later beat up to and including the next
  ``tlast`` is discarded.
* **Header mark inside a chunk.** A beat with ``s_axis_tuser`` set that arrives
  after a header beat and before that chunk's ``tlast`` ends the chunk just
  before it, as a truncated chunk if payload beats were missing and as an
  overlong chunk otherwise. The marked beat is then taken as the header of a
  new chunk.
* **Beat without a header.** A beat with ``s_axis_tuser`` clear that arrives
  while a header is expected is discarded. After a core reset the engine
  expects a header, so the rest of a chunk that was interrupted by the reset is
  discarded, and a source that was reset too starts with a marked header beat
  that is taken at once.

Every discarded beat is counted in ``BEATS_DISCARDED``. The beats that show
an error are not: after a header error in the header's own fields the count
starts with the beat after the header, and after an index error with the beat
after the last index beat. A chunk whose header, or whose whole index, fails
the checks counts only in ``HEADER_ERRORS``, however it ends. Any other chunk
counts in ``CHUNKS`` once its whole index has passed the checks, and in
``TRUNCATED`` if it ends early, so a chunk that ends before its index is
complete counts only in ``TRUNCATED``.

Tolerance
~~~~~~~~~

The tolerance is the base-two exponent ``minexp`` in register ``MINEXP``. Its
value is sampled when a chunk's header beat is transferred, and applies to every
block of that chunk, however the register changes later. A completed write to
``MINEXP`` (``pready`` seen) applies to every chunk whose header beat is
transferred after the write completed.

Decoding
--------

Blocks are numbered in the order their chunks list them, and dispatched to the
lanes round-robin, block after block, across chunk boundaries: lane
``(b mod LANES)`` receives the ``b``-th block dispatched since the core reset.

Each block is decoded as the ZFP library's ``decode_block`` for a
three-dimensional double block, with ``minexp`` from the chunk, ``maxprec`` 64
and the block's bit length from the index as ``maxbits``:

#. The first bit of the block is 0: the block is zero. The 64 outputs are +0.0.
#. Otherwise the next 11 bits are the biased exponent ``e``, and
   ``emax = e - 1023``. The precision is
   ``p = min(64, max(0, emax - minexp + 8))`` and the last bit plane decoded is
   ``kmin = 64 - p``.
#. Bit planes 63 down to ``kmin`` are decoded by ZFP's group testing (the
   library's ``decode_few_ints`` with its bit budget), each plane starting with
   one verbatim bit for every coefficient that is already significant. The
   budget is the block's bit length less the 12 bits already read. When the
   budget runs out, the plane in progress is kept as far as it was decoded and
   no further plane is decoded. Planes that were not decoded are zero.
#. Each 64-bit negabinary coefficient ``u`` becomes the two's-complement
   integer ``(u xor 0xAAAAAAAAAAAAAAAA) - 0xAAAAAAAAAAAAAAAA``, modulo 2^64.
#. Coefficients are moved from ZFP's sequency order to their spatial place by
   ZFP's three-dimensional permutation.
#. ZFP's inverse lifting transform runs along z, then y, then x, in 64-bit
   two's-complement arithmetic that wraps on overflow.
#. Restore: each integer ``i`` is converted to the nearest double (round to
   nearest, ties to even), and multiplied by the scale ``s = 2^(emax - 62)``,
   as IEEE double arithmetic does: the product is rounded again (to nearest,
   ties to even) only when it is subnormal, and is an infinity when it
   overflows. When ``emax - 62 < -1074`` the scale is +0.0, and every output is
   +0.0 or, for a negative integer, -0.0. An integer 0 gives +0.0.

The value at spatial position ``(x, y, z)`` of the block is output as value
number ``x + 4*y + 16*z``.

Decode errors
~~~~~~~~~~~~~

A block is output with its error flag set when any of these holds:

* the budget ran out while the decoder still needed a bit (before plane
  ``kmin`` was finished, or within the exponent);
* bits of the budget were left when plane ``kmin`` was finished (for p = 0,
  once the exponent has been read), or, for a zero block, when its first bit
  was read;
* its chunk was truncated within the block (see End of a chunk).

Its 64 values are still those that the steps above give. A block whose
exponent could not be read whole gives +0.0 everywhere.

Output stream
-------------

Every block dispatched gives eight beats, in order. Beat ``k`` holds values
``8k`` to ``8k+7``, value ``8k+j`` at ``m_axis_tdata[64*j+63 : 64*j]``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - description
   * - ``m_axis_tuser[31:0]``
     - block index (from the chunk header)
   * - ``m_axis_tuser[34:32]``
     - beat number ``k``, 0 to 7
   * - ``m_axis_tuser[35]``
     - error flag of the block, the same on all its beats
   * - ``m_axis_tid``
     - lane number, ``b mod LANES``
   * - ``m_axis_tlast``
     - 1 on beat 7

A lane's blocks leave one after another, all eight beats of a block before
the first beat of that lane's next block. Beats of different lanes may
interleave, and blocks of different lanes may leave in any order.

APB registers
-------------

The APB port follows APB3. Addresses are byte addresses of 32-bit registers.
Writes take only the bits of the fields listed below, so ``pwdata`` bits 31:12
are never used.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - ``0x5A444543``
   * - 0x004
     - ``CONTROL``
     - RW
     - bit 0 ``STOP``: when 1, no new chunk is accepted
       (``s_axis_tready`` stays low once the chunk in progress has been
       taken, see Stopping the input). Reset value 0. Other bits read 0.
   * - 0x008
     - ``MINEXP``
     - RW
     - bits 11:0, the tolerance exponent ``minexp`` as a signed number, -2048
       to 2047. Reset value ``0xBCE`` (-1074). Bits 31:12 read as copies of
       bit 11.
   * - 0x00C
     - ``STATUS``
     - RO
     - bit 0 ``CORE_READY``: the core is out of reset and has fetched the
       settings since. An update still on its way shows in ``SETTINGS_BUSY``.
       Bit 1 ``SETTINGS_BUSY``: a settings update is on its way to the core
       (while the core is in reset it also reads 1 at times, as the APB side
       offers the settings again). Bit 2 ``STOPPED``: ``STOP`` is in force and
       the input side is idle (see Stopping the input, ``zdec_meco`` only).
       Other bits read 0.
   * - 0x010
     - ``CHUNKS``
     - RO
     - chunks whose header and index passed the checks
   * - 0x014
     - ``BLOCKS_IN``
     - RO
     - blocks dispatched to the lanes
   * - 0x018
     - ``BLOCKS_OUT``
     - RO
     - blocks whose beat 7 has been transferred on ``m_axis``
   * - 0x01C
     - ``HEADER_ERRORS``
     - RO
     - chunks rejected by the header and index checks
   * - 0x020
     - ``TRUNCATED``
     - RO
     - chunks that ended early
   * - 0x024
     - ``OVERLONG``
     - RO
     - chunks that did not end on their last payload beat
   * - 0x028
     - ``DECODE_ERRORS``
     - RO
     - blocks with the error flag set whose beat 7 has been transferred on
       ``m_axis``
   * - 0x02C
     - ``BEATS_DISCARDED``
     - RO
     - input beats discarded (see Checks and End of a chunk)

Addresses 0x010 to 0x02C are the counters. They count in the ``clk`` domain,
wrap at 2^32, and are cleared by the core reset alone.

An access to any other address, a write to a read-only register, or an address
with ``paddr[1:0]`` not zero completes with ``pslverr`` = 1 and changes
nothing; such a read returns 0.

Settings writes
~~~~~~~~~~~~~~~

``CONTROL`` and ``MINEXP`` are the settings. They are held in the ``pclk``
domain and sent to the core together by a request and acknowledge handshake.
A write to either holds ``pready`` low until the core has acknowledged a
handshake that carries the written value, so that a completed write is in
force for the next chunk header. While the core is in reset, its side of the
handshake acknowledges at once without taking the value. The write then
completes in a few ``pclk`` cycles, and the core fetches the value when it
leaves reset, before it raises ``s_axis_tready``. Writes complete in order.

A settings write never fails: ``pslverr`` is 0.

Counter reads
~~~~~~~~~~~~~

A read of a counter takes a fresh snapshot of all eight counters in the
``clk`` domain by a request and acknowledge handshake, and holds ``pready``
low until the snapshot has arrived. The value returned is the whole 32-bit
value of the counter at one ``clk`` cycle during the access, with
``pslverr`` = 0.

While the core is in reset its side acknowledges at once, and the read
completes with ``pslverr`` = 1 and the value of the previous snapshot. A core
reset that begins or ends during the read gives either outcome: a fresh value
with ``pslverr`` = 0, or the previous snapshot's value with ``pslverr`` = 1.
Neither case returns a mix of two values. Before the first snapshot after power
up, the previous snapshot's value is undefined.

``ID``, ``STATUS`` and the settings registers are read in the ``pclk`` domain
with no wait state.

Stopping the input
~~~~~~~~~~~~~~~~~~

``STATUS.STOPPED`` is present in the metal-only revision ``zdec_meco`` alone.
The base, the notch revision and the 1.2 GHz grade read bit 2 as 0.

``STOP`` is in force in the core once the core holds valid settings (it has
fetched them since its reset) with ``STOP`` = 1. It takes effect at the next
chunk boundary as soon as its update reaches the core, with or without a
following header: the chunk in progress is taken to its end, and after its
``tlast`` beat no beat is transferred. Only ``minexp`` waits for a chunk
header.

The core registers the condition for ``STOPPED`` at every rising ``clk``
edge. The condition holds when all of these hold:

* ``STOP`` is in force in the core,
* the last beat transferred on ``s_axis`` had ``s_axis_tlast`` set, or no beat
  has been transferred since the core reset,
* ``s_axis_tready`` is 0, so no beat can be transferred in the cycle,
* the input side holds no beat that the parser has not taken,
* the parser is between chunks, and
* the cutter has finished the chunks taken: it has sent every word of every
  block that it dispatched (``BLOCKS_IN`` counts them). Blocks that a
  truncation cuts away, and the blocks of a chunk with a header error, are
  not dispatched and are not waited for.

The registered flag is 0 while the core is in reset: it clears at the third
rising ``clk`` edge after ``rst_n`` falls (two synchronizer stages, then the
flag). Because ``STOP`` in force at a chunk boundary holds ``s_axis_tready``
at 0, the flag stays 1 for as long as ``STOP`` stays in force. It falls in the
``clk`` cycle in which ``s_axis_tready`` rises again.

The chunk boundary is kept by ``s_axis_tlast`` alone. A beat with
``s_axis_tuser`` set that cuts a chunk short belongs to the chunk in progress
for ``STOP``: its chunk is taken to its ``tlast``. A beat without ``tlast``
that is discarded while a header is expected (a source that breaks the rule
of Resets after a core reset, for example) also opens a chunk for ``STOP``, so
``STOP`` then takes effect, and ``STOPPED`` rises, only after the next beat
with ``tlast``.

``s_axis_tready`` is a register. A header offered in the first cycle after a
``STOP`` update reaches the core can still be transferred, and its chunk is
then taken to its end before ``STOPPED`` rises.

The flag is brought into the ``pclk`` domain by a two-flip-flop synchronizer
without a reset, and ``STATUS`` returns the synchronizer's output with no wait
state. An APB reset alone leaves it as it is, so ``STOPPED`` keeps showing the
core's flag. A change
of the flag at a rising ``clk`` edge reaches ``STATUS`` at the second or third
rising ``pclk`` edge after it. In all, ``STOPPED`` reads 1 no later than one
``clk`` cycle and three ``pclk`` cycles after the condition first holds. It
reads 0 no later than three ``pclk`` cycles after the flag clears, which is
one ``clk`` cycle after ``STOP`` is cleared in the core, or the third rising
``clk`` edge after ``rst_n`` falls. A read that completes in between may
return either value.

``STOPPED`` shows only the input side. Blocks already dispatched are still
decoding in the lanes, or waiting for ``m_axis_tready``, when it rises. While
``m_axis_tready`` is held low, the lanes fill, the cutter waits for credits
and the input side stops in mid-chunk, so ``STOPPED`` then waits for the
output too. The
counters show when they are out: every block counted in ``BLOCKS_IN`` has
left once ``BLOCKS_OUT`` equals ``BLOCKS_IN`` in one snapshot. The integration
notes give the stop-and-drain sequence that firmware follows before it
switches the input stream or resets the core.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ``MINEXP`` write and a chunk header
     - a header transferred after the write's ``pready`` uses the new value,
       one transferred before the write began uses the old value, and one
       transferred in between may use either
   * - ``MINEXP`` write during a chunk
     - the chunk keeps the value sampled at its header
   * - ``CONTROL.STOP`` set during a chunk
     - the chunk is taken to its end; the next header is held back
   * - ``CONTROL.STOP`` write at a chunk boundary (``tlast`` of one chunk and
       the header of the next, back to back)
     - if ``STOP`` is in force in the core in the cycle of the ``tlast``
       transfer or earlier, the next header is held back; if its update
       arrives later, that header may be transferred, and its chunk is then
       taken to its end. Once ``STOPPED`` reads 1, no beat is transferred until
       ``STOP`` is cleared, and ``STOPPED`` stays 1 until then
   * - ``CONTROL.STOP`` write on an idle stream
     - ``s_axis_tready`` falls within one ``clk`` cycle of the update reaching
       the core; ``STOPPED`` then reads 1 within the delay given under
       Stopping the input, without any beat. A header offered in that one
       cycle can still be transferred, and its chunk is then taken first
   * - APB reset alone while ``STOPPED`` is 1
     - ``STOP`` takes its reset value 0, which reaches the core as an
       ordinary update; ``s_axis_tready`` rises, ``STOPPED`` falls, and the
       stream resumes with no beat added or lost
   * - core reset while ``STOP`` is in force
     - ``STOPPED`` reads 0 from at most three ``pclk`` cycles after the flag
       clears at the third rising ``clk`` edge after ``rst_n`` falls; after
       the release the core fetches
       ``STOP`` = 1 with the other settings, keeps ``s_axis_tready`` at 0,
       and ``STOPPED`` reads 1 again
   * - ``STATUS`` read in the cycle in which ``STOPPED`` changes
     - the order is free: the read returns the old or the new value of
       ``STOPPED``, and the other bits as they are
   * - counter read and a counting event in the same ``clk`` cycle
     - the order is free: the value includes the event or not
   * - counter read during a core reset
     - as stated under Counter reads
   * - settings write during a core reset
     - completes, and is fetched by the core when it leaves reset
   * - settings write and an APB reset
     - the write is abandoned; the registers take their reset values, which
       reach the core as an ordinary update. Until then the core holds the
       previous settings or the written ones whole

Resets
------

Each reset is synchronized into its own clock domain, assertion and release
alike, by two flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - behaviour
   * - ``rst_n`` low
     - within 4 ``clk`` cycles ``s_axis_tready`` and ``m_axis_tvalid`` are 0.
       Every chunk and block in flight is dropped, and no partial block is
       output later. The counters are cleared. The settings in the core are
       invalid.
   * - ``rst_n`` released
     - the core requests the settings from the APB side. ``s_axis_tready``
       rises once they have arrived (``STATUS.CORE_READY`` then reads 1), and
       the first beat taken must have ``s_axis_tuser`` set.
   * - ``presetn`` low
     - within 3 ``pclk`` cycles the registers take their reset values and
       ``pready`` is 0. An APB transfer in progress is abandoned.
   * - ``presetn`` released
     - the reset values reach the core as an ordinary settings update:
       ``STOP`` = 0 applies as soon as it arrives, and ``MINEXP`` from the
       next chunk header. No transfer on either stream is added, lost or
       changed. ``SETTINGS_BUSY`` reads 1 from the release until they have
       reached the core, or until the core's side has acknowledged them while
       the core is in reset.
   * - both
     - the two above, in any order and with any overlap

Minimum reset lengths:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - reset
     - minimum
     - what it must cover
   * - ``rst_n``
     - 8 ``clk`` cycles
     - two synchronizer stages, the lanes' own reset register, and one cycle
       of reset at every flip-flop, with margin
   * - ``presetn``
     - 4 ``pclk`` cycles
     - two synchronizer stages and one cycle of reset

A handshake in flight needs no longer reset: each side's handshake state after
its own reset is consistent with whatever the other side holds.

``pclk`` must run while ``presetn`` is low. It may stop while ``presetn`` is
high, no APB transfer is in progress and ``SETTINGS_BUSY`` reads 0. The
streams run without it, but after a core reset ``s_axis_tready`` rises only
once the settings have been fetched over ``pclk``.

An APB access may start in the first ``pclk`` cycle after ``presetn`` is
released, and an input beat may be offered in the first ``clk`` cycle after
``rst_n`` is released. It is taken once ``s_axis_tready`` is 1.

Scan
----

In scan shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain
``4*l + c`` (``c`` = 0 to 3) runs through lane ``l``. Chains ``4*LANES`` to
``4*LANES + 2`` run through the top's ``clk`` flip-flops, and chain
``4*LANES + 3`` through its ``pclk`` flip-flops. Synchronizer flip-flops are not
on any chain. In functional mode ``scan_en`` must be 0, and ``scan_out`` is
undefined.
