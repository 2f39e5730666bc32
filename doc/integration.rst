Charmeuse-MDC integration notes
===============================

Charmeuse-MDC is placed once per core, beside the core's L1 data cache, and
connects to the load-store unit on its west edge, to the L2 slice over AXI4 on
its north edge, and to the AHB-Lite fabric and the test controller on its south
edge. It is delivered in two revisions of one outline. The ports and registers
are specified in the interface document (Charmeuse-MDC interface) and the
design in the specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - clock
     - func
     - shift
     - note
   * - clk
     - 1.0 GHz
     - 100 MHz
     - the core clock, also the clock of the AXI4 port
   * - hclk
     - 400 MHz
     - 100 MHz
     - the AHB-Lite fabric clock, asynchronous to clk

Timing assumes 30 ps setup uncertainty on clk, 75 ps on hclk and 8 ps hold
uncertainty on both. The block has no generated clocks. Every crossing between
the two clocks is inside the block, and the chip needs no constraint between
them beyond declaring them asynchronous.

The insertion delay of the routed top on the current RTL is not yet recorded.
It will be in the top's final report once A and B are routed. The only routed
top so far is revision A of the third pass, on the RTL and partitions of that
pass, and the run record "Third pass of the top, and an ECO of the partitions"
gives these clk arrivals for it:

.. list-table::
   :header-rows: 1
   :widths: 10 38 24 28

   * - corner
     - registers
     - clk arrival
     - section of the record
   * - slow
     - the top's own registers
     - 646.2 to 773.4 ps, mean 694.1 ps
     - Routed top, revision A
   * - slow
     - every clk register of the flat design, with the 2,897 registers at
       the top's ports between 505.8 and 792.2 ps
     - mean 711.7 ps
     - Targets that sign-off does not measure
   * - fast
     - every clk register of the flat design
     - mean 446.1 ps
     - Targets that sign-off does not measure
   * - typical
     -
     - not recorded
     -

