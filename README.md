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

The RTL is frozen at commit 7a3f3b6 (doc/spec.rst, section RTL freeze); since then the only RTL change holds the
assertions off until the synchronized reset has been low (commit 791dc0b), which the gate-level runs needed.
Revision A has been taken from that RTL to GDS at every level, and `signoff run` has been made on each: all three
give SIGNOFF FAIL, and nothing is signed off. The bank passes 23 checks and the port strip 22 (gatesim, lvs, drc,
equiv, ir, power, coverage and mutants among them); their figures are in runs/signoff.csv. The routed top is
functionally wrong at 538 of its 665 channel repeaters, because the script that inserted them moved each net's
driver behind the buffer; sign-off found it (structure, equiv, gatesim, power and ir), the script is fixed and
checked on the database after the tree, and the top must be routed again from there (runs/mdc_top_route.rst). A
second bank run with new clock-tree and scan hooks removed the bank's routing markers and its hold, slew and
port-buffer misses and left setup at -67.5 ps (runs/mdc_bank_route2.rst); the pass still uses the first bank.

Closed: the bench (twelve runs), coverage and the mutant bars at every level, the throughput target, the Murphi
models, the early constraint checks of every level, the placed slack of the two partitions, the gate-level runs of
both partitions, the scan shift through every chain of both routed partitions, and the top's crossings. Open: the
routed slack, slew and markers of both partitions, the top's repeaters, routing (350 markers), timing, clock tree
and hold, its placed slack (-94.8 ps at the AXI4 read address), flat timing, revision B past placement, and S3 and
R19 of the design review. The open items stand in signoff/pending; the runs are recorded in runs/.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle with 8 queue entries, at least 2.4 | 2.435 (hit rate 89.7%) | bench run workload | 791dc0b |
| pointer-load hit latency within 8 cycles | 7 cycles for every never-held hit | bench run latency | 791dc0b |
| coverage of lines and branches, at least 90% | bank and port 100%, top 943/945 lines and 441/442 branches | signoff --only coverage | 791dc0b |
| mutant bars (85% of 30, 70% of 20) | bank 26/30 and 18/20, port 28/30 and 19/20, top 29/30 and 16/20 | signoff --only mutants | 791dc0b |
| core clock 1.0 GHz, setup slack at the slow corner | routed: bank -89.7 ps (second run -67.5 ps), port -94.3 ps; top -94.8 ps placed (estimate), -360.3 ps routed with the wrong repeaters | runs/signoff.csv, runs/mdc_top_route.rst | 7a3f3b6, 7fc3527 |
| hold slack, slow and fast corners | bank -13.3 and -3.6 ps (second run +5.0 and +5.5 ps); port +33.2 and +8.2 ps; top not repaired (-243.2 and -215.4 ps routed) | runs/signoff.csv, runs/mdc_top_route.rst | 7a3f3b6, 7fc3527 |
| bank partition utilization 52% | 52% placed, 57% routed (with hold and clock buffers) | first full pass | 7a3f3b6 |
| port partition utilization 57% (61% allowed in B) | 58% placed | mdc_port run 6 | b0345c1 |
| top channels at most 12 um | 11.874 to 11.982 um | mdc_top A and B, real strip | 1ee383f |
| outline 1.4 W (A), southern 90% (B) | A 302.7 x 423.78 um, B 302.7 x 381.402 um | mdc_top A and B, real strip | 1ee383f |
| B's west and south pins at A's coordinates | 1,288 pins identical, 690 AXI4 pins in order | make check-mdc_top | 1ee383f |
| SLVT at most 25% of cells | bank 4.3%, port 2.1%, top 0.4% (placed) | runs/index.rst | 7a3f3b6, b0345c1, 1ee383f |
| static IR drop, 1.5% share per partition rail | bank and port pass the sign-off ir check | runs/signoff.csv | 7a3f3b6 |
| cells: bank 22,000, port 19,000, top 11,000 (estimates) | 29,057 after synthesis and 40,884 routed; 12,256 and 18,342 after synthesis | runs/signoff.csv, runs/index.rst | 791dc0b, 1ee383f |
| DRC | bank 2 M4 markers (none in the second run), port 3 M3 markers (west margin), top 350 markers after four iterations | runs/mdc_bank_route2.rst, runs/mdc_port_route.rst, runs/mdc_top_route.rst | 7a3f3b6, 7fc3527 |
| sign-off | bank SIGNOFF FAIL (slack, clocks, electrical, routing), port SIGNOFF FAIL (structure, slack, electrical, routing), top SIGNOFF FAIL (on the wrong repeaters) | runs/signoff.csv, runs/mdc_port_route.rst, runs/mdc_top_route.rst | 791dc0b, 7fc3527 |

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
| `make -f mk/flow.mk final-mdc_bank views-mdc_bank` | a partition to GDS, then its abstract and timing views (also `mdc_port`) |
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
