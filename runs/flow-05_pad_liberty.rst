Pads without timing views in the early sign-off run
===================================================

The first ``signoff run --early`` on the placed database failed the check
``constrained`` in every mode.

::

    fail views: 3 cells or macros on signal nets have no Liberty view:
      sg13g2_IOPadIn, sg13g2_IOPadInOut16mA, sg13g2_IOPadOut16mA
    fail clock/func: 4354 register clock pins have no clock
    fail endpoints/func: 7420 endpoints are unconstrained

Diagnosis
---------

Sign-off loads the kit's cell and SRAM Liberty but not the pad cells'. With no
arcs through the input pads, no clock reached a register, and every register
path looked unconstrained.

Fix
---

The configuration adds the pad Liberty of each locked corner as
``extra_lib`` (slow 1.08 V/3.0 V at 125 C, typical 1.2 V/3.3 V, fast 1.32 V/3.6 V
at -40 C).

====================  =================  ==================
                      before             after
====================  =================  ==================
constrained           19 of 33 items     33 of 33 items
sdc                   40 of 40 items     40 of 40 items
early verdict         FAIL               PARTIAL
====================  =================  ==================
