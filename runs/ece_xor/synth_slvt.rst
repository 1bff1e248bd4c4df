XOR partition synthesis: SLVT share
===================================

Trial synthesis of the XOR partition mapped with all three threshold
voltages (ABC delay script, target 909 ps) gave 22,876 cells, of which
9,472 were SLVT. That is 41% against the specification's limit of 35%.
The same mapping of the parity slice gave 17.7% (1,640 of 9,260 cells).

Cause
-----

The LVT, RVT and SLVT cells of one function have the same area, so ABC
takes the fastest variant wherever it maps for delay, whether or not the
path needs it. The bit-matrix XOR trees (7,400 two-input XNOR cells) took
SLVT throughout.

Fix
---

ABC maps to LVT and RVT only (``ABC_LIB_FILES``). SLVT stays in the
libraries, so placement repair can still use it on the paths that need it.

The following table gives the figures before and after the change.

==============================  ==============  ================
Figure                          All VTs mapped  LVT and RVT mapped
==============================  ==============  ================
Cells after synthesis           22,876          23,095
SLVT after synthesis            9,472 (41%)     0
Cells after placement           not placed      23,671
SLVT after placement            not placed      4 (0.0%)
Setup WNS after placement       not placed      +21.5 ps
==============================  ==============  ================

The trial with all VTs was a synthesis run only, outside the make flow, so
its placement figures do not exist.
