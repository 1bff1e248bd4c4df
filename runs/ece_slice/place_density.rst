Parity slice placement: target density
======================================

With the platform's target density of 0.60 the global placer packed almost
all of the slice's logic into one block in the bank 0 channel (west), below
the middle of the core, and left the bank 1 channel nearly empty. Every
bank 1 macro pin then reached its logic across the two inner macro columns.

Cause and change
----------------

The standard cells fill about a sixth of the area between the macros, so a
target of 0.60 lets the placer gather them far more densely than the core
needs. The run below repeated the placement with ``PLACE_DENSITY=0.40`` in
a scratch build, with everything else unchanged.

The following table compares both placements (functional mode, placement
parasitics, ideal clock).

============================  ==============  ==============
Figure                        Density 0.60    Density 0.40
============================  ==============  ==============
Setup WNS, slow corner        +20.6 ps        +30.9 ps
Setup TNS, slow corner        0               0
Hold WNS, fast corner         -2.5 ps         -2.4 ps
HPWL after detailed place     175,206 um      175,049 um
Cells (without taps)          10,519          10,632
SLVT cells                    17              0
Utilization                   52.5%           52.6%
============================  ==============  ==============

At 0.40 the logic of each bank's read and write path sits in that bank's
channel and along the port strip, wirelength is unchanged and setup slack
grows by 10 ps, so the slice configuration now sets 0.40.

Not checked
-----------

Global routing congestion was not compared. The extra 113 cells are repair
buffers on the longer nets of the spread placement.
