# Charadrius-HIU

Charadrius-HIU (level `hiu`) is the host isolation and poison containment unit of a CXL pooled-memory
controller, built in ASAP7. It stands between one CXL x16 port controller and one DDR5-6400 memory controller and
serves eight hosts. Every M2S request is checked against its host's address range and isolation state, accepted
requests are queued toward memory, and S2M completion headers go back to the CXL controller. When a host goes viral,
sends a poisoned line or takes an uncorrectable memory error, the block isolates it, answers every open request of
that host with poison and drops its buffered writes, while the other seven hosts keep running. The design has three
asynchronous clocks (clk_core, clk_mem 800 MHz, pclk 100 MHz), a scan clock, thirteen `fakeregfile_128x64` macros
and 63,034 placed standard cells (52,273 from synthesis).
Release 1.3 is a compact derivative of the same function on an outline 12.7% smaller
([doc/compact.rst](doc/compact.rst)).

![Layout of hiu: tracker banks west of the middle, the write-buffer and header-queue macros in three columns, the memory-side logic along the east edge and the monitor keep-out in the southeast corner](doc/img/hiu_layout.png)

## Releases

| Release | Commit | What changed | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 6faefe7 | First full implementation at clk_core 1.0 GHz | not signed off: the locked limits of that time gave the register files a macro power of 0, which the sign-off command refuses | [runs/release-1.0.rst](runs/release-1.0.rst) |
| 1.0.1 | bd39cdc | Revised locked limits, power and IR drop from the sign-off run | `SIGNOFF PASS hiu: 28 passed` with `--release` | [runs/release-1.0.1.rst](runs/release-1.0.1.rst) |
| 1.1 | 28a2b2f | Isolation of a host by a `HOST_STATE` write (cause 6), as a functional ECO on the layout of 1.0.1 ([doc/eco.rst](doc/eco.rst)) | `SIGNOFF PASS hiu_eco1: 29 passed` with `--release` | [runs/release-1.1.rst](runs/release-1.1.rst) |
| 1.2 | 352e890 | clk_core at 1.1 GHz with the function of 1.1, as 369 threshold swaps on the layout of 1.1 ([doc/grade.rst](doc/grade.rst)), and a bench patch that no longer assumes the clock ratio of 1.0 ns | `SIGNOFF PASS hiu_1100mhz: 29 passed` with `--release` | [runs/grade-1.rst](runs/grade-1.rst), [runs/rebuild-1.rst](runs/rebuild-1.rst), [runs/release-1.2.rst](runs/release-1.2.rst) |
| 1.3 | a6e2898 | The compact derivative (`hiu_compact`): the function of 1.1 at clk_core 1.0 GHz, implemented again from synthesis to GDS on a 157.248 x 131.220 um outline at 62% starting utilization, 12.7% smaller than the base grade ([doc/compact.rst](doc/compact.rst)); not a drop-in for the base grade's slot | `SIGNOFF PASS hiu_compact: 28 passed` with `--release` | [runs/compact-1.rst](runs/compact-1.rst), [runs/compact-2.rst](runs/compact-2.rst), [runs/release-1.3.rst](runs/release-1.3.rst) |

Closed: the full-size RTL and its specification, the protocol models, the testbench, CI, scan, clock trees within
their insertion limit, routing, hold closure in both modes at SS, TT and FF within the hold-buffer budget, power and
IR drop under the supply contract, the hand-off views and their check, and the sign-off and release runs of 1.0.1,
1.1 and the 1.1 GHz grade. The grade meets setup and hold in both modes at SS, TT and FF at 0.909 ns with the ports,
placement, clock tree and every wire of 1.1 frozen. `make signoff` rebuilt all three levels from a clean checkout
in one go (rebuild-1, 3 h 42 min) and gave the same figures as the runs of record, and the grade's sign-off with
its revised bench followed in the same clone (`SIGNOFF PASS hiu_1100mhz: 28 passed`). The release run of 1.2 ran
from another fresh clone of 352e890, whose layout stages were rebuilt from committed files first
([runs/release-1.2.rst](runs/release-1.2.rst)).

Release 1.3, the compact derivative, was implemented again from its own synthesis to GDS at 62% starting
utilization, with its own outline (157.248 x 131.220 um, 20,634 um2), placement density (0.70, from the trial
placement of [runs/compact-1.rst](runs/compact-1.rst)), pins in the base grade's order, clock trees, hold ECO and
supply feed points. Its sign-off (compact-2) passed every check but the record, whose first row it lacked; the
record was then made by a partial run on the same layout. The release run, from a fresh clone whose layout stages
were rebuilt from committed files, ended `SIGNOFF PASS hiu_compact: 28 passed` with `--release`
([runs/release-1.3.rst](runs/release-1.3.rst)). A clean rebuild of the three released levels from a fresh clone of the
commit that made the flow's outline settings variables (rebuild-2, [runs/rebuild-2.rst](runs/rebuild-2.rst)) gave
their layouts again, and their record checks found every compared figure equal to the runs of record; those runs
checked bench, size, placement, routing, power and slack, not the whole sign-off.

