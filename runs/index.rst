.. ============================================================================
.. index.rst
.. Table of implementation runs
.. ============================================================================

Implementation runs
===================

1 Run table
-----------

Each row is a run that decided something. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C), hold is the worst hold slack at the fast corner,
and area is the standard-cell area without macros. Figures before routing use
placement or global-route parasitics and the macros' typical-only view
derated by 10%, so they are estimates. The record of each run is named in the
last column.

=========== ============================ ========= ======== ========== ======== ====== ============ ==========================
Level       Stage reached                WNS (ps)  TNS (ps) Hold (ps)  Overflow DRC    Area (um2)   Record
=========== ============================ ========= ======== ========== ======== ====== ============ ==========================
ece_slice   placement, density 0.60      +20.6     0        -2.5       n/a      n/a    about 1,500  ``ece_slice/place_density.rst``
ece_slice   placement, density 0.40      +30.9     0        -2.4       n/a      n/a    1,515        ``ece_slice/place_timing.txt``
ece_slice   clock tree                   -0.1      n/a      +15.0      n/a      n/a    about 1,850  ``ece_slice/cts.rst``
ece_slice   global route                 +3.4      0        +11.0      0        n/a    about 1,850  ``ece_slice/cts.rst``
ece_slice   routed, sign-off run 1       +3.6      0        +2.3       0        4      1,856        ``ece_slice/signoff_first.rst``
ece_xor     placement                    +21.5     0        -6.5       n/a      n/a    3,305        ``ece_xor/place_timing.txt``
ece_xor     global route                 -72.7     -2,160   -46.2      0        n/a    about 4,000  ``ece_xor/grt_ports.rst``
ece_xor     routed, sign-off run 1       -51.2     n/a      -44.0      0        0      about 4,000  ``ece_xor/final.png``
ece_slice   frozen RTL, global route     +6.1      0        +11.9      0        n/a    1,826        ``ece_slice/freeze.rst``
ece_slice   frozen RTL, sign-off run 3   +10.5     0        +11.4      0        0      1,826        ``ece_slice/freeze.rst``
ece_xor     frozen RTL, global route     -50.0     -369     -11.9      63       n/a    not reached  ``ece_xor/freeze.rst``
ece_xor     pins in bands, global route  -39.3     -132     -8.0       0        n/a    3,761        ``ece_xor/freeze.rst``
ece_xor     routed, after ECO swaps      +6.6      0        -14.1      0        0      3,761        ``ece_xor/freeze.rst``
ece_top     placement, stand-in views    -231.9    -9,886   not judged n/a      n/a    not reached  ``ece_top/floorplan.rst``
ece_top     placement, clock tree views  +10.5     0        -46.6      n/a      n/a    4,886        ``ece_top/place.rst``
ece_top     frozen RTL, placement        +19.5     0        -7.8       n/a      n/a    not recorded ``ece_top/cts.rst``
ece_top     frozen RTL, clock tree       -207.5    -48,968  not read   n/a      n/a    not recorded ``ece_top/cts.rst``
ece_top     capture fix, clock tree      not read  n/a      -150.6     n/a      n/a    not recorded ``ece_top/cts.rst``
ece_top     gate copies, partition feeds -149.0    -7,336   -64.9      n/a      n/a    not recorded ``ece_top/cts.rst``
ece_top     grid, port clocks, tree      -87.3     -6,447   -60.7      n/a      n/a    not recorded ``ece_top/cts.rst``
ece_top     that tree, global route      not read  n/a      not read   failed   n/a    not recorded ``ece_top/cts.rst``
ece_top     channel rows cut, placement  -224.9    -3,986   -4.6       n/a      n/a    5,653        ``ece_top/cts.rst``
ece_top     channel and north rows cut,  -161.5    -384     -6.3       n/a      n/a    5,523        ``ece_top/cts.rst``
            placement
ece_top     route copies, global route   not read  n/a      not read   14,304   n/a    5,523        ``ece_top/cts.rst``
ece_top     northwest channel cut,       not read  n/a      not read   n/a      n/a    not recorded ``ece_top/cts.rst``
            placement failed
ece_top     channel rows cut again,      not read  n/a      not read   n/a      n/a    not recorded ``ece_top/route.rst``
            placement failed
