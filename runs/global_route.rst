Global route at the bank channels
=================================

The first global route of the clocked block ended 130 tracks over the
router's derated capacity on 129 gcell edges, 124 of them on M6, and 53 over
after the repairs on global routes::

    M6              342588        155887           45.50%             2 /  0 / 124
    Total          2575264        753751           29.27%             3 /  1 / 130
    [INFO GRT-9011] Tightest area (122.0, 6.8) (124.3, 9.1) um: 104% of what detailed routing can fill

Every edge over capacity lay in a bank channel, at the pin edge of a bank,
or in the rows in front of a channel's mouth under the north bank row. The
placer had filled the channels with logic: one channel of the north row held
1,245 cells, 248 of them taps and 128 write-mask ties, and one of the south
row 1,496, with adders of the accumulator among them.

Partial, soft placement blockages were added in the floorplan. Each channel
takes at most 30% of cells, so the write-mask ties still fit, and a strip
in front of each bank row at most 60%.

.. list-table::
   :header-rows: 1

   * - blockages
     - over capacity, first route
     - after repair
     - tightest area
   * - none
     - 130 tracks on 129 edges
     - 53
     - 104%
   * - channels at 30%
     - 29
     - 22
     - 109%, under bank 10's channel mouth
   * - channels, and 16 um around each mouth at 50%
     - 24
     - 12
     - not recorded
   * - channels, and an 8 um strip along each row at 50%
     - 24
     - 5
     - 112%, between the rows
   * - channels, and a 6 um strip at 60%
     - 12
     - 5
     - 109%
   * - the same with one site of padding on every cell
     - 26
     - 18
     - 111%

Padding spreads the whole die and was dropped. After the bank pairs were set
on the track grid (see Detailed route at the bank pins), the route ends with
11 edges one track over the derated capacity, all of them with free tracks,
at the pin edges of the R0 banks in the north row and at one channel mouth::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

No edge is short of tracks, and detailed routing closes without a violation.
The derated overflow at the pin edges comes from gcells that lie mostly
inside a bank, where M2 to M4 are blocked, and was left.
