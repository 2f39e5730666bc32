# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The Charmeuse-MDC specification, interface,
integration notes and design review are in doc/.

![routed revision A, thirteenth pass, on the previous bank abstract](runs/mdc_top_A_routed.png)

## Status

Nothing is signed off as a whole. The thirteenth pass (runs/full_pass13.rst) changed the bank's return path: a
bank yields its return port to a FIFO entry that waits behind the bank's own marked results (design review N19),
the return FIFOs hold eight entries a lane so that the workload run meets 2.4 accesses a cycle at every one of 32
seeds (N20), and the return multiplexer takes its selects from flops. The bank was hardened twice on that RTL, the
port's layout (its RTL is unchanged) was signed off again, and revision A of the top was detail-routed for the
first time, against the previous bank abstract. No top was laid out on the new bank.

- mdc_bank (113707b): SIGNOFF FAIL, 26 checks pass, slack fails: setup -10.2 ps at the slow corner on three
  endpoints of the synchronous reset (rst_sync_n through buffers with 63 and 71 loads into u_evict.pops[3] and two
  line-state flops); hold +5.8 ps (FF), IR drop 0.37% (VDD) and 0.45% (VSS), drc and lvs pass, 31,879 cells.
- mdc_port (f6d09fe, layout of the twelfth pass): SIGNOFF PASS, 26 checks; setup +7.2 ps, hold +3.9 ps (FF).
- mdc_top A, routed from its saved global route with the previous bank's abstract and views: 33 router markers
  after 16 iterations, setup -174.5 ps (TNS -49.8 ns) on the return crossbar into the port and the AXI4 address
  register, hold -15.8 ps (SS) and -22.6 ps (FF). No ECO, sign-off, scan or flat timing ran on it. B was not run.
- Bench: 16 of 16 at every level; workload 2.491 in the sign-off bench, 2.424 to 2.602 (mean 2.520) over seeds 1
  to 32 (`make -f mk/checks.mk workload-seeds`, in CI).

Closed: the port's sign-off, the bench, coverage and mutant bars at every level, the throughput target at 32 seeds,
the hit-latency target for marked hits, the bound on an unmarked return's wait (including waits behind the bank's
own marked results), the configuration read's documented wait, the Murphi models and the four-state check. Open:
the bank's setup miss on its reset tree, the top in A and B on the current partitions (routing, the return
crossbar, hold, clock tree, electrical, sign-off, flat timing, scan, hand-off), the partitions' 6 ps hold margin
(5.8 and 3.9 ps kept), and the release. Each stands in signoff/pending with its figure. No ECO script or metal
patch has been retired: the ECO stages in the tree (flow/common/eco.tcl, the top's hold buffers at partition pins
in flow/mdc_top/post_grt.tcl) run in every flow. flow/mdc_bank/eco_reset.tcl, a reset-tree ECO for the bank's
setup miss, is outside the build and CI: run at f1924f8 after the bank's threshold-voltage ECO, it stopped in its
detailed route (DRT-1231), and its result was not kept.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.491 in the sign-off bench (9,963 accesses in 4,000 cycles, hit rate 89.8%); lowest 2.424, mean 2.520 over seeds 1 to 32 | bench run workload; make -f mk/checks.mk workload-seeds | 0f79bda |
| pointer-load hit latency within 8 cycles | 8 cycles for every marked hit | bench run latency+returns | 0923255 |
| coverage of lines and branches, at least 90% | top 99.8%, bank and port 100% of lines and branches (current RTL) | signoff run --only lock,design,bench,mutants,coverage; sign-off of bank and port | 077b7eb |
| mutant bars (85% of 30, 70% of 20) | top 29/30 and 18/20, bank 29/30 and 19/20, port 28/30 and 18/20 (CI at 113707b; survivors, two of them in the return port's yield, in runs/mutants.rst) | make ci; runs/mutants.rst | 113707b |
| core clock 1.0 GHz, setup slack at the slow corner | thirteenth pass, sign-off: bank -10.2 ps (reset tree, 3 endpoints), port +7.2 ps; top A routed on the previous bank -174.5 ps (flow's report, no sign-off) | runs/full_pass13.rst, runs/signoff.csv | 113707b, f6d09fe |
| every level placed within 5% of the period (-50 ps) | top A +29.4 ps, B +32.7 ps placed; bank -0.4 ps, port -0.1 ps at global route (seventh pass) | runs/full_pass7.rst | 089c8cf, f61c3cf |
| hold slack, every corner | thirteenth pass, sign-off: bank +5.8 ps (FF), port +3.9 ps (FF); top A routed -22.6 ps (FF, flow's report) | runs/full_pass13.rst | 113707b, f6d09fe |
| bank partition utilization 52% | 54.7% at the floorplan (core fixed at the freeze outline, eight-entry return FIFOs), 60% routed (thirteenth pass) | runs/full_pass13.rst | ebdd530 |
| port partition utilization 57% (61% allowed in B) | 57% at the floorplan, 69.7% routed (seventh pass) | runs/full_pass7.rst | f61c3cf |
| top channels at most 12 um | 11.880 to 11.988 um (seventh pass, placed A and B) | make -f mk/top.mk check-mdc_top | 775792b |
| outline 1.4 W (A), southern 90% (B), A at most 130,000 um2 | A 304.00 x 425.60 um (129,382 um2), B 304.00 x 383.04 um (seventh pass, placed) | runs/full_pass7.rst | 089c8cf, f61c3cf |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in order (seventh pass, placed); doc/pin_map.rst | make -f mk/top.mk check-mdc_top pin-map | 775792b |
| SLVT at most 25% of cells | bank 5.9%, port 13.4%, all levels 6.3% (third pass, routed) | make -f mk/checks.mk targets | 740261a |
| static IR drop, 3% in all, 1.5% share per level rail | sign-off ir: bank 0.37% (VDD), 0.45% (VSS) (thirteenth pass), port 0.58% (VDD), 0.55% (VSS) (twelfth pass), top B 0.96% (eighth pass) | runs/full_pass13.rst, runs/full_pass12.rst, runs/full_pass8.rst | 113707b, e97cc01, 3d95060 |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | after synthesis bank 31,885 (thirteenth pass), port 12,318 (twelfth pass), top 18,342 (fourth pass); routed bank 37,873, port 19,488 (seventh pass) | runs/full_pass13.rst, runs/full_pass12.rst, runs/full_pass7.rst | ebdd530, 70b5838, f61c3cf |
| DRC and LVS | bank and port: drc and lvs pass (thirteenth pass); top A 33 router markers after 16 iterations (not run through the decks); top B 455 router markers, 216 deck markers, 51 LVS shorts (eighth pass) | runs/full_pass13.rst, runs/full_pass8.rst | 113707b, 3d95060 |
| flat timing across the levels | twelfth pass, A and B at the tree stage without top parasitics: FLAT FAIL on the top's own paths; hold inside every partition passes at FF and TT in func and shift | make -f mk/checks.mk flat-timing; runs/full_pass12.rst | a77beca |
| scan shift through every chain | pass on routed B and the p10 partitions (23 chains in the top, eighth pass) | make -f mk/checks.mk scan-mdc_top REVISION=B | 3d95060 |
| sign-off | thirteenth pass: bank SIGNOFF FAIL (slack only), port SIGNOFF PASS, 26 checks; top not run on the current partitions; top B SIGNOFF FAIL, 21 passed (eighth pass, previous RTL) | runs/signoff.csv, runs/full_pass13.rst, runs/full_pass8.rst | 113707b, f6d09fe, 3d95060 |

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
