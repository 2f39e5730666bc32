# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The Charmeuse-MDC specification, interface,
integration notes and design review are in doc/.

![revision A routed on the current partitions, fifteenth pass](runs/mdc_top_A_routed.png)

## Status

Nothing is signed off as a whole. The RTL at the head adds a ready rule to the port (design review N25, e8807de):
while ENABLE is 0, a load lane's ready falls in the cycle after its head waits for a grant. On that RTL the sixteenth
pass (runs/full_pass16.rst) built the bank (RTL unchanged) and the port again and signed both off, and placed both tops
and gave them their clock trees. The top is not routed on the RTL at the head. The last finished layout of the top is
that of the fifteenth pass (runs/full_pass15.rst), made on the fourteenth pass's partitions (runs/full_pass14.rst),
whose port RTL does not have the N25 rule: A signed off at 3b76e23, B at a563ad5.

- mdc_bank (sixteenth pass, built again on the RTL of f4c6f4f, sign-off at e8807de): SIGNOFF FAIL, 26 checks pass,
  slack fails: output setup -18.4 ps at the slow corner on 38 of 359 outputs (ret_tag and ret_meta from the return
  FIFOs' shown registers) and setup -20.9 ps at 2 endpoints (req_valid[2] to clean_idle); hold +1.8 ps (FF), IR drop
  0.41% (VDD) and 0.38% (VSS), drc and lvs pass, 33,149 cells. The flow's reports repeat the fourteenth pass's
  layout. Utilization 55.9% at the floorplan against 52%, a miss (N23).
- mdc_port (sixteenth pass, e8807de): SIGNOFF FAIL, 25 checks pass, slack fails: setup -70.7 ps at the slow corner on
  176 of 5,192 endpoints, from req_grant[2] into the store queue's head payload; hold +5.0 ps (FF), IR drop 0.45%
  (VDD) and 0.51% (VSS), drc and lvs pass. The fourteenth pass's port passed with +7.1 ps. Scan shift and the
  four-state reset check pass.
- mdc_top on the sixteenth pass's partitions: placed A -118.0 ps, B -140.0 ps (u_bank3/req_valid); after the tree
  A -148.0 ps (TNS -19.0 ns), hold -40.1 ps, B -166.1 ps (TNS -25.1 ns), hold -62.1 ps (flow's reports, slow
  corner). The global routes were stopped in their congestion iterations, so neither revision is routed.
- mdc_top B (fifteenth pass, on the fourteenth pass's partitions; the threshold-voltage ECO and the wire and hold steps
  of an earlier form of the buffer ECO, runs/full_pass15.rst): SIGNOFF FAIL, 26 checks pass; setup -212.1 ps at the
  slow corner on the return crossbar (u_bank3/ret_lane into u_port/ret_ld0_meta, 287 endpoints), electrical (504
  inputs over the 320 ps slew limit, 4 outputs over their capacitance), and levels (the bank). Hold +7.8 ps, drc, lvs,
  routing, macros, clocks (port skew 37.0 ps) and IR (1.10% VDD, 0.97% VSS) pass. Scan shift passes through all 23
  chains. Flat timing fails in func at the slow (-331.4 ps) and typical (-121.0 ps) corners, on a port-to-bank path
  whose slew the bank's view does not see.
- mdc_top A (fifteenth pass, routed with 44 router markers after 16 iterations, threshold-voltage ECO): setup
  -213.1 ps at the slow corner (TNS -47.1 ns) and hold -10.6 ps (FF) in the flow's report. Sign-off: SIGNOFF FAIL,
  24 checks pass; slack (setup -213.1 ps on the return crossbar at 315 endpoints, hold -2.7 ps at the fast corner at 2
  endpoints), routing and lvs (the 44 markers, 2 of them shorts), electrical (425 inputs over the slew limit) and
  levels (the bank) fail. drc, macros, clocks (port skew 19.2 ps), IR (1.05% VDD, 1.08% VSS) and the outline goal
  (129,380 um2) pass. Scan shift passes. Flat timing fails in func at the slow (-269.4 ps) and typical (-17.7 ps)
  corners and on hold at the fast corner (-2.7 ps).
- Bench: every line passes at every level, among them limit_wait_enable_off, which fails in all 12 cases on the RTL
  before N25. Workload 2.555 in the sign-off bench, 2.474 to 2.587 (mean 2.534) over seeds 1 to 32
  (`make -f mk/checks.mk workload-seeds`, in CI), as before the rule. Mutants caught: bank 30 of 30 and 20 of 20,
  port 29 and 18 (the same survivors as before, runs/mutants.rst), top 30 and 20 (CI at e8807de).

Closed: the bench, coverage and mutant bars at every level, the throughput target at 32 seeds, the hit-latency
target for marked hits, the bound on an unmarked return's wait, the bound on a wait at a lane's limit with ENABLE 0
(N25), the configuration read's documented waits (N24), the Murphi models, scan shift on every level, the four-state
check on the partitions, on both tops of the fifteenth pass the clock tree, drc, macros, IR drop and the outline goal,
and on B the top's hold, lvs and routing. Open: the layout of the top on the RTL at the head, the port's setup (-70.7
ps), the bank's setup on its return outputs and its utilization, the top's setup on the return crossbar (about -212
ps in A and B), the top's slew limit, A's router markers and hold (-2.7 ps), flat timing, the partitions' 6 ps hold
margin (+1.8 and +5.0 ps kept), hand-off, and the release.
Each stands in signoff/pending with its figure.

No ECO script or metal patch of the current layout has been retired: the ECO stages in the tree
(flow/common/eco.tcl, flow/mdc_top/eco_setup.tcl, the top's hold buffers at partition pins in flow/mdc_top/post_grt.tcl)
run in every flow. flow/mdc_bank/eco_reset.tcl, a reset-tree ECO for the thirteenth pass's bank, is kept outside the
build and CI; it runs at 9201bf0 (the bank's layout of 113707b) after the threshold-voltage ECO, where it stopped in its
detailed route (DRT-1231). The current flow makes the same resize in the bank's post-CTS hook, so the layout no longer
needs it. The slew step of flow/mdc_top/eco_setup.tcl is off by default (ECO_SLEW=0), since its incremental route
did not end in the fifteenth pass.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.555 in the sign-off bench (10,221 accesses in 4,000 cycles, hit rate 89.8%); lowest 2.474, mean 2.534 over seeds 1 to 32 | bench run workload; make -f mk/checks.mk workload-seeds (CI at e8807de) | e8807de |
| pointer-load hit latency within 8 cycles | 8 cycles for every marked hit | bench run latency+returns | 0923255 |
| coverage of lines and branches, at least 90% | top 99.8% of lines and branches, bank and port 100% (current RTL and bench) | make ci (function runs of every level, CI at e8807de) | e8807de |
| mutant bars (85% of 30, 70% of 20) | top 30/30 and 20/20, bank 30/30 and 20/20, port 29/30 and 18/20 (CI at e8807de; port survivors 11 and 107 shown unexposable, 90 reasoned, in runs/mutants.rst) | make ci; runs/mutants.rst | e8807de |
| core clock 1.0 GHz, setup slack at the slow corner | sign-off: bank -18.4 ps (38 outputs) and -20.9 ps (2 endpoints), port -70.7 ps (176 endpoints, req_grant[2] into the store queue's head) (sixteenth pass); top B -212.1 ps (287 endpoints, return crossbar), top A -213.1 ps (315 endpoints, return crossbar) (fifteenth pass, on the fourteenth pass's partitions) | runs/full_pass16.rst, runs/full_pass15.rst, runs/signoff.csv | e8807de, a563ad5 |
| every level placed within 5% of the period (-50 ps) | sixteenth pass: top A -118.0 ps, B -140.0 ps placed (u_bank3/req_valid, a miss); bank -28.1 ps and port -71.6 ps after the tree (the port a miss) | runs/full_pass16.rst | e8807de |
| hold slack, every corner | sign-off: bank +1.8 ps (FF), port +5.0 ps (FF) (sixteenth pass); top B +7.8 ps, top A -2.7 ps (FF, 2 endpoints) (fifteenth pass) | runs/full_pass16.rst, runs/full_pass15.rst | e8807de, a563ad5 |
| bank partition utilization 52% | 55.9% at the floorplan, a miss (core fixed at the outline from which the top was planned, ten-entry return FIFOs; signoff/pending mdc_bank_utilization) | runs/full_pass14.rst | f4c6f4f |
| port partition utilization 57% (61% allowed in B) | 57% at the floorplan, 69.7% routed (seventh pass) | runs/full_pass7.rst | f61c3cf |
| top channels at most 12 um | 11.880 to 11.988 um (sixteenth pass, placed A and B) | make -f mk/top.mk check-mdc_top | e8807de |
| outline 1.4 W (A), southern 90% (B), A at most 130,000 um2 | A 304.00 x 425.60 um (129,382 um2), B 304.00 x 383.04 um (seventh pass, placed); sign-off's goals check passes on routed A (die 129,380 um2) and B (116,440 um2) (fifteenth pass) | runs/full_pass15.rst, runs/full_pass7.rst | a563ad5, 089c8cf |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in A (sixteenth pass, placed); doc/pin_map.rst (seventh pass) | make -f mk/top.mk check-mdc_top pin-map | e8807de, 775792b |
| SLVT at most 25% of cells | bank 8.2%, port 3.6%, top A 18.4%, top B 10.7%, all levels 9.1% (A) and 8.1% (B) (fifteenth pass, routed) | make -f mk/checks.mk targets | 3b76e23 |
| static IR drop, 3% in all, 1.5% share per level rail | sign-off ir: bank 0.41% (VDD), 0.38% (VSS), port 0.45% (VDD), 0.51% (VSS) (sixteenth pass), top B 1.10% (VDD), 0.97% (VSS), top A 1.05% (VDD), 1.08% (VSS) (fifteenth pass) | runs/full_pass16.rst, runs/full_pass15.rst | e8807de, a563ad5 |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | routed (fifteenth pass): bank 43,942, port 19,510, top A 28,390, top B 30,257, all levels 223,668 (A) within twice the estimate of 118,000, the tops' own counts over it (targets check); after synthesis bank 32,979 (fourteenth pass), port 12,295 (sixteenth pass) | make -f mk/checks.mk targets; runs/full_pass15.rst, runs/full_pass16.rst | 3b76e23, e8807de |
| DRC and LVS | bank and port: drc and lvs pass (sixteenth pass); top B: drc, lvs and routing pass (fifteenth pass); top A: 44 router markers after 16 iterations, drc passes, routing and lvs fail on those markers (2 shorts) (fifteenth pass) | runs/full_pass16.rst, runs/full_pass15.rst | e8807de, a563ad5 |
| flat timing across the levels | B routed (fifteenth pass): FLAT FAIL in func at the slow (-331.4 ps) and typical (-121.0 ps) corners, u_port head_age into u_bank2/clean_idle; func fast and every shift corner pass; hold inside every partition passes; A routed: FLAT FAIL in func slow (-269.4 ps) and typical (-17.7 ps) and on hold at FF (-2.7 ps) | make -f mk/checks.mk flat-timing; runs/full_pass15.rst | a563ad5 |
| scan shift through every chain | pass on the routed bank and port (sixteenth pass, 4 chains each) and on routed B and A (fifteenth pass, 23 chains each) | make -f mk/checks.mk scan-mdc_bank scan-mdc_port scan-mdc_top | e8807de, a563ad5 |
| sign-off | bank SIGNOFF FAIL, 26 passed, port SIGNOFF FAIL, 25 passed, slack only in both (sixteenth pass); top B SIGNOFF FAIL, 26 passed (slack, electrical, levels); top A SIGNOFF FAIL, 24 passed (routing, lvs, slack, electrical, levels) (fifteenth pass, on the fourteenth pass's partitions) | runs/signoff.csv, runs/full_pass16.rst, runs/full_pass15.rst | e8807de, a563ad5 |

Slack and utilization from placement come with ideal clocks and estimated parasitics, and the SRAMs have only a
typical timing view, so those figures are estimates.

## Building

The project needs the machine's EDA tools where they are installed: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Rumur for
`make model`, and the `signoff` command, which is the project's sign-off tool. Results go to build/.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at every level through `signoff`, the bank through global placement with its checks, and `signoff run --early` at every level |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models of the protocols (outside CI, about five minutes) |
| `make -f mk/flow.mk final-mdc_bank views-mdc_bank` | a partition to GDS, its threshold-voltage ECO (`eco-mdc_bank`), then its abstract and timing views (also `mdc_port`) |
| `make -f mk/top.mk final-mdc_top REVISION=A` | the top to GDS (revision A or B), from the partitions' views |
| `make -f mk/top.mk eco-mdc_top REVISION=A` | the routed top's ECO: threshold-voltage swaps, then buffers on the long wires of failing paths and before hold misses, routed again incrementally (`eco-setup-mdc_top` alone; its slew step with `ECO_SLEW=1`) |
| `make -f mk/top.mk resume-repair-mdc_top REVISION=A` | the top's repairs after global routing, started again from its saved global route |
| `make -f mk/top.mk swap-bank-mdc_top REVISION=A SWAP_STAGE=3_place` | the routed bank's abstract in a top that was placed on the placed bank's, before `resume-cts-mdc_top` |
| `make -f mk/checks.mk checks` | the project's own checks: scan shift per chain, four-state reset, flat timing, targets |
| `make signoff` | every level to GDS with its ECO, `signoff run` at every level and on revision B, and the own checks (hours) |
| `make handoff` | the hand-off views of A and B from the routed tops, read back by the tools that consume them (`handoff-A`, `handoff-B`) |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| sim/ | simulation models of the two SRAM macros |
| tb/, model/ | the top-level testbench, the reference model and the Murphi models |
| constraints/ | SDC by level and mode (func, shift) |
| flow/, mk/ | flow configuration and hooks per level, make fragments |
| scripts/ | the project's own checks of the placed design and floorplans |
| signoff/ | `signoff` configurations, the locked limits and the pending list |
| doc/ | specification, interface, design review, model checking, integration notes |
| runs/ | run records, layout pictures and the table of runs |
| tests/cases/ | inputs on which the project's own checks must fail |
