compact-2: routing, hold ECO and sign-off of the compact derivative
===================================================================

compact-2 took the placement of compact-1 (density 0.70, the base grade's channels) through the clock trees,
routing, the final layout, timing with sign-off's extraction, the hold ECO and the whole sign-off, in the project's
build folder at ``THREADS=8``. Its first sign-off failed, and the second, after a fix to the scan stitching, is the
run of record.

First try at commit 8be3391
---------------------------

Routing ended with no DRC violation after three passes (489, 5, 0). Timing before the ECO, with sign-off's
parasitics (``make compact-signoff-timing``), met setup by 61.8 ps and missed hold at one endpoint::

    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.004145 ns (at least 0), rst_core_n to u_core_reset_mem_sync.sync_meta$_DFF_P_/D;
            1 of 25005 endpoints miss, by 0.004145 ns in all

The hold ECO (``make compact-eco``) repaired every endpoint under its 8 ps margin (397 endpoints, 1,686 hold
buffers) and routed the change clean. On the final layout the hold cells took 4.49% of the standard-cell area and
SLVT 0.64% of the instances (``scripts/cell_shares.tcl``). The whole sign-off (``make compact-signoff``) then
failed two checks::

    FAIL  crossings    6 of 7 items passed, 816 s
            fail reset/rst_core_n: rst_core_n to u_core_reset_mem_sync.sync_meta: stage 1 of 2
            (u_core_reset_mem_sync.sync_meta) must feed one flip-flop of its own clock and nothing else, and feeds
            scan_lockup_0_clk_core, u_core_reset_mem_sync.sync_q
    ERROR rtl          0 of 1 items passed, 1019 s
            error run: read_slang: yosys had not finished after 15 minutes ...

The crossing failure is a scan-stitching fault. On the new outline the first stage of the core reset's
synchronizer into the memory domain became the last flop of chain 0's ``clk_mem`` stretch, so its output drove the
lockup latch into the ``clk_core`` stretch as well as its second stage. The stitch script kept first stages off the
end of a chain only, not off the end of each domain's stretch. The fix applies the same rule to every stretch
(commit f058a40). The base grade has no first stage at the end of a stretch, and its placed DEF came out
byte-identical with the fix (sha256 865e3c46...).

The RTL check's read of the RTL ran past its 15-minute time-out while a second whole sign-off, that of the base
grade in the clean rebuild, shared the machine. The machine then ran out of memory and its kernel stopped the
other sign-off. The derivative's configuration now doubles the tools' time-outs (``patience = 2``), and no two
whole sign-offs run at the same time from here on. The first sign-off was stopped after its equivalence check
passed, since the fix needs a new layout.

Run of record at commit f058a40
-------------------------------

``make compact-all THREADS=8`` placed the design again with the fixed stitching and ran every stage. Placement came
out as in compact-1 but for the chain order. Routing ended with no DRC violation. Timing before the ECO met setup
by 42.7 ps and missed hold by 0.07 ps at one input (``cxl_m2s_rwd_data[426]``, shift mode at FF). The ECO repaired
hold to its 8 ps margin with 1,296 hold buffers and routed 3,630 nets again. The whole sign-off then passed every check but one::

    PASS  crossings    7 of 7 items passed, 299 s
    PASS  slack        36 of 36 items passed, 610 s
    PASS  bench        18 of 18 items passed, 851 s
    PASS  coverage     3 of 3 items passed, 1294 s
    PASS  rtl          6 of 6 items passed, 1907 s
    PASS  gatesim      24 of 24 items passed, 2039 s
    PASS  mutants      2 of 2 items passed, 2173 s
    PASS  ir           2 of 2 items passed, 2496 s
    PASS  clocks       16 of 16 items passed, 3852 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for hiu_compact: run once with --record, and commit it
    SIGNOFF FAIL hiu_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt,
    levels, faults

The record check needs the derivative's first figures in ``runs/signoff.csv``. They were recorded by a partial run
on the same layout, ``signoff run signoff/hiu_compact.toml --only bench,size,placement,routing,power,slack,
constrained,exceptions,sdc --record``, which renews the figures of those checks, and the release run compares with
them (``runs/release-1.3.rst``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Value
   * - Worst setup at SS (func), worst hold (func and shift, FF)
     - +42.8 ps, +10.8 ps
   * - Setup at TT and FF, hold at SS and TT
     - +210.9 and +297.3 ps, +29.4 and +16.7 ps
   * - Port-register skew of ``clk_core`` and ``clk_mem`` at SS
     - 13.9 ps of 50 ps, 4.2 ps of 62.5 ps
   * - Power at the workload, SS
     - 83.2 mW
   * - IR drop on ``VDD``, ``VSS``
     - 1.32% (8.35 mV), 1.10% (6.94 mV)
   * - Coverage, lines and branches
     - 100% (1,005 of 1,005), 99.77% (440 of 441)
   * - Mutants, all and control
     - 30 of 30, 19 of 20 (survivor 94, as in every release)
   * - Throughput, walk and register walk
     - 1000 and 1000 per 1000 memory cycles, 70 and 72 core cycles
   * - Die
     - 20,634 um2 (limit 20,760)
   * - Cells from synthesis as the size check counts them, signal nets
     - 52,087, 63,979 (0 open, 0 shorts, 0 above M7)

The mutant kill set equals that of release 1.2 (``make compact-kill-sets``, against ``grade/mutants_release_1.2.csv``):
every mutant caught there is caught here. Mutants 15, 95, 109 and 111 are caught first by ``test=isolate_memory``
instead of ``test=isolate_poison``, and mutant 107, which hung the bench at 0.909 ns, now fails it, which the
comparison allows.

``make compact-checks`` on the same layout, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk_core`` insertion / skew
     - 292.5 / 39.7 ps
     - 217.3 / 30.9 ps
     - 175.6 / 26.4 ps
   * - ``clk_mem`` insertion / skew
     - 283.1 / 31.8 ps
     - 210.9 / 25.1 ps
     - 170.9 / 21.4 ps

The trees are about 27 ps shorter than those of 1.1 (320.9 ps for ``clk_core`` at SS), so the derivative meets the
insertion design target of 300 ps that the base grade misses. Hold cells take 4.16% of the 9,102.9 um2 of standard
cells on the final routed layout (61,899 cells) and SLVT 0.43% of the instances. The keep-out holds no cell and no
metal below M6. The scan shift through all eight chains and the four-state reset check on the final netlist passed
47 of 47 checks.
