r14: standalone hand-off views of both revisions
================================================

r14 made the hand-off views of both revisions with the scripts of commit d00ef8f, and again with those of aaf5079,
whose SDC header names its generator without a path, and timed both sets alone against the sign-off reports of r13.
The two sets gave the same figures. The flow folder held r13's layouts: the final databases have the sha256 sums
that r13's reports list as inputs (``f64269f7...`` for revision A, ``e5404f1d...`` for revision B). Each revision's
views took 10 to 14 minutes with 2 threads, and each check about 4 minutes, the two revisions side by side.

Cause
-----

The views of commit d39dc94 copied ``flow/pdu_func.sdc`` and ``flow/pdu_shift.sdc``. Both source the sign-off
command's ``/opt/signoff/sdc.tcl`` for the mean clock arrival and ``flow/pdu_crossings.sdc`` by path, so an
integrator without this repository and that command could not read them. There was one SPEF and no typical model.

Fix
---

``flow/views_sdc.tcl`` reads the mode's constraints on the final database in a session of one corner, writes them
back with ``write_sdc`` and turns every port delay with a reference pin into a plain number (the budget plus the
reference register's late arrival for ``-max`` and its early arrival for ``-min``, less for an output). The crossing
exceptions are copied with their reasons, and the session fails if the timer holds an exception that they do not
give. From ``build/views/pdu_func_slow.sdc``::

    set_input_delay -clock clk -max 816.849 [get_ports {issue_use_c issue_valid issue_dest[*] ...}]
    set_output_delay -clock clk -max 93.151 [get_ports {complete_valid complete_write complete_cc[*] ...}]
    set_input_delay -clock service_clk -max 2074.563 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]

``flow/views_parasitics.tcl`` extracts as sign-off does. The first run of it stopped because ``setRC.tcl`` needs
the units of a library::

    [ERROR ORD-0013] Command units uninitialized. Use the read_liberty or set_cmd_units command to set units.

so the session reads the slow libraries first. It then reports 17.2 ohm on V1 to V3, 11.8 on V4 and V5 and 8.2 on V6
and V7, the values that sign-off sets, and for both revisions its SPEF equals sign-off's line for line, the date
aside.

The first check sessions ran in OpenROAD, whose ``read_verilog`` needs a technology (``[ERROR ORD-2010] no
technology has been read.``), so the check runs the ``sta`` timer instead. The platform also holds two releases of
``asap7sc7p5t_SIMPLE_RVT_FF`` (211120 and 250407), so the check names the release that the platform reads rather
than taking any match.

.. list-table:: Views before and after
   :header-rows: 1

   * - View
     - d39dc94
     - aaf5079 (r14)
   * - SDC
     - two, each sourcing two files by path
     - six, one for each mode and corner, sourcing nothing
   * - SPEF
     - the flow's, one
     - slow (max RC), typical, fast (min RC), one extraction
   * - Liberty
     - slow, fast
     - slow, typical, fast
   * - timed alone
     - never
     - ``make views-check``, ``make revb-views-check``

Comparison
----------

``make views-check`` and ``make revb-views-check`` ran with ``SIGNOFF_OUT`` pointing at r13's sign-off folder. Each
session compares six figures: the worst setup and hold slack, and the worst of the register and the output
endpoints apart. The table gives the setup and hold figures, sign-off's beside the views', and the largest
difference among all six. Both checks passed with a tolerance of 1 ps.

.. list-table:: Worst slack in ps, sign-off (r13) and views (r14)
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Setup
     - Hold
     - Largest difference
   * - A
     - func
     - SS
     - 22.023, 22.023
     - 35.863, 35.863
     - 0.001
   * - A
     - func
     - TT
     - 304.288, 304.288
     - 19.926, 19.926
     - 0.002
   * - A
     - func
     - FF
     - 366.035, 366.035
     - 9.714, 9.714
     - 0.005
   * - A
     - shift
     - SS
     - 573.814, 573.814
     - 35.863, 35.863
     - 0.004
   * - A
     - shift
     - TT
     - 687.600, 687.600
     - 19.926, 19.926
     - 0.028
   * - A
     - shift
     - FF
     - 749.625, 749.625
     - 9.714, 9.714
     - 0.005
   * - B
     - func
     - SS
     - 21.849, 21.849
     - 26.467, 26.467
     - 0.004
   * - B
     - func
     - TT
     - 304.219, 304.219
     - 17.513, 17.513
     - 0.001
   * - B
     - func
     - FF
     - 366.035, 366.035
     - 8.549, 8.549
     - 0.005
   * - B
     - shift
     - SS
     - 541.737, 541.737
     - 26.467, 26.467
     - 0.035
   * - B
     - shift
     - TT
     - 687.160, 687.161
     - 17.513, 17.513
     - 0.010
   * - B
     - shift
     - FF
     - 749.431, 749.431
     - 8.549, 8.549
     - 0.001

The largest differences are on the output setup slack of the shift mode, which sign-off gives to five digits
(``5.5808 ns``). ``make views-check-bad`` failed as intended::

    func   slow     output_setup        217.700    110.852 -106.848
    FAIL func slow output_setup: views 110.852 ps, sign-off 217.700 ps, off by -106.848 ps
    views check: FAIL (1 failed)

A missing netlist and a missing report each gave a ``FAIL`` line and status 1 as well.

Not run
-------

- ``make views`` ran with ``-o`` on each revision's ``6_final.gds``, so that make left the flow's stages alone, on
  the existing flow folder, and for revision B with the variables that ``make revb-views`` passes. Neither target
  was run from a clean checkout after ``make signoff``.
- The check read r13's reports. No report of ``make signoff`` after aaf5079 exists yet.
- The Liberty models were not timed against the flat netlist. Only their arcs were counted (203 inputs with setup
  arcs in revision A and 204 in revision B, 294 outputs).
- The LEF and the GDS were written and copied as before and not checked. Pulse width, minimum period and total
  negative slack were not compared. CI does not run the views.
