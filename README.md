# dalkeith-ibuf

dalkeith-ibuf is the ingress buffer of a four-port 40GbE NIC. It takes sixteen 40GBASE-R lanes on the west edge,
aligns, descrambles and decodes each port, checks the FCS, and stores the frames as 64-byte cells in 1,024 shared
cells. Admission keeps per-port and per-class occupancy against XOFF/XON, guarantee and drop thresholds, raises
802.3x pause for lossless classes and tail-drops lossy ones. Egress serves the class queues round-robin onto a
512-bit AXI4-Stream on the east edge, and a 32-bit AHB-Lite slave on the south edge holds the thresholds. The block
is implemented flat as `dalkeith_ibuf` on ASAP7 at 1.41 GHz, with 28 SRAM macros, sixteen lane clocks, hclk and
scan_clk, in the modes `func` and `shift`.

![routed layout](doc/images/layout.png)

The design is **not signed off**. The table gives each target of the specification against the figures of two
routed layouts: r10, built from commit d1a6299 and read by the whole sign-off run s1, and r11, the frozen RTL of
commit e4f286b built by the CI targets from a clean clone. The open items stand in `signoff/pending`, and `runs/`
records how each figure came about.

| Target | Limit | r10 | r11 (frozen RTL) | Measured by |
|---|---|---|---|---|
| core_clk setup at SS, 5% OCV, 21 ps uncertainty | slack >= 0 at 709.2 ps | +52.8 ps | +43.8 ps | route check, extracted wires |
| hold at FF, 8 ps uncertainty | slack >= 0 | +8.7 ps | +8.4 ps | route check, extracted wires |
| slack, both modes, SS, TT and FF | >= 0 | func: setup +49.6 ps, hold +8.4 ps; **shift: hold -62.8 ps** | not run | sign-off run s1 |
| clock skew, every domain, SS and FF | <= 60 ps | core_clk 52.6, rxclk 19.0, hclk 6.8, scan_clk 56.5 | **core_clk 60.9**, rxclk 16.5, hclk 8.9, **scan_clk 60.9** | `make check-clock-tree` |
| clock insertion, every domain, SS | <= 380 ps | core_clk 356.1, rxclk 158.0, scan_clk 373.3 | core_clk 367.5, **scan_clk 419.0** | `make check-clock-tree` |
| Gray pointer spread, 32 buses, SS and FF | <= 350 ps | 33.4 ps | 35.7 ps | `make check-gray` |
| Gray pointer launch to capture | <= 700 ps | 132.2 ps | 164.8 ps | `make check-gray` |
| last cell write to first egress beat | <= 12 cycles | 10 cycles in all 16 cases | same RTL path | `make check-latency` on the RTL |
| SLVT share of cells | <= 35% | 5.2% of 131,368 | 7.5% of 132,715 | `make check-vt-share` |
| static IR drop per rail | <= 3% | **VDD 10.5%, VSS 9.1%** (estimated feed points) | not run | sign-off run s1 |
| outline and utilization | 1.5:1, 62% at the floorplan | 328.86 x 219.24 um, 62.0%, 70% routed | the same | floorplan check |
| pin sides, layers, macro orientation, chains | as planned | held | held | floorplan check |
| router markers, unrouted nets | 0 | 0, 0 | 0, 0 | route check |
| line rate, four ports of 65-byte frames | 100% | 100.00% of 704 frames | | bench, workload run |
| lossless drops over the workload | 0 | 0 | | bench, workload run |
| coverage of lines and branches | >= 90% | 99.5%, 98.8% (commit 4e0d555) | | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 16 (commit 4e0d555) | | sign-off mutant check |
| synthesized cells | planned 97,843, corrected from 80,000 | 99,195 | 99,377 | synthesis at NUM_CLASSES = 2 |

Bold figures miss their limit. RTL freeze is declared at commit b78b0ff (see the specification, "Planned size and
RTL freeze").

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, KLayout, Verilator 5 and the team's synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also holds their versions and command lines.
`rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the early sign-off run on the placed layout, the floorplan and route checks, and the equivalence of the routed netlist with the RTL |
| `make gds` | synthesis, floorplan, placement, clock trees, routing, fill and GDS |
| `make handoff` | the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC by mode) under `build/handoff/` |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/dalkeith_ibuf.toml` and the project's own checks (`make own-checks`); fails if either fails |
| `make model` | the two protocol models (outside CI) |
| `make check-cases` | shows each of the project's own checks failing on its bad input |

`build/` is a link to a folder outside the checkout; an empty folder serves as well. Stages redo when the content
of their inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, listed in `rtl/files.f` |
| `models/` | simulation models of the three macros, and the protocol models in `models/murphi/` |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | unit benches, the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, integration notes and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
