# dalkeith-ibuf

dalkeith-ibuf is the ingress buffer of a four-port 40GbE NIC. It takes sixteen 40GBASE-R lanes on the west edge,
aligns, descrambles and decodes each port, checks the FCS, and stores the frames as 64-byte cells in 1,024 shared
cells. Admission keeps per-port and per-class occupancy against XOFF/XON, guarantee and drop thresholds, raises
802.3x pause for lossless classes and tail-drops lossy ones. Egress serves the class queues round-robin onto a
512-bit AXI4-Stream on the east edge, and a 32-bit AHB-Lite slave on the south edge holds the thresholds. The block
is implemented flat as `dalkeith_ibuf` on ASAP7 at 1.41 GHz, with 28 SRAM macros, sixteen lane clocks, hclk and
scan_clk, in the modes `func` and `shift`.

| Routed layout r18 (release 1.0) | The cells of the first ECO on r18's placement, layout e5 (release 1.1) | The cells of the second ECO on e5's placement, layout e9 (release 1.2) |
|---|---|---|
| ![routed layout](doc/images/layout.png) | ![cells of the first ECO](doc/images/eco_cells.png) | ![cells of the second ECO](doc/images/eco2_cells.png) |

The sources in `rtl/` and `tb/` are those of release 1.2, the newest release: release 1.0's RTL with the two
functional fixes of releases 1.1 and 1.2 in it, and release 1.2's bench. `make gds` builds a new layout of them from
the RTL, the start of release 2.0, whose aim is lower power and spare cells at release 1.0's outline, pins and
abstract. Releases 1.0 to 1.2 are signed off, and each is built from its own release commit:

| Release | Layout | Release commit | Command on a clone of that commit | Release run |
|---|---|---|---|---|
| 1.0 | r18, the full flow | 81a55ad | `make gds` | s3, runs/signoff_s3.rst |
| 1.1 | e5, FRAME_DROPS counts packer losses, an ECO on r18 | 4727db7 | `make eco` | s4, runs/signoff_s4.rst |
| 1.2 | e9, the packers' refusal handling (DR-21 to DR-23), an ECO on e5 | 336fb82 | `make eco2` | s5, runs/signoff_s5.rst |

Each release run gave `SIGNOFF PASS` with nothing pending, on a clean clone of the release commit beside the locked
limits, and the project's own checks passed on the same layout. Release 1.2's layout e9 is layout e5 with 1,472
cells added, 685 removed and no start cell moved or resized (runs/eco2.rst). The routed picture is of r18 (commit
81a55ad); the placement pictures are of e5 (commit 47e95fb) and of e9 (commit 13c066f), with each ECO's cells in
magenta over the units.

The table gives each target of the specification against the figures of release 1.2's layout e9, and those of e5
where they differ. Timing, drop, DRC and LVS figures are the release run's; clock, Gray, SLVT and scan figures come
from the project's own checks on e9. `signoff/pending` is empty, and *dalkeith-ibuf release notes* list what differs from
release 1.1 and the known limitations.

