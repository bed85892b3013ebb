Sign-off verdicts of release 1.0
================================

Both runs judged the build of the clean-checkout ``make signoff`` of commit
43385c2 after its ECO round (``/work/kabale-relF``, build
``/var/cache/kabale-mfe/relF/build``), with the checkout at commit 3f6f32f,
whose pending list holds only the crossbar slew and whose committed views are
that build's. The two ran side by side, each with its own output folder.

``signoff run signoff/mfe.toml --record --out build/signoff/mfe_final``
(figures in ``runs/signoff.csv``)::

    OPEN  electrical   7 of 13 items passed, 618 s
    SIGNOFF OPEN mfe (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/mfe.toml --release --out build/signoff/mfe_release``::

    FAIL  electrical   7 of 13 items passed, 499 s
    SIGNOFF FAIL mfe (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

The release bars allow nothing open, so the pending slew fails there. Every
other check passed in both runs: lock, rebuilt, placement, size, structure,
design, grid, bench, equiv, coverage, macros, crossings, lvs, parasitics,
corners, slack, gatesim, power, routing, ir, mutants, drc, rtl, clocks,
exceptions, constrained, sdc and goals. The six electrical items that fail
are the slew limit at SS, TT and FF in both modes::

    slew/func/SS   88 pins over; worst u_xbar.g2784/B 0.6603 ns (at most 0.32)
    slew/func/TT   57 pins over; worst u_xbar.g2784/B 0.6224 ns (at most 0.32)
    slew/func/FF   60 pins over; worst u_xbar.g2784/B 0.6048 ns (at most 0.32)

The run's own sign-off inside ``make signoff`` read the pending list of
43385c2 and ended in SIGNOFF FAIL on rows whose checks now pass
(``runs/signoff_closure.rst``). The project's own checks of that run passed
except ``check-abstract`` at FF (``runs/abstract_check.rst``).
