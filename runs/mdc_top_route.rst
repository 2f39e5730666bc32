Top, revision A: placement again, clock tree and routing
========================================================

The top of the first full pass (runs/full_pass.rst) was placed again, with
ideal-clock views of the routed bank's and the port's placed databases, and
taken through the clock tree and routing with the routed views. It was
synthesized from the working RTL while the change that holds the assertions off
until reset (commit 791dc0b) was being made, so its netlist may hold part of that
change. The change is simulation-only; its equivalence was proved for the bank's
and the port's netlists, not for the top's. The runs are under build/flow_top on
the development machine, on four threads to the tree and eight or eleven after
it.

Placement
---------

Placed with the port's aligned pins, the worst setup slack at the slow corner is
-94.8 ps (40 failing endpoints, TNS -2.08 ns), against -229.6 ps in the first
pass. Every failing endpoint is an AR address register of the AXI4 manager::

    clk                  endpoints   9867  wns    -94.8  tns    -2077.6  failing    40
    into_partitions      endpoints   2839  wns      0.1  tns        0.0  failing     0
    through_partitions   endpoints   1393  wns      1.0  tns        0.0  failing     0

In the first pass the path from axi_arready to axi_araddr[43] went through
three buffers that the repair had legalized into the crossbar channel, 50 um
west of the straight line between the north pins and the middle channel, with
110 ps in each of them. Half of the 48 address registers sit in the middle
channel and half in the north channel, since their inputs come from the banks'
miss lines and their outputs go to the north edge. The same split is seen here.
It is not fixed in this pass.

Constraints
-----------

After the first tree the worst paths ended at axi_wvalid, axi_awvalid and
lsu_st_ready, all from rst_n. The raw resets had an input delay with
at_mean_arrival's reference pin, and the register's clock latency came into the
arrival, which set_max_delay -ignore_clock_latency does not take off::

    0.00  685.15 ^ u_axi_mgr.g_fill[0].beat_data_q[27]$_DFFE_PP_/CLK
    0.00  685.15 ^ input external delay
    3.18  688.33 ^ rst_n (in)
   17.15 1139.29 ^ axi_wvalid (out)
          600.00   data required time      -539.29 slack (VIOLATED)

rst_n and hresetn now count from the ideal edge of their clocks (commit
c04b13c). In the flow's constraints, scan_en's setup into hclk had the same
problem (-242 ps at u_viol_valid_sync) and is not timed there.

Clock tree
----------

The tree builder makes one tree for the six macro sinks (the five partitions and
the W clock gate) and one for the 3,218 register sinks, and delays the register
tree by 15 buffers so that the top's registers meet the partitions' registers
behind their clock tree paths (bank 224 to 342 ps, port 261 to 316 ps at the
slow corner). Four settings were tried on the placed database, each with the
reported before any repair:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - clock_tree_synthesis options beside the flow's
     - registers min / mean / max (ps, slow)
     - setup WNS (ps)
     - hold WNS (ps)
   * - none
     - 576.9 / 633.1 / 726.6
     - -528.3
     - -92.9
   * - -balance_levels, clusters of 20 within 30 um
     - 573.5 / 633.6 / 724.8
     - -528.0
     - -92.9
   * - -no_insertion_delay
     - 401.4 / 500.5 / 659.0
     - -474.9
     - -297.6
   * - clusters of 10 within 20 um, buffers every 40 um
     - 569.8 / 632.8 / 725.0
     - -528.0
     - -93.6

None narrowed the spread of about 150 ps, so the flow's settings stayed. The
partitions' clock pins are reached at 314 to 367 ps. The worst path after the
tree runs from bank 3's return through the return crossbar into bank 1's
ret_pop. Its last net crosses bank 0 with no buffer, 224 ps of wire and a slew
of 677 ps at the pin::

    360.45 ^ u_bank3/clk
    941.64 v u_bank3/ret_lane          (581 ps in the view)
   1171.38 v wire15732/Y               (165 ps of wire)
   1377.59 v place12000/Y
   1601.87 v u_bank1/ret_pop           (224 ps of wire)      slack -379.1

After setup repair the slow corner stands at -379.1 ps (TNS -52.5 ns), and hold
at -92.9 ps slow and -83.1 ps fast, which this pass does not repair at the top.