| Target | Limit | e9 (release 1.2) | e5 (release 1.1) | Measured by |
|---|---|---|---|---|
| setup, both modes, SS, TT and FF, 5% OCV | slack >= 0 at 709.2 ps | func +57.4 ps (SS), shift +4.60 ns | func +57.5 ps, shift +4.60 ns | sign-off slack check |
| hold, both modes, SS, TT and FF | slack >= 0 | +6.9 ps (FF), +19.8 ps (SS), shift +14.0 ps (SS) | shift +12.1 ps (SS), the rest the same | sign-off slack check |
| clock skew, every domain, SS and FF | <= 60 ps | core_clk 51.8 / 36.3, rxclk 20.9, hclk 9.1, scan_clk 51.8 / 44.9 | the same | `make check-clock-tree` |
| clock insertion, every domain, SS | <= 380 ps | core_clk 354.0, rxclk 147.9, hclk 121.5, scan_clk 352.2 | core_clk 353.9, hclk 121.6 | `make check-clock-tree` |
| Gray pointer spread, 32 buses, SS and FF | <= 350 ps | 71.2 ps / 36.6 ps | the same | `make check-gray` |
| Gray pointer launch to capture | <= 700 ps | 281.6 ps / 146.9 ps | the same | `make check-gray` |
| last cell write to first egress beat | <= 12 cycles | 10 cycles in all 16 cases | the same | `make check-latency` on the RTL |
| SLVT share of cells | <= 35% | 6.8% of 126,967 | 6.2% of 126,180 | `make check-vt-share` |
| static IR drop per rail, bumps 50 um apart per rail | <= 3% | VDD 2.10%, VSS 2.12% | VDD 2.10%, VSS 2.12% | sign-off ir check |
| outline | die <= 72,100 um2, 1.5:1, 62% at the floorplan | 328.86 x 219.24 um (72,099 um2), 69% routed | the same | sign-off goals, floorplan check |
| pins and abstract | as planned, and for releases 1.1 and 1.2 those of release 1.0 | 1,916 pins, the same shapes, size and obstructions as r18 | the same | `make handoff` (abstract comparison) |
| router markers, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | sign-off routing, drc and lvs checks |
| line rate, four ports of 65-byte frames | 100% | 100.00% of 704 frames | 100.00% of 704 frames | bench, workload run |
| lossless drops over the workload | 0 | 0 | 0 | bench, workload run |
| coverage of lines and branches | >= 90% | 99.7%, 99.2% | 99.5%, 98.9% | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 18 | 27, 18 | sign-off mutant check |
| synthesized cells | planned 97,843, corrected from 80,000 | 99,626 | 99,438 | sign-off size check at NUM_CLASSES = 2 |
| ECO against the release before: cells added, removed, resized, moved; nets rerouted | release 1.2: <= 1,780, 1,510, 0, 0; 4,100 | 1,472, 685, 0, 0; 3,605 (against r18: 2,825, 1,242, 0, 0; 5,915) | 1,434, 638, 0, 0; 3,001 (limits 1,590, 700, 0, 0; 3,600) | sign-off frozen check and goals |
| ECO: the earlier release's clock figures held | release 1.2: skew <= 62, latency <= 305, port skew <= 24, clock pin slew (TT) <= 48.9 ps | 58.9, 300.1, 20.9, 47.6 ps | 58.9, 299.9, 20.9, 46.5 ps | sign-off clocks check and goals |
| what is open | | nothing; DR-21 to DR-23 fixed in release 1.2 | DR-21 to DR-23 | design review |

Figures with two values are at SS and FF. RTL freeze is declared at commit b78b0ff (see the specification,
"Planned size and RTL freeze"). The static drop is measured from the bump map that the integration notes give,
which the chip must match.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, OpenROAD, Yosys, KLayout, Verilator 5 and the team's synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also holds their versions and command lines.
`rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks on the RTL, and beside them the flow at full size through detailed routing, the early sign-off run on the placed layout, the floorplan and route checks, and the equivalence of the routed netlist with the RTL |
| `make gds` | synthesis, floorplan, placement, clock trees, routing, fill and GDS of the RTL in `rtl/`, with a database saved after each stage |
| `make test` | the sign-off command's function checks on the RTL and bench |
| `make eco ECO_PATCHES=...` | a metal-level ECO: the patches applied to a copy of the sources under `build/eco`, its synthesis, and the ECO stage on the routed database of `make gds` (or of `ECO_START_RESULTS`) through fill and GDS; `make eco-equivalence`, `make eco-except` and `make eco-picture` go with it |
| `make handoff` | the hand-off views (GDS, routed database, LEF, Liberty and SDC for each mode and corner, netlist, SPEF, DEF) under `build/handoff/`, and the comparison of the abstract's outline and pins with release 1.0's pin list (`tests/cases/release10_abstract.pins`) |
| `make handoff-check` | reads the hand-off views as an integrator would and holds the models and the hand-off SDC to flat timing at ports of each interface; fails on a difference over 10 ps (`make handoff-check-case` shows it failing) |
| `make layout-reports REPORT_RUN=rN REPORT_COMMIT=C` | the clock tree, Gray pointer and path excerpt reports of the routed layout, copied to `runs/` |
| `make hold-buffers REPORT_RUN=rN REPORT_COMMIT=C` | the hold buffers of the routed layout by class, stage and binding mode, copied to `runs/` |
| `make placement-picture REPORT_RUN=rN REPORT_COMMIT=C` | the placement picture by unit |
| `make signoff` | builds the layout and runs `signoff run signoff/dalkeith_ibuf.toml` with the project's own checks on it (`make own-checks`); fails if either fails. `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` |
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
| `eco/` | the scripts of the ECO stage that build a patched copy's design description and the except list |
| `tests/` | unit benches, the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, integration notes and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
