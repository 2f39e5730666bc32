mdc_top placement, revisions A and B
====================================

Both revisions were taken through detailed placement with
``make place-mdc_top REVISION=A`` and ``REVISION=B`` on 4 cores, B from A's
netlist, and measured with ``make timing-mdc_top`` and ``make check-mdc_top``.

The partitions were not yet at the size that closes the outline (see
mdc_top_outline.rst). The runs used the bank's abstract and both partitions'
timing views written from their placed databases, and a stand-in LEF of
13.608 x 365.310 um for the port strip with the port's real pins on the edges
that doc/spec.rst gives. Parasitics are estimated from placement. Every slack
below is therefore an estimate.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A
     - B
   * - outline (um)
     - 299.700 x 419.580
     - 299.700 x 377.622
   * - channels (um): crossbar, centre, south, middle, north
     - 11.976, 11.952, 11.952, 11.964, 11.886
     - the same
   * - west and east margin, strip to B's north edge (um)
     - 0.528, 0.708, 0.360
     - the same
   * - top cells after synthesis / placed, without taps
     - 17,962 / 20,719
     - 17,962 / 20,745
   * - cells in the band or over a partition
     - 0
     - 0
   * - worst slack, all paths (ps)
     - -135.3
     - -142.4
   * - top's own paths, scan_en held at 0: WNS / TNS (ps), failing
     - -93.5 / -15,010, 443
     - -100.8 / -11,164, 378
   * - into and out of partitions, scan_en held at 0: WNS / TNS (ps)
     - -65.0 / -115
     - -70.0 / -236
   * - rst_n to the AXI4 valids, maximum delay (ps)
     - -37.3
     - -25.6
   * - AHB-Lite domain, hclk (ps)
     - +696.0
     - +681.4

``make check-mdc_top`` passed on the two placed databases::

    outline A 299.700 x 419.580 um, B 299.700 x 377.622 um
    1288 west and south pins identical in A and B, 690 AXI4 pins in A
    top floorplan: pass

Worst paths
-----------

As constrained, the worst paths start at scan_en, whose functional constraint
is a 500 ps input delay to the 3,301 scan enables of the top and to the five
partitions. Held at 0 (in the report only), the top's own worst paths start at
AXI4 inputs: axi_arready to the AR address registers in A, and axi_rvalid to
the fill data registers in B. Each input reaches hundreds of register enables
in the manager, after the wire from the north edge to the middle channel (about
270 ps of buffers in A)::

    axi_arready (in)                              467.15
    place14727/Y (BUFx6f_ASAP7_75t_SL)            599.26
    place11302/Y (BUFx3_ASAP7_75t_L)              918.59
    u_axi_mgr.axi_araddr[13]$_DFFE_PP_/D         1039.64   slack -93.46

The worst path into a partition is the return handshake: u_port/ret_hold[1]
through the return crossbar to u_bank1/ret_pop. The port's clock-to-output is
247 ps, the crossbar 215 ps, and the wire from the crossbar channel to the east
column 275 ps (slack -65.0 ps in A, -70.0 ps in B).

Fixes made while getting here
-----------------------------

The band above B's north edge is a hard placement blockage in A. Global
placement still left 271 to 517 cells there, drawn by the AXI4 pins, and
detailed placement (100 rows of reach) could not legalize them::

    [INFO DPL-0034] Detailed placement failed on the following 106 instances:
    [ERROR DPL-0036] Detailed placement failed.

After global placement those cells are now set down at the band's lower edge.
The taps and row ends that tapcell put under the blockage failed the placement
check (DPL-0033, 1,004 instances), so they are removed after tapcell, and the
band needs its taps again when decap and filler go in. The blockage starts at
the last row boundary under B's north edge, because a row across that edge
failed the same check.

The flow's buffers on the lsu_* ports stand in a channel far from both the pin
and the strip's pin, so they are taken off after global placement. The first
attempt used remove_buffers with the 1,154 instance names, which took out all
6,992 buffers of the design (``[INFO RSZ-0026] Removed 6992 buffers.``). The
buffers are now removed and the nets joined again in odb.

In B, the macro placer stopped on the strip with its 10 um halo
(MPL-0006, 385.31 um against a core of 377.46 um) before finding every
partition fixed. MACRO_PLACE_HALO is 2 um now. The strip must also end at B's
last row (377.46 um), because place_macro keeps a partition inside the core
(MPL-0034).

Not run or not checked
----------------------

Clock tree, routing, hold, IR drop and sign-off were not run. The top's scan
chains 20 to 22 are not stitched. Global routing congestion of the channels is
unknown. The cell count after synthesis (17,962) is above the specification's
14,667 for the top.