![Layout of the compact derivative: the same west-to-east floorplan on a 157.248 x 131.220 um outline](doc/img/hiu_compact_layout.png)

Open: one surviving mutant in every release (mutant 94, the order of a host's two ready bits, which the interface
leaves free), the clk_core insertion's design target in 1.0.1, 1.1 and 1.2 (320.9 ps against 300 ps, within the
350 ps limit; the derivative's trees meet it at 292.5 ps), and the weaknesses listed in
[doc/verification.rst](doc/verification.rst). Among those are two observations of probes at
clock periods that the design does not specify: with clk_mem faster than clk_core, a memory error was logged about 13
core cycles earlier than usual at one transfer phase, and the bench's reference model does not fit clk_core at 2.0 ns.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, extracted parasitics and the typical-only memory views derated by 10%,
so every figure that rests on the memories is an estimate. The base grade's figures are from so-4, the sign-off of
release 1.0.1 (`make signoff` with `--record` at commit bc313cf, [runs/so-4.rst](runs/so-4.rst)); release 1.1
(eco-1) moved them little, as [doc/integration.rst](doc/integration.rst) lists. The grade's layout figures are from
grade-1 ([runs/grade-1.rst](runs/grade-1.rst)), whose sign-off ran at commit 93fc8b1; the clean rebuild
(rebuild-1, [runs/rebuild-1.rst](runs/rebuild-1.rst)) gave the same. Its bench, coverage and mutant figures are
from the sign-off with the revised bench at commit 0dd9179 in the same clone, and the release run at 352e890
(release-1.2b) gave them again.

| Target | Limit | Base grade, 1.0 GHz (so-4) | 1.1 GHz grade (grade-1) | Compact derivative, 1.0 GHz (compact-2) |
|---|---|---|---|---|
| Setup, `func` and `shift` | slack >= 0 at SS | +43.7 ps | +5.4 ps | +42.8 ps |
| Hold, `func` and `shift` | slack >= 0 at SS, TT, FF | +7.2 ps (shift, FF) | +5.4 ps (shift, FF) | +10.8 ps (FF, both modes) |
| Hold buffers | < 10% of cell area (design 6%) | 4.56% (`make measure`) | 4.58% (`make grade-checks`) | 4.16% (`make compact-checks`) |
| SLVT | <= 28% of instances (design 20%) | 0.40% (`make measure`) | 1.52% (`make grade-checks`) | 0.43% (`make compact-checks`) |
| clk_core skew, insertion at SS | 80 ps, 350 ps (design 60, 300) | 48.4, 319.6 ps | 49.7, 320.9 ps (tree of 1.1, frozen) | 39.7, 292.5 ps |
| clk_mem skew, insertion at SS | 80 ps, 350 ps (design 60, 300) | 58.0, 301.1 ps | 59.3, 302.7 ps | 31.8, 283.1 ps |
| Port-register skew | 5% of the period (clk_core 50 ps, 45.5 ps in the grade) | 36.6 ps | 37.3 ps | 13.9 ps (sign-off clocks check) |
| Port budgets, uncertainty, derates | as specified, CXL 400 ps in both grades | sdc and clocks checks pass | sdc and clocks checks pass | sdc and clocks checks pass |
| Outline | 1.2:1 wide, 54% at start, die <= 23,625 um2 | 168.26 x 140.40 um, 23,624 um2 | the same, frozen | 157.25 x 131.22 um, 20,634 um2, 61.94% at start (limit 62% within the snap, die <= 20,760 um2) |
| Signal routing | up to M7 | routing check passes | the same wires, frozen | routing check passes |
| Static IR drop | <= 3% per rail (design 2%), SRAM 5 mW | 1.21% VDD, 0.90% VSS | 1.46% VDD, 0.99% VSS | 1.32% VDD, 1.10% VSS |
| Power at the workload | SRAM 5 mW | 83.1 mW | 88.9 mW | 83.2 mW |
| Monitor keep-out | 20 x 20 um, no cells or metal below M6 | clear (`make measure`) | clear (`make grade-checks`) | clear (`make compact-checks`) |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS clean | the same | the same |
| Request and write line rate | >= 1000 per 1000 memory cycles | 1000, 1000 | 1000, 1000 | 1000, 1000 |
| Uncontended walk | <= 135 core cycles | 70 (viral) | 71 (viral); 71 from the span's start for the register walk | 70 (viral); 72 from the span's start for the register walk |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 99.8%; 30 of 30, 19 of 20 | 99.7%, 99.5%; 30 of 30, 19 of 20 | 100%, 99.8%; 30 of 30, 19 of 20, the kill set of 1.2 (`make compact-kill-sets`) |
| Scan shift, reset on the final netlist | all chains, no unknown control output | 8 chains, 47 checks pass | 8 chains, 47 checks pass (`make grade-checks`) | 8 chains, 47 checks pass (`make compact-checks`) |
| Hand-off views | read back as the top level does | 34 checks pass (so-3, `make views`) | 34 checks pass; the Liberty views read up to 60.5 ps more port slack than the block (`make grade-views`) | 34 checks pass; the Liberty views read up to 37.1 ps more port slack than the block (`make compact-views`) |

