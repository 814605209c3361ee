Releases
========

Charadrius-HIU is released as levels, each with its own sign-off configuration in ``signoff/``. The base grade
``hiu`` was laid out from the RTL and signed off as release 1.0.1. Release 1.1 is a functional ECO on its routed
layout, release 1.2 a timing ECO on the layout of 1.1, and release 1.3 implements the function of 1.1 again on a
smaller outline. The README gives the timing conditions and the table of targets and results, and each section
below says where its level's figures come from. For every released level the port budgets, uncertainty and
derates passed the sign-off's sdc and clocks checks.

Release 1.0
-----------

Release 1.0 (commit 6faefe7) was the first full implementation, with ``clk_core`` at 1.0 GHz. It is not signed
off. The locked limits of that time gave the register files a macro power of 0, which the sign-off command refuses,
so the power and IR drop checks failed in its release run while every other check passed
(``runs/release-1.0.rst``).

Release 1.0.1
-------------

Release 1.0.1 (commit bd39cdc) revised the locked limits, so power and IR drop come from the sign-off run itself.
Its layout of record is that of so-4, signed off by ``make signoff`` with ``--record`` at commit bc313cf
(``runs/so-4.rst``). The release run on that layout ended ``SIGNOFF PASS hiu: 28 passed`` with ``--release``
(``runs/release-1.0.1.rst``).

The README's figures of ``hiu`` are those of so-4. The worst hold slack (+7.2 ps) is in the shift mode at FF. The
hold-buffer and SLVT shares and the keep-out were measured by ``make measure``. The DRC check found 0 markers
beyond those of a stock block, and LVS is clean. The hand-off views passed 34 checks in so-3 (``make views``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - release 1.0.1 first: every stage from the RTL to GDS, the hold ECO, the whole sign-off
       (``SIGNOFF_ARGS=--record`` renews ``runs/signoff.csv``), the own measurements and the scan and reset
       simulations of the final netlist. Then the same for release 1.1 (``make eco1-all``), for the 1.1 GHz grade
       (``make grade-all``) and for the compact derivative (``make compact-all``).
   * - ``make views``
     - hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode) into ``build/views``, then the
       views check (``make views-check``, self-test ``make views-check-selftest``)
   * - ``make measure``, ``make dft-checks``
     - clock skew and insertion per corner, hold-buffer and SLVT shares and keep-out, and the scan shift and
       four-state reset simulations
   * - ``make layout-image``
     - the layout picture, from the final DEF
   * - ``make model``
     - the Murphi models of the tag lifecycle (needs the ``rumur`` package, outside CI)

Release 1.1
-----------

Release 1.1 (``hiu_eco1``, commit 28a2b2f) adds isolation of a host by a ``HOST_STATE`` write (cause 6), as a
functional ECO on the layout of 1.0.1 (:doc:`eco`). Its run of record is eco-1 at commit 9da4653
(``runs/eco1.rst``), and the release run ended ``SIGNOFF PASS hiu_eco1: 29 passed`` with ``--release``
(``runs/release-1.1.rst``). The ECO moved the figures of 1.0.1 little, as :doc:`integration` lists.

The README's figures of ``hiu_eco1`` come from eco-1, from its rows in ``runs/signoff.csv`` and from
:doc:`integration`. ``make eco1-checks`` passed the hold-buffer and SLVT shares, the keep-out and the 47 scan shift
and reset checks on the ECO's routed netlist, and the scan chains are those of 1.0.1. Where the README gives "pass"
without a figure (SLVT share, port-register skew, coverage), the check passed in eco-1's sign-off or in ``make
eco1-checks``, and the run records do not give the figure. The views of ``make eco1-views`` passed 34 checks, and
their Liberty views read up to 60.5 ps more port slack than the block.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco1-src``, ``make eco1-bench``
     - the patched sources of release 1.1 in ``build/eco1/src``, and their bench with the register isolation and
       reset phases
   * - ``make eco1-layout``, ``make eco1-signoff``, ``make eco1-checks``, ``make eco1-views``
     - the functional ECO on the layout of 1.0.1, its sign-off (``signoff/hiu_eco1.toml``), measurements and
       netlist checks, and its views, as :doc:`eco` describes

