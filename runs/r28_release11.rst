r28: the release run of release 1.1 at one commit
=================================================

r28 ran ``make release`` with 8 threads, an empty ``HOME`` and an empty ``build/`` (a link to a folder outside the
checkout), from a clean clone of commit 4386ff4, end to end without a change to the clone. It ran beside r27's views
and record runs for its first hour.

Every stage repeated r27's. Synthesis gave 58,450 cells, detailed routing's violations after each pass began 27,953
and 5,535 and ended at 0, and the repair stage changed 25 nets, routed 712 again and reached 0 violations. Revision
B's first attempt stopped on FLW-0722 with ``spare_15_0_low`` reopened, and its second attempt passed. Both
sign-off reports hold r27's figures, apart from the RTL simulation time.

::

    SIGNOFF PASS pdu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pdu-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  revb-compare-gds
    PASS  revb-respin-budget
    views check: PASS (0 failed)      (revision A, every figure within 0.033 ps)
    views check: PASS (0 failed)      (revision B, every figure within 0.023 ps)

Every own check passed on both final layouts: the scan shift and four-state simulations, the layout check, the
clock arrival check and the bound assertions, and for revision B the GDS comparison and the respin budget. The
record checks compared with ``runs/signoff.csv`` as it stood at 4386ff4 (r19's figures) and passed. The figures of
release 1.1 are given in ``r27_release11.rst``.
