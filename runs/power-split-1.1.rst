power-split-1.1: the sign-off's power split of release 1.1
==========================================================

Release 1.1's whole sign-off kept only its total power, so the sign-off's
own split was measured again. A clone of commit 5036913 ran `make eco-gds
eco-synth THREADS=6` from an empty build folder; the frozen flow built the
e0ee5ec layout again (finished DEF sha256 19f43b6c..., as recorded) and the
ECO stage made the ECO 1 layout on it. Then
`signoff run signoff/ror_top_eco1.toml --only power -j 8` ran the workload
and the power check alone on that layout (5 min 22 s)::

   PASS  power        6 of 6 items passed, 321 s
   figures: power_mw=246.58

===========================  ===========  ===========
Power at tt (mW)             release 1.1  release 1.2
===========================  ===========  ===========
total                        246.58       152.03
clock                        73.04        39.58
sequential                   98.81        37.91
combinational                3.52         3.33
macro                        71.21        71.21
leakage                      0.103        0.103
===========================  ===========  ===========

Release 1.2's figures are those of runs/signoff-1.2-pins.rst. The total
equals release 1.1's recorded 246.6 mW. The lock and the other checks were
not run in this partial run; the clone compares nothing with the locked files.