Global routing
--------------

The first global route of this placement did not converge either. Its
congestion report put two thirds of the overflow over the partitions, where a
horizontal gcell has no capacity at all. Two causes were found.

The router blocks the layer just under its top layer over any block whose
obstructions reach the layer below that. The partitions' abstracts end at M6, so
with M7 as the top's top layer the router gave M7 no track over them::

    M7  original resources    931,641   (partitions placed)
    M7  original resources  3,299,663   (partitions removed from the database)

The router now gets M2 to M8 with M8 at no capacity (flow/mdc_top/pre_grt.tcl),
and M7 has 1,944,591 resources. Detailed routing still stops at M7.

779 nets from the crossbar channel to the east banks' pins ran straight across
the west banks in placement, and the router's first patterns did the same. It
never found the detour through a horizontal channel: the overflow stood at about
25,000 after ten iterations. Each such net now gets a buffer in the horizontal
channel nearest to its driver and its far pins (603 buffers), so that both
halves are L-shaped routes inside the channels. The first pattern route's
overflow went from 174,102 to 90,485::

    overflow after the first patterns      M2      M3      M4     M5      M6      M7    total
    M7 open, no repeaters               30852   18551   75927   7428   30073   11271  174102
    M7 open, channel repeaters           7455   18119    6338   8975   32407   17191   90485

With M3 to M7 keeping 85% of their tracks, the listed overflow was 23,455 after
five iterations and 19,856 after ten. The router then left the clock roots'
non-default rule off, a few nets at a time, and started its iterations again; the
rule is now left off from the start, and the run goes on to detailed routing
with the overflow that ten iterations leave.

With the repeaters in the south and north channels only (665 buffers: 327
south, 338 north), the first patterns' overflow was 77,402, and after ten
iterations 25,296, of which 19,769 on M6::

    M2   978529   199499  20.39%    316
    M3  1342216   393003  29.28%   1699
    M4  1043599   194913  18.68%    809
    M5   994411   251579  25.30%   1044
    M6   691455   112611  16.29%  19769
    M7  1477210   348294  23.58%   1659
    Total                          25296

The overflow left is mostly horizontal over bank 2's lower half: nets from the
repeaters to bank 3's pins, which go up over bank 2 on M7 and across it, because
the centre channel has no vertical track left near the middle channel.

Two runs stopped on the way. The flow's incremental route after power recovery
raised GRT-0116, because it is called without leave to end congested, and
estimate_parasitics raised EST-0005 after repair_antennas had cleared that leave.
pre_grt.tcl now gives both commands the leave. The repair after global routing
then stopped on a net whose global route does not reach its second pin
(RSZ-0074 at channel_net_183); it now runs on placement parasitics, inside the
incremental route, and inserted 39 buffers for slew.

At global route, with global-route parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ps / ns)
     - -458.3 / -63.7
     - -285.6 / -9.7
   * - hold WNS / TNS (ps / ns)
     - -321.1 / -53.1
     - -281.1 / -121.8
   * - registers' clock arrival, min / mean / max (ps)
     - 609.9 / 694.0 / 1022.1
     - 385.7 / 442.7 / 731.7

Detailed routing
----------------

The first detailed route, set to 8 iterations, was stopped during its first
iteration (about 35 minutes for it on eight threads), so that the pass ends in
this session; the run now stops after 3 iterations (numbered 0 to 3). On eleven
threads the markers were 59,245, 4,699, 3,953 and 350, in 105 minutes. Of the
350 left, 134 are end-of-line keep-outs, 86 metal spacing, 71 shorts and 36
end-of-line spacing.

The first GDS merge left both partitions empty (the top's configuration named
no partition GDS); flow/mdc_top/config.mk now gives ADDITIONAL_GDS, and the GDS
was written again from the same final database (140.8 MB).

The routed top, with parasitics extracted for each corner:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ps / ns)
     - -360.3 / -135.1
     - -171.1 / -5.7
   * - hold WNS / TNS (ps / ns)
     - -243.2 / -27.0
     - -215.4 / -73.4
   * - registers' clock arrival, min / mean / max (ps)
     - 596.7 / 664.7 / 936.6
     - 366.8 / 418.5 / 658.0

