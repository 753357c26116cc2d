Runs
====

Each run that decided something has a record here. Setup is at the slow corner and hold at the fast one, in ns.

===  =========================================  =============  ========  ======  ======  ========  =====  ==============
run  record                                     stage reached  WNS       TNS     hold    overflow  DRC    cell area um2
===  =========================================  =============  ========  ======  ======  ========  =====  ==============
1    First synthesis at four lanes              synthesis      +0.03 e   ..      ..      ..        ..     557,373
2    Floorplan trials at four and three lanes   placement      +0.617    0       ..      ..        ..     ..
3    First routed layout and sign-off run       sign-off       +1.135    0       +0.033  0         0      587,040
4    Testbench on the RTL                       bench          ..        ..      ..      ..        ..     ..
5    Sign-off of the base layout                sign-off       +1.098    0       +0.073  0         0      583,770
6    Fill scrambler and swap-late taps          sign-off       +1.162    0       +0.034  0         0      595,615
7    B1 stage 1: swap-late flag                 sign-off       +1.163    0       +0.034  0         0      595,615
8    B1 stage 2: tail fill                      sign-off       +1.163    0       +0.034  0         0      595,615
9    Release 1.0 build                          sign-off       +1.163    0       +0.034  0         0      595,615
10   Derivative dtu_enc4: first pass            sign-off       +1.149    0       +0.045  74-88     0      805,946
11   Clean rebuild; dtu_enc4 closure sign-off   sign-off       +1.416    0       +0.050  19 (18)   0      803,395
12   dtu_enc4 A0: trees, channel mouths         sign-off       +1.431    0       +0.044  1 (2)     0      805,086
13   B1 stage netlists stand-alone              equivalence    ..        ..      ..      ..        ..     ..
14   FILL at the last tone, seed-4 survivors    bench          ..        ..      ..      ..        ..     ..
15   dtu_enc4 A1: tail-fill stage               sign-off       +1.431    0       +0.044  1 (2)     0      805,086
16   Release 1.1 build                          sign-off       +1.431    0       +0.044  1 (2)     0      805,086
17   Reset-order sweep, core reset in writes    bench          ..        ..      ..      ..        ..     ..
18   B2 and A2: reset-order stage               sign-off       +1.431    0       +0.044  1 (2)     0      805,086
19   Release 1.2 build                          sign-off       +1.431    0       +0.044  1 (2)     0      805,086
20   B3 and A3: tail fill after the fix         sign-off       +1.431    0       +0.044  1 (2)     0      805,086
21   Reset tests in one run, both resets        bench          ..        ..      ..      ..        ..     ..
22   Seed-4 survivors, equivalence check        equivalence    ..        ..      ..      ..        ..     ..
23   Release 1.3 build                          sign-off       +1.431    0       +0.044  1 (2)     0      805,086
24   A2's power by kind, unit and lane          power          ..        ..      ..      ..        ..     ..
25   C0: power-recovery mask set                sign-off       +0.393    0       +0.019  0         0      743,423
26   C1 on C0; spare-flop trial                 sign-off       +0.393    0       +0.019  0         0      743,423
27   Release 1.4 build                          sign-off       +0.393    0       +0.019  0         0      743,423
28   D0 start point: C0 at 7.142 ns             timing         -1.160    -3.419  +0.019  ..        ..     743,423
29   Flow power report against sign-off         power          ..        ..      ..      ..        ..     ..
30   D0: speed grade at 140 MHz                 sign-off       +0.408    0       +0.066  0 (1)     0      750,913
31   D1 on D0: tail-fill stage                  sign-off       +0.408    0       +0.066  0         0      750,913
32   Release 1.5 build                          sign-off       +0.393    0       +0.019  0         0      743,423
33   Loop paths from the committed script, D0   timing         ..        ..      ..      ..        ..     ..
34   E0: single-port memories                   sign-off       +1.091    0       +0.035  0         0      817,100
35   E1 on E0: tail-fill stage                  sign-off       +1.091    0       +0.035  0         0      817,100
36   Release 1.6 build                          sign-off       +0.393    0       +0.019  0         0      743,423
37   Lane data-path faults, repair, review      bench          ..        ..      ..      ..        ..     ..
38   Release 1.7 record build                   sign-off       +0.449    0       +0.018  0         0      755,933
39   UNDERRUN at a part-filled last word        bench          ..        ..      ..      ..        ..     ..
40   Release 1.8 record build                   sign-off       +0.379    0       +0.030  1         0      763,512
41   Release 1.9: E0's reset tree, D0's clocks  sign-off       +0.473    0       +0.051  4 (3)     0      834,629
===  =========================================  =============  ========  ======  ======  ========  =====  ==============

``e`` marks the synthesis tool's own estimate of the layout. The derivative's overflow counts the gcell edges that
global routing left over the adjusted capacity, all with free tracks, with the count after the repairs in
parentheses; run 10 gave a range over its global routes, and run 11's figure is that of its final global route.
Detailed routing was clean in each. Runs 10 to 12, 15, 18 and 20 give the derivative's figures, run 18 A2's and run 20 A3's, B2's and B3's being those of run 9 (+1.163, +0.034); runs 11, 16, 19 and 23 also rebuilt
the base and B1, with the figures of run 9, and runs 16, 19 and 23 give A0's figures, A1's, A2's and A3's being equal. Runs 25 to 27 give C0's and C1's figures, run 27 rebuilding all the others as run 23 did, whose worst setup group is the path-delay
bound on ``core_rst_n`` (+1.552 ns on ``core_clk``). Run 28 times C0's final layout at D0's period of 7.142 ns with
sign-off's slack and electrical checks alone, and its TNS adds the recovery misses to the setup misses. Run 30 gives
D0's figures at its own period of 7.142 ns, and run 31 D1's (run 32 rebuilding all thirteen with the figures of
runs 27, 30 and 31), whose worst setup and hold are D0's, the fill paths
being well clear of them. Run 30's overflow in parentheses is one gcell edge one track over the adjusted capacity
after the repairs at global route, with free tracks. Run 34 gives E0's figures, whose global routes ended with no
overflow, before and after the repairs. Run 38's figures are the worst of its ten configurations, D0's setup at
7.142 ns and the base's hold, with C0's cell area. Run 40's are the worst of its ten, D0's setup at 7.142 ns and
D0's hold, with C0's cell area, and its overflow is C0's single gcell edge one track over after the repairs at global
route, with detailed routing clean. Run 41's are those of the four configurations laid out again, D0's setup at
7.142 ns and E0's hold and cell area; E0's global route ended 7 tracks over the adjusted capacity on 4 gcell edges,
none short of tracks, and 4 tracks over on 3 edges after the repairs, with detailed routing clean. Run 2's figure is
the four-lane placement, and the three-lane placement read -0.66 ns. Synthesis area is standard cells only, and
layout area leaves out fill.
