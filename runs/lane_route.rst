Lane clock tree and routing
===========================

The lane was taken from placement through the clock tree, global and
detailed routing, fill and GDS (``make route-lane``), from commit b7e2df0.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
     - notes
   * - placed
     - +59.8
     - 
     - 
     - 
     - ideal clocks
   * - clock tree
     - +27.9
     - +19.1
     - +242
     - +5.2
     - skew 6.5 ps, latency 201 to 208 ps, 877 hold buffers
   * - global route
     - -4.1
     - +19.7
     - +256
     - +5.9
     - overflow 0
   * - after repair
     - +30.0
     - +19.6
     - +250
     - +6.2
     - overflow 0
   * - routed and filled
     - +36.7
     - +19.8
     - +255
     - +5.2
     - 0 router violations, 175 mm of wire

The first global routes overflowed at the mouths of the 6 um channels between
facing tile banks (117% at the tightest). M1 was opened to signals and M2's
adjustment lowered to 0.05, which routed with no overflow. The SRAM views'
M4 pins sit between the platform's M4 tracks, which stopped detailed routing
on the mirrored banks; the route stage lays M4 tracks through the pin
centres, and moves cells out of a 4 um zone at each channel mouth. Wider bank
channels and macros placed on the tracks would remove both workarounds at the
next floorplan change.

An earlier run failed the sign-off electrical check on nine to eighteen pins
of the ``scan_en`` tree at SS (0.329 ns against 0.32 ns): the tree is held
constant by case analysis in every mode, so repair never saw its slew. It is
now repaired with the case analysis lifted.

The sign-off slack, electrical and clock checks then passed:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - SS
     - +0.0437
     - +0.0199
   * - func
     - TT
     - +0.2288
     - +0.0110
   * - func
     - FF
     - +0.2657
     - +0.0049
   * - shift
     - SS
     - +5.237
     - +0.0199
   * - shift
     - FF
     - +5.338
     - +0.0049

Clock skew was 19 ps, port skew 5.4 ps and clock slew 35.5 ps. The hold
margin at FF is 4.9 ps, less than the 4 to 6 ps that flat timing has shown
inside a block elsewhere, so it needs more room before the top is closed.
The GDS was not checked by DRC or LVS in this run, and the top's lane views
still come from the placed lane.
