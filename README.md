# Charadrius-HIU

Charadrius-HIU (level `hiu`) is the host isolation and poison containment unit of a CXL pooled-memory controller,
built in ASAP7. It stands between one CXL x16 port controller and one DDR5-6400 memory controller and serves eight
hosts. When a host goes viral, sends a poisoned line or takes an uncorrectable memory error, the block isolates it,
answers every open request of that host with poison and drops its buffered writes, while the other seven hosts keep
running. It has three asynchronous clocks, a scan clock, thirteen `fakeregfile_128x64` macros and 63,034 placed
standard cells.

![Layout of the base grade hiu](doc/img/hiu_layout.png)

![Layout of the repair level hiu_eco2, release 1.5, with its spare cells](doc/img/hiu_eco2_layout.png)

## Releases

| Release | Level | What it is | Verdict | Run | Commit |
|---|---|---|---|---|---|
| 1.0 | `hiu` | First full implementation, clk_core 1.0 GHz | Not signed off, because the locked limits of that time gave the register files a macro power of 0, which the sign-off command refuses | [release-1.0](runs/release-1.0.rst) | 6faefe7 |
| 1.0.1 | `hiu` | Revised locked limits, power and IR drop from the sign-off run | `SIGNOFF PASS hiu: 28 passed` | [release-1.0.1](runs/release-1.0.1.rst) | bd39cdc |
| 1.1 | `hiu_eco1` | Isolation by a `HOST_STATE` write (cause 6), a functional ECO on 1.0.1 | `SIGNOFF PASS hiu_eco1: 29 passed` | [release-1.1](runs/release-1.1.rst) | 28a2b2f |
| 1.2 | `hiu_1100mhz` | clk_core at 1.1 GHz, 369 threshold swaps on 1.1 | `SIGNOFF PASS hiu_1100mhz: 29 passed` | [release-1.2](runs/release-1.2.rst) | 352e890 |
| 1.3 | `hiu_compact` | The function of 1.1 on a 12.7% smaller outline, not a drop-in for the base grade's slot | `SIGNOFF PASS hiu_compact: 28 passed` | [release-1.3](runs/release-1.3.rst) | a6e2898 |
| 1.4 | `hiu_spare` | 1.1 with 2,716 spare cells, the base layers for tape-out | `SIGNOFF PASS hiu_spare: 29 passed` | [release-1.4](runs/release-1.4.rst) | 16d1a62 |
| 1.4 | `hiu_meco` | Log overflow interrupt, a metal-only ECO on `hiu_spare` | `SIGNOFF PASS hiu_meco: 29 passed` | [release-1.4](runs/release-1.4.rst) | 16d1a62 |
| 1.5 | `hiu_eco2` | One host alone at the full memory rate (rejection queue of eight headers a host) and `mem_up` registered ahead of its synchronizer, a new layout in the slot and pins of 1.4 | `SIGNOFF PASS hiu_eco2: 30 passed` | [release-1.5](runs/release-1.5.rst) | a4c2d81 |

Verdicts are those of the release runs with `--release`. [doc/releases.rst](doc/releases.rst)
gives each release's history, runs and make targets, and [doc/](doc/) the design documents.

### Final layouts from commit 0f14ff2 on

The GDS of every release above but 1.3, as built at its release commit, has two `VSS` V5 cuts at
(58.956, 51.273) and (58.956, 89.073) um, each flush with the end of a 24 nm M5 strap, which break the kit's rule
V5.M5.EN.1 (11 nm of M5 on two opposite sides). The sign-off command's DRC does not mark them. From commit 0f14ff2
the final stage of every layout removes them (`flow/pdn_via_ends.tcl`), and each level's final DEF built so equals
its release's but for those two cuts. Take the GDS of these levels from a build at this commit. Run
[via-ends-1](runs/via-ends-1.rst), on the working tree of f265dff, signed them off again with `--release`:

| Level | Verdict of the layout without the two cuts | Via enclosure, whole die (own check) |
|---|---|---|
| `hiu_eco2` | `SIGNOFF PASS hiu_eco2: 30 passed` | 0 cuts short (28,477 V5 cuts) |
| `hiu_meco` | `SIGNOFF PASS hiu_meco: 30 passed` | 0 cuts short (28,400 V5 cuts) |
| `hiu_spare` | `SIGNOFF PASS hiu_spare: 30 passed` | 0 cuts short (28,357 V5 cuts) |
| `hiu` | `SIGNOFF PASS hiu: 29 passed` | 0 cuts short (26,896 V5 cuts) |
| `hiu_1100mhz` | `SIGNOFF PASS hiu_1100mhz: 30 passed` | 0 cuts short (28,343 V5 cuts) |
| `hiu_eco1` | `SIGNOFF PASS hiu_eco1: 30 passed` | 0 cuts short (28,343 V5 cuts) |
| `hiu_compact` | layout unchanged (the step removes no cut in its outline), not run again | 0 cuts short (26,673 V5 cuts) |

