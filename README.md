# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The specification is doc/spec.rst, the ports and
registers are in doc/interface.rst.

![routed revision A, third pass](runs/mdc_top_A_routed.png)

## Status

Nothing is signed off. The bank and the port were routed and signed off on the current RTL in the sixth pass
(runs/full_pass6.rst) and each misses by a few items; the top has been placed and given its clock tree on the current
RTL, but not routed. Every miss stands in signoff/pending; the bank's and the port's failing checks are listed there
under `signoff`'s own keys, so their sign-off now ends in SIGNOFF OPEN, which is not signed off.

- mdc_bank (862ad3a): `signoff` fails only in slack (setup -1.6 ps at 4 endpoints, output setup -1.0 ps), clocks
  (clock slew 64.9 ps against 60 ps at 4 pins, port skew 52.7 ps against 50 ps) and electrical (slew 324.4 ps
  against 320 ps at 10 scan-enable pins at FF). DRC, LVS, routing, IR drop, equivalence and the gate-level bench pass.
  The bank routes on M2 to M6 with 30% of M6 withheld for the top (24,377 global-route overflows on M2 to M5), and
  its RTL now makes the B0 decisions for both values of ret_pop, which took it from -77.5 ps to -9.9 ps after the tree.
- mdc_port: `signoff` fails only in slack (-34.2 ps from cfg_offset into a lane's offset copy, after -29.9 ps from
  req_grant in the run before, whose budget then moved from 650 to 610 ps) and one M3 spacing marker.
- mdc_top: on the routed partitions' abstracts the global route of A and of B ends with no overflow on any layer, but
  before any repair the return data from the banks through the return crossbar into the port misses by 606.3 ps in A
  (1,803.3 ps in B): one cycle across the die, which cannot take a register without a ninth cycle of hit latency.
  The AXI4 W path, the worst after the tree before (-231.9 ps), now goes through a skid register as AW does, and the
  top places at -142.5 ps (B responses into wb_done). Revision A's outline grew to 130,833 um2, over the
  130,000 um2 goal, with the bank's floorplan.

Closed: the bench, coverage and mutant bars at every level on the current RTL, the throughput and hit-latency
targets, the Murphi models, the four-state check with its power-up case, the reconciliation of the two IR-drop
figures (runs/ir_reconcile.rst), the routability of the partitions with M6 shared, and the global route of the top
without overflow in A and in B on the routed partitions' abstracts (runs/full_pass6.rst). Open: the last sign-off items of the bank and the port, routing and
sign-off of the top in A and B, flat timing and the own targets on the current layouts, the outline goal, and the
hand-off views and release.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.482 (hit rate 89.9%) | bench run workload | 0923255 |
| pointer-load hit latency within 8 cycles | 8 cycles for every marked hit | bench run latency+returns | 0923255 |
| coverage of lines and branches, at least 90% | top 99.8%, bank and port 100% of lines and branches (current RTL) | signoff run --only lock,design,bench,mutants,coverage; sign-off of bank and port | 3997cf4, 862ad3a |
| mutant bars (85% of 30, 70% of 20) | top 29/30 and 20/20, bank 28/30 and 20/20 in sign-off (29/30 and 20/20 in the function run), port 28/30 and 18/20 | signoff run; runs/mutants.rst | 3997cf4, 862ad3a, 958187d |
| core clock 1.0 GHz, setup slack at the slow corner | sixth pass, sign-off: bank -1.6 ps, port -34.2 ps; top A -231.9 ps after the tree (not routed) | runs/full_pass6.rst | 862ad3a, 958187d, 3997cf4 |
| every level placed within 5% of the period (-50 ps) | bank -9.9 ps after the tree; top A -145.4 ps placed (sixth pass) | runs/full_pass6.rst | 862ad3a, 3997cf4 |
| hold slack, every corner | sixth pass, sign-off: bank +0.9 ps (FF), port +0.6 ps (FF); top A -196.8 ps after the tree, before its hold repair | runs/full_pass6.rst | 862ad3a, 958187d, 3997cf4 |
| bank partition utilization 52% | 52% at the floorplan, 55.5% routed (sixth pass) | runs/full_pass6.rst | 862ad3a |
| port partition utilization 57% (61% allowed in B) | 57% at the floorplan, 69.6% routed (sixth pass) | runs/full_pass6.rst | 958187d |
| top channels at most 12 um | 11.874 to 11.982 um | mdc_top A and B | 1ee383f |
| outline 1.4 W (A), southern 90% (B), A at most 130,000 um2 | A 305.70 x 427.98 um (130,833 um2, over the goal), B 305.70 x 385.18 um (sixth pass) | runs/full_pass6.rst | 3997cf4 |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in order (sixth pass, placed); doc/pin_map.rst | make -f mk/top.mk check-mdc_top pin-map | 3997cf4 |
| SLVT at most 25% of cells | bank 5.9%, port 13.4%, all levels 6.3% (third pass, routed) | make -f mk/checks.mk targets | 740261a |
| static IR drop, 3% in all, 1.5% share per level rail | sign-off ir (sixth pass): bank 0.51%, port 0.36% VDD; top not run on the current RTL (third pass 0.82%) | runs/full_pass6.rst, runs/ir_reconcile.rst | 862ad3a, 958187d |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | after synthesis 30,608, 12,328 and 18,342 (fourth pass top); routed bank 38,224, port 19,504 | runs/full_pass6.rst | 862ad3a, 958187d |
| DRC and LVS | sixth pass, sign-off: bank clean (0 router markers, drc and lvs pass); port lvs and drc pass, 1 M3 spacing marker from the router; top not routed on the current RTL | runs/full_pass6.rst | 862ad3a, 958187d |
| flat timing across the levels | third pass: FLAT FAIL, func slow setup -646.4 ps, hold -72.1 ps | make -f mk/checks.mk flat-timing | 740261a |
| scan shift through every chain | pass on the third pass's routed levels (23 chains in the top) | make -f mk/checks.mk scan | 740261a |
| sign-off | sixth pass: bank SIGNOFF FAIL, 24 passed (slack, clocks, electrical); port SIGNOFF FAIL, 24 passed (slack, routing); top not run | runs/signoff.csv, runs/full_pass6.rst | 862ad3a, 958187d |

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
| `make -f mk/checks.mk checks` | the project's own checks: scan shift per chain, four-state reset, flat timing, targets |
| `make signoff` | every level to GDS, `signoff run` at every level and the own checks (hours) |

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
