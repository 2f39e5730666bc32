# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The Charmeuse-MDC specification, interface,
integration notes and design review are in doc/.

![routed revision B, eighth pass](runs/mdc_top_B_routed.png)

## Status

Both partitions are signed off on the current RTL: in the twelfth pass (runs/full_pass12.rst) `signoff run` gave
SIGNOFF PASS for mdc_bank and mdc_port (27 checks each). The top is not signed off, so the design as a whole is not.
The twelfth pass changed the RTL of the return path (a bank presents only to lanes that no marked return or local
answer takes, the crossbar serves the least recently served bank and keeps each return FIFO in order, so an
unmarked return's wait is bounded; design review N17) and of the CLEAN register (a write completes at once and a
START during a command is kept; N4), and the partitions' ECO now works to the flow's hold margin (N18). Every level
was built again from an empty build folder. Both revisions of the top were placed, given their trees and globally
routed on the signed-off partitions (A without overflow); neither was detail-routed at landing.

- mdc_bank: SIGNOFF PASS, 27 checks; setup +0.5 ps (SS), hold +4.6 ps (FF), 0 router markers, drc and lvs pass,
  IR drop 0.37% (VDD) and 0.42% (VSS), 29,644 cells after synthesis, 5,607.2 um2 of cells in a 21,711 um2 core.
- mdc_port: SIGNOFF PASS, 27 checks; setup +7.2 ps (SS), hold +3.9 ps (FF), 0 router markers, drc and lvs pass,
  IR drop 0.58% (VDD) and 0.55% (VSS), 2,484.5 um2 of cells in a 3,645.3 um2 core.
- mdc_top A and B: placed at -105.6 ps (A) and -42.8 ps (B) on estimates, after the tree -189.9 ps (A, TNS -55.1 ns)
  and -115.7 ps (B, TNS -29.2 ns); A's global route ended with 0 overflows, -39.7 ps before its repairs (the repairs,
  run again from the saved route on the placement estimate, left -114.5 ps and hold -119.0 ps); B's ended with 2 overflows (M7) after 50 iterations, -784.8 ps before repairs at the AXI4 manager's
  eviction counters, and its repairs were stopped at landing.
- Flat timing at the tops' tree stage (A and B) and on A's global route: hold inside every partition passes at FF
  and TT in func and shift (worst 4.0 ps port, 4.6 ps bank at FF, no loss against the partitions alone); the check
  fails on the top's own paths and on its estimated or missing parasitics.
- mdc_top B, eighth pass (previous RTL): SIGNOFF FAIL, 21 checks passed; setup -293.0 ps, hold -47.4 ps, port skew
  82.8 ps, 455 router markers, 216 deck markers, 51 shorts.

