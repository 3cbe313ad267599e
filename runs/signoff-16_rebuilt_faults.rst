Sign-off's rebuilt and faults checks
====================================

Two project checks of sign-off had nothing to judge (signoff-15). They now have entries in
signoff/aalborg_fmt.toml:

- rebuilt: doc/pinout.csv against build/flow/pinout.csv (``make pinout``), and the committed test vectors
  of tests/cases (c1, top, read, wlane) against build/rebuilt (``make vectors-rebuilt``, their generators
  run again; the read, top and wlane generators take VECTOR_OUT for this). ``make signoff-run`` makes both
  first. ``make vectors-rebuilt-fault`` shows the own comparison failing on a changed vector line.
- faults: tests/cases/faults/host_reset_one_side.patch makes a host reset alone leave the core side of the
  host crossings running (the review's reset finding R4). Before the entry it was applied to a scratch
  copy and ``signoff run ... --only design,bench`` failed the bench in three runs::

      fail run/test=host_reset: ERROR 102572.6 ns: host_ready high while the host FIFO crossing is in
           reset or within two cycles of its release
      fail run/test=spi_regs: ERROR 371397.6 ns: STATUS.host_port_up while host_rst_n is low
      fail run/test=read_resets: ERROR 175392.6 ns: host_valid high while the host FIFO crossing is in
           reset or within two cycles of its release

``signoff run signoff/aalborg_fmt.toml --only rebuilt,faults --out build/signoff/proj16 -j 4`` with these
entries (working tree on commit 418f60b), 1 minute 46 seconds::

    PASS  rebuilt      9 of 9 items passed
    PASS  faults       1 of 1 items passed
            note: the project is over 3 GB, so its copies lack 603 built files of over 1 MB
    SIGNOFF PARTIAL aalborg_fmt (not signed off): 2 passed

The vectors and the pinout were compared by the own targets before (``make vectors-rebuilt``: 8 committed
files equal their generators' output; ``make pinout``: no difference).
