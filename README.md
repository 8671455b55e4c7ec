# dalkeith-ibuf

dalkeith-ibuf is the ingress buffer of a four-port 40GbE NIC. It takes sixteen 40GBASE-R lanes on the west edge,
aligns, descrambles and decodes each port, checks the FCS, and stores the frames as 64-byte cells in 1,024 shared
cells. Admission keeps per-port and per-class occupancy against XOFF/XON, guarantee and drop thresholds, raises
802.3x pause for lossless classes and tail-drops lossy ones. Egress serves the class queues round-robin onto a
512-bit AXI4-Stream on the east edge, and a 32-bit AHB-Lite slave on the south edge holds the thresholds. The block
is implemented flat as `dalkeith_ibuf` on ASAP7 at 1.41 GHz, with 28 SRAM macros, sixteen lane clocks, hclk and
scan_clk, in the modes `func` and `shift`.

| Routed layout k12 (release 2.2's build) | Placement of k12 by unit, with the 79 spare cell clusters | The cells of the second ECO on e5's placement, layout e9 (release 1.2) |
|---|---|---|
| ![routed layout k12](doc/images/layout22.png) | ![placement of k12 with spare cells](doc/images/placement22.png) | ![cells of the second ECO](doc/images/eco2_cells.png) |

The sources in `rtl/` hold release 2.1's design with the marker lock's search mended: a searching lane locks only
on a marker exactly MARKER_SPACING blocks after its candidate, also when MARKER_SPACING is lowered during the search.
The bench's lanes run gains a phase for it, which fails on release 2.1's RTL. The clock tree check takes each latch
at the edge that opens it, reads parasitics that OpenROAD extracts from the routed DEF with via resistance, as the
sign-off does, and judges skew on late arrivals and midway between early and late. On release 2.1's layout it
finds the lockup latches 62.3 ps after the earliest register in shift mode at SS.
`make gds` builds release 2.2's layout k12 (runs/build22.rst), at release 1.0's outline, pins and abstract, with the
clock muxes beside their pins and a clock trim that measures its changes on the routed tree and bounds the slew of
the lockup latches that it moves. The whole sign-off run w10 on a clean clone of commit 218a467 beside the locked
limits rebuilt k12 from an empty build folder (the same DEF and netlist) and ended in
`SIGNOFF PASS dalkeith_ibuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with
nothing pending, and the project's own checks passed on the same clone (runs/signoff_w10.rst). w10 wrote the
figures of k12 to `runs/signoff.csv`. Release 2.2 is released: the release run s10 on a clean clone of the release
commit ceccb6c beside the locked limits rebuilt k12 (the same DEF and netlist) and ended in
`SIGNOFF PASS dalkeith_ibuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the figures within the record (runs/signoff_s10.rst). The earlier layout k11 failed its
whole run w9 on one lockup latch's clock pin slew (67.0 ps at TT against 60 ps, runs/signoff_w9.rst). Each release
is built from its own release commit:

| Release | Layout | Release commit | Command on a clone of that commit | Release run |
|---|---|---|---|---|
| 1.0 | r18, the full flow | 81a55ad | `make gds` | s3, runs/signoff_s3.rst |
| 1.1 | e5, FRAME_DROPS counts packer losses, an ECO on r18 | 4727db7 | `make eco` | s4, runs/signoff_s4.rst |
| 1.2 | e9, the packers' refusal handling (DR-21 to DR-23), an ECO on e5 | 336fb82 | `make eco2` | s5, runs/signoff_s5.rst |
| 2.0 | n16, a new build of release 1.2's RTL with clock gates and spare cells | 938fc94 | `make gds` | s8, runs/signoff_s8.rst (s7 on 19e68c8 failed on the mutant bar with release 1.2's bench, runs/signoff_s7.rst; whole run w4, runs/signoff_w4.rst) |
| 2.1 | m5, four RTL faults mended, macro clock pins within their domains | 3a3e9ce | `make gds` | s9, runs/signoff_s9.rst (whole run w6 on 76547d9, runs/signoff_w6.rst; w5 on m4 failed on one hold endpoint, runs/signoff_w5.rst) |
| 2.2 | k12, the marker lock's search mended, lockup latches within their domain | ceccb6c | `make gds` | s10, runs/signoff_s10.rst (whole run w10 on 218a467, runs/signoff_w10.rst; w9 on k11 failed on one clock slew item, runs/signoff_w9.rst; w8 on k9 passed, but k9 misses the present clock check, runs/signoff_w8.rst; w7 on k7 was stopped, runs/signoff_w7.rst) |

The release runs gave `SIGNOFF PASS` with nothing pending, on a clean clone of the release commit beside the locked
limits, and the project's own checks passed on the same layout. Release 2.1's clock tree check took the lockup latches
at their rising edge and read the router's parasitics; with the present check its layout m5 misses the skew limit
in shift mode (the table below). The routed picture and the placement picture are of k12 (commit
e24ff5e), the ECO picture of e9 (commit 13c066f).

The patches of releases 1.1 and 1.2 (`eco/eco1.patch`, `eco/eco2.patch`) and the ECO stage that applied them
(`mk/eco.mk`, `flow/eco.tcl`, `flow/eco_cones.py`, `flow/eco_chains.tcl`, `eco/design_json.py`,
`eco/frozen_except.py`) stay in the tree but take no part in `make gds` or in CI. They run as released with
`make eco` on a clone of 4727db7 and `make eco2` on a clone of 336fb82.

