# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The specification is doc/spec.rst, the ports and
registers are in doc/interface.rst.

![routed revision B, eighth pass](runs/mdc_top_B_routed.png)

## Status

Nothing is signed off. In the eighth pass (runs/full_pass8.rst) the bank and the port were signed off on the
current RTL with the partition ECO of 71afb06 (flow variant p10) and each stays open by one item that stands in
signoff/pending under `signoff`'s own keys, so each ends in SIGNOFF OPEN, which is not signed off. Revision B of the
top was routed, given its ECO, signed off (SIGNOFF FAIL), and its hand-off views built and read back. In the ninth
pass (runs/full_pass9.rst) the top's RTL changed for the fill, evict and return paths (dc0512c) and its clock taps
were cut along the channels (2f27a49). In the tenth pass (runs/full_pass10.rst) the AXI4 read-address clock gate was
moved beside its registers (71219f8), the wire repair after global routing was taken out again, and the port's
straps were moved off its input edge; B's global route
ended with 23 overflows, A's was started again, and neither was detail-routed at landing. A buffer-split ECO on the
bank and a reroute of the port's seven marked nets were tried on copies and not kept. The latest sign-off of the
top is still the eighth pass's B, on the previous RTL.

- mdc_bank: SIGNOFF OPEN, 26 checks passed; setup +2.4 ps and hold +2.0 ps. Open: electrical (slew up to 381.8 ps
  against 320 ps at 64 pins of one 102-load net on M2 and M3, after four attempts).
- mdc_port: tenth pass (p12, M5 straps moved 2.16 um in from the west edge): SIGNOFF FAIL, 24 checks passed;
  router markers 7 -> 0, drc and lvs pass, setup -18.7 ps at the grant input (19 endpoints, +0.8 ps in the eighth
  pass), hold +2.7 ps, IR drop 0.66%. Open: that setup miss, and the record, whose figures are the eighth pass's.
- mdc_top B: SIGNOFF FAIL, 21 checks passed. Setup -293.0 ps at the slow corner, worst from the return crossbar
  into the port's return register; hold -47.4 ps at five scan inputs; port skew 82.8 ps; two slew pins; 455 router
  markers, 216 deck markers and 51 shorts after four routing iterations; the partitions' LEFs differ from the
  abstracts the top was routed with (their ECO ran after it). IR drop 0.96%, scan shift through all 23 chains
  passes, flat timing fails.
- mdc_top A: never routed. Tenth pass: after the tree -136.5 ps, TNS -36.5 ns, register latency 689.3 to 727.8 ps
  at SS on estimates; its first global route of the pass (2 h 35 min) was lost to RSZ-3006 in the wire repair, and
  the second had not ended at landing (runs/full_pass10.rst).

Closed: the bench, coverage and mutant bars at every level on the current RTL, the throughput and hit-latency
targets, the Murphi models, the four-state check with its power-up case, the reconciliation of the two IR-drop
figures (runs/ir_reconcile.rst), the partitions' setup and hold at sign-off, B's global route without overflow
(eighth pass), and B's hand-off views. Open: the bank's slew and the port's setup at its grant input, the top's return path (686 ps
used against about 580 ps left by the bank and the port, less about 130 ps by which the routed clock reached the
port early; runs/full_pass9.rst), routing and DRC of the top, A's layout and sign-off, the own targets, and the
release.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.422 on the current RTL (one more cycle a fill); 2.482 (hit rate 89.9%) before it | bench run workload | dc0512c, 089c8cf |
| pointer-load hit latency within 8 cycles | 8 cycles for every marked hit | bench run latency+returns | 0923255 |
| coverage of lines and branches, at least 90% | top 99.8%, bank and port 100% of lines and branches (current RTL) | signoff run --only lock,design,bench,mutants,coverage; sign-off of bank and port | 3997cf4, 862ad3a |
| mutant bars (85% of 30, 70% of 20) | top 29/30 and 20/20 (function run on the current RTL), bank 28/30 and 20/20 in sign-off, port 28/30 and 18/20 | signoff run; runs/mutants.rst | 089c8cf, 862ad3a, 958187d |
| core clock 1.0 GHz, setup slack at the slow corner | eighth pass, sign-off: bank +2.4 ps, port +0.8 ps, top B -293.0 ps; A not routed | runs/full_pass8.rst, runs/signoff.csv | 71afb06, 3d95060 |
| every level placed within 5% of the period (-50 ps) | top A +29.4 ps, B +32.7 ps placed; bank -0.4 ps, port -0.1 ps at global route (seventh pass) | runs/full_pass7.rst | 089c8cf, f61c3cf |
| hold slack, every corner | eighth pass, sign-off: bank +2.0 ps (FF), port +1.1 ps (FF), top B -47.4 ps (FF, 5 scan inputs) | runs/full_pass8.rst | 71afb06, 3d95060 |
| bank partition utilization 52% | 52.7% at the floorplan (core fixed at the freeze outline), 56.1% routed (seventh pass) | runs/full_pass7.rst | f61c3cf |
| port partition utilization 57% (61% allowed in B) | 57% at the floorplan, 69.7% routed (seventh pass) | runs/full_pass7.rst | f61c3cf |
| top channels at most 12 um | 11.880 to 11.988 um (seventh pass, placed A and B) | make -f mk/top.mk check-mdc_top | 775792b |
| outline 1.4 W (A), southern 90% (B), A at most 130,000 um2 | A 304.00 x 425.60 um (129,382 um2), B 304.00 x 383.04 um (seventh pass, placed) | runs/full_pass7.rst | 089c8cf, f61c3cf |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in order (seventh pass, placed); doc/pin_map.rst | make -f mk/top.mk check-mdc_top pin-map | 775792b |
| SLVT at most 25% of cells | bank 5.9%, port 13.4%, all levels 6.3% (third pass, routed) | make -f mk/checks.mk targets | 740261a |
| static IR drop, 3% in all, 1.5% share per level rail | sign-off ir: bank 0.38%, port 0.36% (seventh pass), top B 0.96% (eighth pass) | runs/full_pass7.rst, runs/full_pass8.rst | f61c3cf, 3d95060 |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | after synthesis 30,608, 12,328 and 18,342 (fourth pass top); routed bank 37,873, port 19,488 (seventh pass) | runs/full_pass7.rst | f61c3cf |
| DRC and LVS | bank drc and lvs pass, 0 router markers; port drc and lvs pass, 0 router markers (tenth pass, p12; 7 M3 markers in p10); top B 455 router markers, 216 deck markers, 51 LVS shorts (eighth pass) | runs/full_pass8.rst | 71afb06, 3d95060 |
| flat timing across the levels | eighth pass, B: FLAT FAIL, func slow setup -340.2 ps, fast hold -47.4 ps, shift slow setup -26.3 ps | make -f mk/checks.mk flat-timing REVISION=B | 3d95060 |
| scan shift through every chain | pass on routed B and the p10 partitions (23 chains in the top, eighth pass) | make -f mk/checks.mk scan-mdc_top REVISION=B | 3d95060 |
| sign-off | eighth pass: bank SIGNOFF OPEN, 26 passed (electrical); port SIGNOFF OPEN, 25 passed (routing); top B SIGNOFF FAIL, 21 passed; top A not run | runs/signoff.csv, runs/full_pass8.rst | 71afb06, 3d95060 |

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
