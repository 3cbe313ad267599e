RTL freeze
==========

The RTL is frozen at commit 07f169f. Its last change makes a row whose
reread a lane reset cuts an erasure for C2 (bench-08); the change before it
was the FAIL_LOG, host_ready and C1-constant fixes of commit 8db4e6f.

At the freeze the bench passes whole under ``signoff run
signoff/aalborg_fmt.toml --only lock,design,bench,coverage,mutants``, with
99.19% of lines and 98.35% of branches covered and 26 of 30 and 16 of 20
mutants caught (bench-08). Coverage and mutants run in CI with the bench.

Later RTL changes need a reason from a report, a review or a failing test,
named in the commit and in the run record that shows it.

Not yet done on the frozen RTL: synthesis, layout, gate-level simulation and
the long runs R2 and R10 (last run on the RTL of 8db4e6f).

Changes after the freeze
------------------------

Five faults at the pins, each with a bench check that fails on the frozen RTL, changed fmt_host_port,
fmt_host_if, fmt_host_fill, fmt_set_ctrl, fmt_regs, fmt_deskew and fmt_core (runs/bench-12_pin_repairs.rst,
merged at commit f3964f3). The chain ran again on that RTL (flow-42).