Release 2.0's own targets, fixed from the analysis of release 1.2's layout (runs/power_analysis.rst), hold for
release 2.2:

| Target | m5 (release 2.1) | Target | k12 (run w10) | Measured by |
|---|---|---|---|---|
| sign-off power on the workload run, SS | 109.1 mW | <= 150.0 mW (floor 209.0) | 109.2 mW | sign-off power check and goals |
| placed cells, spare cells included | 113,229 | <= 116,000 | 115,799 | sign-off placement check and goals |
| cell area, spare cells included | 19,206 um2 | < 20,433 um2 | 19,580 um2 | sign-off placement check and goals |
| setup slack at SS in func | +34.3 ps | >= +20 ps | +33.7 ps | sign-off slack check and goals |
| leakage at SS | 5.22 mW | reported | 5.18 mW | sign-off power check |

The table below gives each target of the specification against the figures of k12 (whole run w10 on commit 218a467)
and of release 2.1's layout m5 (run w6, with its clock figures from the present clock check on w6's parasitics).
Timing, drop, DRC and LVS figures are the sign-off run's; clock, Gray, SLVT and scan figures come from the project's
own checks on the same layout. *dalkeith-ibuf release notes* list what differs from release 2.1 and the known
limitations.

| Target | Limit | k12 (release 2.2's build) | m5 (release 2.1) | Measured by |
|---|---|---|---|---|
| setup, both modes, SS, TT and FF, 5% OCV | slack >= 0 at 709.2 ps | func +33.7 ps (SS), shift 4.33 ns | func +34.3 ps (SS), shift 4.54 ns | sign-off slack check |
| hold, both modes, SS, TT and FF | slack >= 0 | +9.4 ps (FF), +31.6 ps (SS), shift +31.6 ps (SS) | +4.2 ps (FF), +32.8 ps (SS), shift +23.8 ps (SS) | sign-off slack check |
| clock skew, every domain, macro clock pins and lockup latches included, SS and FF, on OpenROAD's extraction | <= 60 ps | core_clk 54.2 / 46.0, rxclk 33.4, hclk 10.6, scan_clk 54.2 / 57.2 (midway 52.4 / 52.1) | core_clk 49.0 / 39.4, rxclk 17.7, hclk 4.4, scan_clk 62.3 / 44.6 (a miss) | `make check-clock-tree` |
| clock insertion, every domain, macro clock pins and lockup latches included, SS | <= 380 ps | core_clk 361.5, rxclk 175.0, hclk 118.1, scan_clk 359.7 | core_clk 346.4, rxclk 150.8, hclk 107.8, scan_clk 357.8 | `make check-clock-tree` |
| clock slew at register clock pins, SS, TT and FF | <= 60 ps | 37.7 ps at TT (scan_lockup_0_3) | 36.5 ps | sign-off clocks check |
| Gray pointer spread, 32 buses, SS and FF | <= 350 ps | 58.6 ps / 27.2 ps | 95.9 ps / 45.2 ps | `make check-gray` |
| Gray pointer launch to capture | <= 700 ps | 255.5 ps / 121.8 ps | 266.9 ps / 121.4 ps | `make check-gray` |
| last cell write to first egress beat | <= 12 cycles | 10 cycles in all 16 cases | the same | `make check-latency` on the RTL |
| SLVT share of cells | <= 35% | 3.7% of 115,799 | 4.0% of 113,229 | `make check-vt-share` |
| static IR drop per rail, bumps 50 um apart per rail | <= 3% | VDD 1.27%, VSS 1.39% | VDD 1.64%, VSS 1.69% | sign-off ir check |
| outline | die <= 72,100 um2, 1.5:1, 62% at the floorplan | 328.86 x 219.24 um (72,099 um2), release 1.0's die, 68% routed | 328.86 x 219.24 um, 67% routed | sign-off goals, floorplan check |
| pins and abstract | as planned, and from release 1.1 those of release 1.0 | 1,916 pins with release 1.0's 2,034 shapes, the same size | the same | `make handoff` (comparison with release 1.0's pin list) |
| router markers, DRC, LVS | 0 | 0, pass, pass | 0, pass, pass | sign-off routing, drc and lvs checks |
| line rate, four ports of 65-byte frames | 100% | 100.00% of 704 frames | 100.00% of 704 frames | bench, workload run |
| lossless drops over the workload | 0 | 0 | 0 | bench, workload run |
| coverage of lines and branches | >= 90% | 99.8%, 99.4% | 99.8%, 99.4% | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 18 (run w10) | 26, 18 (run w6) | sign-off mutant check |
| synthesized cells | planned 97,843, corrected from 80,000 | 90,495 | 91,629 | sign-off size check at NUM_CLASSES = 2 |
| what is open | | nothing | nothing | design review, signoff/pending |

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
| `make check-ahb-reset-skew` | two AHB slaves on one bus, reset an hclk cycle apart with the reset swept over three accesses: whenever one raises its request, the other's crossing registers must hold the launched access (one of the own checks) |
| `make check-handoff-watch` | the race run with a monitor bound into the class queues: on every queue a dequeue of the tail cell that a commit passes, which takes the next head from the commit's handoff (one of the own checks) |
| `make check-leakage` | leakage by threshold flavour at SS and TT, and the SLVT share, of the routed layout (one of the own checks) |
| `make model` | the two protocol models (outside CI) |
| `make check-parasitics` | extracts the routed DEF's parasitics with OpenROAD, the platform's rules and via resistances, as the sign-off does, into `build/parasitics/`, which every layout session of the own checks and reports reads |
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
