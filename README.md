# dalkeith-ibuf

dalkeith-ibuf is the ingress buffer of a four-port 40GbE NIC. It takes sixteen 40GBASE-R lanes on the west edge,
aligns, descrambles and decodes each port, checks the FCS, and stores the frames as 64-byte cells in 1,024 shared
cells. Admission keeps per-port and per-class occupancy against XOFF/XON, guarantee and drop thresholds, raises
802.3x pause for lossless classes and tail-drops lossy ones. Egress serves the class queues round-robin onto a
512-bit AXI4-Stream on the east edge, and a 32-bit AHB-Lite slave on the south edge holds the thresholds. The block
is implemented flat as `dalkeith_ibuf` on ASAP7 at 1.41 GHz, with 28 SRAM macros, sixteen lane clocks, hclk and
scan_clk, in the modes `func` and `shift`.

| Routed layout r18 | Placement of r18, by unit |
|---|---|
| ![routed layout](doc/images/layout.png) | ![placement by unit](doc/images/placement.png) |

Release 1.0 is signed off: the release run s3 (`signoff run signoff/dalkeith_ibuf.toml --release` on a clean
clone of commit 81a55ad beside the locked limits, after `make gds`) gave SIGNOFF PASS in both modes at SS, TT and FF,
with nothing open, and every one of the project's own checks passed on the same layout (runs/signoff_s3.rst). The gives each target of the specification against the figures of
layout r18. Timing, drop, DRC and LVS figures are the release run's; clock and Gray figures come from the project's
own reports of r18 (runs/r18_clock_tree.txt, runs/r18_gray_report.txt, runs/r18_path_excerpts.txt), and the hold
buffers from runs/r18_hold_buffers.txt. `signoff/pending` is empty, and *dalkeith-ibuf release notes* list the known
limitations.

| Target | Limit | r18 | Measured by |
|---|---|---|---|
| setup, both modes, SS, TT and FF, 5% OCV | slack >= 0 at 709.2 ps | func +57.5 ps (SS), shift +4.60 ns | sign-off slack check |
| hold, both modes, SS, TT and FF | slack >= 0 | +6.9 ps (FF), +19.8 ps (SS) | sign-off slack check |
| clock skew, every domain, SS and FF | <= 60 ps | core_clk 51.9 / 36.3, rxclk 20.9, hclk 9.1, scan_clk 51.9 / 44.8 | `make check-clock-tree` |
| clock insertion, every domain, SS | <= 380 ps | core_clk 353.8, rxclk 147.9, hclk 121.7, scan_clk 352.0 | `make check-clock-tree` |
| Gray pointer spread, 32 buses, SS and FF | <= 350 ps | 71.2 ps / 36.6 ps | `make check-gray` |
| Gray pointer launch to capture | <= 700 ps | 281.6 ps / 146.9 ps | `make check-gray` |
| last cell write to first egress beat | <= 12 cycles | 10 cycles in all 16 cases | `make check-latency` on the RTL |
| SLVT share of cells | <= 35% | 5.8% of 125,384 | `make check-vt-share` |
| static IR drop per rail, bumps 50 um apart per rail | <= 3% | VDD 2.10%, VSS 2.12% | sign-off ir check |
| outline | die <= 72,100 um2, 1.5:1, 62% at the floorplan | 328.86 x 219.24 um (72,099 um2), 62.0%, 69% routed | sign-off goals, floorplan check |
| pin sides, layers, macro orientation, chains | as planned | held | floorplan check |
| router markers, DRC, LVS | 0 | 0, pass, pass | sign-off routing, drc and lvs checks |
| line rate, four ports of 65-byte frames | 100% | 100.00% of 704 frames | bench, workload run |
| lossless drops over the workload | 0 | 0 | bench, workload run |
| coverage of lines and branches | >= 90% | 99.5%, 98.8% | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 18 | sign-off mutant check |
| synthesized cells | planned 97,843, corrected from 80,000 | 99,388 | sign-off size check at NUM_CLASSES = 2 |

Figures with two values are at SS and FF. r18 has 13,319 hold buffers, against 27,900 on r13 (*Hold buffers by
class*), and its core_clk skew leaves 8.1 ps of margin (*Late packer gates, revisited*). RTL freeze is declared at
commit b78b0ff (see the specification, "Planned size and RTL freeze"). The static drop is measured from the bump map
that the integration notes give, which the chip must match.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, KLayout, Verilator 5 and the team's synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also holds their versions and command lines.
`rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks, the flow at full size through detailed routing, the early sign-off run on the placed layout, the floorplan and route checks, and the equivalence of the routed netlist with the RTL |
| `make gds` | synthesis, floorplan, placement, clock trees, routing, fill and GDS |
| `make handoff` | the hand-off views (GDS, routed database, LEF, Liberty and SDC for each mode and corner, netlist, SPEF, DEF) under `build/handoff/`; `HANDOFF_RESULTS` names another results folder |
| `make handoff-check` | reads the hand-off views as an integrator would and holds the models and the hand-off SDC to flat timing at ports of each interface; fails on a difference over 10 ps (`make handoff-check-case` shows it failing) |
| `make layout-reports REPORT_RUN=rN REPORT_COMMIT=C` | the clock tree, Gray pointer and path excerpt reports of the routed layout, copied to `runs/` |
| `make hold-buffers REPORT_RUN=rN REPORT_COMMIT=C` | the hold buffers of the routed layout by class, stage and binding mode, copied to `runs/` |
| `make placement-picture REPORT_RUN=rN REPORT_COMMIT=C` | the placement picture by unit |
| `make signoff` | rebuilds to GDS, then runs `signoff run signoff/dalkeith_ibuf.toml` and the project's own checks (`make own-checks`); fails if either fails. `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` |
| `make model` | the two protocol models (outside CI) |
| `make check-cases` | shows each of the project's own checks failing on its bad input |
| `make bump-map` | writes the supply feed points of the sign-off configuration (`signoff/bumps.toml`) |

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
