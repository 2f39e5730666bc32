Second full pass, revision A, from an empty build folder
========================================================

The development machine was replaced, and its build folder came back empty.
Every level was therefore built again from the committed files: the RTL of the
freeze with the assertion change of commit 791dc0b, and the flow of commit
6e0af7b, which holds the second bank run's hooks (runs/mdc_bank_route2.rst)
for both partitions and the fixed channel repeaters for the top. The runs
shared the machine's 15 cores: synthesis and placement of each partition on 7
threads, their clock trees on 4, their routing on 4 (bank) and 3 (port), and
the top on 7 for placement and 8 from its clock tree on. The driver script is
not part of the project; the make targets it called were::

    make -f mk/flow.mk place-mdc_bank FLOW_CORES=7            (and mdc_port)
    openroad ... flow/common/abstract.tcl                     (each partition's placed abstract)
    make -f mk/top.mk ideal-views-mdc_bank ideal-views-mdc_port liberty-mdc_bank liberty-mdc_port
    make -f mk/flow.mk resume-cts-mdc_bank UNTIL=cts FLOW_CORES=4   (and mdc_port)
    make -f mk/top.mk place-mdc_top FLOW_CORES=7
    timing_view.tcl with VIEW_STAGE=4_cts, one corner a session   (views of each partition's tree)
    make -f mk/flow.mk resume-grt-mdc_bank UNTIL=final FLOW_CORES=4 (port on 3)
    make -f mk/top.mk resume-cts-mdc_top FLOW_CORES=8 BANK_VIEWS=<tree views> PORT_VIEWS=<tree views>

The top's clock tree and routing were timed against views of the partitions'
databases after their clock trees, not after routing, so that the top could be
routed while the partitions were. 'signoff help closing' (section asap7, at
20,000 cells and more) reports a top balanced to such views missing hold by
27 ps on the final views; the sign-off below reads the routed views.

.. list-table:: wall times
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - mdc_bank
     - mdc_port
     - mdc_top A
   * - synthesis
     - 2 min
     - 1.5 min
     - 1.5 min
   * - floorplan and placement
     - 13.5 min
     - 9 min
     - 9 min
   * - clock tree with repair
     - 19 min
     - 42 min
     - 15 min
   * - global route with repair
     - 27 min
     - 24 min
     - 26 min
   * - detailed route
     - see below
     - 2 h 5 min, 20 iterations
     - 2 h 5 min, 4 iterations

Every partition's abstract was written from its placed database for the top's
floorplan (flow/common/abstract.tcl), and again from its routed database for
the hand-off. The two differ only in the obstructions: the port strip's reach
363.173 um placed and 363.245 um routed. signoff's macros check wants the LEF
that the layout was made with, and the last top sign-off failed macros on
lef/mdc_port for this reason; signoff/mdc_top.toml now names the placed
abstracts, which the top was floorplanned and routed with (commit 17962b8), and
the merged GDS stays under drc and lvs.

A copy of the placed abstract kept beside the routed database stopped the
port's GDS merge, since KLayout reads every LEF in the DEF's folder::

    ERROR: RuntimeError: Duplicate MACRO name: mdc_port (inside MACRO) (line=8, cell=, file=mdc_port.lef) in Layout.read

The copies now stand outside the results folder, and the merge was run again.

Bank
----

The bank was synthesized again from the same RTL and taken through the flow of
the second bank run (runs/mdc_bank_route2.rst). Detailed routing on four
threads ended with no marker after seven iterations (11,297, 1,472, 1,007, 31,
4, 4, 0) in 2 h 56 min. The tree's hold repair inserted 10,773 buffers, and the
repair at global route 894 more.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow / fast)
     - after the tree
     - global route
     - routed, extracted
   * - setup WNS (ps)
     - -97.2 / +56.6
     - -99.1 / +53.9
     - -96.3 / +57.5
   * - hold WNS (ps)
     - +2.0 / -17.0
     - +22.9 / +12.4
     - +22.3 / +5.7
   * - registers' clock arrival, min / mean / max (ps, slow)
     - 325.7 / 360.0 / 396.6
     - 337.5 / 372.2 / 421.2
     - 290.5 / 325.4 / 367.1

The second bank run, from the netlist of the first pass, ended at -67.5 ps; this
one, from a netlist synthesized again, at -96.3 ps. The worst path is the one of
both earlier runs, from req_slot into a shadow register of the request queue.
In the flow's final report the input delay counts from the register that
at_mean_arrival picked, g_return[0].u_fifo.g_entry[1].meta_contents[84], clocked
at 373.9 ps after routing, 48.5 ps after the mean of 325.4 ps, while the
capturing register is clocked at 320.3 ps::

    1073.93 ^ input external delay (700 ps after the reference register's clock)
    1086.60 ^ req_slot[3] (in)
    1245.86 ^ _28208_/Y (INVx5_ASAP7_75t_SL)      slot decode
    1362.17 ^ u_queue.shadow_line[1]$_DFFE_PP_/D    slack -96.3

The bank's abstract written from the routed database has its obstructions from
0.103 um above the bank's south edge; the placed abstract, which the top was
routed with, from 2.137 um. The top's router was therefore free to use the
lowest 2 um of the bank's outline below M7, where the routed bank has shapes;
drc and lvs on the merged GDS judge whether it did.

Port strip
----------

The strip was routed with the flow changes of the second bank run, which apply
to both partitions (a slew margin of 20% and setup repaired before hold at
global route). Detailed routing ended with no marker after 20 iterations
(8,765, 2,700, 2,368, 534, 288, ... 3, 1, 1, 1, 0), where the first pass stood
at three markers in the west margin from its 13th to its 24th iteration.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow / fast)
     - after the tree
     - global route
     - routed, extracted
   * - setup WNS (ps)
     - -48.2 / +73.2
     - -58.2 / +62.3
     - -104.2 / +40.9
   * - hold WNS (ps)
     - +18.2 / +14.9
     - +15.9 / +9.5
     - +31.4 / +5.4
   * - registers' clock arrival, min / mean / max (ps, slow)
     - 292.8 / 315.3 / 331.0
     - 310.0 / 335.3 / 353.1
     - 299.9 / 325.0 / 348.1

Global routing had no overflow (45.3% of the tracks). The worst routed path runs
from the store request's registered address through the range check into the
store queue's buffered payload, 15 cells deep, the last of them a buffer that
drives 46 enable gates::

    348.80 ^ u_st_request.vaddr[44]$_DFF_P_/CLK
    815.77 v _12457_/Y (OA21x2_ASAP7_75t_SL)        range check
   1251.50 v place3515/Y (BUFx10_ASAP7_75t_L)       46 loads
   1364.38 ^ u_st_queue.buffer_payload[2][67]$_DFFE_PP_/D      slack -104.2

``signoff run signoff/mdc_port.toml -j 4 --record --out build/signoff/mdc_port``
gave SIGNOFF FAIL with 24 checks passed (routing and structure now pass)::

    electrical  slew: 1 pin over 320 ps in both modes, place4593/A 335.8 ps at SS (33 pins in the first pass)
    slack       setup/func/SS -104.2 ps, 935 of 4,934 endpoints, 38.6 ns in all
                setup/func/TT -0.9 ps, 2 endpoints (req_grant[2] to the store queue's head payload)
                output_setup/func/SS -8.2 ps, head_payload[121] to scan_out[3], 2 of 637 endpoints

gatesim passed on every start (24 of 24), and the scan shift check
(``make -f mk/checks.mk scan-mdc_port``) passed on all four chains.

Top
---

The top was synthesized from the frozen RTL and placed with ideal-clock views of
the partitions' placed databases. Placement gave -124.2 ps at the slow corner
(25 failing endpoints, TNS -4.21 ns), every one an AR address register of the
AXI4 manager, against -94.8 ps in the first pass. As in the first pass, the
address registers are split: most sit in the north channel, 35 to 50 um from
the pins (axi_araddr[9] at 75.0, 379.1 um; axi_arready at 110.8, 423.9 um),
and twelve of the upper bits (28, 30, 32, 34 to 36, 38, 40 and 42 to 44, 47)
in the middle channel at 189 to 193 um. The worst path ends at a register in
the north channel and still runs through gates placed towards the middle::

    480.10 v axi_arready (in)                     input budget 450 ps
    614.40 v rebuffer16201/Y (BUFx10_ASAP7_75t_SL)  103 ps, 33.6 fF
    756.83 v _30783_/Y (OR2x6_ASAP7_75t_SL)         ar_move, 142 ps
    934.40 v wire15646/Y (BUFx16f_ASAP7_75t_SL)
   1070.00 v _31014_/Y (AO21x1_ASAP7_75t_SL)        135 ps of it wire
                                                    slack -124.2

Synthesis folds ar_move (arready, or no valid address) into each bit's
selection between the skid register and the banks' miss lines
(rtl/mdc_axi_mgr.sv), and the placer puts those gates between the miss lines
in the middle channel and the registers in the north one. The RTL or the
placement must keep the arready term next to the registers: not changed in
this pass.

The clock tree was built against views of the partitions after their trees.
It made one tree for the six macro sinks and one for 2,916 register sinks
(3,224 with dummy loads), and put 14 delay buffers into the register tree to
meet the partitions' clock insertion. After the tree and setup repair, with
estimated parasitics:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow / fast)
     - after the tree
     - global route
     - routed, extracted
   * - setup WNS (ps)
     - -409.4 / -43.1
     - -656.6 / -181.4
     - -554.8 / -136.5
   * - setup TNS (ns)
     - -44.7 / -0.1
     - -157.0 / -1.9
     - -153.5 / -0.5
   * - hold WNS (ps)
     - -84.5 / -78.4
     - -128.5 / -118.6
     - -124.0 / -112.9
   * - top registers' clock arrival, min / mean / max (ps, slow)
     - 581.8 / 646.7 / 744.5
     - 651.2 / 710.2 / 931.0
     - 611.2 / 660.5 / 849.4

The partitions' clock pins are reached at 237 to 306 ps, and their registers
sit 325 to 372 ps behind them (mean, slow), so the top's registers, at 611 to
849 ps, are clocked up to 250 ps after the partitions' ones. The worst setup
skew after routing runs from the core reset synchronizer (760.0 ps) into bank 1
(237.1 ps at its pin), 539.1 ps; the worst hold skew from bank 1 into the AR
address registers (751.8 ps), -536.5 ps. The tree builder balances the register
tree to the views' insertion delay only coarsely, and the 14 delay buffers
overshoot it. An own clock script for the top, which drives the partitions'
pins and the top's registers from taps placed by the insertion delay of each
view, is the next step; it was not written in this pass.

Global routing kept an overflow of 30,242 after ten iterations (M6 19,628),
with 672 channel repeaters (331 south, 341 north), every touched net with one
driver (FLW-0980). Detailed routing, four iterations on eight threads, left
1,016 markers (73,895, 6,742, 5,848, 1,016): 420 end-of-line keep-outs, 226
shorts, 173 metal spacing, 89 end-of-line spacing and 53 cut spacing, mostly
on M2 and M3 where the crossbar channels cross at 140 to 150 um, 188 to 196 um.
The first pass, from a global route with 25,296 overflows, had 350.

The GDS merge of the top needs the partitions' GDS; it failed while the bank
was still routing and was run again (``do-gds``) once the bank's GDS was
written.

Sign-off of the partitions
--------------------------

``signoff run signoff/mdc_bank.toml -j 11 --record --out build/signoff/mdc_bank``
took 16 minutes and gave SIGNOFF FAIL with 25 checks passed; routing, drc, lvs,
electrical, gatesim, equiv, power, ir, coverage and mutants among them::

    slack   setup/func/SS -69.6 ps, req_slot[3] to u_queue.shadow_line[1], 513 of 15,030 endpoints, 16.7 ns in all
            output_setup/func/SS -36.3 ps, u_evict.head to evict_data[26], 80 of 354 endpoints
            hold/func and shift at FF -5.7 ps (4 endpoints), at TT -1.5 ps (1), fill_data[32] into the fill buffer
    clocks  slew/func and shift at TT 84.6 ps (at most 60) at u_evict.head's clock pin, 1 of 7,176 pins

The bank's first pass failed slack, clocks, electrical and routing (setup
-89.7 ps, hold -13.3 ps, 35 clock pins over the slew limit, 2 markers). The
mutant run left 4 of 30 and 2 of 20 alive, as before; two of them,
u_state.g_set[105].set_valid reset to 2'b10 and u_evict.evict_valid held at 1,
are not among the survivors that runs/mutants.rst explains, and have no better
test yet. The scan shift check passed on all four chains (1,794 flops each).

