Grid track use on M6 and M7
===========================

The die has no M8 or M9, so the IOTLB takes its supply only at the ends of its M7 straps on the north and south
edges, where the chip's grid meets them. M6 ties the M5 straps to M7, and both layers also carry the block's
signals and clock wires. The specification allows the grid at most 30% of the tracks on each of the two layers.
The figures below are measured on run r26, the database of release 1.3 (commit 8d01ebc, SIGNOFF PASS) by
``make handoff-figures``, which runs ``scripts/check_grid_tracks.tcl`` and reads the final database and DEF. Coordinates are in um from the southwest corner of the block placed in R0.

Straps and rails
----------------

The power grid script builds the grid below. An offset is measured from the core corner (2.16, 2.16) to the centre
of the first strap, which is VSS on M5, M6 and M7. The spacing is the gap between a VSS strap and the VDD strap
next to it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 12 12 12 22

   * - Layer
     - Direction
     - Width
     - Pitch
     - Spacing
     - Offset
     - Extent
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     -
     - 0
     - Rails on the cell rows
   * - M5
     - vertical
     - 0.120
     - 2.16
     - 0.960
     - 0.396
     - Core
   * - M5 over macros
     - vertical
     - 0.216
     - 1.08
     - 0.324
     - 0.150
     - Each macro and its 2.16 um halo
   * - M6
     - horizontal
     - 0.288
     - 3.84
     - 1.632
     - 0.416
     - Core width, 49 VSS and 48 VDD
   * - M7
     - vertical
     - 0.544
     - 3.84
     - 1.376
     - 0.992
     - Full die height, 72 VSS and 72 VDD

Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7 (cuts at 0.34 x 0.08 um), and the macros' M4 supply bars to
the M5 straps above them. Every M6 and M7 strap is centred on a routing track.

Track use
---------

A track counts as used where a supply shape, widened on each side by the layer's minimum spacing (0.032 um),
covers its centre line. ``scripts/check_grid_tracks.tcl`` counts this over the whole die and fails above 30%.
``make check-grid-tracks`` runs it on ``build/iotlb/6_final.odb``. For another database, set ``CHECK_DB`` and run
``openroad -exit -no_init -no_splash -threads 1 scripts/check_grid_tracks.tcl``. On r26 it reports:

.. code-block:: text

    PASS M6: 485 of 2970 tracks under supply shapes (16.3%, limit 30%), 97 shapes, spacing 0.032 um
    PASS M7: 1296 of 4381 tracks under supply shapes (29.6%, limit 30%), 144 shapes, spacing 0.032 um

An M7 strap covers 9 tracks and an M6 strap 5. In each 3.84 um pair pitch (60 tracks) the grid therefore takes 18
tracks of M7, which is 30.0% of the core, and 10 of M6. The limit leaves room for only two more M7 straps of this
width over the whole die, so a wider strap or a denser pitch on M7 breaks it.

Room for signals and the clock trunk
------------------------------------

.. list-table:: Free tracks and routed wire (r26)
   :header-rows: 1
   :widths: 12 18 26 22 22

   * - Layer
     - Free tracks
     - Free run between straps
     - Signal wire
     - Clock wire
   * - M6
     - 2,485 (83.7%)
     - 25 tracks, 1.568 um
     - 118.0 mm (16.9% of the free track length)
     - 1.090 mm
   * - M7
     - 3,085 (70.4%)
     - 21 tracks, 1.312 um
     - 17.1 mm (2.9% of the free track length)
     - 0.013 mm

The wire lengths are summed from the routed DEF, with the nets marked ``USE CLOCK`` counted as clock wire. The r26
clock tree runs mostly on M2 to M5, with 2.7% of its 40.8 mm on M6 and almost none on M7. A
trunk at twice the minimum width and spacing takes 3 of the 21 free tracks between two M7 straps, so a trunk from
the southwest corner to the macros in the northeast fits beside the grid on either layer.

Strap ends on the north and south edges
---------------------------------------

Every M7 strap runs from y = 0 to y = 190.080 and ends in a supply pin on both edges. The chip's M7 straps must
meet them with the same centres and at least the same width. In the table, k counts the straps of each net from 0
to 71, west to east.

.. list-table:: M7 strap ends (r26)
   :header-rows: 1
   :widths: 10 10 10 24 24 22

   * - Net
     - Straps
     - Width
     - Left edge of strap k
     - Centre of strap k
     - First and last centre
   * - VSS
     - 72
     - 0.544
     - 2.880 + 3.84 k
     - 3.152 + 3.84 k
     - 3.152, 275.792
   * - VDD
     - 72
     - 0.544
     - 4.800 + 3.84 k
     - 5.072 + 3.84 k
     - 5.072, 277.712

Each pin shape reaches 1.000 um into the block from the edge (y = 0 to 1.000 and y = 189.080 to 190.080). In r26
each end also carries a second pin shape, 0.032 um deep, inside the first, so the LEF lists 288 shapes for each
net. The centres lie on the M7 tracks (0.016 + 0.064 n), and the outermost straps end 2.880 um from the west edge
and 2.384 um from the east edge.

The M6 straps are not supply pins and meet no edge. They run from x = 2.496 (VSS) or 3.576 (VDD) to x = 276.936
(VSS) or 278.016 (VDD), with centres at y = 2.576 + 3.84 k for VSS and 4.496 + 3.84 k for VDD. The chip's grid
therefore needs no alignment on M6.

The coordinates were read from the VDD and VSS special wires and pins of the r26 database
(``6_final.odb``), and they agree with the supply pins of the LEF abstract.
