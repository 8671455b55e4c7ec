# dalkeith-ibuf

dalkeith-ibuf is the ingress buffer of a four-port 40GbE NIC. It takes sixteen 40GBASE-R lanes on the west edge,
aligns, descrambles and decodes each port, checks the FCS, and stores the frames as 64-byte cells in 1,024 shared
cells. Admission keeps per-port and per-class occupancy against XOFF/XON, guarantee and drop thresholds, raises
802.3x pause for lossless classes and tail-drops lossy ones. Egress serves the class queues round-robin onto a
512-bit AXI4-Stream on the east edge, and a 32-bit AHB-Lite slave on the south edge holds the thresholds. The block
is implemented flat as `dalkeith_ibuf` on ASAP7 at 1.41 GHz, with 28 SRAM macros, sixteen lane clocks, hclk and
scan_clk, in the modes `func` and `shift`.

| Routed layout r18 (release 1.0) | The cells of the ECO on r18's placement, layout e5 (release 1.1) |
|---|---|
| ![routed layout](doc/images/layout.png) | ![cells of the ECO](doc/images/eco_cells.png) |

Release 1.1 is release 1.0 with one functional change, taken as an ECO on the routed database of release 1.0:
FRAME_DROPS also counts the frames that a packer cuts or drops whole, and frames with no bytes. The change is the
patch eco/eco1.patch, applied by `make eco` to a copy of the RTL and bench under build/, and its layout e5 is
layout r18 with 1,434 cells added, 638 removed and no start cell moved (runs/eco1.rst). Release 1.1 is signed off: the
release run s4 (`signoff run signoff/dalkeith_ibuf_eco1.toml --release` on a clean clone of commit 4727db7 beside the
locked limits, after `make eco`) gave `SIGNOFF PASS dalkeith_ibuf_eco1: 30 passed; not applicable: antenna,
rebuilt, levels, faults`, with the frozen table and the ECO's own targets held, and every one of the project's own
checks passed on the same layout (runs/signoff_s4.rst). Release 1.0 stays signed off by run s3. The
routed picture is of r18 (commit 81a55ad), and the placement picture of e5 (commit 47e95fb, `make eco-picture`)
shows the ECO's cells in magenta over r18's units.

The table gives each target of the specification against the figures of layout e5, and those of r18 where they
differ. Timing, drop, DRC and LVS figures are the release run's; clock, Gray, SLVT and scan figures come from the
project's own checks on e5. `signoff/pending` is empty, and *dalkeith-ibuf release notes* list what differs from
release 1.0 and the known limitations.

