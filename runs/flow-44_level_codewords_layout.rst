Layout of the level-codeword repair
===================================

The RTL of commit 33272ee (deskew level flag and read-deadline hold, bench-13) changes synthesis, so
every result of the chain changed. The whole chain ran with ``make THREADS=8 gds`` on the existing build
folder from 19:18 to 23:24 (4 hours 6 minutes, the machine shared with bench builds and sign-off bench
runs). Its stages are flow-43's without the named closing stages ``close`` and ``antclose``, whose
instance names belong to the flow-43 netlist. flow/eco_close.tcl stays in the tree and runs at commit
1266909. A new stage, ``antpin``, was added after the first sign-off attempt (below) and ran from
00:01 to 00:12, followed by ``final`` and the GDS.

Stages
------

=====================  ===============================================================
stage                  result
=====================  ===============================================================
synthesis              152,249 cells, 2.048e6 um2 (flow-42: 150,883 as counted by sign-off)
global route           overflow 867 (451 on Metal3, 296 on Metal4, 116 on Metal5)
detailed route         17,805 violations after the first iteration, 3 at the end
ECO rounds 1 to 4      476, 161, 92 and 53 cells
antenna session, ECO6  27 nets over the ratio before diodes; ECO6 226 cells
route repair (shorts)  0 violations
paths, pins            15 buffers sized and the host clock delay cell; 21 nets
antfix, antcap         80 diodes on 31 nets, 1 net left; 8 nets
sramclk                1 SRAM clock net split
margin                 10 cells sized, setup -0.108 to +0.021 ns on its extraction
antmargin              1 net over the ratio, no gate without a diode near, 0 diodes
antpin                 1 diode at _219117_/A2 on net32883, 0 nets over the ratio
=====================  ===============================================================

The margin stage's hold figure (-0.831 ns) is the two-corner session's wl_data artefact named in the
README. Hashes (sha256, first 12 digits)::

    synth.v cadeaca3df2c   route.odb ae4f0de15cb7   margin.odb 603934a435b2   antmargin.odb b3bc54894653
    antpin.odb 137b5a625763   final.odb 9ce6d7668785   final.v da713e49629a   final.gds 2f97ec37f9ce

A synthesis in a scratch copy of commit 055bec6 gave the same synth.v, so a later make that reruns
synthesis after a design.json change leaves the chain as it is.

Antenna net
-----------

The first full sign-off run on the GDS without ``antpin`` (signoff-26, stopped after its antenna,
crossings, bench, coverage and power checks) failed its antenna check on one net::

    fail nets: 1 nets break an antenna rule: net32883 on Metal2 at _219117_/A2 (ratio 823.69, at most 200.00)

check_antennas on the flow's database gave the same figure. The net already had a diode (ANTENNA_878)
within the antenna round's reach of the gate, so the round skipped the gate. The route joins that diode
above Metal2, so it does not protect the gate's Metal2. flow/antenna_pin.tcl puts a diode at each input
pin of a net that is still over the ratio, near diodes or not, and routes those nets again. It writes
its input unchanged when no net fails.

signoff-26 also failed its design check because design.json then listed 13 bench runs, against 12 at
most. read_level left the list for scripts/read_level.sh (commit 178f761). Its other checks that ended
passed: lock, rebuilt, size, structure, frozen, placement, equiv, crossings (18 of 18), bench (18 of 18
items), coverage and power.

Not checked here: timing and the own checks on this database, which sign-off and ``make own-checks``
judge (signoff-27 and the README).