ece_top     channel soft blockage,       -208.5    -23,018  not read   n/a      n/a    not recorded ``ece_top/route.rst``
            placement
ece_top     that placement, tree         -501.6    n/a      -55.3      n/a      n/a    not recorded ``ece_top/route.rst``
ece_top     that tree, global route      not read  n/a      not read   over     n/a    not recorded ``ece_top/route.rst``
                                                                       11,262
                                                                       cells
ece_top     delta stages south,          -335.7    -11,822  not read   17,187   n/a    not recorded ``ece_top/route.rst``
            placement and global route
ece_top     load queue south,            -219.1    -17,720  not read   19,707   n/a    not recorded ``ece_top/route.rst``
            placement and global route
ece_top     that placement, tree         -358.7    n/a      -99.1      n/a      n/a    not recorded ``ece_top/route.rst``
ece_top     XOR inputs held, placement   -229.0    -19,962  not read   26,565   n/a    not recorded ``ece_top/route.rst``
            and global route
ece_top     partition nets unbuffered,   -477.5    not kept not read   16,527   n/a    not recorded ``ece_top/route.rst``
            placement and global route
ece_top     load queue west, placement   -500.2    -236,900 not read   17,212   n/a    not recorded ``ece_top/route.rst``
            and global route
ece_top     west strip 20 um, placement  -568.5    -256,426 not read   6,806    n/a    not recorded ``ece_top/route.rst``
            and global route (trial)
ece_top     west strip 19 um, placement  -527.8    -208,879 not read   8,982    n/a    not recorded ``ece_top/route.rst``
            and global route
ece_top     flush FIFO south, placement  -644.5    -362,002 not read   3,428    n/a    not recorded ``ece_top/route.rst``
            and global route
ece_top     that placement, tree         -676.0    -767,425 -98.8      n/a      n/a    not recorded ``ece_top/route.rst``
ece_top     that tree, global route      not read  n/a      not read   7,894    n/a    not recorded ``ece_top/route.rst``
            stage, 20th iteration
ece_xor     delta pins in bands,         +21.7     0        not read   n/a      n/a    not recorded ``ece_top/route.rst``
            placement (trial)
ece_xor     that trial, ECO round        stopped   n/a      not read   n/a      n/a    not recorded ``ece_top/route.rst``
            (DRT-1231)
ece_top     on those pins, placement     -453.1    -180,315 not read   3,458    n/a    not recorded ``ece_top/route.rst``
            and global route (trial)
ece_top     delta stages under u_xor     not read  n/a      not read   264      n/a    not recorded ``ece_top/route.rst``
            pins, global placement and
            global route
ece_top     that build, placement and    -548.0    -242,929 not read   75       n/a    not recorded ``ece_top/route.rst``
            global route
ece_top     lanes apart, placement       -589.0    -192,585 -3.1       66       n/a    5,934        ``ece_top/first_pass.rst``
ece_top     that placement, tree         -574.8    -467,383 -81.2      n/a      n/a    7,350        ``ece_top/first_pass.rst``
ece_top     that tree, global route      -641.7    -643,275 -168.2     7,646    n/a    7,476        ``ece_top/first_pass.rst``
ece_top     routed (three passes),       -673.2    n/a      -189.6     n/a      29178  not read     ``ece_top/first_pass.rst``
            GDS, sign-off run 1
ece_top     strip trees, control holds,  -434.0    -76,211  -2.1       n/a      n/a    6,007        ``ece_top/second_pass.rst``
            placement
ece_top     that placement, tree         -484.2    -192,895 -10.4      n/a      n/a    7,235        ``ece_top/second_pass.rst``
ece_top     that tree, global route      -697.0    -363,561 -122.0     25,699   n/a    7,367        ``ece_top/second_pass.rst``
ece_top     routed (two passes), GDS,    -585.7    n/a      -57.6      n/a      45503  7,367        ``ece_top/second_pass.rst``
            sign-off run 2
ece_top     no merge or reset holds,     -335.6    -8,008   not read   n/a      n/a    5,995        ``ece_top/second_pass.rst``
            placement (trial)
ece_top     control box at the strip's   -406.5    -50,235  not read   60,597   n/a    not read     ``ece_top/second_pass.rst``
            foot, placement and scratch
            global route (trial)