The compact derivative's figures are from compact-2, its sign-off at commit f058a40 in the project's build folder
([runs/compact-2.rst](runs/compact-2.rst)), and from `make compact-checks` and `make compact-views` on the same
layout. The release run at a6e2898 (release-1.3) gave every sign-off figure again.

The run table is [runs/runs.csv](runs/runs.csv), and each run that decided something has a record beside it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): sign-off of the sources (lock, design, bench, coverage, mutants), synthesis and the flow through global placement, equivalence of the placed netlist, early sign-off of the placed DEF, the floorplan and scan check, the scan shift and reset checks, and each own check on a bad input. For the compact derivative, CI makes its sources and validates its configuration, synthesizes and places it, proves its placed netlist equal to its RTL, runs its early sign-off beside the base grade's, and runs the floorplan and scan check at 62% and once more against the base grade's 54%, which must fail |
| `make bench` | The twelve testbench runs in Verilator, as sign-off runs them |
| `make model` | The Murphi models of the tag lifecycle (needs the `rumur` package; outside CI) |
| `make synth`, `make place` | Synthesis, and the flow through global placement with scan |
| `make signoff` | Release 1.0.1: every stage from the RTL to GDS, the hold ECO, the whole sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own measurements and the scan and reset simulations of the final netlist; then the same for the functional ECO of release 1.1 (`make eco1-all`), for the 1.1 GHz grade (`make grade-all`) and for the compact derivative (`make compact-all`) |
| `make eco1-src`, `make eco1-bench` | The patched sources of release 1.1 in `build/eco1/src`, and their bench with the register isolation and reset phases |
| `make eco1-layout`, `make eco1-signoff`, `make eco1-checks`, `make eco1-views` | The functional ECO on the layout of 1.0.1, its sign-off (`signoff/hiu_eco1.toml`), measurements and netlist checks, and its views, as [doc/eco.rst](doc/eco.rst) describes |
| `make grade-src`, `make grade-bench` | The sources of the 1.1 GHz grade in `build/grade/src`, and the twelve bench runs at 0.909 ns |
| `make grade-old-period` | The grade's bench runs and mutant check at the clk_core period of 1.1 (1.0 ns), and a comparison of the kill set with that of the bench of 1.1 ([doc/verification.rst](doc/verification.rst)) |
| `make grade-layout`, `make grade-signoff`, `make grade-checks`, `make grade-views` | The grade's budget and threshold swaps on the layout of 1.1, its sign-off (`signoff/hiu_1100mhz.toml`), measurements and netlist checks, and its views, as [doc/grade.rst](doc/grade.rst) describes |
| `make compact-place`, `make compact-grt`, `make compact-layout`, `make compact-eco` | The compact derivative's flow in `build/compact`: synthesis and placement at 62%, global route with a demand map, routing to GDS, and the hold ECO on sign-off's parasitics, as [doc/compact.rst](doc/compact.rst) describes |
| `make compact-signoff`, `make compact-checks`, `make compact-kill-sets`, `make compact-views` | The derivative's sign-off (`signoff/hiu_compact.toml`), measurements and netlist checks, the mutant kill set against release 1.2's, and its views |
| `make views` | Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into `build/views`, then the views check (`make views-check`, self-test `make views-check-selftest`) |
| `make measure`, `make dft-checks` | Clock skew and insertion per corner, hold-buffer and SLVT shares, keep-out; scan shift and four-state reset simulations |
| `make layout-image` | The layout picture, from the final DEF |

`build/` is a link to a folder of your choice (for example under `/var/cache`); every result rebuilds from the
committed files.

The project needs the `signoff` command for sign-off, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy and the
Yices SAT solver (`yices-sat`) for the ECO's netlist difference, and the synthesis,
place-and-route, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives
their versions and which tool runs each step.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, transfers, containment, resets and registers: the specification you verify against |
| [doc/plan.rst](doc/plan.rst) | Micro-architecture, sizes, floorplan, power grid, clock trees and hold |
| [doc/verification.rst](doc/verification.rst) | Testbench runs, coverage, mutants, netlist checks and what was not run |
| [doc/models.rst](doc/models.rst) | The Murphi models, their findings and what they leave out |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [doc/eco.rst](doc/eco.rst) | Release 1.1: the register isolation, its patches and how the functional ECO is made |
| [doc/grade.rst](doc/grade.rst) | Release 1.2: the 1.1 GHz grade, its constraints, bench patch and threshold-swap ECO |
| [doc/compact.rst](doc/compact.rst) | Release 1.3: the compact derivative, its outline, floorplan, pins, power grid and make targets |
| [doc/integration.rst](doc/integration.rst) | Hand-off views and their check, placement, pins, clocks, resets, scan, the supply contract and power at the chip level |
| [runs/](runs/) | The run table (`runs.csv`) and a record of each run that decided something |
| [signoff/pending](signoff/pending) | Every sign-off item still open, with its figure |

## RTL freeze

The RTL was frozen at commit c68ed3a. Later RTL changes need a reason from a report, a review or a failing test.
