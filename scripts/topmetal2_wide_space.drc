# TM2.bR: 5.0 um of space beside a TopMetal2 line wider than 5.0 um where the
# two run in parallel for more than 50.0 um. The kit's deck states this rule as
# a separation between TopMetal2 and its own wide part, which finds nothing
# where the shapes of the two layers coincide, so the space is measured here
# on TopMetal2 itself and kept where it touches a wide line.
source($input, $topcell)
report("TM2.bR", $report)
deep
threads($threads.to_i)

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
pairs = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil))
faults = pairs.polygons.interacting(wide)
faults.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")

puts "TM2.bR lines #{topmetal2.count} wide #{wide.count} faults #{faults.count}"