Release 1.2, the 1.1 GHz grade
------------------------------

Release 1.2 (``hiu_1100mhz``, commit 352e890) runs ``clk_core`` at 1.1 GHz with the function of 1.1. It was made
as 369 threshold swaps on the layout of 1.1 (:doc:`grade`), together with a bench patch that no longer assumes the
clock ratio of 1.0 ns. The grade meets setup and hold in both modes at SS, TT and FF at 0.909 ns with the ports,
placement, clock tree and every wire of 1.1 frozen. The CXL ports keep their budget of 400 ps, as in the base
grade.

The swaps were made in grade-1 (``runs/grade-1.rst``), whose sign-off ran at commit 93fc8b1. That sign-off found
two runs of the bench failing at 0.909 ns, because they assumed the clock ratio of 1.0 ns, and the bench patch
removed both assumptions. ``make signoff`` then rebuilt all three levels from a clean checkout in one go
(rebuild-1, 3 h 42 min, ``runs/rebuild-1.rst``) and gave the same figures as the runs of record. The grade's
sign-off with its revised bench followed in the same clone at 0dd9179 and ended ``SIGNOFF PASS hiu_1100mhz: 28
passed``.

A first release run at c3df849 failed on the grade's bench, on the rows that ``signoff/pending`` still held open at
that commit. The release run of record (release-1.2b) ran from another fresh clone of 352e890, whose layout stages
were rebuilt from committed files first, and ended ``SIGNOFF PASS hiu_1100mhz: 29 passed`` with ``--release``
(``runs/release-1.2.rst``).

The README's layout figures of the grade are those of grade-1, which rebuild-1 gave again. Its bench, coverage and
mutant figures are from the sign-off with the revised bench at 0dd9179, and release-1.2b gave them again. The clock
skew and insertion are those of the frozen tree of 1.1, and the routing is the same wires. The worst hold slack
(+5.4 ps) is in the shift mode at FF. The hold-buffer and SLVT shares, the keep-out and the scan checks come from
``make grade-checks``. The register walk took 71 core cycles counted from the start of the write's span. The views
of ``make grade-views`` passed 34 checks, and their Liberty views read up to 60.5 ps more port slack than the
block.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make grade-src``, ``make grade-bench``
     - the sources of the 1.1 GHz grade in ``build/grade/src``, and the twelve bench runs at 0.909 ns
   * - ``make grade-old-period``
     - the grade's bench runs and mutant check at the ``clk_core`` period of 1.1 (1.0 ns), and a comparison of the
       kill set with that of the bench of 1.1 (:doc:`verification`)
   * - ``make grade-layout``, ``make grade-signoff``, ``make grade-checks``, ``make grade-views``
     - the grade's budget and threshold swaps on the layout of 1.1, its sign-off (``signoff/hiu_1100mhz.toml``),
       measurements and netlist checks, and its views, as :doc:`grade` describes

Release 1.3, the compact derivative
-----------------------------------

Release 1.3 (``hiu_compact``, commit a6e2898) has the function of 1.1 at ``clk_core`` 1.0 GHz on an outline 12.7%
smaller than the base grade (:doc:`compact`). It is not a drop-in for the base grade's slot. It was implemented
again from its own synthesis to GDS at 62% starting utilization, with its own outline (157.248 x 131.220 um,
20,634 um2), placement density (0.70, from the trial placement of ``runs/compact-1.rst``), pins in the base grade's
order, clock trees, hold ECO and supply feed points.

.. image:: img/hiu_compact_layout.png
   :alt: Layout of the compact derivative: the same west-to-east floorplan on a 157.248 x 131.220 um outline

Its sign-off (compact-2, ``runs/compact-2.rst``) passed every check but the record, whose first row it lacked. The
record was then made by a partial run on the same layout. The release run, from a fresh clone whose layout stages
were rebuilt from committed files, ended ``SIGNOFF PASS hiu_compact: 28 passed`` with ``--release``
(``runs/release-1.3.rst``). Two earlier starts of it did not finish. The first was stopped by hand, and the kernel
stopped the second for lack of memory while another sign-off ran on the same machine.

