route-02: input banks turned by 180 degrees (failed)
====================================================

route-01 left two M4 spacing violations at ``rd_out[0]`` of the upper input
bank of each abutting pair, whose pin lies 48 nm above the lower bank's
obstruction. This run placed the upper banks (0 and 2) in R180 instead of MY,
so that their pins still face east but their first pins lie at the top edge.

The floorplan, placement, tree and global route ran as before (setup at SS
after global-route repair +0.8 ps, hold at FF +10.0 ps, utilization 50.6%,
6.3% SLVT), but detailed
routing stopped at once: 228 pins of the two turned banks (every address,
data, enable and clock pin) have no access point, because in R180 the
macro's M4 pins no longer fall on the M4 tracks at that height.

The floorplan was set back to MY for all four banks. The next attempt should
keep MY and move the upper bank of each pair up by whole M4 track pitches
(or leave a blocked gap between the banks), so that the pins stay on track
and clear the lower bank's obstruction; the floorplan check's channel rule
must then allow that gap.
