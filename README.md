# Charadrius-HIU

Charadrius-HIU (level `hiu`) is the host isolation and poison containment unit of a CXL pooled-memory
controller, built in ASAP7. It stands between one CXL x16 port controller and one DDR5-6400 memory controller and
serves eight hosts. Every M2S request is checked against its host's address range and isolation state, accepted
requests are queued toward memory, and S2M completion headers go back to the CXL controller. When a host goes viral,
sends a poisoned line or takes an uncorrectable memory error, the block isolates it, answers every open request of
that host with poison and drops its buffered writes, while the other seven hosts keep running. The design has three
asynchronous clocks (clk_core 1.0 GHz, clk_mem 800 MHz, pclk 100 MHz), a scan clock, thirteen `fakeregfile_128x64`
macros and 62,878 placed standard cells (52,546 from synthesis).

![Layout of hiu: tracker banks west of the middle, the write-buffer and header-queue macros in three columns, the memory-side logic along the east edge and the monitor keep-out in the southeast corner](doc/img/hiu_layout.png)

**Release 1.0.1 (commit bd39cdc), signed off.** The layout of record of release 1.0.1 is so-4, built by
`make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean clone ([runs/so-4.rst](runs/so-4.rst)). The whole
sign-off gave `SIGNOFF PASS hiu: 27 passed`, with power and static IR drop computed by the sign-off run itself under
the revised locked limits, and the release run (`signoff run signoff/hiu.toml --release` on the same layout at
bd39cdc, [runs/release-1.0.1.rst](runs/release-1.0.1.rst)) gave `SIGNOFF PASS hiu: 28 passed`, the record check
included. Release 1.0 (commit 6faefe7) was not signed
off, because the locked limits of that time gave the register files a macro power of 0, which the command refuses
([runs/release-1.0.rst](runs/release-1.0.rst)).

**Release 1.1 (functional ECO), signed off.** Release 1.1 adds isolation of a host by a `HOST_STATE` write
(bit 30, cause 6), made as a functional ECO on the routed layout of release 1.0.1 ([doc/eco.rst](doc/eco.rst)). The
RTL and bench changes are patches in `eco/`, the frozen sources and layout scripts of 1.0.1 are unchanged, and
`make signoff` rebuilds and signs off 1.0.1 first and then the ECO (`signoff/hiu_eco1.toml`); the stages of 1.0.1
read nothing in `eco/`, so `make place`, `make cts route layout` and `make eco` still rebuild release 1.0.1 alone.
The ECO of record, eco-1, ran from the signed-off layout of so-4 in its clean clone at commit 9da4653
([runs/eco1.rst](runs/eco1.rst)): 2,966 cells added, 2,810 removed, none moved, 7,473 nets routed again, setup
+44.0 ps and hold +7.3 ps in both modes at SS, TT and FF, hold cells 4.58% of cell area, 83.2 mW and 1.38% and 0.90%
of IR drop. Its whole sign-off gave `SIGNOFF PASS hiu_eco1: 28 passed`, the frozen check included (ports, pins, pin
order, outline, placement and clock tree unchanged but for the 2,810 removed cells that it lists), and the scan
shift, reset and own measurements passed on its routed netlist. No release run (`--release`) of 1.1 was made.

![Layout of release 1.1 with the ECO's cells in magenta, in the north of the middle third beside the error log](doc/img/hiu_eco1_layout.png)

Closed: the full-size RTL and its specification, the protocol models, the testbench, CI, scan, clock trees within
their insertion limit, routing, hold closure in both modes at SS, TT and FF within the hold-buffer budget, power and
IR drop under the supply contract, the hand-off views and their check, the sign-off of release 1.0.1, and the
functional ECO of release 1.1 with its sign-off and views. Open: one surviving mutant in each release (mutant 94, the
order of a host's two ready bits, which the interface leaves free), the clk_core insertion's design target (319.6 ps
in 1.0.1 and 320.9 ps in 1.1, against 300 ps), and the weaknesses listed in
[doc/verification.rst](doc/verification.rst).

## Targets and results

Figures are from so-4 (`make signoff` with `--record` at commit bc313cf, whose layout stages ran at fd7bfa7 with
the same inputs, see [runs/so-4.rst](runs/so-4.rst)) unless the row names another run. Timing is at SS (0.63 V, 100 C) with 5% OCV, extracted parasitics and the typical-only memory views
derated by 10%, so every figure that rests on the memories is an estimate.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func` and `shift` | slack >= 0 at SS | +43.7 ps worst | so-4 |
| Hold, `func` and `shift` | slack >= 0 at SS, TT, FF | +7.2 ps worst (shift, FF) | so-4 |
| Hold buffers | < 10% of cell area (design 6%) | 4.56% | so-4, `make measure` |
| clk_core skew, insertion | 80 ps, 350 ps (design 60, 300) | SS 48.4 / 319.6 ps, TT 42.0 / 239.2 ps, FF 39.9 / 195.3 ps | so-4, `make measure` |
| clk_mem skew, insertion | 80 ps, 350 ps (design 60, 300) | SS 58.0 / 301.1 ps, TT 50.9 / 227.3 ps, FF 46.2 / 186.3 ps | so-4, `make measure` |
| Port budgets, uncertainty, derates | as specified | sdc and clocks checks pass | so-4 |
| Outline | 1.2:1 wide, 54% at start, die <= 23,625 um2 | 168.26 x 140.40 um (1.198:1), 23,624 um2, 53.96% at start | so-4 |
| SLVT | <= 28% of instances (design 20%) | 0.40% | so-4, `make measure` |
| Signal routing | up to M7 | routing check passes, 0 violations | so-4 |
| Static IR drop | <= 3% per rail (design 2%), SRAM 5 mW | 1.21% VDD, 0.90% VSS under the supply contract | so-4 |
| Power at the workload | SRAM 5 mW | 83.1 mW at SS | so-4 |
| Monitor keep-out | 20 x 20 um, no cells or metal below M6 | clear | so-4, `make measure` |
| DRC, LVS | clean | 0 markers beyond a stock block's, LVS clean | so-4 |
| Request rate | >= 1000 per 1000 memory cycles | 1000 | so-4 bench |
| Write line rate | >= 1000 per 1000 memory cycles | 1000 | so-4 bench |
| Uncontended walk | <= 135 core cycles | 70 worst (viral, 64 open writes) | so-4 bench |
| Coverage | 90% of lines and branches | 100%, 99.8% | so-4 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | so-4 |
| Scan shift, reset on the final netlist | all chains, no unknown control output | 8 chains, 47 checks pass | so-4, `make final-netlist-checks` |
| Hand-off views | read back as the top level does | 34 checks pass; the Liberty views read up to 59 ps more port slack than the block, within the check's band (see [doc/integration.rst](doc/integration.rst)) | so-3, `make views` |
| Size | about 48,000 placed instances | 52,546 synthesized cells, 62,878 placed | so-4 |