Each of these runs found every figure of record again (record check, within 2%), and setup, hold, IR drop and
power are the same as in the targets table below.

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV, extracted parasitics and the typical-only memory views derated by
10%, so every figure that rests on the memories is an estimate. Hold is checked at SS, TT and FF, and the hold
figures are the worst, at FF.

| Target | Limit | hiu | hiu_eco1 | hiu_1100mhz | hiu_compact | hiu_spare | hiu_meco | hiu_eco2 |
|---|---|---|---|---|---|---|---|---|
| Run, commit | | so-4, bc313cf | eco-1, 9da4653 | grade-1, 93fc8b1 | compact-2, f058a40 | spare-1, 1012ee2 | release-1.4, 16d1a62 | release-1.5, a4c2d81 |
| Setup, hold slack (ps) | >= 0 | +43.7, +7.2 | +44.0, +7.3 | +5.4, +5.4 | +42.8, +10.8 | +43.9, +7.4 | +43.9, +7.2 | +47.8, +8.1 |
| Hold buffers, SLVT | < 10% of area, <= 28% of cells (design 6%, 20%) | 4.56%, 0.40% | 4.58%, pass | 4.58%, 1.52% | 4.16%, 0.43% | 4.58%, 0.93% | 4.58%, 0.93% | 3.54%, 0.47% |
| clk_core skew, insertion (ps) | 80, 350 (design 60, 300) | 48.4, 319.6 | 49.7, 320.9 | 49.7, 320.9 | 39.7, 292.5 | 49.7, 320.9 | 49.7, 320.9 | 34.1, 300.9 |
| clk_mem skew, insertion (ps) | 80, 350 (design 60, 300) | 58.0, 301.1 | 59.3, 302.7 | 59.3, 302.7 | 31.8, 283.1 | 59.3, 302.7 | 59.3, 302.7 | 59.0, 301.7 |
| Port-register skew (ps) | 5% of the period, 50 (45.5 in the grade) | 36.6 | pass | 37.3 | 13.9 | 37.3 | 37.3 | 20.4 |
| Outline (um), die (um2) | 1.2:1, 54% at start, <= 23,625 (compact 62%, 20,760) | 168.26 x 140.40, 23,624 | frozen | frozen | 157.25 x 131.22, 20,634, 61.94% at start | frozen | frozen | frozen |
| IR drop VDD, VSS | <= 3% (design 2%) | 1.21%, 0.90% | 1.38%, 0.90% | 1.46%, 0.99% | 1.32%, 1.10% | 1.38%, 0.90% | 1.38%, 0.90% | 1.25%, 0.91% |
| Workload power (mW) | SRAM 5 mW | 83.1 | 83.2 | 88.9 | 83.2 | 83.2 | 83.2 | 84.2 |
| Requests, write lines | >= 1000 per 1000 memory cycles | 1000, 1000 | 1000, 1000 | 1000, 1000 | 1000, 1000 | 1000, 1000 | 1000, 1000 | 1000, 1000 |
| One host alone: requests, write lines | >= 1000 per 1000 memory cycles (`hiu_eco2`) | not run | not run | not run | not run | not run | 714, 715 (RTL, eco2-1) | 1000, 1000 |
| Walk, viral and register | <= 135 core cycles | 70 | 70 | 71, 71 | 70, 72 | 70, 72 | 70, 72 | 70, 72 |
| Coverage, lines and branches | 90% | 100%, 99.8% | pass | 99.7%, 99.5% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% | 100%, 99.8% |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30, 19 | 30, 19 | 30, 19 | 30, 19 | 30, 19 | 30, 19 | 30, 19 |
| Routing to M7, DRC, LVS, keep-out, port budgets, derates | clean, as specified | pass | pass | pass | pass | pass | pass | pass |
| Via enclosure on two opposite sides, whole die (own check, via-ends-1 at f265dff) | 0 cuts short | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Scan chains, shift and reset checks | all chains | 8, 47 | 8, 47 | 8, 47 | 8, 47 | 8, 47 | 8, 47 | 8, 47 |
| Views checks, extra port slack | read back by the top level | 34 | 34, 60.5 ps | 34, 60.5 ps | 34, 37.1 ps | 34, 59.9 ps | 34, 59.9 ps | 34, 47.6 ps |

