r20: release run of release 1.1
===============================

r20 runs ``make release`` from a clone of commit 864a00c, with an empty ``build/``, an empty ``HOME`` (``env -i``
with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone) and 8 threads.

It is not a run of one commit from a clean checkout. While it ran, the clone was fast-forwarded four times, each
time before the flow read the files that had changed, because the first tries of r19's fixes were still running:

.. list-table::
   :header-rows: 1

   * - Commit
     - Changed
     - The release run was in
   * - 0cef623
     - ``flow/eco_slew.tcl`` (neighbours routed again)
     - global placement
   * - 5412398
     - ``flow/eco_slew.tcl`` (clock nets kept)
     - resizing after placement
   * - 47d302b
     - ``runs/signoff.csv`` (0e4ae57) and ``eco/revb.tcl``
     - the clock tree
   * - 67bdd4d
     - ``flow/eco_slew.tcl`` (every net routed again), and documents
     - detailed routing

``runs/`` is no input of any flow stage, ``eco/revb.tcl`` runs after revision A's GDS, and ``flow/eco_slew.tcl``
after detailed routing, so every stage ran the files of 67bdd4d. The route stage's content stamp, however, was
taken from 864a00c's ``flow/eco_slew.tcl``, so a later ``make`` in that build would route again.

Progress
--------

Up to detailed routing the run repeats r19: the same 1,274 hold buffers in the clock-tree stage, the same 122 slew,
133 setup and 225 hold buffers at global route, and the same 28,812 violations after the detailed router's first
pass. The slew repair stage then found r19's 65 pins over the limit, inserted 14 buffers in 18 nets, and routed
every net again on its guides, with 28,904 violations after the first pass and 5,219 after the second, where the
flow's own detailed route had 28,812 and 5,608 and then reached none after its eighth.

This record was first written while the run was in that stage. The run was then stopped there, with every other
run, before the stage's routing ended. Its database was taken up by hand with the same stage and fails that stage's
check: 57 pins over the slew limit, from buffers that the flow never uses (``runs/r21_release11.rst``).