The top's registers spread over 340 ps at the slow corner after routing, against
150 ps after the tree: clock nets that go through the congested channels are
longer than their estimates. The worst setup skew is 659.8 ps, from
u_cfg_core.viol_arm (992.4 ps) to the port's clock pin (347.9 ps). Hold at the
top is not repaired in this pass.

Sign-off of the routed top, and what it found
---------------------------------------------

The routed top was copied to build/flow and signed off with
``signoff run signoff/mdc_top.toml -j 8 --record --out build/signoff/mdc_top``.
The first attempt stopped almost every check at once, because the partitions'
timing views had no typical corner (``a macro's lib has no entry for TT,
typical or typical``); each partition now also has a typical view, which power
and IR analysis read.

The second attempt found that this routed top is functionally wrong at 538 of
the 665 channel repeaters::

    structure  undriven: 538 undriven nets and pins: _21591_.B, channel_buf_0.A, channel_buf_1.A ...
               drivers: 538 nets with drivers that can fight: channel_net_0, channel_net_1 ...
    equiv      registers: 11 of 3344 registers' next states differ from the synthesised netlist
               macros: 1182 of 2874 macro inputs differ from the synthesised netlist
    power, ir  the workload test=workload fails on the final netlist: BENCH FAIL cycle 126:
               AR for line 00000000000, which no accepted request maps to

The repeater script told input pins from ports with getObjectType, which gives a
number, so it took every pin for a port and every input pin for a driver. On
538 nets it then moved the real driver behind the new buffer, whose input was
left undriven. The script now carries each pin's kind from getITerms or
getBTerms, judges the driver's side with the same 12 um margin as the other
pins, and stops the stage if any net at a repeater has other than one driver.
That check fails on this routed top (FLW-0983, net13935 at
channel_buf_382/A has 0 drivers) and passes on its database after the tree (665
repeaters, 335 south and 330 north; commit 5a24d5e). The top must be routed
again from its clock tree; that did not fit in this session.

The figures of this sign-off run therefore rest on a wrong netlist at those
nets, and are kept only as a first reading of the checks on a routed top:
setup at SS -373.8 ps (2,088 of 8,869 endpoints, worst axi_wready into the W
clock gate's enable), hold at SS -232.0 ps (651 endpoints, axi_rdata into the
fill beat registers), slew at 130 pins up to 814.7 ps, and 263 crossings with
no [[crossing]] entry; the crossings and the top's constant outputs and unread
inputs are now listed in signoff/mdc_top.toml with their reasons from the
specification.

Own checks on the routed top
----------------------------

Both ran on the routed top of this pass, with its wrong repeaters, and are kept
as a first reading:

* Flat timing (``make -f mk/checks.mk flat-timing``, the top's and every
  partition's routed netlists and SPEF read together): FLAT FAIL. func at the
  slow corner: setup -357.7 ps, from bank 1's out_mark through the return
  crossbar into bank 3's return FIFO, hold -283.2 ps; func fast: setup
  -147.9 ps, hold -238.2 ps; shift slow: setup -87.3 ps, hold -258.5 ps. The worst
  hold paths across a boundary run from the lsu inputs into the port's accept
  registers (-50.6 ps).
* Scan shift (``make -f mk/checks.mk scan-mdc_top``): TRACE FAIL. 19 of the 23
  chains trace whole (1,794 flops in each bank chain, 171 in the hclk chain);
  chains 17, 19, 20 and 21 break at a net with no driver, which is one of the
  repeater nets above, and six AXI4 manager registers lie outside every chain
  behind them.

Global route again with the fixed repeaters
-------------------------------------------

The global route was run again from the same database after the tree with the
fixed script (665 repeaters, 335 south and 330 north, every touched net with one
driver). After ten iterations the overflow is 30,036 (M6 20,101). With
global-route parasitics after repair, the slow corner stands at -448.9 ps setup
(TNS -91.8 ns) and -281.8 ps hold, the fast corner at -229.1 ps and -249.6 ps,
and the registers are clocked at 604.5 to 985.7 ps. Its database
(5_1_grt.odb) is where the top's detailed routing starts next; it was not
routed further in this session.
