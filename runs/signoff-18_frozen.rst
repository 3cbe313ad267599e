Sign-off's frozen check on the stages after the detailed route
==============================================================

The frozen check had nothing to judge (signoff-17). signoff/aalborg_fmt.toml now names the detailed route's
database (build/flow/route.odb) as the start of the stages after it, and keeps logic, ports, pins and the
outline: from the route on, the ECO rounds, route repairs, path, pin, antenna, SRAM clock branch and margin
stages and the fill may only size cells, add or remove buffers and inverter pairs, move like pins, add
diodes and fill, and no register may be renamed.

``signoff run signoff/aalborg_fmt.toml --only frozen --out build/signoff/frozen18 -j 4`` (commit d764452 with
the entry in the working tree), 1 minute 58 seconds::

    PASS  frozen       4 of 4 items passed
            note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70

So the twelve stages between the route and the final database of flow-40 changed no logic beyond sizing
and buffering, and no port, pad pin or outline.
