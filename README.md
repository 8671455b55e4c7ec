# dalkeith-ibuf

dalkeith-ibuf is the ingress buffer of a four-port 40GbE NIC. It takes sixteen 40GBASE-R lanes on the west edge,
aligns, descrambles and decodes each port, checks the FCS, and stores the frames as 64-byte cells in 1,024 shared
cells. Admission keeps per-port and per-class occupancy against XOFF/XON, guarantee and drop thresholds, raises
802.3x pause for lossless classes and tail-drops lossy ones. Egress serves the class queues round-robin onto a
512-bit AXI4-Stream on the east edge, and a 32-bit AHB-Lite slave on the south edge holds the thresholds. The block
is implemented flat as `dalkeith_ibuf` on ASAP7 at 1.41 GHz, with 28 SRAM macros, sixteen lane clocks, hclk and
scan_clk, in the modes `func` and `shift`.

| Routed layout n16 (release 2.0's build) | Placement of n16 by unit, with the 79 spare cell clusters | The cells of the second ECO on e5's placement, layout e9 (release 1.2) |
|---|---|---|
| ![routed layout n16](doc/images/layout20.png) | ![placement of n16 with spare cells](doc/images/spares20.png) | ![cells of the second ECO](doc/images/eco2_cells.png) |

The sources in `rtl/` hold release 1.2's function with release 2.0's clock gates on the macros and on enable
registers of 16 bits or more, which leave every cycle that release 1.2's bench sees unchanged. The bench in `tb/` is
release 1.2's with two more phases in its race run: link writes held waiting until every bank's buffer stalls
(DR-25, runs/link_buffer.rst), and a queue's tail read around the commit of its next frame. `make gds` builds release
2.0's layout n16 from them (runs/build20.rst), a new build at release 1.0's outline, pins and abstract with lower
power and spare cells for metal-only fixes. Release 2.0 is released: the release run s8 on a clean clone of the
release commit 938fc94 beside the locked limits rebuilt n16 (the same DEF and netlist) and ended in
`SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with nothing
pending, and the project's own checks passed on the same clone (runs/signoff_s8.rst). The mutant check catches 26 of
30 (runs/mutant_survivors.rst, section Release 2.0). Each release is built from its own release commit:

| Release | Layout | Release commit | Command on a clone of that commit | Release run |
|---|---|---|---|---|
| 1.0 | r18, the full flow | 81a55ad | `make gds` | s3, runs/signoff_s3.rst |
| 1.1 | e5, FRAME_DROPS counts packer losses, an ECO on r18 | 4727db7 | `make eco` | s4, runs/signoff_s4.rst |
| 1.2 | e9, the packers' refusal handling (DR-21 to DR-23), an ECO on e5 | 336fb82 | `make eco2` | s5, runs/signoff_s5.rst |
| 2.0 | n16, a new build of release 1.2's RTL with clock gates and spare cells | 938fc94 | `make gds` | s8, runs/signoff_s8.rst (s7 on 19e68c8 failed on the mutant bar with release 1.2's bench, runs/signoff_s7.rst; whole run w4, runs/signoff_w4.rst) |

The release runs of releases 1.0 to 2.0 gave `SIGNOFF PASS` with nothing pending, on a clean clone of the release commit beside the locked
limits, and the project's own checks passed on the same layout. The routed picture and the placement picture are
of n16 (commit 8c3e232), the ECO picture of e9 (commit 13c066f).

Release 2.0's own targets were fixed from the analysis of release 1.2's layout (runs/power_analysis.rst) before its
first layout run:

| Target of release 2.0 | e9 (release 1.2) | Target | n16 (runs w4 and s8) | Measured by |
|---|---|---|---|---|
| sign-off power on the workload run, SS | 220.1 mW | <= 150.0 mW (floor 209.0) | 108.0 mW | sign-off power check and goals |
| placed cells, spare cells included | 126,967 | <= 116,000 | 113,619 | sign-off placement check and goals |
| cell area, spare cells included | 20,433 um2 | < 20,433 um2 | 19,221 um2 | sign-off placement check and goals |
| setup slack at SS in func | +57.4 ps | >= +20 ps | +36.7 ps | sign-off slack check and goals |
| leakage at SS | 6.22 mW | reported | 5.00 mW | sign-off power check |

The table gives each target of the specification against the figures of n16 (run w4 on commit 0cd0e54, repeated by the
release run s8 on commit 938fc94) and of release 1.2's layout e9 (run s5).
Timing, drop, DRC and LVS figures are the sign-off run's; clock, Gray, SLVT and scan figures come from the project's
own checks on the same layout. *dalkeith-ibuf release notes* list what differs from release 1.2 and the known
limitations.

| Target | Limit | n16 (release 2.0's build) | e9 (release 1.2) | Measured by |
|---|---|---|---|---|
| setup, both modes, SS, TT and FF, 5% OCV | slack >= 0 at 709.2 ps | func +36.7 ps (SS), shift 4.52 ns | func +57.4 ps (SS), shift +4.60 ns | sign-off slack check |
| hold, both modes, SS, TT and FF | slack >= 0 | +7.2 ps (FF), +24.6 ps (SS), shift +24.6 ps (SS) | +6.9 ps (FF), +19.8 ps (SS), shift +14.0 ps (SS) | sign-off slack check |
| clock skew, every domain, SS and FF | <= 60 ps | core_clk 54.2 / 40.3, rxclk 15.4, hclk 9.9, scan_clk 57.3 / 40.3 | core_clk 51.8 / 36.3, rxclk 20.9, hclk 9.1, scan_clk 51.8 / 44.9 | `make check-clock-tree` |
| clock insertion, every domain, SS | <= 380 ps | core_clk 360.6, rxclk 154.3, hclk 103.4, scan_clk 361.1 | core_clk 354.0, rxclk 147.9, hclk 121.5, scan_clk 352.2 | `make check-clock-tree` |
| Gray pointer spread, 32 buses, SS and FF | <= 350 ps | 85.5 ps / 34.3 ps | 71.2 ps / 36.6 ps | `make check-gray` |
| Gray pointer launch to capture | <= 700 ps | 265.8 ps / 121.6 ps | 281.6 ps / 146.9 ps | `make check-gray` |
| last cell write to first egress beat | <= 12 cycles | 10 cycles in all 16 cases | the same | `make check-latency` on the RTL |
| SLVT share of cells | <= 35% | 3.6% of 113,619 | 6.8% of 126,967 | `make check-vt-share` |
| static IR drop per rail, bumps 50 um apart per rail | <= 3% | VDD 1.42%, VSS 1.13% | VDD 2.10%, VSS 2.12% | sign-off ir check |
| outline | die <= 72,100 um2, 1.5:1, 62% at the floorplan | 328.86 x 219.24 um (72,099 um2), release 1.0's die, 67% routed | 328.86 x 219.24 um, 69% routed | sign-off goals, floorplan check |
| pins and abstract | as planned, and from release 1.1 those of release 1.0 | 1,916 pins with release 1.0's 2,034 shapes, the same size | the same | `make handoff` (comparison with release 1.0's pin list) |
| router markers, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | sign-off routing, drc and lvs checks |
| line rate, four ports of 65-byte frames | 100% | 100.00% of 704 frames | 100.00% of 704 frames | bench, workload run |
| lossless drops over the workload | 0 | 0 | 0 | bench, workload run |
| coverage of lines and branches | >= 90% | 99.7%, 99.2% | 99.7%, 99.2% | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 18 (run s8, bench of commit e224433) | 26, 18 | sign-off mutant check |
| synthesized cells | planned 97,843, corrected from 80,000 | 90,171 | 99,626 | sign-off size check at NUM_CLASSES = 2 |
| what is open | | nothing | nothing | design review |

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
| `make power-analysis POWER_SIGNOFF=... POWER_NETLIST=... POWER_HOLD_TABLE=... POWER_RUN=... POWER_LAYOUT=...` | power by group, unit and cell class and the clock gating coverage of a layout, from a sign-off run's power table (runs/power_analysis.rst) |
| `make hold-need REPORT_RUN=rN REPORT_COMMIT=C` | the hold buffers of a routed layout that its routed timing shows it does not need, from the tables of `make hold-buffers` |
| `make check-link-depth` | the race run with a monitor bound into the link scheduler: the deepest occupancy of each bank's link write buffer, which must reach its stall (one of the own checks; runs/link_buffer.rst) |
| `make check-handoff-watch` | the race run with a monitor bound into the class queues: on every queue a dequeue of the tail cell that a commit passes, which takes the next head from the commit's handoff (one of the own checks) |
| `make check-leakage` | leakage by threshold flavour at SS and TT, and the SLVT share, of the routed layout (one of the own checks) |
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
| `tb/` | the self-checking testbench, its reference model, and the monitors that the own checks bind into the design |
| `eco/` | the scripts of the ECO stage that build a patched copy's design description and the except list |
| `tests/` | unit benches, the project's own check benches, and bad inputs in `tests/cases/` |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout flow settings and hooks |
| `scripts/` | the project's own sign-off scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the specification, the interface, integration notes and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
