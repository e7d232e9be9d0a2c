Lane reseed loop at placement (P3)
==================================

The reseed loop of a lock hypothesis is the lane's worst path after placement, at +27.8 ps on SS with ideal
clocks. It runs from an expected-word flop through the error XOR, the more-than-four detect and the decision
fan-out to the 96-bit mux, with both candidate words computed beside the detect:

::

  Startpoint: u_checker.g_unit[0].u_hypothesis.expected[29]$_DFF_P_
  Endpoint: u_checker.g_unit[0].u_hypothesis.expected[66]$_DFF_P_
   87.7   87.7 v .../expected[29]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
   42.4  130.1 v _38651_/Y (XOR2x2_ASAP7_75t_L)
  ... 13 cells of the more-than-four detect, mostly SLVT ...
   26.9  550.5 ^ _39035_/Y (AO21x2_ASAP7_75t_SL)
   21.7  572.2 v _39036_/Y (INVx6_ASAP7_75t_L)
   44.9  617.0 v _39626_/Y (AO32x1_ASAP7_75t_L)
   42.8  659.8 v _39627_/Y (AO331x1_ASAP7_75t_L)
        687.6   data required time
         27.8   slack (MET)

The detect ends at 550 ps and the decision reaches the mux at 572 ps, close to the plan's estimate of about
560 ps. The margin left for the clock tree's skew inside a hypothesis is small, so each hypothesis must stay one
cluster (the layout picture shows eight such clusters). Not yet measured: the loop with propagated clocks and
extracted wires.
