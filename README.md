# Charmeuse-MDC

Charmeuse-MDC is the bounds-metadata cache that sits beside one core's L1 data cache. Every load and store of the
load-store unit is checked against the base and bound of its pointer, and pointer-sized accesses read or write
128-bit metadata in a shadow region that the cache keeps in 64-byte lines and fetches from the L2 over AXI4.
The block is built for ASAP7 at 1.0 GHz as three levels: four hardened bank partitions (`mdc_bank`, two 128x64
tag SRAMs and four 256x128 data SRAMs each), one port partition (`mdc_port`) and the top (`mdc_top`), in
revision A (W x 1.4W) and revision B (the southern 90% of A). The specification is doc/spec.rst, the ports and
registers are in doc/interface.rst.

![placed revision A](runs/mdc_top_A_placed.png)

## Status

Revision A is placed at every level; no level is routed yet, and nothing is signed off. The design is not
signed off: no `signoff run` without `--only` or `--early` has been made, and the open items stand in
signoff/pending.

| target (specification) | measured | run | commit |
|---|---|---|---|
| sustained accesses a cycle, 8 queue entries, at least 2.4 | 2.435 | bench run workload | RESULT_COMMIT |
| pointer-load hit latency, within 8 cycles | 7 cycles, every never-held hit | bench run latency | RESULT_COMMIT |
| core clock 1.0 GHz, setup slack at the slow corner | bank -37 ps, port -151 ps, top -135 ps (placed, estimates) | runs/mdc_bank_place.rst, runs/mdc_port_place.rst, runs/mdc_top_place.rst | RESULT_COMMIT |
| bank partition utilization 52% | 52.0% | runs/mdc_bank_place.rst | RESULT_COMMIT |
| port partition utilization 57% | 58.1% | runs/mdc_port_place.rst | RESULT_COMMIT |
| top channels at most 12 um | 11.952 um | runs/mdc_top_place.rst | RESULT_COMMIT |
| outline height 1.4 W (A), southern 90% (B) | A 299.7 x 419.58 um, B 299.7 x 377.622 um | runs/mdc_top_place.rst | RESULT_COMMIT |
| B's west and south pins at A's coordinates | 1,288 pins identical | make check-mdc_top | RESULT_COMMIT |
| SLVT at most 25% of cells | bank 5.0%, port 4.4% (placed) | runs/mdc_bank_place.rst, runs/mdc_port_place.rst | RESULT_COMMIT |
| static IR drop 1.5% per partition rail | bank 0.48%, port 0.21% (placed, estimate) | runs/mdc_bank_place.rst | RESULT_COMMIT |
| cells: bank 22,000, port 19,000, top 11,000 | bank 29,577, port 13,603, top 20,719 (placed, with scan) | runs/index.rst | RESULT_COMMIT |
| hold, routing, DRC, LVS, sign-off | not run | | |

Figures marked as estimates come from placement with ideal clocks and no extracted parasitics, and the SRAMs have
only a typical timing view.

## Building

The project needs the machine's EDA tools where they are installed: OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, with its ASAP7 platform), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Rumur for
`make model`, and the `signoff` command, which is the project's sign-off tool. Results go to build/.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at every level through `signoff`, the bank through global placement with its checks, and `signoff run --early` at every level |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the Murphi models of the protocols (outside CI, about five minutes) |
| `make -f mk/flow.mk place-mdc_bank` | a partition through placement (also `mdc_port`) |
| `make -f mk/top.mk place-mdc_top REVISION=A` | the top through placement (revision A or B) |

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