On the current RTL, after the clock tree and before detailed routing, the
mean was about 690 ps (run record "Seventh pass: fixed bank outline, registered
B handshake, top on the new partitions", section Top on the new partitions). No
record gives the insertion delay of hclk.

Resets
------

rst_n resets the core domain and hresetn the fabric domain. Both are active
low, may be asserted asynchronously, and are released into their clocks inside
the block. Each must be held low for at least four cycles of its own clock, with
both clocks running.

rst_n must also reset the L2's AXI4 interface to this block, because AXI4 resets
both ends together and the block drops every outstanding transaction at a core
reset. A core reset also discards the dirty metadata in the cache, so software
must not expect metadata written before a core reset to reach memory. A clean
command before the reset avoids that (section Software).

The load-store unit must hold every lsu valid low while rst_n is low, so it
should be reset by the same rst_n as the core. A request offered in the cycle
in which rst_n falls could otherwise be taken inside the block although ready
is already low at the pin.

The lsu ready outputs and the AXI4 valids fall as soon as rst_n falls. An
AHB-Lite transfer gets ERROR while the core domain is in reset, and until the
core's synchronized reset, brought into hclk, shows the core domain out of
reset, which is up to three hclk cycles after rst_n rises. It then waits while
the reset notice is acknowledged and completes normally. A fabric reset alone
leaves the core domain and its traffic running.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - layer
     - pins
   * - west
     - M4
     - lsu ports, along the port partition, and clk and rst_n near the
       south-west corner
   * - north
     - M7
     - AXI4 ports, grouped over the middle of the edge in the order of the
       interface document
   * - south
     - M5
     - AHB-Lite ports, hclk and hresetn at the west end, then scan_en,
       test_mode, scan_in and scan_out

The exact coordinates are in the delivered LEF, and by port and bus in the pin
map, which scripts/pin_map.py generates from the placed floorplans of A and B
(make -f mk/top.mk pin-map).

Timing budgets
--------------

Top ports
~~~~~~~~~

The block is timed with the external delays below, which the chip must meet on
its side, and with the drivers and loads given in section What the chip
provides. The time left inside is the clock period less the external delay and
the setup uncertainty. Every minimum delay is 0 ps.

The delays count from the mean clock arrival at the top's own registers, not
from the edge at the clock pin. Each SDC takes its reference from
at_mean_arrival in the sign-off's sdc.tcl. Once the clock tree is built, this
names the register of the clock whose arrival is nearest the mean of all its
registers at every corner, and the budgets of that clock are set against that
register's clock pin. The partitions and the clock gates do not count towards
the mean. Before the tree, with ideal clocks, the delays count from the ideal
edge. A budget of 650 ps therefore means 650 ps after the clock reaches the
block's registers on average, and the chip's registers at an interface must be
balanced against that arrival (section Clocks).

In the port names L stands for each of ld0, ld1 and st, and N for each of ld0
and ld1, as in the interface document.

Load-store unit, on clk:

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 28

   * - ports
     - external delay
     - inside
     - note
   * - lsu_L_valid, lsu_L_vaddr, lsu_L_paddr, lsu_L_size, lsu_L_base,
       lsu_L_bound, lsu_L_tag, lsu_st_meta
     - 650 ps
     - 320 ps
     - into the accept registers at the west edge
   * - lsu_L_ready, lsu_L_chk_valid, lsu_L_chk_fail, lsu_N_ret_valid,
       lsu_N_ret_meta, lsu_N_ret_tag
     - 650 ps
     - 320 ps
     - from registers at the west edge, ready through its reset gate

AXI4, on clk:

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 28

   * - ports
     - external delay
     - inside
     - note
   * - every axi input
     - 450 ps
     - 520 ps
     - rdata and rid go only into the read register beside the north pins, which loads while rready is high
   * - every axi output
     - 450 ps
     - 520 ps
     - arvalid, awvalid and wvalid through their reset gates

AHB-Lite, on hclk:

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 28

   * - ports
     - external delay
     - inside
     - note
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata,
       ahb_hready
     - 1,250 ps
     - 1,175 ps
     -
   * - ahb_hreadyout, ahb_hresp, ahb_hrdata
     - 1,250 ps
     - 1,175 ps
     -

Scan, half a cycle of each clock's functional period:

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - ports
     - external delay
     - inside, func
     - inside, shift
   * - scan_in[21:0], on clk
     - 500 ps
     - 470 ps
     - 9,470 ps
   * - scan_out[21:0], on clk
     - 500 ps
     - hold only
     - 9,470 ps
   * - scan_in[22], on hclk
     - 1,250 ps
     - 1,175 ps
     - 8,675 ps
   * - scan_out[22], on hclk
     - 1,250 ps
     - hold only
     - 8,675 ps
   * - scan_en, test_mode
     - constant
     - held at 0
     - held at 1

scan_out has no meaning in func, so the func constraints keep only its hold
check.

Resets:

.. list-table::
   :header-rows: 1
   :widths: 44 16 12 28

   * - path
     - input delay
     - bound
     - note
   * - rst_n to every endpoint
     - 0 ps, clk
     - 1,000 ps
     - no hold check
   * - rst_n to lsu_L_ready
     -
     - 400 ps
     - pin to pin, func only
   * - rst_n to axi_arvalid, axi_awvalid, axi_wvalid
     -
     - 600 ps
     - pin to pin, func only
   * - hresetn to every endpoint
     - 0 ps, hclk
     - 2,500 ps
     - no hold check

The resets are asynchronous, so each has a bound of one functional period of
its domain instead of a budget. Their input delays count from the ideal edge,
because an input delay with a reference pin would add that register's clock
latency, which -ignore_clock_latency does not remove. The two pin-to-pin
bounds are those of the output reset gates, which the chip sees as ready and
the AXI4 valids falling at most 400 ps and 600 ps after rst_n falls.

The shift constraints keep all these delays and bounds against the 10 ns shift
period, except the two bounds of the output reset gates, which test_mode holds
open.

Partitions
~~~~~~~~~~

The bank and the port are timed against budgets at their own pins, counted in
the same way from the mean clock arrival at the partition's own registers. The
last column is the split of the outside part of the cycle as the SDC gives it,
in ps. The shift constraints of both partitions keep these budgets.

mdc_bank, on clk:

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - ports
     - in
     - out
     - split
   * - req_valid, req_slot
     - 650 ps
     -
     - port issue register and output 300, grant against the credits 200,
       wire to the bank 150
   * - req_ld0_*, req_ld1_*, req_st_* (request fields)
     - 650 ps
     -
     - port issue register and output 300, broadcast wire to the bank 350
   * - req_credit
     -
     - 500 ps
     - wire to the crossbar 200, credit count setup 300
   * - ret_valid, ret_lane, ret_marked, ret_repeat, ret_meta, ret_tag
     -
     - 650 ps
     - crossbar multiplexer 150, wire to the west strip 200, port return
       register input 300
   * - ret_pop
     - 360 ps
     -
     - crossbar pop register clock to output 100, wire back to the bank 260
   * - ret_marked_next
     -
     - 780 ps
     - bank B2 register and output buffer 220, wire to the crossbar, union
       and wire back to every bank 500, busy register and the return
       selects' next choice 280
   * - ret_busy_next
     - 720 ps
     -
     - the same path, seen from the receiving bank
   * - miss_ready, fill_valid, fill_data, evict_pop, wb_done
     - 500 ps
     -
     - half a cycle, AXI4 manager in the middle channel
   * - miss_valid, miss_line, fill_ready, evict_push, evict_valid,
       evict_line, evict_data
     -
     - 500 ps
     - half a cycle, AXI4 manager in the middle channel
   * - clean_walk in, clean_idle and clean_done out
     - 500 ps
     - 500 ps
     - half a cycle, registered on both sides
   * - rst_sync_n and scan_in in, scan_out out
     - 500 ps
     - 500 ps
     - half a cycle, registered in the top

mdc_port, on clk:

.. list-table::
   :header-rows: 1
   :widths: 36 10 10 44

   * - ports
     - in
     - out
     - split
   * - lsu_*
     - 670 ps
     - 670 ps
     - the top's 650 and 20 for the wire from the top's west pins to the
       strip
   * - req_ld0_*, req_ld1_*, req_st_*, req_older
     -
     - 700 ps
     - wire to the crossbar 150, grant against the credits 200, wire to the
       bank 200, bank queue setup 150
   * - req_grant
     - 585 ps
     -
     - issue register and output 300, wire to the crossbar 150, grant 135
   * - ret_ld0_*, ret_ld1_*
     - 700 ps
     -
     - bank return register and output 350, crossbar multiplexer 150, wire to
       the strip 200
   * - ret_hold, ret_hold_next
     -
     - 600 ps
     - crossbar lane select 200, wire to the banks' ret_pop 200, bank pop
       setup 200 (ret_hold_next goes to the banks' busy registers through
       the crossbar's union)
   * - cfg_enable
     - 300 ps
     -
     - register 100, wire 200
   * - cfg_offset
     - 450 ps
     -
     - register 100, wire to the strip 200, spare 150 for the top
   * - viol_*
     - 500 ps
     - 500 ps
     - half a cycle
   * - clean_stall in, clean_idle out
     - 500 ps
     - 500 ps
     - half a cycle, registered on both sides
   * - rst_sync_n and scan_in in, scan_out out
     - 500 ps
     - 500 ps
     - half a cycle, registered in the top

In func the port's raw rst_n has a bound of 350 ps pin to pin to lsu_L_ready,
for the reset gate and the wire up the strip to the store lane (300 um).

Two of the port's budgets were lowered from 650 ps. At 650 ps, req_grant
missed by 29.9 ps at the port's sign-off into the store queue's head payload,
while the top's tree left +69.6 ps at that pin. cfg_offset then missed by
34.2 ps into the store lane's offset copy, up to 300 um north of the pins. Both
figures are from the run record "Sixth pass: partitions on M2 to M6, first
sign-off of the new bank and port", section Port. At 610 ps the load grant into
the queue head still missed by 18.4 ps after the threshold-voltage ECO, while
the top had +37.0 ps at the pin after its tree, so req_grant now arrives at
585 ps (run record "Eighth pass", section Partitions). At 585 ps the port meets
setup at sign-off since the flow limits slew to 130 ps inside the strip (run
record "Eleventh pass", section Port). The top's share of a path
from one partition to another is given in the specification, section Timing
budgets.

Power
-----

The block has one supply, with the rails VDD and VSS. Static IR drop is limited
to 3% a rail, counted from the block's own power pins. The drops of the levels
add, so each partition is given 1.5% and the top 1.5% (specification, section IR
drop). Sign-off's ir check analyses each level at the typical corner (0.7 V)
with the switching activity of the workload run. The SRAMs are taken at full
rate, 4 mW for each fakeram_256x128 and 1.5 mW for each fakeram7_128x64, which
is 19 mW a bank, and at the top each partition is taken at its own sign-off
power.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - level
     - power
     - VDD drop
     - VSS drop
     - run
   * - mdc_bank, each
     - 49.2 mW
     - 0.38%
     - not recorded
     - mdc_bank, seventh pass, f61c3cf, fixed core, setup margin 10 ps
       (sign-off, run record "Seventh pass", section Partitions)
   * - mdc_port
     - 12.6 mW
     - 0.36%
     - not recorded
     - mdc_port, seventh pass, f61c3cf, cfg_offset 450 ps (as above)
   * - mdc_top
     - 21.4 mW, own cells
     - 0.82%
     - 0.72%
     - routed top A of the third pass (run record "Static IR drop of the top,
       own check against sign-off", sections Runs and Cause)
   * - mdc_top, whole block
     - 226.2 mW
     -
     -
     - mdc_top A, third pass, own clock trunk, hold repaired, routed
       (sign-off)

The top's figures were measured on the routed top of revision A from the third
pass, with the RTL and the partitions of that pass. The top has not been routed
on the current RTL, so neither its power nor its drop has been measured on a
routed top of the current design, and revision B's have not been measured at
all. The seventh pass did not record the partitions' drop on VSS. The same
record gives the partitions' sign-off figures of that time, 0.42% on VDD and
0.35% on VSS for the bank and 0.69% and 0.33% for the port, and with the top's
share the drop through the levels was 1.51% on VDD and 1.07% on VSS, against 3%
(section Recommendation). The sum adds the top's drop to the larger partition
drop of each rail.

On that database VDD and VSS each enter the top on 28 M7 straps, which are the
block's supply pins, and V6 arrays join the partitions' M6 supply pins to them.
Both worst VDD nodes lie in the centre channel, which has one VDD M7 strap
against two for VSS. The figures hold for the workload's activity, and write
data that toggles more raises the channel's drop in proportion. The project's
own targets check gave 3.82% on VDD and 2.69% on VSS on the same database with
0.2 toggles a cycle on every input, and the record traces the whole difference
to that activity. That check now takes each level's sign-off figure.

Scan
----

Scan is full and muxed, with every flop an SDFH scan flop, and the flops form 23
chains, each within one clock domain and one level. Chain n runs from
scan_in[n] to scan_out[n]. Each level stitches its own chains by location after
global placement. The partitions' chains 0 to 19 pass through the top as wires,
and the top's flow stitches only chains 20 to 22.

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 28

   * - chains
     - level
     - clock
     - length, second full pass
   * - 0 to 3
     - u_port
     - clk
     - 616 or 617 each
   * - 4 to 7, 8 to 11, 12 to 15, 16 to 19
     - u_bank0, u_bank1, u_bank2, u_bank3
     - clk
     - 1,794 each
   * - 20, 21
     - top
     - clk
     - 1,586 and 1,587
   * - 22
     - top
     - hclk
     - 171

The lengths are those that the scan shift check traced on the RTL of the second
full pass (run record "Second full pass, revision A, from an empty build
folder", section Sign-off of the top). The check on the third pass's routed top
traced the same 34,515 sequential cells and passed on all 23 chains, but records
no length per chain. The lengths on the current RTL are not recorded. The
stitch step of each level prints them with their parity. Every SDFH stage
inverts, so scan_out shows scan_in after as many shifts as the chain is long,
inverted when the length is odd.

The scan ports scan_en, test_mode, scan_in[22:0] and scan_out[22:0] are on the
south edge. The chains shift at 100 MHz on both clk and hclk, with scan_en and
test_mode held at 1. Every clock gate takes scan_en as its test enable, so
gated flops shift. test_mode bypasses the reset synchronizers and opens the
output reset gates, so resets and outputs are controlled from the pins in
test.

Only func and shift are constrained, so a capture cycle (scan_en 0 with
test_mode 1) is not a signed-off mode. scan_en is constant in both modes and
no path from it is timed, so the test controller must change it only at the
tester's pace.

Revisions A and B
-----------------

Revision A is W wide and 1.4W high. Revision B is the southern 90% of A's
outline, W wide and 1.26W high, and leaves the northern band free for the L2
slice. In the seventh pass, with the bank's core fixed at 128.250 x 169.290 um,
the placed A is 304.00 x 425.60 um (129,382 um2, under the specification's goal
of 130,000 um2) and the placed B is 304.00 x 383.04 um (run record "Seventh
pass", section Bank outline). The goal is judged by sign-off on the routed
top, which has not been run.

B keeps from A:

* the netlist of the top, from which B is placed,
* the bank and port partitions, as the same hardened blocks at the same
  coordinates and orientations, all within B's outline, so the logic and its
  timing inside them do not change,
* the west pins on M4 and the south pins on M5, at exactly A's coordinates,
* the AXI4 pins on M7, in the same order and at the same x coordinates.

B moves its north edge 42.56 um south, and the AXI4 pins with it. The top's own
cells, clock tree and routes are placed and routed for each revision on its
own. The top's floorplan check (make -f mk/top.mk check-mdc_top) on the placed
A and B of the seventh pass found the 1,288 west and south pins identical and
the 690 AXI4 pins in order, and the pin map lists them. In A, the band that B
gives up holds only M7 routes to the AXI4 pins, decap and filler.

Views
-----

Both revisions are delivered with these views, built by the repository's
Makefile:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - view
     - contents
   * - GDS
     - the full layout, partitions included, with the SRAMs as empty cells
   * - LEF
     - the abstract, with pins and blockages on M1 to M7
   * - Liberty
     - timing model of the top ports
   * - Verilog netlist
     - the top with its partitions, after scan insertion
   * - SPEF
     - parasitics of the routed top
   * - SDC
     - constraints for func and shift

SRAM views
~~~~~~~~~~

The banks' SRAM macros, fakeram_256x128 for data and fakeram7_128x64 for tags,
come from the kit with a typical-corner Liberty view only. The flow reads that
view at both of its corners, beside the platform's slow and fast cell
libraries. To cover the missing corners, the bank's func and shift constraints
derate the SRAM cells' delays by 10% (0.90 early, 1.10 late), where the other
cells have 5%. Sign-off reads the same constraints at every corner, and the
bank's timing views, which the top reads, are written from them. The SRAMs'
timing at the slow and fast corners is therefore an estimate, and so is every
slack on a path through an SRAM. The kit's macros have no layout either, so the
GDS holds them as empty cells.

Hand-off views
--------------

The views of a revision are built from its routed top and the routed
partitions with ``make handoff-A`` or ``make handoff-B``, and ``make handoff``
builds both. The top is taken from build/flow/results/asap7/mdc_top/REVISION
and the partitions from build/flow/results/asap7/mdc_bank/base and
mdc_port/base (PARTITION_VARIANT selects another variant). The views are
written to build/handoff/REVISION, which is not committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - mdc_top.gds
     - the top's 6_final.gds, into which the flow merges the partitions'
       layouts
   * - mdc_top.lef
     - the abstract of 6_final.odb from write_abstract_lef
       -bloat_occupied_layers, with every layer that the top uses obstructed
       over the whole block
   * - mdc_top_slow.lib, mdc_top_typical.lib, mdc_top_fast.lib
     - timing models of 6_final.odb with the flow's 6_final.spef, written by
       flow/mdc_top/timing_view.tcl
   * - mdc_top.v, mdc_bank.v, mdc_port.v
     - the 6_final.v netlists of the top and the partitions
   * - mdc_top_slow.spef, mdc_top_typical.spef, mdc_top_fast.spef
     - parasitics of 6_final.odb from extract_parasitics with the platform's
       rcx_patterns.rules
   * - mdc_bank.spef, mdc_port.spef
     - the partitions' 6_final.spef
   * - NAME.func.sdc, NAME.shift.sdc
     - the constraints of mdc_top, mdc_bank and mdc_port by mode, copied
       from constraints/
   * - README.txt, readback.log
     - a description of the folder and the result of the read-back

ASAP7 has a single RC corner, so the three SPEF files of the top hold the same
extraction, written once under each corner name. README.txt in the folder
says so. The SDC files source /opt/signoff/sdc.tcl for at_mean_arrival, which
is not part of the folder.

Each Liberty file is written in an OpenROAD session of its own, because with
several corners loaded the fast view gets the slow delays. Its constraints
leave out set_driving_cell, which write_timing_model would count into every arc
of the clock port. A session loads the platform's libraries of its corner and
the partitions' views of the same corner. The slow and fast sessions take them
from SLOW_LIB_FILES and FAST_LIB_FILES of the top's configuration. The typical
session reads the platform's TT libraries and, for each partition view that
ADDITIONAL_LIBS names, the typical view written beside it. The partition views
below were printed from each session's environment for revision A, when the
typical session was still given the typical views on the command line.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - corner
     - platform
     - partition views, configuration alone
     - partition views, hand-off
   * - slow
     - SS
     - mdc_bank_slow.lib, mdc_port_slow.lib
     - mdc_bank_slow.lib, mdc_port_slow.lib
   * - typical
     - TT
     - mdc_bank_slow.lib, mdc_port_slow.lib
     - mdc_bank_typical.lib, mdc_port_typical.lib
   * - fast
     - FF
     - mdc_bank_fast.lib, mdc_port_fast.lib
     - mdc_bank_fast.lib, mdc_port_fast.lib

Read-back
~~~~~~~~~

After building the views, ``make handoff-A`` runs ``make handoff-check-A``
(and B likewise), which reads each view once with the tool that takes it and
writes one PASS or FAIL line a view to readback.log. The target fails if any
line is FAIL. A check that cannot run, because a file is missing, a tool stops
early or its output is not understood, is a FAIL. The check builds nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - view
     - tool
     - passes when
   * - gds
     - KLayout
     - the layout has a top cell of the design's name
   * - lef
     - OpenROAD read_lef, after the platform's technology LEF
     - the LEF reads without error and holds the design's macro
   * - liberty_slow, liberty_typical, liberty_fast
     - OpenROAD read_liberty
     - library NAME_CORNER holds the design's cell with as many pins as the
       LEF, counting bus bits one by one and the supply pins in both
   * - netlist
     - OpenSTA
     - link_design leaves no black box, read_spef gives no warning, and
       report_parasitic_annotation lists no partially annotated driver and no
       unannotated driver that has loads

The netlist session reads the configuration's SLOW_LIB_FILES (the platform's
slow libraries and the partitions' slow views), the netlist, the slow SPEF and
the func SDC, with ::clock_tree_built set before the SDC and the clocks
propagated after it, and runs report_checks -path_delay max. Unannotated
drivers without loads (unused input ports and the clock tree's dummy loads)
have no wire to extract. Their number is printed with the worst setup slack,
which is reported and not judged.

``make handoff-check-case`` copies the Liberty files beside the first half of
the LEF and expects the check of that copy to fail with a FAIL lef line.

Trial on the port partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top had no routed database yet, so the hand-off has so far been exercised
only on the port partition. ``make handoff-test-mdc_port`` builds the same
views from build/flow/results/asap7/mdc_port/base into
build/handoff/test-mdc_port, without the partitions' netlists and SPEF, which
apply only to the top, and then runs the check and the check case there. The
run took 69 s on four threads and wrote this readback.log:

.. code-block:: text

   PASS gds: top cell mdc_port, 142 cells, 11.124 x 365.310 um
   PASS lef: macro mdc_port, 1837 pins, 11.124 x 365.310 um
   PASS liberty_slow: cell mdc_port in mdc_port_slow, 1837 pins as in the LEF
   PASS liberty_typical: cell mdc_port in mdc_port_typical, 1837 pins as in the LEF
   PASS liberty_fast: cell mdc_port in mdc_port_fast, 1837 pins as in the LEF
   PASS netlist: mdc_port linked, mdc_port_slow.spef read, 151 unannotated drivers, 0 of them with loads, 0 partially annotated, func setup worst slack -28.4 ps at the slow corner

The slack is that of the working copy of the port's func SDC on this layout
and is not a sign-off figure. The three Liberty files are identical to the
views in the port's results folder, which come from the same database, SPEF
and script. The check case ended as it must:

.. code-block:: text

   FAIL lef: read_lef failed (ODB-0292), see logs/readback_views.log
   FAIL liberty_slow: cell mdc_port has 1837 pins, and no LEF pin count to compare
   FAIL liberty_typical: cell mdc_port has 1837 pins, and no LEF pin count to compare
   FAIL liberty_fast: cell mdc_port has 1837 pins, and no LEF pin count to compare

The check was also run once on each of these inputs outside the build folder,
and failed every time.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - an empty folder
     - FAIL on all six views, each file missing
   * - an STA that exits at once
     - FAIL netlist, no result
   * - the port's SPEF cut inside a net
     - FAIL netlist at read_spef, syntax error
   * - the port's SPEF cut after a complete net
     - FAIL netlist, 8,440 unannotated drivers, 8,289 of them with loads

The hand-off of the top in A and B and ``make handoff-test-mdc_bank`` have not
been run. The typical and fast SPEF, the shift SDC and the partitions' netlists
and SPEF are written or copied but not read back, and the library choice of
the top's typical session has been checked only by printing it as above.

What the chip provides
----------------------

* Drivers at least as strong as BUFx4_ASAP7_75t_L on every input and loads of
  at most 10 fF on every output, as assumed in timing.
* clk and hclk as in Clocks, and rst_n shared with the L2's AXI4 interface to
  this block and with the load-store unit.
* The AXI4 signals that the block does not drive (the cache, protection, lock,
  QoS and region fields), tied as the chip's convention for the core's data
  accesses. The L2 must accept two-beat INCR bursts of 32 bytes with 2-bit IDs
  and full write strobes. Its error responses are ignored by the block.
* An AHB-Lite decoder giving the block a 256-byte window. HPROT, HBURST and
  HMASTLOCK are not connected, and only word transfers are accepted.
* Power on the block's M7 straps from the chip grid above (section Power).
* scan_en and test_mode from the test controller, both 0 in functional use,
  and the 23 scan chains connected to it (section Scan).

Registers
---------

The AHB-Lite registers are 32-bit words at the offsets below. Reserved bits
read 0 and ignore writes. An access to any other offset, with a size other
than word or with haddr[1:0] not 0, gets ERROR. The response of each transfer
and the effect of each reset are given in the interface document, section
Registers.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 8 58

   * - offset
     - register
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - RW
     - 0x0
     - ENABLE [0], checks and metadata accesses on
   * - 0x04
     - SHADOW_LO
     - RW
     - 0x0
     - offset[31:12] in [31:12], staged until the next SHADOW_HI write, reads
       the offset in use
   * - 0x08
     - SHADOW_HI
     - RW
     - 0x0
     - offset[47:32] in [15:0], a write sends the whole offset
   * - 0x0C
     - VIOL_STATUS
     - R, W1C
     - 0x0
     - VALID [0], written 1 to clear the record, LANE [2:1] (0 ld0, 1 ld1,
       2 st) and SIZE [4:3] of the first violation
   * - 0x10
     - VIOL_VADDR_LO
     - R
     - 0x0
     - vaddr[31:0] of the first violation
   * - 0x14
     - VIOL_VADDR_HI
     - R
     - 0x0
     - vaddr[63:32] of the first violation
   * - 0x18
     - CFG_STATUS
     - R
     - 0x8
     - UPDATE_PENDING [0], CLEAR_PENDING [1], CLEAN_PENDING [2] and
       CLEAN_ABORTED [3]
   * - 0x1C
     - CLEAN
     - W
     - 0x0
     - START [0], writing 1 starts the clean-and-invalidate command, reads 0

Software
--------

Software writes SHADOW_LO and then SHADOW_HI, and sets ENABLE only after the
offset is in place. A new configuration is in effect for every request once
CFG_STATUS reads update pending as 0, provided no fabric or core reset came
after the write. A fabric reset can drop the write and a core reset returns
the configuration to its reset values, while both clear update pending. The
first violation is read from VIOL_STATUS and VIOL_VADDR and cleared by writing
1 to VIOL_STATUS valid.

Metadata that is dirty in one core's cache is not visible to other cores until
it is written back. Software cleans the cache of the core that a thread leaves
before the thread runs on another core:

#. Write 1 to CLEAN.START.
#. Poll CFG_STATUS until CLEAN_PENDING reads 0.
#. Check CLEAN_ABORTED. If it is 1, a fabric or core reset came after the
   START or dropped it, so go back to step 1.

The CLEAN write completes at once, also while another command is in
progress. Its START is then kept and runs a command of its own after the
running one, and CLEAN_PENDING reads 1 until that command has ended.

With CLEAN_ABORTED 0, every pointer store that the block accepted before the
CLEAN write is in the L2, except stores dropped by their check or made with
ENABLE 0, which write nothing. A store that the load-store unit offers to the
block only after the CLEAN write is not covered, because it may wait for the
command and be served after it. With CLEAN_ABORTED 1, some lines may not have
been written back. A core reset loses the dirty lines that were still in the
cache, as every core reset does, and running the command again cleans only
what was stored since. CLEAN_ABORTED is also 1 after power-up, after every
fabric reset and after a core reset that came once the command had finished,
so it can be 1 although nothing was lost, and running the command again is
then harmless. A poll made during a core reset gets ERROR, and software polls
again once the reset is over.

The walk leaves every line of the cache invalid, but the load-store unit's
accesses resume shortly before CLEAN_PENDING reads 0, so lines can already be
back in the cache by then. Pointer accesses made during the command wait at the
load-store unit (ready low) and are served after it. The command takes a few
thousand clk cycles when most lines are dirty, because each dirty line is one
AXI4 write. After a fabric reset CLEAN_PENDING reads 0 even if a command is
still running, and CLEAN_ABORTED reads 1, so the sequence above starts the
clean again.

The block has no snoop and takes part in no coherence protocol. Metadata that
two cores use at the same time, rather than one after the other, needs the
chip's coherence, which this block does not provide.

Open items
----------

The bank misses setup on its return outputs and its utilization target, the
port misses setup on its store grant, and neither revision of the top is laid
out on the current RTL, so the design is not signed off. These items stand open in sign-off's pending list, with the
figures of the runs that left them open. Setup is in func at the slow corner
unless another corner is named.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item
     - state
     - run record
   * - mdc_rtl_not_signed_off
     - The top is not laid out on the current RTL, whose port has the ready
       rule of design review N25. On it the bank and the port were built
       again and signed off, each failing on slack only, and both tops were
       placed and given their clock trees (setup -148.0 ps in A and
       -166.1 ps in B after the tree), but their global routes were
       stopped. The last finished layout of the top is on the fourteenth
       pass's partitions, whose port lacks the rule. On those partitions (the port SIGNOFF PASS, the bank failing only
       on slack), B was routed, given the threshold-voltage ECO and
       the wire and hold steps of the buffer ECO, and signed off with
       SIGNOFF FAIL: 26 checks pass, and slack (-212.1 ps on the
       return crossbar), electrical (slew) and levels (the bank) fail.
       A was routed with 44 router markers and given the threshold-voltage
       ECO; its sign-off failed with 24 checks passing: slack (-213.1 ps, and hold -2.7 ps at the fast corner), routing and lvs (44 router markers, 2 shorts), electrical and levels.
     - "Sixteenth pass", "Fifteenth pass" and "Fourteenth pass"
   * - mdc_port_setup
     - Setup -70.7 ps on 176 endpoints, from req_grant[2] into the store
       queue's head payload. The grant's enable reaches the 128 payload
       bits through four buffers along the strip, and their leaf clocks
       them 46.9 ps before the reference register. The previous port, on
       the RTL without the ready rule, passed with +7.1 ps.
     - "Sixteenth pass"
   * - mdc_bank_setup
     - Output setup -18.4 ps on 38 of 359 outputs, from the return FIFOs'
       shown registers into ret_tag and ret_meta against their 650 ps
       budget, and setup -20.9 ps at two endpoints (req_valid[2] to
       clean_idle). The threshold-voltage ECO found no more swaps.
     - "Sixteenth pass" and "Fourteenth pass"
   * - mdc_bank_utilization
     - 55.9% at the floorplan against the requirement's 52%. The core stays
       at the outline from which the top was planned.
     - "Fourteenth pass"
   * - mdc_top_routing
     - B's route passes routing, drc and lvs at sign-off. A's detailed
       route ended its 16 iterations with 44 markers (42 metal
       spacing, 2 shorts). The earlier passes' overflow is gone: both
       global routes ended without overflow after 50 congestion
       iterations, about three hours each.
     - "Fourteenth pass" and "Fifteenth pass"
   * - mdc_top_return_crossbar
     - Setup -212.1 ps at B's sign-off from u_bank3/ret_lane into
       u_port/ret_ld0_meta[95] (287 endpoints), and -213.1 ps in A's
       flow report. The bank's ret_lane output uses 592 ps of its 650
       ps budget, and the crossbar's select then fans out to 42 loads.
       The buffer ECO took the long wires off the path.
     - "Fifteenth pass" and "Ninth pass"
   * - mdc_top_hold
     - B passes hold at sign-off (+7.8 ps) after the buffer ECO's hold
       buffers. A misses by 2.7 ps at the fast corner at two endpoints of the request crossbar's credit registers; its buffer ECO did not run.
     - "Fifteenth pass"
   * - mdc_top_port_buffers
     - Each lsu port has its buffer in the band west of the strip; B's
       sign-off failed electrical only on slew. A is not signed off.
     - "Eighth pass: partition ECO to sign-off slack, top B routed and
       signed off"
   * - mdc_top_electrical
     - B: 504 inputs over the 320 ps slew limit at the slow corner
       (worst 0.970 ns) and 4 outputs over their capacitance limit
       (worst 110.8 fF against 92.16 fF), on long nets off the failing
       paths. The buffer ECO's slew step did not end its incremental
       route and is off by default.
     - "Fifteenth pass"
   * - mdc_revision_b
     - B is routed and signed off on the current RTL (SIGNOFF FAIL, 26
       checks pass). The check of B's pins against A's on the routed
       databases and the hand-off views have not run on this pass.
     - "Fifteenth pass"
   * - mdc_flat_timing
     - B routed: FLAT FAIL in func at the slow (-331.4 ps) and typical
       (-121.0 ps) corners, from u_port/u_st_queue.head_age[2] into
       u_bank2/clean_idle, 119 ps worse than the top reads through the
       bank's view, whose setup constraint at req_valid[2] is one
       figure for every input slew. func at the fast corner and shift
       at every corner pass. Hold inside every partition passes (+0.6
       ps in the banks, +4.0 ps in the port at the fast corner).
       A routed: FLAT FAIL in func at the slow corner (-269.4 ps, the return crossbar) and the typical corner (-17.7 ps), and on hold at the fast corner (-2.7 ps, the top's own credit registers).
     - "Fifteenth pass"
   * - mdc_partition_hold_margin
     - The partitions' ECO keeps hold at +5.0 ps (port) and +1.8 ps (bank)
       at the fast corner, short of the flow's 6 ps margin. The loss on a
       routed top is not measured.
     - "Twelfth pass" and "Sixteenth pass"
   * - mdc_targets
     - TARGETS FAIL, 9 of 45 lines on the routed levels: the routed
       partitions' utilization, the tops' own cell counts and the spread of
       the port registers' clk arrivals over every level.
     - "Fifteenth pass", section Targets check