ece_top     reset branches, notch box    -314.4    -255,114 -3.2       n/a      n/a    6,370        ``ece_top/third_pass.rst``
            only, placement
ece_top     that placement, tree         -541.0    -600,332 -62.9      n/a      n/a    7,435        ``ece_top/third_pass.rst``
ece_top     that tree, global route      -848.6    -852,887 -116.8     79,062   n/a    7,531        ``ece_top/third_pass.rst``
            (route stopped)
ece_top     third build's global         not read  n/a      not read   48,461   n/a    not read     ``ece_top/third_pass.rst``
            placement, scratch global
            route
ece_top     no control box, ingress      -926.1    -34,785  -2.6       6,003    n/a    5,937        ``ece_top/third_pass.rst``
            control pins southwest,
            placement (overflow of a
            scratch global route)
ece_top     that placement, tree         -1,021.8  -194,163 -98.3      n/a      n/a    7,265        ``ece_top/third_pass.rst``
ece_top     that tree, global route      -1,293.9  -328,906 -110.2     7,859    n/a    7,401        ``ece_top/third_pass.rst``
ece_top     fifth build: load request    -376.1    -65,673  not read   7,011    n/a    5,937        ``ece_top/fifth_build.rst``
            skid, denser mesh,
            placement (overflow of a
            scratch global route)
ece_top     that placement, tree         -468.8    -100,908 -11.2      n/a      n/a    7,222        ``ece_top/fifth_build.rst``
ece_top     that tree, global route      -760.7    -233,329 -39.2      9,578    n/a    7,356        ``ece_top/fifth_build.rst``
ece_top     routed (three passes), GDS,  -1,029.3  -339,300 -38.9      n/a      26813  7,356        ``ece_top/fifth_build.rst``
            sign-off run 3
ece_slice   request credit RTL, sign-off +10.5     0        +11.4      0        0      1,826        ``ece_top/sixth_build.rst``
            run (PASS)
ece_xor     request credit RTL, sign-off +5.7      n/a      -8.9       0        0      3,761        ``ece_top/sixth_build.rst``
            run 5 (three misses)
ece_top     sixth build: request         -400.7    -29,752  -4.0       n/a      n/a    6,055        ``ece_top/sixth_build.rst``
            credits, chains by clock
            net, placement
ece_top     that placement, tree         -448.4    -147,100 -1.1       n/a      n/a    7,212        ``ece_top/sixth_build.rst``
ece_top     that tree, global route      -583.8    -231,391 -42.3      8,628    n/a    7,342        ``ece_top/sixth_build.rst``
ece_top     that route (three passes),   -799.1    -313,175 -42.7      n/a      8847   7,342        ``ece_top/sixth_build.rst``
            final, GDS
ece_top     seventh build: request list  -198.9    -99,014  -1.9       n/a      n/a    6,105        ``ece_top/sixth_build.rst``
            at the load pins, placement
ece_top     that placement, tree         -247.1    -176,689 -18.2      n/a      n/a    7,289        ``ece_top/sixth_build.rst``
ece_top     that tree, global route      -414.6    -316,004 -34.2      9,462    n/a    7,418        ``ece_top/sixth_build.rst``
ece_slice   request list RTL, sign-off   +10.5     0        +11.4      0        0      1,826        ``ece_top/seventh_build.rst``
            run (PASS)
ece_xor     request list RTL, sign-off   +5.7      n/a      -8.9       0        0      3,761        ``ece_top/seventh_build.rst``
            run 6 (three misses)
ece_top     seventh build routed (three  -457.5    -394,978 -26.3      n/a      7748   7,418        ``ece_top/seventh_build.rst``
            passes), final, GDS,
            sign-off run 4
ece_slice   reset branch RTL, sign-off   +10.5     0        +11.4      0        0      1,826        ``ece_top/eighth_build.rst``
            run (PASS)
ece_xor     reset branch RTL, sign-off   +5.7      n/a      -8.9       0        0      3,761        ``ece_top/eighth_build.rst``
            run 7 (three misses)
ece_top     eighth build: reset          -141.6    -3,581   -1.6       n/a      n/a    6,136        ``ece_top/eighth_build.rst``
            branches, placement
