mdc_top outline from the partition sizes
========================================

The top's outline is computed from the partitions' LEF sizes by
flow/mdc_top/outline.tcl, following doc/spec.rst, section Outline. Every
channel is set one M4/M5 pitch under 12 um (11.952 um), because place_macro
moves a partition up or right by less than one pitch to put its pins on the
top's tracks. The west margin between the die edge and the port strip is
0.5 um, for the straight lsu_* stubs. W is rounded down to 50 nm, so that 1.4 W
and 1.26 W fall on the 1 nm grid::

    B = 11.952 + h + 11.952 + h + 11.952        (h: bank height)
    W = floor(B / 1.26, 0.05)
    A = 1.4 W,  B = 1.26 W = 0.9 A
    east margin = W - (0.5 + s + 11.952 + b + 11.952 + b)   (s: strip width, b: bank width)
    strip height <= last row boundary under B - 11.952

The east margin must lie between 0.15 um (the room for snapping) and 12 um, and
the strip must end within one channel of B's north edge.

Partitions as placed
--------------------

The first placed partitions did not close the outline. The bank had grown from
the planned 117 x 154 um, so B grew with it, while the port strip kept the
height of the plan::

    outline: partitions too wide by 0.470 um for W = 299.700
    outline: port strip ends 31.140 um below B's north edge

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - size (um)
     - plan
     - placed partitions
     - needed
   * - bank (b x h)
     - 117 x 154
     - 130.464 x 170.910
     - 130.464 x 170.910
   * - port strip (s x height)
     - 14 x 333
     - 14.688 x 334.530
     - at most 14.218 x 365.508
   * - W x A, B
     - 273 x 382.2, 344
     - 299.7 x 419.58, 377.622
     - 299.7 x 419.58, 377.622

The bank's aspect (height over width 1.31) closes the outline with a strip of
about 13.5 um. Only the strip has to change. At its present area (4,914 um2) a
strip of 13.5 x 365.3 um fits, which keeps its utilization. In general the strip
is 2 h + 23.904 um high, less the rounding of W and B's last part row, and it is
at most W - 2 b - 24.554 um wide.

The abstracts that the partition flow wrote next (bank 129.006 x 173.340 um,
strip 11.448 x 334.530 um) give W = 303.6 um and B = 382.536 um, and still fail
on the strip::

    outline: port strip ends 36.054 um below B's north edge

Both of these close the outline, as computed by the same procedure:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - bank (um)
     - strip (um)
     - W x A, B (um)
     - east margin (um)
   * - 129.006 x 173.340, as now
     - 10.368 x 370.170
     - 303.6 x 425.04, 382.536
     - 10.816
   * - 131.490 x 170.100 (aspect 1.29)
     - 10.530 x 363.780
     - 298.45 x 417.83, 376.047
     - 0.536

The first keeps the bank and wastes a 10.8 um strip at the east edge. The
second reshapes the bank at the same area and gives the smaller outline.

What was not checked
--------------------

The sizes come from the partitions' placed databases, through abstracts written
in a scratch folder. The top has not been run with a port strip that the port
flow built at the needed size. The placement runs in mdc_top_place.rst use a
stand-in strip LEF of 13.608 x 365.310 um with the real port's pins on the
edges that doc/spec.rst gives.
