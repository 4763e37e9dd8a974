.. ===========================================================================
.. runs.rst  Table of implementation runs of mvr
.. ===========================================================================

=====================
Junebug-MVR runs
=====================

1. Runs
=======

The following table lists every run of the flow on the full-size design, in
order. Timing is at SS with scan flops, clock gates, 5% OCV and 27 ps
setup uncertainty. Before the clock tree, clocks are ideal. Overflow is the
placer's, DRC the router's count, and area the standard-cell area.

=====  ============  ==========  ========  =========  ========  ========  =====  ==========  =====================================
Run    Stage         RTL cells   WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)  Record
=====  ============  ==========  ========  =========  ========  ========  =====  ==========  =====================================
1      placement     50,101      -21.7     -32.6      -5.3      0.099     n/a    7,871.9     ``001_first_placement.rst``
2      placement     50,101      -5.5      -7.1       -5.3      n/a       n/a    7,888.4     ``001_first_placement.rst``
3      placement     45,721      -99.4     -115.7     -7.3      0.099     n/a    7,770.3     ``002_lane_pairs.rst``
4      placement     45,651      -2.7      -2.7       -5.3      0.099     n/a    7,753.6     ``002_lane_pairs.rst``
5      placement     44,561      -62.9     -329.3     -6.5      n/a       n/a    7,705.6     ``003_synthesis_margin.rst``
6      placement     44,561      -11.1     -12.7      -4.4      0.100     n/a    7,762.9     ``003_synthesis_margin.rst``
7      placement     46,539      -56.2     -179.1     -6.9      0.099     n/a    7,823.1     ``004_repair_order.rst``
8      placement     46,539      +41.4     0          -6.9      0.099     n/a    7,837.7     ``004_repair_order.rst``
9      placement     46,391      +41.4     0          -5.7      0.100     n/a    7,798.9     ``004_repair_order.rst``
10     global route  46,633      n/a       n/a        n/a       2 edges   n/a    7,885.9     ``005_first_route.rst``
11     final         46,633      +27.7     0          +9.2      0         0      8,352.8     ``005_first_route.rst``
12     sign-off      46,633      +38.5     0          +9.2      0         0      8,352.8     ``006_first_signoff.rst``
13     sign-off      46,633      +42.4     0          +7.9      0         0      8,373.8     ``006_first_signoff.rst``
14     final         45,247      +23.6     0          +9.3      0         0      7,810.3     ``007_reset_crossings.rst``
15     sign-off      45,247      +33.3     0          +9.5      0         0      8,162.5     ``007_reset_crossings.rst``
16     sign-off      45,247      +33.3     0          +9.5      0         0      8,162.5     ``007_reset_crossings.rst``
17     ECO, scratch  45,247      +25.1     0          +10.1     0         0      n/a         ``008_flow_correlation.rst``
18     ECO, scratch  45,247      +25.1     0          +10.1     0         0      n/a         ``008_flow_correlation.rst``
19     final         45,247      +22.5     0          +9.4      0         0      8,154.5     ``009_ports_and_path_classes.rst``
20     sign-off      45,247      +29.2     0          +9.7      0         0      8,154.5     ``009_ports_and_path_classes.rst``
21     sign-off      45,247      +29.2     0          +9.7      0         0      8,154.5     ``010_release.rst``
22     sign-off      45,247      +29.2     0          +9.7      0         0      8,154.5     ``010_release.rst``
23     sign-off      45,247      +29.2     0          +9.7      0         0      8,154.5     ``010_release.rst``
24     ECO sign-off  45,543      +24.3     0          +6.6      0         0      8,309.2     ``011_release_1.1.rst``
25     ECO sign-off  45,543      +26.7     0          +6.5      0         0      8,309.2     ``011_release_1.1.rst``
26     ECO sign-off  45,543      +25.9     0          +6.8      0         0      8,309.2     ``011_release_1.1.rst``
27     ECO sign-off  45,543      +25.9     0          +6.8      0         0      8,309.2     ``011_release_1.1.rst``
28     ECO sign-off  45,543      +25.9     0          +6.8      0         0      8,309.2     ``011_release_1.1.rst``
29     both levels   45,543      +25.9     0          +6.8      0         0      8,309.2     ``011_release_1.1.rst``
30     1.2 sign-off  45,917      +25.7     0          +6.8      0         0      8,309.2     ``012_release_1.2.rst``
31     1.2 sign-off  45,917      +25.7     0          +6.8      0         0      8,309.2     ``012_release_1.2.rst``
32     1.2 sign-off  45,917      +25.7     0          +6.8      0         0      8,309.2     ``012_release_1.2.rst``
33     all levels    45,917      +25.7     0          +6.8      0         0      8,309.2     ``012_release_1.2.rst``
34     2.0 place     47,384      +31.4     0          +20.0     0.099     n/a    8,067.6     ``013_release_2.0.rst``
35     2.0 sign-off  47,384      +28.4     0          +9.4      0         0      8,395.9     ``013_release_2.0.rst``
36     2.0 sign-off  47,384      +25.7     0          +9.4      0         0      8,471.0     ``013_release_2.0.rst``
37     2.0 sign-off  47,384      +25.7     0          +9.4      0         0      8,471.0     ``013_release_2.0.rst``
38     2.0 sign-off  47,384      +25.7     0          +9.4      0         0      8,471.0     ``013_release_2.0.rst``
39     all levels    47,384      +25.7     0          +9.4      0         0      8,471.0     ``013_release_2.0.rst``
40     1.3 place     44,702      +25.9     0          +17.7     n/a       n/a    7,875.0     ``014_release_1.3.rst``
41     1.3 sign-off  44,702      +33.2     0          +5.4      0         0      8,252.7     ``014_release_1.3.rst``
42     1.3 sign-off  44,702      +35.5     0          +3.5      0         0      8,205.9     ``014_release_1.3.rst``
43     1.3 route     44,702      n/a       n/a        n/a       2 edges   n/a    n/a         ``014_release_1.3.rst``
44     1.3 route     44,702      n/a       n/a        n/a       3 edges   n/a    n/a         ``014_release_1.3.rst``
45     1.3 ECO       44,702      +20.6     0          +9.6      0         0      n/a         ``014_release_1.3.rst``
46     1.3 ECO       44,702      +26.4     0          +9.3      0         0      n/a         ``014_release_1.3.rst``
47     1.3 tree      44,702      +27.7     0          n/a       n/a       n/a    n/a         ``014_release_1.3.rst``
48     1.3 sign-off  44,702      +35.5     0          +3.5      0         0      8,205.9     ``014_release_1.3.rst``
49     1.3 sign-off  44,702      +35.5     0          +3.5      0         0      8,205.9     ``014_release_1.3.rst``
50     all levels    44,702      +35.5     0          +3.5      0         0      8,205.9     ``014_release_1.3.rst``
51     1.3 proofs    44,702      n/a       n/a        n/a       n/a       n/a    n/a         ``014_release_1.3.rst``
52     2.1 place     46,324      +28.9     0          +18.0     n/a       n/a    8,062.1     ``015_release_2.1.rst``
52     2.1 route     46,324      n/a       n/a        n/a       2 edges   n/a    n/a         ``015_release_2.1.rst``
53     2.1 route     46,324      +30.5     0          +18.3     1 edge    n/a    8,075.4     ``015_release_2.1.rst``
54     2.1 route     46,324      +27.6     0          +19.8     1 edge    n/a    n/a         ``015_release_2.1.rst``
55     2.1 ECO       46,324      +32.9     0          +6.3      0         0      n/a         ``015_release_2.1.rst``
56     2.1 sign-off  46,324      +37.3     0          +0.9      0         0      8,438.6     ``015_release_2.1.rst``
57     2.1 sign-off  46,324      +37.3     0          +0.9      0         0      8,438.6     ``015_release_2.1.rst``
58     2.1 sign-off  46,324      +37.3     0          +0.9      0         0      8,438.6     ``015_release_2.1.rst``
59     all levels    46,324      +37.3     0          +0.9      0         0      8,438.6     ``015_release_2.1.rst``
60     3.0 place     46,941      +18.6     0          +19.3     n/a       n/a    8,070.0     ``016_release_3.0.rst``
60     3.0 route     46,941      n/a       n/a        n/a       5 edges   n/a    n/a         ``016_release_3.0.rst``
61     3.0 tree      46,941      +19.5     0          +18.2     n/a       n/a    n/a         ``016_release_3.0.rst``
62     3.0 route     46,941      +10.3     0          +15.6     5 edges   n/a    n/a         ``016_release_3.0.rst``
63     3.0 place     46,941      +19.4     0          +19.3     n/a       n/a    8,072.6     ``016_release_3.0.rst``
63     3.0 sign-off  46,934      +29.5     0          +9.8      0         0      8,507.9     ``016_release_3.0.rst``
64     3.0 route     46,941      n/a       n/a        n/a       1 edge    n/a    n/a         ``016_release_3.0.rst``
65     3.0 ECO       46,941      +21.6     0          +10.1     0         0      n/a         ``016_release_3.0.rst``
66     3.0 sign-off  46,934      +28.4     0          +9.3      0         0      8,508.0     ``016_release_3.0.rst``
67     3.0 sign-off  46,934      +28.4     0          +9.3      0         0      8,508.0     ``016_release_3.0.rst``
68     all levels    46,934      +28.4     0          +9.3      0         0      8,508.0     ``016_release_3.0.rst``
69     3.1 sign-off  46,503      +28.1     0          +2.6      0         0      8,427.8     ``017_release_3.1.rst``
70     3.1 tree      46,510      n/a       n/a        n/a       n/a       n/a    n/a         ``017_release_3.1.rst``
71     3.1 tree      46,510      n/a       n/a        n/a       n/a       n/a    n/a         ``017_release_3.1.rst``
72     3.1 ECO       46,510      +14.0     0          +5.9      0         0      n/a         ``017_release_3.1.rst``
73     3.1 sign-off  46,503      +26.4     0          -1.3      0         0      8,423.9     ``017_release_3.1.rst``
74     3.1 sign-off  46,503      +25.6     0          +7.2      0         0      8,434.5     ``017_release_3.1.rst``
75     3.1 sign-off  46,503      +25.6     0          +7.2      0         0      8,434.5     ``017_release_3.1.rst``
76     3.1 levels    46,503      +25.6     0          +7.2      0         0      8,434.5     ``017_release_3.1.rst``
77     3.1 sign-off  46,503      +25.6     0          +7.2      0         0      8,434.5     ``018_release_3.1_models.rst``
78     all levels    46,503      +25.6     0          +7.2      0         0      8,434.5     ``018_release_3.1_models.rst``
=====  ============  ==========  ========  =========  ========  ========  =====  ==========  =====================================