The run table is [runs/runs.csv](runs/runs.csv), and each run that decided something has a record beside it.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs (`.ci/run`): sign-off of the sources (lock, design, bench, coverage, mutants), synthesis and the flow through global placement, equivalence of the placed netlist, early sign-off of the placed DEF, the floorplan and scan check, the scan shift and reset checks, and each own check on a bad input |
| `make bench` | The twelve testbench runs in Verilator, as sign-off runs them |
| `make model` | The Murphi models of the tag lifecycle (needs the `rumur` package; outside CI) |
| `make synth`, `make place` | Synthesis, and the flow through global placement with scan |
| `make signoff` | Release 1.0.1: every stage from the RTL to GDS, the hold ECO, the whole sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), the own measurements and the scan and reset simulations of the final netlist; then the same for the functional ECO of release 1.1 (`make eco1-all`) |
| `make eco1-src`, `make eco1-bench` | The patched sources of release 1.1 in `build/eco1/src`, and their bench with the two added runs |
| `make eco1-layout`, `make eco1-signoff`, `make eco1-checks`, `make eco1-views` | The functional ECO on the layout of 1.0.1, its sign-off (`signoff/hiu_eco1.toml`), measurements and netlist checks, and its views, as [doc/eco.rst](doc/eco.rst) describes |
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
| [doc/integration.rst](doc/integration.rst) | Hand-off views and their check, placement, pins, clocks, resets, scan, the supply contract and power at the chip level |
| [runs/](runs/) | The run table (`runs.csv`) and a record of each run that decided something |
| [signoff/pending](signoff/pending) | Every sign-off item still open, with its figure |

## RTL freeze

The RTL was frozen at commit c68ed3a. Later RTL changes need a reason from a report, a review or a failing test.
