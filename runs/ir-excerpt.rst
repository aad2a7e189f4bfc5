ir-01 to ir-04: the IR excerpt at the top
=========================================

The IR excerpt of the release (``runs/reports/ir.rpt``, written by ``flow/handoff/reports.py`` from release-1.0)
left the top unjudged and formed no sum of the levels, although the top's sign-off run counted every slice::

    power note: each pwp_slice counts with the 40.99 mW of its own run
    power note: each pwp_slice_east counts with the 41.35 mW of its own run
    hardened blocks: 8 instances drawing 0.00 mW in all; the drop below leaves their current out
    VDD: total power 344.00 mW, worst drop 8.07 mV (1.28% in the solver's summary) against 0.63 V
    pwp_top          VDD      1.28%    2.0%  not judged, the hardened blocks drew no current

Cause and fix
-------------

Sign-off lists each hardened block at 0 W in ``power/instances.tsv`` and adds the block's power beside the
instances, by default that of the block's own run. The script took the 0 W rows as blocks that drew no current.

It now takes the power that sign-off adds beside the instances (its ``power_mw`` figure less the sum of
``instances.tsv``) and requires it to equal the blocks' own runs, read from each slice level's ``report.json``, within
0.005 mW a block. A power note that names a block's figure must match its own run as well, and the solver's total
power on each rail must equal sign-off's figure within the last digit that the solver prints. A level whose blocks
drew no current in the solver's run now fails the excerpt with a nonzero exit, and so does any figure that cannot be
read. Every written excerpt carries the worst slice level plus the top on each rail against 3%, beside the shares of
1.0% and 2.0%.

Runs
----

All four runs judge release 1.0's layouts, rebuilt from a clean checkout of 6113ce9, with the sign-off configuration
of 0904143 (the same but for the release 1.1 power goals). Each slice level had its own run of
``signoff run signoff/LEVEL.toml --only power,ir`` on those layouts, which gave the release's figures (40.99 mW,
0.85% and 0.87% for ``pwp_slice``, 41.35 mW, 0.41% and 0.57% for ``pwp_slice_east``). Each top run was
``--only power,ir`` at four threads and took about 19 minutes.

ir-01 ran ``signoff/pwp_top.toml`` as it stands. Sign-off did not count the slice levels' runs, which are PARTIAL,
and gave the top 14.71 mW and a drop of 0.59% and 0.41%, with both of its checks passing. This is also why the top's
drop left the slices out in handoff-03 and handoff-04. The fixed script refuses it::

    reports: ir.rpt: FAIL pwp_top not judged: its 8 hardened blocks drew no current in the VDD drop, total power 14.70 mW against 14.71 mW of its other instances

ir-02 stands in for the release's whole slice runs. Its configuration includes ``signoff/pwp_top.toml`` and sets
``power.macro_mw`` of each slice to that slice's own run (40.98501619653957 and 41.35185808749386 mW). Sign-off
then gave 344.06 mW, and the drop at ``u_slice2``'s pins is the release's own, 1.28% and 1.20%. The fixed script
judges it::

    power: 344.06 mW by sign-off, 14.71 mW over the 238659 other instances of power/instances.tsv and 329.35 mW added beside them, against 329.35 mW of the hardened blocks' own runs
    pwp_top          VDD      1.28%    2.0%  pass
    pwp_top          VSS      1.20%    2.0%  pass
    VDD: worst slice level pwp_slice 0.85% plus pwp_top 1.28% = 2.13% against 3.0%, pass
    VSS: worst slice level pwp_slice 0.87% plus pwp_top 1.20% = 2.08% against 3.0%, pass

ir-03 was the first run of the new fault case ``slices_unpowered`` (``make check-fault-slices_unpowered``), with
``power.macro_mw`` of each slice at 0.0. ``signoff validate`` accepts that file, but the run stops on it::

    error run: power.macro_mw: pwp_slice must be a macro of the layout, with a power above zero
    reports: ir.rpt: FAIL no power_mw figure in the power check of build/checks/faults/slices_unpowered/signoff/pwp_top/report.json
    fault slices_unpowered: FAIL, the check failed (exit 1) but not with /pwp_top not judged: its 8 hardened blocks drew no current in the VDD drop/

ir-04 is the case as committed, with 1 nW for each slice. Sign-off passes its power and IR checks at 14.71 mW, and
the case is caught::

    reports: ir.rpt: FAIL pwp_top not judged: its 8 hardened blocks drew no current in the VDD drop, total power 14.70 mW against 14.71 mW of its other instances
    fault slices_unpowered: caught, exit 1: pwp_top not judged: its 8 hardened blocks drew no current in the VDD drop

=========================================  ============================  ============================
Run                                        Excerpt of 0904143            Excerpt of a7a0aaf
=========================================  ============================  ============================
ir-01, slices not counted (14.71 mW)       written, top not judged       FAIL, exit 1
ir-02, slices at their own runs (344 mW)   written, top not judged       top 1.28% / 1.20%, pass
Sum of the levels, ir-02, VDD / VSS        not formed                    2.13% / 2.08%, pass
ir-04, slices at 1 nW (14.71 mW)           written, top not judged       FAIL, exit 1
=========================================  ============================  ============================

What was not checked
--------------------

No run here had whole slice runs that pass, so the top's own lookup of a slice's run and the power note that names
its figure were not seen on real data; the script's reading of that note was tried only on a hand-edited copy of
ir-01. ``runs/reports/ir.rpt`` stays as release-1.0 wrote it, since that run's folder is not at hand
and ir-02 counts the slices through ``power.macro_mw``. The sum adds the worst pin of the worst slice level to the
worst pin of the top, which need not lie together, so it bounds the drop from above. A level with both hardened blocks
and macros under ``power.macro_mw`` fails the excerpt, because the report cannot part the two. The new fault case runs
a top sign-off of power and IR drop, about 19 minutes against the 4 minutes of all other cases together, and needs the
slice levels' runs in ``build/signoff``.
