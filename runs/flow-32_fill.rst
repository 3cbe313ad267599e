Fill and supply pins
====================

The first full sign-off run (signoff-01) failed DRC on density alone:
Activ 29.1% and GatPoly 10.7% globally, Metal2 to Metal5 under 25% in 11, 9,
5 and 4 windows of 800 um, and TopMetal2 at 93.1%. It also found one LVS short
that joins VDD, VSS and wl_clk. Both were traced on the flow-28 GDS with the
kit's density deck and a window script over the same grid.

Causes
------

- The supply ports of the DEF were one TopMetal2 rectangle each over all of
  their bond pads: VDD and VSS from (70, 70) to (3226, 3226) um, IOVDD and
  IOVSS along their pad rows. place_io_terminals draws a port's pin around
  all of its pads, and the platform's layer map streams DEF pins as metal.
  So TopMetal2 was 92% of the die before any fill, and VDD, VSS and every
  bond pad under the plates were one net in the GDS.
- The kit's filler leaves Activ and GatPoly out when asked to (its Activ step
  runs for hours on this die), and its fixed metal grid misses the routing
  channels of the standard-cell areas. In the window centred at (2400, 1600)
  26% of the area had room for Metal2 fill at least 1 um wide and got 0.6%.
  The SRAMs themselves are not sparse: Metal2 to Metal4 inside the macros are
  38 to 48%.

Fixes
-----

- flow/final.tcl gives each supply port a pin on each of its own bond pads
  (VDD and VSS on five, IOVDD and IOVSS on three).
- flow/fill.py replaces the kit's filler. It fills in 200 um tiles with the
  kit's fill shapes and spacings: a checkerboard of Activ and GatPoly squares
  clear of every cell outline, squares and strips on Metal1 to Metal5 (none
  inside the SRAM outlines below Metal5), and larger shapes on the top
  metals, all on the 5 nm grid.

Figures
-------

Window script on the flow-28 GDS with the new fill (the script gave the same
global figures and window counts as the sign-off run on the old GDS):

===========  ====================  ===========================
layer        before                after
===========  ====================  ===========================
Activ        29.1%, 6 windows      37.4%, lowest window 32.3%
GatPoly      10.7%                 16.9%
Metal1       42.3%                 48.8%
Metal2       34.1%, 11 windows     39.3%, lowest window 26.5%
Metal3       40.9%, 9 windows      48.8%, lowest window 30.6%
Metal4       43.3%, 5 windows      52.4%, lowest window 37.1%
Metal5       43.3%, 4 windows      53.9%, lowest window 41.4%
TopMetal1    45.3%                 47.9%
TopMetal2    93.1%                 47.1%
===========  ====================  ===========================

The whole GDS stage took 6 minutes at three threads, against 18 minutes for
the kit's metal fill alone. The kit's density deck ran on an earlier state of
the fill (before the grid snap) and gave the same global figures within 0.1%.
The kit's main deck ran on four 300 um clips (core, SRAM corner, keep-out
corner, die corner) with and without fill and gave the same markers both ways.
Not run here: the kit's density deck on the final fill, the main deck on the
whole chip, and LVS. The lowest Metal2 window, 26.5%, is close to its 25%
limit.