The grade's bench, coverage and mutant figures come from its revised bench at 0dd9179, and each release run's
record check found the recorded figures again. [doc/releases.rst](doc/releases.rst) explains each column, and
[runs/runs.csv](runs/runs.csv) lists every run.

## Open items

- The sign-off command's DRC measures via enclosure by projection and does not mark a cut at a line end, and on a
  large die it reads some windows only. `make measure-vias` (`scripts/check_via_enclosure.py`), part of each
  level's `make *-checks`, stands in for it: it measures every cut of V1 to V7 over the whole die against the kit's
  minima on two opposite sides (V1 by M1 at 2 nm only). No pending row stands for it, because the command passes
  these layouts and a pending row must cover a failure.

- Mutant 94 survives in every release. It changes the order of a host's two ready bits, which the interface leaves
  free.
- The clk_core insertion misses its design target in 1.0.1, 1.1 and 1.2 (320.9 ps against 300 ps, within the
  350 ps limit), and in 1.5 by 0.9 ps (300.9 ps). The derivative's trees meet it at 292.5 ps.
- Probes at unspecified clock periods found two weaknesses, which [doc/verification.rst](doc/verification.rst)
  lists with the others and what was not run.
- rebuild-2 checked bench, size, placement, routing, power and slack of the released levels, not the whole sign-off.
  The clean clone of release-1.4 rebuilt the final layouts of 1.0.1, 1.1 and 1.2 and the placement of 1.3
  byte-identical to the earlier clean builds.
- One clean-checkout `make signoff` of all seven levels, which takes about eight hours one level at a time, has
  not been run. The release runs of 1.4 and 1.5 each rebuilt their layouts in a fresh clone.
- Release 1.4: No mutant of the ECO's draw lies on the changed lines of the register block, and the ECO needed no hold
  repair, so its hold stage with spare delay cells is not written.
- Release 1.5: with eight rejection credits a host, the locked bench's check that a host out of credits stalls only
  itself allows enough time that a design serving the S2M port in arrival order would also pass it
  ([doc/verification.rst](doc/verification.rst)). The spare-cell base's final DEF rebuilt in eco2-2 differs from
  the hash recorded for spare-1, though the metal-only ECO made from it came out byte-identical; the cause was not
  examined ([eco2-2](runs/eco2-2.rst)).
- [tb/pending](tb/pending), the list of open sign-off items, is empty.

## Using the repository

CI runs `make ci` (`.ci/run`), 13.3 minutes in the last run. For `hiu` this is the sign-off of the sources (lock,
design, bench, coverage, mutants) beside synthesis, global placement, equivalence of the placed netlist, early
sign-off of the placed DEF and the floorplan and scan check, then the scan shift and reset checks and each own check
on a bad input. For `hiu_compact` it does the same but for the bench, and checks the floorplan once more against
the base grade's 54%, which must fail. For `hiu_eco2` it places the repaired RTL in release 1.4's outline with
release 1.4's pins, proves the placed netlist equal, runs the early sign-off and the floorplan and scan check, and
checks the floorplan against another outline, which must fail. For `hiu_eco1`, `hiu_1100mhz`, `hiu_spare`,
`hiu_meco` and `hiu_eco2` it makes the patched sources and validates the configurations, and it runs the self-tests
of the kill-set comparisons.

`make bench` runs the twelve testbench runs as sign-off runs them, `make place` runs synthesis and the flow through
global placement, and `make signoff` builds every level's layout and then signs off and checks the seven levels one
at a time (about eight hours). `make eco2-layout` and `make eco2-signoff` build and sign off release 1.5 alone,
after `make place` and the chain up to `make meco-layout` that its frozen check compares with. `build/` is a link to
a folder of your choice, and every result rebuilds from the committed files.

Release 1.5 is laid out from its RTL and uses none of the ECO scripts: the functional ECO of 1.1
(`eco/netlist_diff.py`, `eco/apply_patch.tcl`, `eco/repair.tcl`), the metal-only ECO of 1.4 (`meco/`) and the hold
ECO (`flow/eco.tcl`, which its layout runs only on a sign-off slack miss, and which it did not need). They stay in
the tree for the levels that they build, outside release 1.5's build and CI, and last ran at commit a115831, where
they rebuilt the layouts of 1.1 and of `hiu_meco` byte-identical to release 1.4's ([eco2-2](runs/eco2-2.rst)).

You need the `signoff` command for sign-off, OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Verilator, KLayout with its Python module (`$PYTHON_EXE`), Python 3 with NumPy and the Yices SAT solver
(`yices-sat`) for the ECO's netlist difference. The synthesis tool, the router, the simulator and the equivalence
checker are named in [tools/README.rst](tools/README.rst), with their versions and the step that each one runs.
