Report stage on a planted constraint fault
==========================================

The report stage was run once with the deskew clock multiplexer's name in the
constraints misspelt (``u_porta_mux_missing``), on the placed database of the
core RTL with the fmt_set_ctrl port model. The constraint file was restored
afterwards.

::

    unmatched_constraints    2
    FAIL func constraint matches nothing: [WARNING STA-0363] pin
         'u_core.u_deskew.u_porta_mux_missing.u_cell/S' not found.
    FAIL mbist constraint matches nothing: [WARNING STA-0363] pin
         'u_core.u_deskew.u_porta_mux_missing.u_cell/S' not found.
    REPORT FAIL: 2 problems

OpenSTA only warns about a name that matches nothing, so the stage reads each
mode's constraints with the log captured and fails on such a warning. The
shift and capture modes do not name that pin and stayed clean. The earlier
records of the stage failing on an open supply rail and on unconnected
repair buffers show the supply checks failing in the same way.

======================  ===================  ==================
                        constraints as kept  planted misspelling
======================  ===================  ==================
unmatched_constraints   0                    2
exit code               0                    1
======================  ===================  ==================