ece_top     that placement, tree         -234.6    -31,173  -20.1      n/a      n/a    7,259        ``ece_top/eighth_build.rst``
ece_top     that tree, global route      -247.3    -86,590  -46.3      10,671   n/a    7,386        ``ece_top/eighth_build.rst``
ece_top     eighth build routed (three   -384.7    -166,401 -49.2      n/a      6570   7,386        ``ece_top/eighth_build.rst``
            passes), final, GDS,
            sign-off run 5
ece_top     trial placement: eighth      -115.4    -24,342  not read   7,922    n/a    not read     ``ece_top/ninth_build.rst``
            netlist, north margin
ece_slice   register change RTL,         +10.5     0        +11.4      0        0      1,826        ``ece_top/ninth_build.rst``
            sign-off run (PASS)
ece_xor     register change RTL,         +5.7      n/a      -8.9       0        0      3,761        ``ece_top/ninth_build.rst``
            sign-off run 8, three misses
ece_top     ninth build: north margin,   -554.5    -158,453 not read   7,098    n/a    not read     ``ece_top/ninth_build.rst``
            placement (checks failed)
ece_xor     tree fanout 8, nets split    -2.9      -2.9     +3.8       0        n/a    3,727        ``ece_xor/tree_fanout.rst``
            at 32, global route
ece_xor     that build routed, ECO       -5.3      n/a      +0.8       n/a      1      about 3,730  ``ece_xor/tree_fanout.rst``
            stopped (DRT-1231)
ece_xor     pins off strap ends,         -24.6     -56.5    +8.7       0        n/a    3,736        ``ece_xor/tree_fanout.rst``
            global route
ece_xor     that build routed, ECO       -29.8     n/a      -14.9      n/a      0      about 3,740  ``ece_xor/tree_fanout.rst``
            stopped (DRT-1231)
ece_top     eleventh build: register     -115.6    -746     -1.4       6,690    n/a    8,245        ``ece_top/eleventh_build.rst``
            file reset handshake,
            placement, trial route
ece_top     tree stage stopped: root     -396.6    -93,516  not read   n/a      n/a    not read     ``ece_top/twelfth_build.rst``
            clone on the clock pin
            (before setup repair)
ece_top     twelfth build: root clone    -249.5    -83,800  -24.9      n/a      n/a    10,118       ``ece_top/twelfth_build.rst``
            mended, tree
ece_top     that tree, global route      -452.1    -198,660 -90.3      66,967   n/a    10,261       ``ece_top/twelfth_build.rst``
            (detailed route stopped)
ece_xor     current RTL, sign-off run    +5.7      n/a      -8.9       0        0      3,761        ``ece_top/twelfth_build.rst``
            9, three misses
ece_top     thirteenth build: leaf       -276.3    -101,698 -26.2      n/a      n/a    9,906        ``ece_top/thirteenth_build.rst``
            groups balanced, tree
ece_top     that tree, global route      -392.0    -180,489 -80.1      48,807   n/a    not read     ``ece_top/thirteenth_build.rst``
            (detailed route not
            started)
ece_top     fourteenth build (trial,     -304.5    -140,816 +4.0       n/a      n/a    9,928        ``ece_top/thirteenth_build.rst``
            taken back): input
            registers placed at FF,
            tree
ece_top     that tree, global route      -426.3    -230,584 -79.3      49,260   n/a    not read     ``ece_top/thirteenth_build.rst``
ece_top     thirteenth build routed      -472.5    -233,118 -76.5      48,807   165631 10,049       ``ece_top/thirteenth_routed.rst``
            with its overflow (three
            passes), final, GDS
ece_top     that build, sign-off run 6   -475.1    -235,800 -76.5      n/a      165631 10,049       ``ece_top/thirteenth_routed.rst``
            (19 checks pass, size,
            rtl and ir fail)
ece_top     that build, flat timing      -446.3    -213,896 -89.4      n/a      n/a    n/a          ``ece_top/thirteenth_routed.rst``
            with both partitions
ece_top     rebuild from commit 6ec5d4f, -414.2    -204,722 -76.6      47,506   n/a    not read     ``ece_top/metal_space.rst``
            global route
ece_top     that build routed with its   not read  not read not read   47,506   163824 not read     ``ece_top/metal_space.rst``
            overflow (three passes),
            final, GDS
=========== ============================ ========= ======== ========== ======== ====== ============ ==========================

The DRC column counts the router's markers; the KLayout deck's result is in
the sign-off record.
