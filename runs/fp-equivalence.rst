Equivalence of the placed netlist
=================================

Run fp-e1 compared the placed netlist (after scan stitching) with the RTL in one job that named every clock,
held ``scan_en`` at 0 and removed ``scan_out`` from both designs, with registers left free and no reset. It
stopped at its 1,800 s budget without an answer::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the registers was found;
    name the reset, if there is one

A job of the synthesized netlist alone (fp-e2), with the reset named, then found outputs that differ::

    Found difference for PO: mem_cpl_ready (index 0)
    diagnosis: points that differ ... (20): cxl_m2s_req_ready[0], ...

Cause
-----

Two faults lay in the setup, not the design. The job named no reset, so the checker could not relate the
registers, whose states after power-up are not reachable from reset. The reference had also been written from
the working tree some minutes after the synthesis, and the completion crossing had changed in between. The
differing ready outputs were exactly those of that change.

Fix
---

The job now runs in mode ``reset`` with ``rst_core_n``, ``rst_mem_n`` and ``apb_presetn`` held for eight cycles, and
``make equiv`` writes the reference from the same RTL files that synthesis read, in the same make run. On one
committed snapshot both checks passed:

===========================  =================  ===========  ==========
Run                          Netlist            Verdict      Wall time
===========================  =================  ===========  ==========
fp-e1                        placed             no answer    1,800 s
fp-e2                        synthesized        different    530 s
fp-e3                        synthesized        equivalent   26 s
fp-e4 (``make equiv``)       placed             equivalent   29 s
===========================  =================  ===========  ==========

The pass holds only for the functional mode (``scan_en`` at 0), without the glitch and crossing rules
(``control_rule: off``), with an x of the RTL free to take any value, and with the register files compared at
their pins. Scan shift is left to the scan shift simulation.
