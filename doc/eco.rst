Release 1.1: isolation by register write
========================================

Release 1.1 adds one function to release 1.0.1. Writing ``HOST_STATE`` of host h with bit 30 at 1 isolates the host
with cause code 6, as :doc:`interface` describes in the rows marked as added in release 1.1. The change came after
sign-off, so it is made as a functional ECO on the routed layout of 1.0.1. The RTL, the bench and the layout
scripts of 1.0.1 stay as they are, and ``make signoff`` still rebuilds release 1.0.1 before it applies the ECO.

Sources
-------

The change to the RTL and to the bench are patches in ``eco/``, which ``make eco1-src`` applies to a copy of the
sources in ``build/eco1/src``. ``eco/design_eco1.json`` describes the patched design and its bench. The bench keeps
the twelve runs of 1.0.1, the most that sign-off takes, and adds the register isolation phases to the end of
``test=isolate_viral`` and the reset phases to the end of ``test=reset_core``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco/rtl.patch``
     - ``hiu_regs``: a write with bit 30 and not bit 31 gives an isolation request in the cycle the write is
       applied, bits 31 and 30 together end with ``apb_pslverr``, and the log gains a fourth candidate of cause 6.
       ``hiu_containment``: the request isolates the host as the lowest-priority cause. No register is added and no
       port of ``hiu`` changes.
   * - ``eco/tb.patch``
     - the reference model's cause 6, and the directed phases of the two new runs
   * - ``eco/design_eco1.json``
     - file lists and runs of the patched design
   * - ``signoff/hiu_eco1.toml``
     - the ECO's sign-off: the same limits, the patched RTL and bench, the resynthesized netlist as ``files.synth``,
       the frozen table and the ECO's own goals
   * - ``signoff/hiu_eco1_removed.toml``
     - the cells that the ECO removes, excepted from the frozen placement check (generated)

The write is applied, and the host isolated, at the third or fourth ``clk_core`` edge after the ``pclk`` edge that
samples the access phase: the bridge's request is caught by the first synchronizer flop at the first or second edge,
leaves the second flop one edge later, and the write is applied at the next. ``apb_pready`` is sampled high no
earlier than four ``pclk`` cycles after the access phase, so the error edge always lies in the span that
:doc:`interface` states.

Making the ECO
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco1-start``
     - copies the signed-off layout of 1.0.1 (``build/flow/final``) to ``build/eco1/start``
   * - ``make eco1-diff``
     - synthesizes the patched RTL as the frozen RTL was (``make eco1-synth``) and writes the netlist difference
       (``eco/netlist_diff.py``) as ``build/eco1/patch.tcl``
   * - ``make eco1-patch``
     - applies the difference to the routed layout (``eco/apply_patch.tcl``), routes the touched nets and publishes
       the result in ``build/eco1/final``
   * - ``make eco1-timing``
     - times the patched layout in both modes at SS, TT and FF with sign-off's extraction
   * - ``make eco1-repair``
     - repairs the failing endpoints on those parasitics with new cells (``eco/repair.tcl``); ``make eco1-layout``
       runs it only when ``eco1-timing`` fails
   * - ``make eco1-signoff``, ``make eco1-checks``, ``make eco1-views``
     - the whole sign-off, the own measurements and netlist checks, and the hand-off views of the ECO's layout
   * - ``make eco1-all``
     - every stage above but the views, as ``make signoff`` runs it after release 1.0.1

Synthesis of a changed RTL gives other gates in places that did not change, so the two synthesized netlists are
compared by function, not by name. They share their boundary: registers by name, ports, macro outputs and
constants. Each net of the patched netlist is matched to a net of the frozen one by structure over nets already
matched, or by a SAT proof cut at matched nets where random simulation gives equal values. An endpoint (a register's
data input, an output port or a macro input) whose net is not matched is proved equal over its whole cone, and
counts as changed only when that proof fails. The changed endpoints get the patched netlist's logic, built from the
layout's nets wherever one was matched and from new cells elsewhere. A proof that runs out of gates or time counts
the endpoint as changed, which costs cells but never function, and the sign-off's equivalence check proves the
final netlist against the resynthesized one.

The patch script places each new cell at the mean of its placed neighbours, its loads first, and leaves nets of more
than 12 pins out of the mean, since their spread pulls every cell to the middle of the die. The start cells are
locked while the new cells are legalized, and held as they are while the new logic is buffered and sized and its
setup is repaired, so that no start cell moves or changes. The logic that no longer drives anything is removed, and
only nets whose pins changed are routed again.

.. figure:: img/hiu_eco1_layout.png

   The layout of release 1.1 (``make eco1-image``). The cells of the patch, in magenta, stand in the north of the
   middle third, beside the error log's entries, which are 1,104 of the 1,180 changed registers.

Rebuilding release 1.0.1
------------------------

``make signoff`` rebuilds and signs off release 1.0.1 first, with its own configuration ``signoff/hiu.toml``, and
then runs the ECO from that layout. The stages of 1.0.1 read nothing in ``eco/``, so ``make place``, ``make cts route
layout`` and ``make eco`` give the layout of 1.0.1 alone, and ``signoff run signoff/hiu.toml`` signs it off.
