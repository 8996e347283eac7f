.. --------------------------------------------------------------------
.. README.rst
.. Table of layout and sign-off runs of every level
.. --------------------------------------------------------------------

==========
Run Table
==========

Each run of the design that decided something is listed below, with the stage it reached and
its figures. Slack is the worst setup slack at SS and the worst hold slack at FF, in ps.
Estimated figures (placement and global-route parasitics) are marked with e, extracted ones
with x. Area is standard-cell area without macros. Rows of a layout stage give the flow's
report, which counts the tap cells (132.1 um2 in the derivative), and sign-off rows give the
sign-off's ``cell_area_um2``, which leaves them out. Overflow is that of the last global route. A run with a record has a file of its own.

=====  ========  ==================  ==========  ========  ========  =========  =====  ==========  ===============================
Run    Commit    Stage               WNS         TNS       Hold FF   Overflow   DRC    Area um2    Record
=====  ========  ==================  ==========  ========  ========  =========  =====  ==========  ===============================
1      3968f7e   synthesis           -85 (e)     n/a       n/a       n/a        n/a    n/a         ``01_first_synthesis.rst``
2      97e411d   detailed route      +19.6 (e)   0         +11.4     0          0      10,908      ``02_first_layout.rst``
3      97e411d   sign-off            +50.2 (x)   0         +12.3     0          0      10,832      ``03_static_drop.rst``
4      b0af003   detailed route      +43.3 (x)   0         +14.2     0          0      10,832      ``04_hold_margin.rst``
5      b796a67   sign-off            +51.5 (x)   0         +10.3     0          0      10,707      ``05_frozen_signoff.rst``
6      0375f7d   ECO sign-off        +47.1 (x)   0         +10.6     0          0      10,706      ``06_kit_update_eco.rst``
7      a6436b0   sign-off            +35.2 (x)   0         +9.8      0          0      10,636      ``07_reset_signoff.rst``
8      a6436b0   ECO sign-off        +30.4 (x)   0         +9.6      0          0      10,635      ``07_reset_signoff.rst``
9      8008c2f   sign-off            +41.1 (x)   0         +12.6     0          0      10,662      ``08_closure_review.rst``
10     8008c2f   ECO sign-off        +36.7 (x)   0         +12.8     0          0      10,661      ``08_closure_review.rst``
11     1ef764f   sign-off            +41.1 (x)   0         +12.6     0          0      10,662      ``10_release.rst``
12     1ef764f   ECO sign-off        +36.7 (x)   0         +12.8     0          0      10,661      ``10_release.rst``
13     595645f   grade, partial      +34.3 (x)   0         +12.1     0          0      10,775      ``11_fast_grade.rst``
14     595645f   grade sign-off      +34.3 (x)   0         +12.1     0          0      10,775      ``11_fast_grade.rst``
15     26f47a1   grade sign-off      +34.3 (x)   0         +12.4     0          0      10,775      ``11_fast_grade.rst``
16     8253feb   sign-off            +41.1 (x)   0         +12.6     0          0      10,662      ``12_release_1_1.rst``
17     8253feb   ECO sign-off        +36.7 (x)   0         +12.8     0          0      10,661      ``12_release_1_1.rst``
18     8253feb   grade sign-off      +34.3 (x)   0         +12.4     0          0      10,775      ``12_release_1_1.rst``
19     6e7a6dc   grade, power        n/a         n/a       n/a       0          n/a    n/a         ``14_power_recovery.rst``
20     c36e3ea   sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``14_power_recovery.rst``
21     7cb513f   ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``14_power_recovery.rst``
22     f04b871   grade, partial      +22.4 (x)   0         +8.5      0          n/a    n/a         ``14_power_recovery.rst``
23     6e2d00b   grade, partial      +22.8 (x)   0         +7.8      0          n/a    10,071      ``14_power_recovery.rst``
24     64f6d61   sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``15_release_1_2.rst``
25     64f6d61   ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``15_release_1_2.rst``
26     64f6d61   grade, open         +22.8 (x)   0         +7.8      0          0      10,071      ``15_release_1_2.rst``
27     aba7643   grade sign-off      +27.3 (x)   0         +6.2      0          0      10,176      ``16_spare_cells.rst``
28     6ef7695   metal ECO           +27.3 (x)   0         +6.2      0          0      10,176      ``17_metal_eco.rst``
29     581d866   metal ECO           +27.3 (x)   0         +6.2      0          0      10,176      ``17_metal_eco.rst``
30     c712802   sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``18_release_1_3.rst``
31     c712802   ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``18_release_1_3.rst``
32     c712802   grade sign-off      +27.3 (x)   0         +6.2      0          0      10,176      ``18_release_1_3.rst``
33     c712802   metal ECO           +27.3 (x)   0         +6.2      0          0      10,176      ``18_release_1_3.rst``
34     e3e70b0*  metal, power        n/a         n/a       n/a       n/a        n/a    n/a         ``19_revision_deep_power.rst``
35     c288345*  metal, power        n/a         n/a       n/a       n/a        n/a    n/a         ``19_revision_deep_power.rst``
36     aa2acfa*  compact route       +39.4 (x)   0         +9.9      0          0      10,124      ``20_compact_floorplan.rst``
37     681660c*  compact, ir         +58.9 (x)   0         +9.2      0          0      9,994       ``20_compact_floorplan.rst``
38     434dfe8*  compact, grid       +30.4 (x)   0         +8.7      0          0      n/a         ``20_compact_floorplan.rst``
39     n/a       compact, grid       +24.0 (x)   0         +6.6      0          0      n/a         ``20_compact_floorplan.rst``
40     434dfe8*  compact, grid       +70.9 (x)   0         +8.5      2          0      10,128      ``20_compact_floorplan.rst``
41     13d6892*  compact, grid       +22.2 (x)   0         +6.9      0          0      10,127      ``20_compact_floorplan.rst``
42     13d6892*  compact sign-off    +28.2 (x)   0         +6.7      0          0      9,995       ``20_compact_floorplan.rst``
43     09c6b4f*  sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``21_release_1_4.rst``
44     09c6b4f*  ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``21_release_1_4.rst``
45     09c6b4f*  grade sign-off      +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
46     09c6b4f*  metal ECO, record   +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
47     09c6b4f*  compact sign-off    +28.2 (x)   0         +6.7      0          0      9,995       ``21_release_1_4.rst``
48     848327d*  metal ECO           +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
49     4f5b1e1   sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``21_release_1_4.rst``
50     4f5b1e1   ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``21_release_1_4.rst``
51     4f5b1e1   grade sign-off      +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
52     4f5b1e1   metal ECO           +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
53     4f5b1e1   compact sign-off    +28.2 (x)   0         +6.7      0          0      9,995       ``21_release_1_4.rst``
54     f931030   sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``21_release_1_4.rst``
55     f931030   ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``21_release_1_4.rst``
56     f931030   grade sign-off      +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
57     f931030   metal ECO           +27.3 (x)   0         +6.2      0          0      10,176      ``21_release_1_4.rst``
58     f931030   compact sign-off    +28.2 (x)   0         +6.7      0          0      9,995       ``21_release_1_4.rst``
59     53ecaae   grade, bench        n/a         n/a       n/a       n/a        n/a    n/a         ``22_deepest_setting.rst``
60     53ecaae   grade, power        n/a         n/a       n/a       n/a        n/a    n/a         ``22_deepest_setting.rst``
61     53ecaae   schio, power        n/a         n/a       n/a       n/a        n/a    n/a         ``22_deepest_setting.rst``
62     53ecaae   ECO, power          n/a         n/a       n/a       n/a        n/a    n/a         ``22_deepest_setting.rst``
63     53ecaae   grade, record       n/a         n/a       n/a       n/a        n/a    n/a         ``22_deepest_setting.rst``
64     5568c21   metal ECO, wide     +27.3 (x)   0         +6.0      n/a        n/a    10,176      ``23_revision_supply.rst``
65     690bdc0   metal ECO, dense    +27.3 (x)   0         +6.0      n/a        n/a    10,176      ``23_revision_supply.rst``
66     d7561d2   metal ECO, DRC      n/a         n/a       n/a       n/a        0      n/a         ``23_revision_supply.rst``
67     aced9ed   phase sweep         n/a         n/a       n/a       n/a        n/a    n/a         ``24_bump_phase.rst``
68     4c0d00b   phase sweep         n/a         n/a       n/a       n/a        n/a    n/a         ``24_bump_phase.rst``
69     4c0d00b   phase sweep         n/a         n/a       n/a       n/a        n/a    n/a         ``24_bump_phase.rst``
70     4c0d00b   phase sweep         n/a         n/a       n/a       n/a        n/a    n/a         ``24_bump_phase.rst``
71     d5248f3   metal ECO sign-off  +27.3 (x)   0         +6.0      0          0      10,176      ``23_revision_supply.rst``
72     4c0d00b   sign-off            +30.5 (x)   0         +11.1     0          0      10,625      ``25_release_1_5.rst``
73     4c0d00b   ECO sign-off        +26.4 (x)   0         +11.8     0          0      10,624      ``25_release_1_5.rst``
74     4c0d00b   grade sign-off      +27.3 (x)   0         +6.2      0          0      10,176      ``25_release_1_5.rst``
75     4c0d00b   metal ECO sign-off  +27.3 (x)   0         +6.0      0          0      10,176      ``25_release_1_5.rst``
76     4c0d00b   compact sign-off    +28.2 (x)   0         +6.7      0          0      9,995       ``25_release_1_5.rst``
77     4c0d00b   phase sweep         n/a         n/a       n/a       n/a        n/a    n/a         ``24_bump_phase.rst``
78     bd1a0f6   coverage            n/a         n/a       n/a       n/a        n/a    n/a         ``26_parser_coverage.rst``
79     bd1a0f6   coverage            n/a         n/a       n/a       n/a        n/a    n/a         ``26_parser_coverage.rst``
80     bd1a0f6   coverage            n/a         n/a       n/a       n/a        n/a    n/a         ``26_parser_coverage.rst``
81     bd1a0f6   coverage            n/a         n/a       n/a       n/a        n/a    n/a         ``26_parser_coverage.rst``
82     bd1a0f6   coverage            n/a         n/a       n/a       n/a        n/a    n/a         ``26_parser_coverage.rst``
83     5ff32eb   coverage            n/a         n/a       n/a       n/a        n/a    n/a         ``26_parser_coverage.rst``
84     8d78a65   port probe          n/a         n/a       n/a       n/a        n/a    n/a         ``27_port_behaviour.rst``
85     8d78a65   port probe          n/a         n/a       n/a       n/a        n/a    n/a         ``27_port_behaviour.rst``
86     55ec796   input reset test    n/a         n/a       n/a       n/a        n/a    n/a         ``28_fifo_word_gates.rst``
87     2adf3dc   layouts, 5 levels   n/a         n/a       n/a       n/a        n/a    n/a         ``28_fifo_word_gates.rst``
88     f866e6a   sign-off, 5 levels  +55.9 (x)   0         +13.7     0          0      10,674      ``28_fifo_word_gates.rst``
89     b05fc1a   sign-off            +43.4 (x)   0         +14.6     0          0      10,673      ``28_fifo_word_gates.rst``
90     b05fc1a   ECO sign-off        +38.4 (x)   0         +15.6     0          0      10,673      ``28_fifo_word_gates.rst``
91     b05fc1a   grade sign-off      +43.0 (x)   0         +9.0      0          0      10,112      ``28_fifo_word_gates.rst``
92     b05fc1a   metal ECO sign-off  +42.9 (x)   0         +9.1      0          0      10,112      ``28_fifo_word_gates.rst``
93     b05fc1a   compact sign-off    +44.4 (x)   0         +11.2     0          0      9,989       ``28_fifo_word_gates.rst``
94     b05fc1a   phase sweep         n/a         n/a       n/a       n/a        n/a    n/a         ``28_fifo_word_gates.rst``
95     02697ed   sign-off            +43.4 (x)   0         +14.6     0          0      10,673      ``28_fifo_word_gates.rst``
96     02697ed   ECO sign-off        +38.4 (x)   0         +15.6     0          0      10,673      ``28_fifo_word_gates.rst``
97     02697ed   grade sign-off      +43.0 (x)   0         +9.0      0          0      10,112      ``28_fifo_word_gates.rst``
98     02697ed   metal ECO sign-off  +42.9 (x)   0         +9.1      0          0      10,112      ``28_fifo_word_gates.rst``
99     02697ed   compact sign-off    +44.4 (x)   0         +11.2     0          0      9,989       ``28_fifo_word_gates.rst``
=====  ========  ==================  ==========  ========  ========  =========  =====  ==========  ===============================

Run 88 gives ``schio``'s figures. Those of the other four levels were lost with the build machine.

The record ``13_power_breakdown.rst`` adds no run. It splits the workload power of run 18, equal to
run 15's, into groups of instances with ``make power_groups``.

A commit marked * belongs to a checkout whose build machine was shut down before its work was
merged, so it stands in no commit of this history. The same work, in its final state, was
committed again as e1661b8 to 4f5b1e1. The intermediate states that runs 34 to 42 used are
described in their records. Runs 43 to 47 used the sources of 4f5b1e1 without three rows of
``runs/signoff.csv``, which 848327d added for run 48; documents and records aside, 848327d held
what 4f5b1e1 holds.