Port net names
--------------

The first sign-off attempt on this routed top failed structure and equiv at
one top-level port::

    structure  loop: 1 combinational loops not listed under [[allow]] what = "loop": (channel_buf_0, wire16857)
               drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[20]
    equiv      loops: only in the final netlist: the loop through scan_out[20], the loop through net16851

In the database the chain is correct: wire16169 drives the net named
scan_out[20], which feeds wire16857 and then channel_buf_0, whose net
channel_net_0 holds the port scan_out[20]. The channel repeater script had moved
the port to the repeater's new net and left the port's name on the old net, so
the written netlist names both nets scan_out[20]. flow/mdc_top/pre_final.tcl
now gives each port's net the port's name before the final database is
written (PRE_FINAL_REPORT_TCL), and pre_grt.tcl renames the nets when it moves
a port, so that later runs need no rename. The final report and the GDS were
written again from the routed database (``do-finish do-gds``)::

    [INFO FLW-0990] port nets renamed to their ports: 1

That sign-off attempt was stopped, and the one below was started on the
renamed database.

Sign-off of the top
-------------------

``signoff run signoff/mdc_top.toml -j 14 --record --out build/signoff/mdc_top``
on the renamed database took 58 minutes and gave SIGNOFF FAIL with 22 checks
passed; failed: routing, drc, lvs, slack, clocks, electrical and levels. The
checks in the order that they ended::

    PASS  lock placement size structure grid equiv crossings design macros bench coverage
          parasitics corners gatesim power rtl ir constrained exceptions sdc mutants
    FAIL  electrical  slew over 320 ps at 379 pins at SS (wire16884/A 911.6 ps), capacitance 95.2 fF at place13335/Y
    FAIL  slack       setup/func/SS -531.8 ps, u_bank3/ret_valid to u_bank2/ret_pop, 1,280 of 9,525 endpoints, 130.8 ns
                      hold/func/SS -144.9 ps, axi_rdata[148] into the fill beat registers, 946 endpoints
                      hold/func/FF -128.7 ps, 1,997 endpoints
                      output_setup/func/SS -227.2 ps, u_core_reset.u_sync.q to axi_bready, 5 of 684 endpoints
                      setup/func/FF -105.7 ps, scan_in[10] into u_bank1/scan_in[2], 9 endpoints
    FAIL  clocks      port_skew/func/SS 138.5 ps (at most 50 ps), 275 of 1,762 port registers over
                      slew/TT 132.5 ps (at most 60 ps) at u_ahb_regs.ahb_hrdata[4]'s clock pin, 64 of 3,344 pins
    FAIL  routing     3 of 39 rule items pass; cut shorts and cut spacing on V2 to V7, mostly at 17 to 24 um,
                      165 to 197 um, where the crossbar channel meets the port strip and the middle channel
    FAIL  lvs         64 shorts (axi_wdata[27] to net12479, axi_wdata[21] to the W clock gate's leaf net, ...)
    FAIL  drc         284 markers in 15 rules that stock blocks do not break, among them M4 and M6 bends and
                      spacing at (143.8, 189.5), (19.1, 180.9) and (127.7 to 134.9, 368.4) um
    FAIL  levels      build/signoff/mdc_bank/report.json and mdc_port/report.json say FAIL
    PASS  goals

The top's bench reached 99.8% of lines and branches, and its mutant run caught
29 of 30 and 16 of 20 (bars 85% and 70%). The control survivors are those that
runs/mutants.rst explains (VIOL_STATUS in write_due_next, all_free of the
eviction buffers, replay_line_busy, eviction capture held at 1), and the one of
all a clock gate's clock pin inverted inside an eviction buffer of bank 0.
Static IR drop was 0.97%, power 226.5 mW on the workload.

Against the first pass's top, structure, equiv, macros, gatesim, power and ir now
pass: the repeaters keep one driver on each net, the ports keep their names, and
the top's configuration names the abstracts that it was built with.

The flat timing check (``make -f mk/checks.mk flat-timing``, the top's and
every partition's routed netlists and SPEF read together) gave FLAT FAIL:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - worst path across a boundary
   * - func, slow
     - -568.0
     - -216.5
     - setup: u_bank3/out_mark[0] through the return crossbar into u_bank2's return FIFO
   * - func, fast
     - -104.9
     - -167.7
     - hold: lsu inputs into the port's accept registers (-89.9 ps at func slow)
   * - shift, slow
     - -180.9
     - -189.1
     -
   * - shift, fast
     - +10.5
     - -144.0
     -

The scan shift check of the top (``make -f mk/checks.mk scan-mdc_top``) traced
all 23 chains with no sequential cell outside a chain (34,515 cells) and passed
on every one: 616 and 617 flops in the port's four, 1,794 in each bank chain,
1,586 and 1,587 in the top's two clk chains and 171 in the hclk chain. In the
first pass four chains broke at the wrong repeaters.

The four-state reset check of the top's RTL (``make -f mk/checks.mk xcheck``)
passed again on this machine::

    note: axi_wlast is unknown until the first W beat (a data register, qualified by axi_wvalid)
    XCHECK 120 clk and 50 hclk cycles judged after release
    XCHECK PASS

Targets that sign-off does not measure
--------------------------------------

``make -f mk/checks.mk targets`` on the routed databases gave TARGETS FAIL (27
of 45 lines failed or missing; every revision B line is missing, since B was
not built in this pass). Revision A::

    utilization mdc_bank             57.4%        52%   fail (routed, with hold and clock buffers; 52% placed)
    utilization mdc_port A           73.2%        57%   fail (routed; 58% placed)
    channels of mdc_top_A            11.913 to 11.994 um, at most 12 um   pass
    slvt share                       bank 4.1%, port 6.8%, top 2.8%, all levels 4.2%, at most 25%   pass
    cells mdc_bank                   42,339 (1.92 x)   44,000   pass
    cells mdc_port                   20,845 (1.10 x)   38,000   pass
    cells mdc_top_A                  24,354 (2.21 x)   22,000   fail
    cells all levels A               214,555 (1.82 x)  236,000  pass
    ir drop VDD                      bank 0.51%, port 0.91%, top 4.33% (1.5%), all levels 5.24% (3%)   top and sum fail
    ir drop VSS                      bank 0.60%, port 0.42%, top 3.04% (1.5%), all levels 3.64% (3%)   top and sum fail
    port register clock clk slow     221.8 ps from the mean 624.0 ps (439.7 to 845.7 ps), at most 50 ps   fail
    port register clock hclk slow    22.2 ps from the mean 288.3 ps, at most 125 ps   pass

The top's own drop (4.33% on VDD at the slow corner, from its top grid layer
with each partition at its own analysed power) is over its share, while
sign-off's ir check of the top, fed as its configuration gives, passed at
0.97%. The two differ in corner and feed; neither was examined further in this
pass.