Closed: the port's and the bank's sign-off, the bench, coverage and mutant bars at every level on the current RTL,
the throughput and hit-latency targets, the bound on an unmarked return's wait, the CLEAN write's wait states, the
Murphi models, the four-state check with its power-up case, the reconciliation of the two IR-drop figures
(runs/ir_reconcile.rst), and B's hand-off views (eighth pass). Open: the top in A and B (routing, the return and
request crossbars, hold, clock tree, electrical), flat timing on a routed top, the partitions' 6 ps hold margin
(4.6 and 3.9 ps kept), the own targets on a routed A, and the release. Each stands in signoff/pending with its
figure.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.401 (9,602 accesses in 4,000 cycles, hit rate 89.9%) on the current RTL | bench run workload | 70b5838 |
| pointer-load hit latency within 8 cycles | 8 cycles for every marked hit | bench run latency+returns | 0923255 |
| coverage of lines and branches, at least 90% | top 99.8%, bank and port 100% of lines and branches (current RTL) | signoff run --only lock,design,bench,mutants,coverage; sign-off of bank and port | 077b7eb |
| mutant bars (85% of 30, 70% of 20) | top 29/30 and 19/20, bank 29/30 and 20/20, port 28/30 and 18/20 (function runs on the current RTL; survivors in runs/full_pass12.rst) | signoff run --only lock,design,bench,mutants,coverage; runs/mutants.rst | 077b7eb |
| core clock 1.0 GHz, setup slack at the slow corner | twelfth pass, sign-off: bank +0.5 ps, port +7.2 ps; top B -293.0 ps (eighth pass, previous RTL); A not routed | runs/full_pass12.rst, runs/signoff.csv, runs/full_pass8.rst | e97cc01, 3d95060 |
| every level placed within 5% of the period (-50 ps) | top A +29.4 ps, B +32.7 ps placed; bank -0.4 ps, port -0.1 ps at global route (seventh pass) | runs/full_pass7.rst | 089c8cf, f61c3cf |
| hold slack, every corner | twelfth pass, sign-off: bank +4.6 ps (FF), port +3.9 ps (FF); inside the partitions in flat runs at the tops' tree stage 4.4 and 4.0 ps (FF); top B -47.4 ps (FF, 5 scan inputs, eighth pass) | runs/full_pass12.rst, runs/full_pass8.rst | e97cc01, 3d95060 |
| bank partition utilization 52% | 52.7% at the floorplan (core fixed at the freeze outline), 56.1% routed (seventh pass) | runs/full_pass7.rst | f61c3cf |
| port partition utilization 57% (61% allowed in B) | 57% at the floorplan, 69.7% routed (seventh pass) | runs/full_pass7.rst | f61c3cf |
| top channels at most 12 um | 11.880 to 11.988 um (seventh pass, placed A and B) | make -f mk/top.mk check-mdc_top | 775792b |
| outline 1.4 W (A), southern 90% (B), A at most 130,000 um2 | A 304.00 x 425.60 um (129,382 um2), B 304.00 x 383.04 um (seventh pass, placed) | runs/full_pass7.rst | 089c8cf, f61c3cf |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in order (seventh pass, placed); doc/pin_map.rst | make -f mk/top.mk check-mdc_top pin-map | 775792b |
| SLVT at most 25% of cells | bank 5.9%, port 13.4%, all levels 6.3% (third pass, routed) | make -f mk/checks.mk targets | 740261a |
| static IR drop, 3% in all, 1.5% share per level rail | sign-off ir: bank 0.37% (VDD), 0.42% (VSS), port 0.58% (VDD), 0.55% (VSS) (twelfth pass), top B 0.96% (eighth pass) | runs/full_pass12.rst, runs/full_pass8.rst | e97cc01, 3d95060 |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | after synthesis 29,644 and 12,318 (twelfth pass), top 18,342 (fourth pass); routed bank 37,873, port 19,488 (seventh pass) | runs/full_pass12.rst, runs/full_pass7.rst | 70b5838, f61c3cf |
| DRC and LVS | bank and port: drc and lvs pass, 0 router markers (twelfth pass); top B 455 router markers, 216 deck markers, 51 LVS shorts (eighth pass) | runs/full_pass12.rst, runs/full_pass8.rst | e97cc01, 3d95060 |
| flat timing across the levels | twelfth pass, A and B at the tree stage without top parasitics: FLAT FAIL on the top's own paths; hold inside every partition passes at FF and TT in func and shift | make -f mk/checks.mk flat-timing; runs/full_pass12.rst | a77beca |
| scan shift through every chain | pass on routed B and the p10 partitions (23 chains in the top, eighth pass) | make -f mk/checks.mk scan-mdc_top REVISION=B | 3d95060 |
| sign-off | twelfth pass: bank SIGNOFF PASS, 27 checks; port SIGNOFF PASS, 27 checks; top B SIGNOFF FAIL, 21 passed (eighth pass, previous RTL); top A not run | runs/signoff.csv, runs/full_pass12.rst, runs/full_pass8.rst | e97cc01, 3d95060 |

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
| `make -f mk/top.mk resume-repair-mdc_top REVISION=A` | the top's repairs after global routing, started again from its saved global route |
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
