Detailed route at the bank pins
===============================

The first detailed route, on the blockages of the global route record, left
2,827 violations after six rounds, when the count stopped falling::

    Violations left: 1319 Metal Spacing on M4, 406 Lef58SpacingEndOfLine on M4, 393 Lef58EolKeepOut on M4,
    301 Short on M4, 203 Corner Spacing on M4, 46 Lef58EolKeepOut on M5, 33 Short on M5, 32 DeadEnd.
    [WARNING DRT-9910] 2827 violations are left after 6 rounds; this layout does not close.

Nearly all lay along the pin edges of four of the eight bank columns: the
MY banks of pairs 1 and 3 and the R0 banks of pairs 2 and 3. Pair 0 and the
other two edges were clean. The shorts were between a pin's M4 landing and
the bank's M4 supply bar, which starts 24 nm inside the pin::

    violation type: Short
        srcs: net:_009376_ net:VSS
        bbox = (149.2400, 2.2080) - (149.2570, 2.2320) on Layer M4

The router lands on a pin from the M5 track inside it, and the M4 landing
reaches 61 nm past the via. Whether that meets the supply bar depends on
where the M5 and M3 tracks fall against the bank's edge, and at a pair pitch
of 27.02 um every pair has a different offset. Routing with the option that
lets wires leave the tracks changed nothing (2,831 violations).

The pairs now stand 27.072 um apart, 188 times the common pitch of 0.144 um
of the M3, M4 and M5 tracks, and the row starts at the offset of the clean
pair 0 (0.028 um past that grid). The channel grows from 10.3 to 10.352 um.

.. list-table::
   :header-rows: 1

   * - pairs
     - violations after routing
     - rounds
   * - 27.02 um apart
     - 2,827
     - 6, not converging
   * - 27.02 um, wires off the tracks allowed
     - 2,831
     - 6, not converging
   * - 27.072 um, on the track grid
     - 0
     - 6

The rule behind the clean offsets was not worked out. A bank of another
size, or a move of the tracks, needs the offset found again.