The README's figures of the derivative are from compact-2, its sign-off at commit f058a40 in the project's build
folder, and from ``make compact-checks`` and ``make compact-views`` on the same layout. The release run at a6e2898
(release-1.3) gave every sign-off figure again. The worst hold slack (+10.8 ps) is at FF in both modes, and the
port-register skew comes from the sign-off's clocks check. The start of 61.94% lies within the snap of the 62%
limit, and the die is under its limit of 20,760 um2. The register walk took 72 core cycles counted from the start
of the write's span. The mutant check caught the kill set of 1.2 (``make compact-kill-sets``). The views passed 34
checks, and their Liberty views read up to 37.1 ps more port slack than the block.

A clean rebuild of the three released levels from a fresh clone of the commit that made the flow's outline
settings variables (rebuild-2, ``runs/rebuild-2.rst``) gave their layouts again, and their record checks found
every compared figure equal to the runs of record. Those runs checked bench, size, placement, routing, power and
slack, not the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make compact-place``, ``make compact-grt``, ``make compact-layout``, ``make compact-eco``
     - the derivative's flow in ``build/compact``: synthesis and placement at 62%, global route with a demand map,
       routing to GDS, and the hold ECO on sign-off's parasitics, as :doc:`compact` describes
   * - ``make compact-signoff``, ``make compact-checks``, ``make compact-kill-sets``, ``make compact-views``
     - the derivative's sign-off (``signoff/hiu_compact.toml``), measurements and netlist checks, the mutant kill
       set against release 1.2's, and its views

Release 1.4, spare cells and the first metal-only ECO
------------------------------------------------------

Release 1.4 has two levels, described in :doc:`spare`. ``hiu_spare`` (spare-1, ``runs/spare-1.rst``) is the routed
layout of 1.1 with 2,716 spare cells added in free sites by a scripted stage, and is the base-layer set for
tape-out. ``hiu_meco`` (``runs/meco-1.rst`` and ``runs/release-1.4.rst``) connects ten of those spares by metal
alone to add the log overflow interrupt, ``IRQ_STATUS`` bit 9 and ``IRQ_ENABLE`` bit 9.

.. image:: img/hiu_spare_layout.png
   :alt: Layout of the spare-cell base with the spare cells marked

The whole sign-off of ``hiu_spare`` passed 29 checks with ``--record`` at commit 1012ee2 (spare-1). Its release
run from the fresh clone of ``runs/release-1.4.rst`` was first stopped by the kernel for lack of memory, while bench
builds and view runs shared the machine, and then ended ``SIGNOFF PASS hiu_spare: 29 passed`` with ``--release``
at 16d1a62, its record check finding all 19 figures of spare-1 again. The release run of ``hiu_meco``, in the same
clone after the metal-only ECO was made again with the script of d408a97, ended ``SIGNOFF PASS hiu_meco: 29
passed`` with ``--release`` at commit 16d1a62, its record check finding all 19 figures of meco-1 again. Before it,
the whole sign-off meco-1 had failed only its goal on cells removed, because the ECO script had left the freed tie
cell of the used spare flop without a net.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make spare-layout``, ``make spare-signoff``, ``make spare-checks``, ``make spare-views``
     - the spare stage on the layout of 1.1 (start, pitch, insertion, count), its sign-off
       (``signoff/hiu_spare.toml``), measurements, scan and reset checks, floorplan and scan check and its bad input,
       and its views
   * - ``make meco-synth``, ``make meco-layout``, ``make meco-signoff``, ``make meco-checks``,
       ``make meco-kill-sets``, ``make meco-views``
     - the patched RTL's synthesis, the metal-only ECO (start, signals, flop choice, patch), its sign-off
       (``signoff/hiu_meco.toml``), checks with the new chain file, the kill set paired with release 1.2's, and its
       views

Release 1.5, the repair level
-----------------------------

Release 1.5 (``hiu_eco2``) repairs two findings of release 1.4 in the RTL (``eco/eco2_rtl.patch`` on top of the
patches of 1.1 and 1.4). The rejection queue holds eight headers a host, with the ready bits' credit bounds at 6
and 7, so that one host alone on either stream is accepted at one beat a core cycle and issued at one request a
``clk_mem`` cycle; a host out of rejection credits still stalls only itself. ``mem_up`` is registered in ``clk_mem``
ahead of ``u_mem_up_sync``, so that the synchronizer takes one flop's output, and the level's crossing entries name
the sources and destinations that the signals really have. The bench patch ``eco/eco2_tb.patch`` adds the
single-host phase (:doc:`verification`).

