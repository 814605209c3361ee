# Charadrius-HIU

Charadrius-HIU (level `hiu`) is the host isolation and poison containment unit of a CXL pooled-memory
controller, built in ASAP7. It stands between one CXL x16 port controller and one DDR5-6400 memory controller and
serves eight hosts. Every M2S request is checked against its host's address range and isolation state, accepted
requests are queued toward memory, and S2M completion headers go back to the CXL controller. When a host goes viral,
sends a poisoned line or takes an uncorrectable memory error, the block isolates it, answers every open request of
that host with poison and drops its buffered writes, while the other seven hosts keep running. The design has three
asynchronous clocks (clk_core 1.0 GHz, clk_mem 800 MHz, pclk 100 MHz), a scan clock, thirteen `fakeregfile_128x64`
macros and about 63,000 placed standard cells (52,546 from synthesis).

![Layout of hiu: tracker banks west, the nine two-clock macros in three columns in the middle, the monitor keep-out in the southeast corner](doc/img/hiu_layout.png)

**Status: not signed off.** The last whole sign-off run, so-2, ran on the design as committed at f011d4e (later
commits changed documents, the pending list and the checks' self-tests). It passed every check but static IR drop
(5.69% on VDD and 6.23% on VSS against 3%) and two stale rows of the pending list, which were then removed; the
crossing check alone then passed on the same layout. The project's own measurement finds the clk_core tree's
insertion at SS 3.1 ps over its 350 ps limit. IR drop stays open after three attempts (see
[runs/ir-grid.rst](runs/ir-grid.rst)), and the limits' macro power misstates the requirement (see
[signoff/pending](signoff/pending)).

Closed: the full-size RTL and its specification, the protocol models, the testbench, CI, scan, clock trees,
routing, hold closure in both modes at SS, TT and FF within the hold-buffer budget, and the hand-off views. Open:
IR drop, the clk_core insertion at SS, three surviving mutants, and the weaknesses listed in
[doc/verification.rst](doc/verification.rst).

## Targets and results

Figures are from so-2 (commit f011d4e, `make signoff` in a clean clone with eight threads, whole sign-off and
`make measure`) unless the row names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV, extracted
parasitics and the typical-only memory views derated by 10%, so every figure that rests on the memories is an
estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func` and `shift` | slack >= 0 at SS | +20.7 ps worst | so-2 |
| Hold, `func` and `shift` | slack >= 0 at SS, TT, FF | +11.0 ps worst (FF) | so-2 |
| Hold buffers | < 10% of cell area (design 6%) | 4.53% | so-2, `make measure` |
| clk_core skew, insertion | 80 ps, 350 ps (design 60, 300) | SS 53.1 / 353.1 ps (insertion open), TT 45.9 / 266.2 ps, FF 43.8 / 217.8 ps | so-2, `make measure` |
| clk_mem skew, insertion | 80 ps, 350 ps (design 60, 300) | SS 58.8 / 327.9 ps, TT 51.7 / 247.4 ps, FF 47.0 / 202.4 ps | so-2, `make measure` |
| Port budgets, uncertainty, derates | as specified | sdc and clocks checks pass | so-2 |
| Outline | 1.2:1 wide, 54% at start | 168.26 x 140.40 um (1.198:1), 53.96% | so-2 floorplan |
| SLVT | <= 28% of instances (design 20%) | 0.40% | so-2, `make measure` |
| Signal routing | up to M7 | routing check passes, 0 violations | so-2 |
| Static IR drop | <= 3% per rail, SRAM 5 mW | 5.69% VDD, 6.23% VSS (open) | so-2 |
| Monitor keep-out | 20 x 20 um, no cells or metal below M6 | clear | so-2, `make measure` |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS clean | so-2 |
| Request rate | >= 1000 per 1000 memory cycles | 1000 | `make bench` |
| Write line rate | >= 1000 per 1000 memory cycles | 1000 | `make bench` |
| Uncontended walk | <= 135 core cycles | 70 worst (viral, 64 open writes) | `make bench` |
| Coverage | 90% of lines and branches | 100%, 99.8% | so-2 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | so-2 |
| Size | about 48,000 placed instances | 52,546 synthesized cells, 62,783 placed | so-2 |

The run table is [runs/runs.csv](runs/runs.csv), and each run that decided something has a record beside it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): sign-off of the sources (lock, design, bench, coverage, mutants), synthesis and the flow through global placement, equivalence of the placed netlist, early sign-off of the placed DEF, the floorplan and scan check, the scan shift and reset checks, and each own check on a bad input |
| `make bench` | The twelve testbench runs in Verilator, as sign-off runs them |
| `make model` | The Murphi models of the tag lifecycle (needs the `rumur` package; outside CI) |
| `make synth`, `make place` | Synthesis, and the flow through global placement with scan |
| `make signoff` | Every stage from the RTL to GDS, the ECO, the whole sign-off and the own measurements |
| `make views` | Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into `build/views` |
| `make measure`, `make dft-checks` | Clock skew and insertion per corner, hold-buffer and SLVT shares, keep-out; scan shift and four-state reset simulations |

`build/` is a link to a folder of your choice (for example under `/var/cache`); every result rebuilds from the
committed files.

The project needs the `signoff` command for sign-off, OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Verilator, KLayout with its Python module (`$PYTHON_EXE`), and the synthesis,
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
| [doc/integration.rst](doc/integration.rst) | Hand-off views, placement, clocks and power at the chip level |
| [runs/](runs/) | The run table (`runs.csv`) and a record of each run that decided something |
| [signoff/pending](signoff/pending) | Every sign-off item still open, with its figure |

## RTL freeze

The RTL was frozen at commit c68ed3a. Later RTL changes need a reason from a report, a review or a failing test.
