# Charadrius-HIU

Charadrius-HIU (level `hiu`) is the host isolation and poison containment unit of a CXL pooled-memory
controller, built in ASAP7. It stands between one CXL x16 port controller and one DDR5-6400 memory controller and
serves eight hosts. Every M2S request is checked against its host's address range and isolation state, accepted
requests are queued toward memory, and S2M completion headers go back to the CXL controller. When a host goes viral,
sends a poisoned line or takes an uncorrectable memory error, the block isolates it, answers every open request of
that host with poison and drops its buffered writes, while the other seven hosts keep running. The design has three
asynchronous clocks (clk_core 1.0 GHz, clk_mem 800 MHz, pclk 100 MHz), a scan clock, thirteen `fakeregfile_128x64`
macros and about 53,000 placed logic instances.

![Layout of hiu: tracker banks west, the nine two-clock macros in three columns in the middle, the monitor keep-out in the southeast corner](doc/img/hiu_layout.png)

**Status: not signed off.** The last whole sign-off run (@@RUN@@, commit @@COMMIT@@) ends SIGNOFF @@VERDICT@@.
@@STATUS@@

## Targets and results

@@TABLE@@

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