The level is a new layout of the repaired RTL by the base grade's flow (``eco2/eco2_layout.mk``), with release 1.4's
outline (``FIXED_DIE_SIZE``) and every pin in release 1.4's place (``PIN_ORDER_DEF``), then the spare stage of
release 1.4. The routed layout met the sign-off's slack and electrical checks, so it has no hold ECO. It needs none
of the ECO scripts of 1.1 (``eco/netlist_diff.py``, ``eco/apply_patch.tcl``, ``eco/repair.tcl``) or the metal-only
scripts of 1.4 (``meco/``): those stay in the tree for their own levels, outside the repair level's build and CI.
They last ran at commit a115831, where ``make signoff``'s chain rebuilt the final layouts of 1.1 and of ``hiu_meco``
byte-identical to release 1.4's (``runs/eco2-2.rst``). ``runs/eco2-1.rst`` records the first layouts (a grown outline that left 273 route violations, then
pins that had left their slots) and ``runs/eco2-2.rst`` the layout of record.

.. image:: img/hiu_eco2_layout.png
   :alt: Layout of the repair level with the spare cells marked

The whole sign-off with ``--record`` (eco2-2) ended ``SIGNOFF PASS hiu_eco2: 29 passed``, and the release run at
commit a4c2d81 ended ``SIGNOFF PASS hiu_eco2: 30 passed`` with ``--release``, its record check finding all 21
figures of eco2-2 again (``runs/release-1.5.rst``). A fresh clone of a4c2d81 rebuilt the level's placed, routed and
final DEFs byte-identical to the layout of record. The README's column of ``hiu_eco2`` comes from the release run
and from ``make eco2-checks`` on its parasitics.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco2-src``, ``make eco2-bench``, ``make eco2-bench-old``
     - the patched sources and bench in ``build/eco2/src``, their bench runs, and the same bench on the RTL of
       release 1.4, where the single-host phase must fail
   * - ``make eco2-layout``, ``make eco2-signoff``, ``make eco2-checks``, ``make eco2-kill-sets``, ``make eco2-views``
     - the layout from synthesis to the spares, its sign-off (``signoff/hiu_eco2.toml``), measurements, scan and
       reset checks and floorplan and scan check, the kill set paired with release 1.2's, and its views
   * - ``make eco2-place``, ``make eco2-equiv``, ``make eco2-early``, ``make eco2-check-floorplan-placed``,
       ``make eco2-check-floorplan-bad`` (CI)
     - placement, equivalence of the placed netlist, early sign-off, and the floorplan check of the placed design
       in the held outline and against another outline, where it must fail
   * - ``make eco2-crossings-1.4``
     - the crossing check on release 1.4's layout without its untrue entries, which must fail

Supply vias at strap ends
-------------------------

From commit 0f14ff2 the final stage of every layout (``flow/pdn_via_ends.tcl``) removes supply cuts that their
lower strap does not enclose on two opposite sides. In the base grade's outline these are two ``VSS`` V5 cuts at
(58.956, 51.273) and (58.956, 89.073) um, which every level laid out there had, against the kit's rule V5.M5.EN.1.
The release commits are not changed; a build at 0f14ff2 or later gives each level's layout without the two cuts,
and its final DEF otherwise equals the release's. ``runs/via-ends-1.rst`` gives the sign-offs of those layouts, and
``make measure-vias`` (in each level's ``make *-checks``) measures every cut's enclosure over the whole die.

Closed items
------------

These items are closed: the full-size RTL and its specification, the protocol models, the testbench, CI, scan,
clock trees within their insertion limit, routing, hold closure in both modes at SS, TT and FF within the
hold-buffer budget, power and IR drop under the supply contract, the hand-off views and their check, and the
sign-off and release runs of 1.0.1, 1.1, the 1.1 GHz grade and the compact derivative, both levels of release 1.4
and the repair level of release 1.5. The README
lists the open items.

RTL freeze
----------

The RTL was frozen at commit c68ed3a. Later RTL changes need a reason from a report, a review or a failing test.