Hold before the clock tree is shown for reference only, since the tree and
its hold repair follow. DRC is not applicable before routing. From run 11 on,
WNS and hold are the worst over SS and FF after the ECO stage, from the
flow's own extraction, and the sign-off rows give the sign-off command's
figures (setup at SS, hold at FF). Runs 17 and 18 were scratch builds of the
flow of run 15 without the x8 rule of the ``scan_en`` tree, before and
after the ECO stage's slew repair with the case-held inputs freed. Run 17
failed the new slew guard (38 pins over) and run 18 passed sign-off's
electrical check. Their area was not read. Run 21 recorded ``runs/signoff.csv``, run 22 was
the release run, and run 23 was ``make signoff`` from a fresh clone. Runs
24 to 29 are sign-off runs of release 1.1, the ECO on the 1.0 layout
(``signoff/mvr_eco.toml``): 24 to 26 failed checks that the ECO stage then
fixed, 27 recorded the ``mvr-eco`` figures, 28 was the release run, and 29
was ``make signoff`` from a fresh clone, which signs off both releases (its
row gives the 1.1 figures). Run 24's checks read two builds of the ECO
layout, so its figures are only indicative. Runs 30 to 33 are sign-off runs
of release 1.2, the metal-only ECO on the 1.1 layout
(``signoff/mvr_metal.toml``): 30 failed only its record check, 31 recorded
the ``mvr-metal`` figures, 32 was the release run, and 33 was ``make
signoff`` from a fresh clone, which signs off all three releases (its row
gives the 1.2 figures). Their cell count is that of the 1.2 RTL's
synthesis, which serves the equivalence check, while the layout keeps the
1.1 netlist with 11 spare cells connected, so the area is that of 1.1. The cell counts of runs 10 to 13 are
those of synthesis as the sign-off command counts them. Runs 34 to 39 are runs of release 2.0, the 1.2 GHz grade built again
from the 1.2 RTL at 833 ps (``signoff/mvr_fast.toml``): 34 is its first
placed layout, with ideal clocks, and 35 and 36 are trial sign-offs of its
first and second routed layouts, which failed only the record check. 37
recorded the ``mvr-fast`` figures, 38 was the release run, and 39 was
``make signoff`` from a fresh clone, which signs off all four releases
(its row gives the grade's figures). Their timing is at 833 ps, and their
cell count is sign-off's count of the grade's synthesis. Runs 40 to 51 are runs
of release 1.3, the low-power build of 1.2 (``signoff/mvr_lp.toml``): 40
is its first placed layout, with ideal clocks, 41 and 42 are trial
sign-offs of its first and second routed layouts, and 43 to 47 are trials
of the clock tree, each stopped at the stage named (global route, the ECO
stage or the tree) and judged there. 48 recorded the ``mvr-lp`` figures,
49 was the release run, and 50 was ``make signoff`` from a fresh clone,
which signs off all five releases (its row gives the 1.3 figures), and
51 ran the proofs against 1.2 from a fresh clone. The
placer's overflow of run 40 was not kept, since the placement of run 42
wrote over its log. Runs 52 to 59 are those of release 2.1, the low-power 1.2 GHz grade
(``signoff/mvr_fast_lp.toml``): 52 is its first placed layout, with ideal
clocks, and its global route; 53 and 54 are placements for the route,
each stopped at the global route; 55 is the layout that was kept; 56 was a
trial sign-off, which failed only its record check; 57 recorded the
``mvr-fast-lp`` figures; 58 was the release run; and 59 was ``make
signoff`` from a fresh clone, which signs off all six releases (its row
gives the 2.1 figures). Their overflow column gives the global route's
edges over capacity, and run 54's placed area was not read. Runs 60 to 68 are those of release 3.0, the
1.25 GHz grade (``signoff/mvr_1250.toml``): 60 is its first layout with
2.1's settings, stopped at the global route; 61 took the tree's extra stage
out by script, judged at the tree stage; 62 gave the clock gates their LVT
cell, stopped at the global route; 63 closed the memory channels to
placement's repair, was routed and signed off with ``--record`` (its
record later replaced) and failed only the project's clock-arrival check;
64 gave the first trunk buffer its LVT cell before the tree, stopped at the
global route; 65 swapped the second and third trunk buffers after the
tree, the layout that was kept; 66 recorded the ``mvr-1250`` figures; 67
was the release run; and 68 was ``make signoff`` from a fresh clone,
which signs off all seven releases (its row gives the 3.0 figures). Their
timing is at 800 ps; the tree rows give the tree stage's own slack, with
propagated clocks. Runs 69 to 76 are those of release 3.1, the 1.25 GHz
grade with the APB reset mended (the same ``signoff/mvr_1250.toml``): 69
is its first layout with 3.0's settings and a whole sign-off run of its
own, which failed the project's clock-arrival check; 70 took the lone root
buffer out and 71 the trunk's last buffer, both stopped at the tree stage;
72 was routed with the trunk's last buffer out and no trunk swap, and
timed on sign-off's extraction alone; 73 gave the second trunk buffer and
the root buffer their LVT cell and was signed off with ``--record``
(replaced), failing hold at FF; 74, with the RVT root buffer and a hold
margin of 10 ps, recorded the figures; 75 was the release run; and 76 ran
the release's sign-off from a fresh clone. Runs 77 and 78 are those of
3.1's hand-off models: 77 rebuilt 3.1 with the reset pins' setup tables
computed from their bounds, to the same final DEF, and was its release
run; 78 was ``make signoff`` from a fresh clone (its row gives the 3.1
figures).

2. Size
=======

The following table gives the cell count of the first synthesis at each
value of ``CANDIDATES`` (SS, RVT and LVT, registers kept). K = 8 comes
nearest the 50,000-cell plan and stays.

===========  ========  ==========  ===========
CANDIDATES   Cells     Registers   Clock gates
===========  ========  ==========  ===========
6            32,181    6,775       187
7            39,069    7,808       215
8            47,651    8,785       233
===========  ========  ==========  ===========
