# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The specification is doc/spec.rst, the ports and
registers are in doc/interface.rst.

![routed revision A](runs/mdc_top_A_routed.png)

## Status

Nothing is signed off: every level's last `signoff run` gives SIGNOFF FAIL, and every miss stands in signoff/pending.

The RTL is frozen at commit 7a3f3b6 (doc/spec.rst, section RTL freeze). Two RTL changes have been made since: the
assertions wait until the synchronized reset has been low (791dc0b), which the gate-level runs needed, and the
AXI4 read address register loads through a clock gate (9f24fcd), which took the top's placed slack from -124.2 ps
to -30.0 ps. The third pass (runs/full_pass3.rst) placed the top again from that RTL, built its clock from an own
trunk along the channels with one tap per channel and balanced groups (the top's registers now span 607 to 706 ps
after the tree, 560 to 846 ps with the stock tree), repaired hold at the top, and took it through global routing
(overflow 35,329) and detailed routing (1,072 markers). Its sign-off gives SIGNOFF FAIL with 22 checks passed
(failed: routing, drc, lvs, slack, clocks, electrical, levels; runs/full_pass3.rst): against the second pass, hold at the slow corner went
from -144.9 to -48.5 ps, the port registers over the 50 ps skew limit from 275 to 1, and setup stays at about
-580 ps on the return crossbar's path between banks.

The partitions are the second pass's routed blocks after a threshold-voltage ECO that moves no cell
(runs/full_pass3.rst). The bank passes 25 checks and fails slack (setup -70.5 ps at the slow corner, output setup
-17.0 ps) and clocks (one clock pin at 81.4 ps); hold, lvs and electrical now pass. The port strip passes 24 and
fails slack (setup -85.9 ps, from -104.2 ps) and electrical (one slew pin, whose driver is SLVT already).

Closed: the bench (twelve runs), coverage and the mutant bars at every level (both bank mutants that survived
without a test are now caught), the throughput target, the Murphi models, the early constraint checks of every
level, the placed slack of every level in both revisions (top A -30.0 ps, B -25.8 ps), the gate-level runs and
the scan shift through every chain of every level, the top's crossings, structure and equivalence, and the
routing of both partitions. Open: the routed setup of every level, the return crossbar's one-cycle path between
the banks (-580.0 ps at the top), one clock pin in the bank and one slew pin in the port, the top's hold (-48.5 ps
at SS, -47.2 ps at FF, at the AXI4 fill beat registers), clock slew (99 pins) and slew (241 pins), its routing
(1,072 markers from a global route with 35,329 overflows), the unbuffered lsu ports, flat timing, revision B past
global routing, and S3 and R19 of the design review.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.435 (hit rate 89.7%) | bench run workload | 791dc0b |
| pointer-load hit latency within 8 cycles | 7 cycles for every never-held hit | bench run latency | 791dc0b |
| coverage of lines and branches, at least 90% | bank and port 100%, top 99.8% of lines and branches | second full pass, whole sign-off | 6893864 |
| mutant bars (85% of 30, 70% of 20) | bank 27/30 and 19/20 (third-pass sign-off), top 29/30 and 16/20 (function checks, runs/mutants.rst), port 28/30 and 19/20 (third-pass sign-off) | signoff run --only lock,design,bench,mutants,coverage | 99dd132, 50d1f56 |
| core clock 1.0 GHz, setup slack at the slow corner | routed, sign-off: bank -70.5 ps, port -85.9 ps (after the ECO), top -580.0 ps | runs/full_pass3.rst, runs/signoff.csv | 50d1f56, 740261a |
| every level placed within 5% of the period (-50 ps) | top A -30.0 ps, B -25.8 ps (estimates, ideal clocks); bank and port met at placement in the second pass | runs/full_pass3.rst, runs/full_pass2.rst | 9f24fcd |
| hold slack, every corner | sign-off: bank +1.6 ps, port +4.4 ps (worst corner, after the ECO), top -48.5 ps (SS) and -47.2 ps (FF) at the AXI4 fill beat registers | runs/full_pass3.rst | 50d1f56, 740261a |
| bank partition utilization 52% | 52% placed, 57.4% routed (with hold and clock buffers) | second full pass | 6e0af7b |
| port partition utilization 57% (61% allowed in B) | 58% placed, 73.2% routed (sign-off's figure, cells over the strip's core) | second full pass | 6e0af7b |
| top channels at most 12 um | 11.874 to 11.982 um | mdc_top A and B, real strip | 1ee383f |
| outline 1.4 W (A), southern 90% (B) | A 302.7 x 423.78 um, B 302.7 x 381.402 um | mdc_top A and B, real strip | 1ee383f |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in order | make check-mdc_top | 1ee383f |
| SLVT at most 25% of cells | bank 4.1%, port 6.8%, top 2.8%, all levels 4.2% (routed) | make -f mk/checks.mk targets | 6893864 |
| static IR drop, 3% in all, 1.5% share per level rail | sign-off ir: bank 0.42%, port 0.69%, top 0.97%; own check at SS: VDD bank 0.51%, port 0.91%, top 4.33%, sum 5.24% (fail) | runs/full_pass2.rst | 6e0af7b, 6893864 |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | after synthesis 29,057, 12,256 and 18,395; routed 42,339, 20,845 and 24,354; 214,555 in all levels | runs/signoff.csv, runs/full_pass2.rst | 6e0af7b |
| DRC | bank and port no marker; top 1,072 router markers after four iterations, 331 sign-off drc markers, 69 lvs shorts | runs/full_pass3.rst | 740261a |
| flat timing across the levels | FLAT FAIL: func slow setup -646.4 ps (bank 3 through the return crossbar into bank 2), hold -72.1 ps; func fast hold -82.9 ps | make -f mk/checks.mk flat-timing | 740261a |
| port registers' clock within 50 ps of the mean | top clk 221.8 ps off at SS (fail), hclk 22.2 ps | make -f mk/checks.mk targets | 6893864 |
| scan shift through every chain | pass: 4 chains in each partition (second pass), 23 in the routed top of the third pass (171 to 1,794 flops) | make -f mk/checks.mk scan | 6893864, 740261a |
| sign-off | bank SIGNOFF FAIL, 25 passed (slack, clocks), port SIGNOFF FAIL, 24 passed (slack, electrical), after the ECO; top SIGNOFF FAIL, 22 passed (routing, drc, lvs, slack, clocks, electrical, levels) | runs/signoff.csv, runs/full_pass3.rst | 50d1f56, 740261a |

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