| Target | Limit | e5 (release 1.1) | r18 (release 1.0) | Measured by |
|---|---|---|---|---|
| setup, both modes, SS, TT and FF, 5% OCV | slack >= 0 at 709.2 ps | func +57.5 ps (SS), shift +4.60 ns | func +57.5 ps, shift +4.60 ns | sign-off slack check |
| hold, both modes, SS, TT and FF | slack >= 0 | +6.9 ps (FF), +19.8 ps (SS) | the same | sign-off slack check |
| clock skew, every domain, SS and FF | <= 60 ps | core_clk 51.8 / 36.3, rxclk 20.9, hclk 9.1, scan_clk 51.8 / 44.9 | core_clk 51.9 / 36.3, scan_clk 51.9 / 44.8 | `make check-clock-tree` |
| clock insertion, every domain, SS | <= 380 ps | core_clk 353.9, rxclk 147.9, hclk 121.6, scan_clk 352.2 | core_clk 353.8, scan_clk 352.0 | `make check-clock-tree` |
| Gray pointer spread, 32 buses, SS and FF | <= 350 ps | 71.2 ps / 36.6 ps | the same | `make check-gray` |
| Gray pointer launch to capture | <= 700 ps | 281.6 ps / 146.9 ps | the same | `make check-gray` |
| last cell write to first egress beat | <= 12 cycles | 10 cycles in all 16 cases | the same | `make check-latency` on the RTL |
| SLVT share of cells | <= 35% | 6.2% of 126,180 | 5.8% of 125,384 | `make check-vt-share` |
| static IR drop per rail, bumps 50 um apart per rail | <= 3% | VDD 2.10%, VSS 2.12% | VDD 2.10%, VSS 2.12% | sign-off ir check |
| outline | die <= 72,100 um2, 1.5:1, 62% at the floorplan | 328.86 x 219.24 um (72,099 um2), 69% routed | the same | sign-off goals, floorplan check |
| pins and abstract | as planned, and for release 1.1 those of release 1.0 | 1,916 pins, the same shapes, size and obstructions as r18 | | `make handoff` (abstract comparison) |
| router markers, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | sign-off routing, drc and lvs checks |
| line rate, four ports of 65-byte frames | 100% | 100.00% of 704 frames | 100.00% of 704 frames | bench, workload run |
| lossless drops over the workload | 0 | 0 | 0 | bench, workload run |
| coverage of lines and branches | >= 90% | 99.5%, 98.9% | 99.5%, 98.8% | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 18 | 27, 18 | sign-off mutant check |
| synthesized cells | planned 97,843, corrected from 80,000 | 99,438 | 99,388 | sign-off size check at NUM_CLASSES = 2 |
| ECO: cells added, removed, resized, moved; nets rerouted | <= 1,590, 700, 0, 0; 3,600 | 1,434, 638, 0, 0; 3,001 | | sign-off frozen check and goals |
| ECO: release 1.0's clock figures held | skew <= 62, latency <= 305, port skew <= 24, clock pin slew (TT) <= 48.9 ps | 58.9, 299.9, 20.9, 46.5 ps | 59.1, 299.7, 21.1, 43.9 ps | sign-off clocks check and goals |
| what is open | | DR-21 to DR-23, three faults of 1.0's refusal handling under a waiting write bus, see the release notes | | design review |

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
| `make ci` | the test command: the sign-off command's lock, design, bench, coverage and mutant checks on the patched copy of release 1.1, and beside them the flow at full size through detailed routing, the early sign-off run on the placed layout, the floorplan and route checks, the equivalence of the routed netlist with the RTL, the ECO stage through detailed routing and the equivalence of its netlist with the patched RTL |
| `make gds` | synthesis, floorplan, placement, clock trees, routing, fill and GDS of release 1.0 (layout r18) |
| `make eco` | the patched copy under `build/eco1`, its synthesis, and the ECO stage on r18's database through fill and GDS (layout e5) |
| `make handoff` | the hand-off views (GDS, routed database, LEF, Liberty and SDC for each mode and corner, netlist, SPEF, DEF) of release 1.0 under `build/handoff/` and of release 1.1 under `build/handoff-eco1/`, and the comparison of the two abstracts' outline and pins; `HANDOFF_RESULTS` names another results folder |
| `make handoff-check` | reads the hand-off views as an integrator would and holds the models and the hand-off SDC to flat timing at ports of each interface; fails on a difference over 10 ps (`make handoff-check-case` shows it failing) |
| `make layout-reports REPORT_RUN=rN REPORT_COMMIT=C` | the clock tree, Gray pointer and path excerpt reports of the routed layout, copied to `runs/` |
| `make hold-buffers REPORT_RUN=rN REPORT_COMMIT=C` | the hold buffers of the routed layout by class, stage and binding mode, copied to `runs/` |
| `make placement-picture REPORT_RUN=rN REPORT_COMMIT=C` | the placement picture by unit |
| `make signoff` | rebuilds both layouts, then runs `signoff run signoff/dalkeith_ibuf.toml` with the project's own checks on r18, and `signoff run signoff/dalkeith_ibuf_eco1.toml` with the own checks on e5 (`make own-checks`, which on e5 adds `make check-loss-watch`); fails if any fails. `SIGNOFF_OPTIONS=--record` renews `runs/signoff.csv` |
| `make eco-except` | writes the except list of the ECO's frozen check from the ECO stage's summary |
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
| `eco/` | the patch of release 1.1 and the scripts that build its copy and its except list |
| `tests/` | unit benches, the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | the sign-off configurations of release 1.0 and of the ECO, the locked limits and the pending list |
| `doc/` | the specification, the interface, integration notes and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
