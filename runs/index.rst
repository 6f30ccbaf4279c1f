=====================================
Malton-RTE Echo-Synthesis Core: Runs
=====================================

1 Run Table
===========

Every flow run that decided something is listed in the following table, newest last. Timing is
setup at SS (0.63 V, 100 C) with 5% derates and 28 ps of uncertainty unless the record says
otherwise. A dash means that the stage was not reached.

=====  ==========  ===========  ==============  =========  ========  ========  ========  =====  ==========  ========================
Run    Date        Level        Stage reached   WNS (ps)   TNS (ps)  Hold      Overflow  DRC    Cells       Record
=====  ==========  ===========  ==============  =========  ========  ========  ========  =====  ==========  ========================
1      2026-12-19  all          synthesis       \-         \-        \-        \-        \-     167,080     ``first_synthesis.rst``
2      2026-12-19  rte_channel  placement       +0.8       0         \-        \-        \-     29,032      ``placement.rst``
2      2026-12-19  rte_scene    placement       +0.1       0         \-        \-        \-     13,976      ``placement.rst``
2      2026-12-19  rte_core     placement       +71.9      0         \-        \-        \-     2,805 own   ``placement.rst``
3      2026-12-20  rte_channel  detailed route  +10.5      0         +10.0     0         504    29,014      ``routing_pin_shapes.rst``
3      2026-12-20  rte_scene    detailed route  +1.4       0         +7.9      0         1,492  13,976      ``routing_pin_shapes.rst``
4      2026-12-20  rte_channel  GDS, sign-off   +25.3      0         +4.7      0         0      31,523      ``channel_routed.rst``
5      2026-12-20  rte_scene    detailed route  -21.6      -25.0     0.0       0         3      \-          ``scene_routed.rst``
6      2026-12-20  rte_core     clock tree      \-         \-        \-        \-        \-     \-          ``top_clock_tree.rst``
7      2026-12-20  rte_channel  GDS, sign-off   +28.0      0         +5.8      0         0      31,540      ``partitions_rebuilt.rst``
7      2026-12-20  rte_scene    GDS, sign-off   -1.9       -1.9      +1.6      0         0      18,320      ``partitions_rebuilt.rst``
8      2026-12-20  rte_core     GDS, sign-off   -5.4       -5.4      -5.8      0         0      4,731 own   ``top_routed.rst``
9      2026-12-20  rte_channel  GDS, sign-off   +25.1      0         +5.4      0         0      31,545      ``partitions_eco.rst``
9      2026-12-20  rte_scene    GDS, sign-off   +8.6       0         -35.8     0         0      18,384      ``partitions_eco.rst``
10     2026-12-20  rte_core     GDS, sign-off   -8.8       -8.8      +8.4      0         0      5,119 own   ``top_buffered.rst``
11     2026-12-20  rte_channel  GDS, sign-off   +22.4      0         +7.3      0         0      31,161      ``partitions_signed_off.rst``
11     2026-12-20  rte_scene    GDS, sign-off   +8.6       0         +1.1      0         0      18,380      ``partitions_signed_off.rst``
12     2026-12-20  rte_core     GDS, sign-off   +56.2      0         +0.8      0         0      7,329 own   ``top_responses_west.rst``
13     2026-12-21  rte_core     ECO, final      +103.0     0         +10.0     0         0      3,204 own   ``top_clock_trunk.rst``
14     2026-12-21  rte_channel  drop floorplan  \-         \-        \-        \-        \-     29,728      ``drop_floorplan.rst``
14     2026-12-21  rte_scene    drop floorplan  \-         \-        \-        \-        \-     13,121      ``drop_floorplan.rst``
14     2026-12-21  rte_core     drop synthesis  \-         \-        \-        \-        \-     2,071 own   ``drop_floorplan.rst``
15     2026-12-21  rte_channel  GDS, sign-off   +22.4      0         +7.3      0         0      31,161      ``clean_build.rst``
15     2026-12-21  rte_scene    GDS, sign-off   +8.6       0         +1.1      0         0      18,380      ``clean_build.rst``
15     2026-12-21  rte_core     GDS, sign-off   +143.7     0         +10.2     0         0      3,197 own   ``clean_build.rst``
16     2026-12-21  rte_channel  GDS, sign-off   +31.6      0         +6.2      0         0      32,591      ``drop_build.rst``
16     2026-12-21  rte_scene    GDS, carried    +8.6       0         +1.1      0         0      18,380      ``drop_build.rst``
16     2026-12-21  rte_core     GDS, sign-off   +82.6      0         +5.3      0         0      3,216 own   ``drop_build.rst``
17     2026-12-21  rte_channel  GDS, sign-off   +22.9      0         +7.8      0         0      31,163      ``both_revisions.rst``
17     2026-12-21  rte_scene    GDS, sign-off   +8.6       0         +1.1      0         0      18,380      ``both_revisions.rst``
17     2026-12-21  rte_channel  drop sign-off   +31.6      0         +6.2      0         0      32,591      ``both_revisions.rst``
17     2026-12-21  rte_scene    drop carried    +8.6       0         +1.1      0         0      18,380      ``both_revisions.rst``
17     2026-12-21  rte_core     GDS, sign-off   +161.5     0         +7.4      0         0      3,214 own   ``both_revisions.rst``
17     2026-12-21  rte_core     drop, 1 round   +82.6      0         +4.1      0         0      3,231 own   ``both_revisions.rst``
17     2026-12-21  rte_core     drop sign-off   +82.8      0         +10.4     0         0      3,233 own   ``both_revisions.rst``
18     2026-12-22  rte_channel  global route    +7.8       0         +10.0     0         \-     31,151      ``repeatability.rst``
18     2026-12-22  rte_channel  GDS, no mirror  +20.6      0         +7.3      0         0      31,121      ``repeatability.rst``
19     2026-12-22  rte_channel  GDS, sign-off   +25.3      0         +7.8      0         0      31,701      ``release_1_1.rst``
19     2026-12-22  rte_scene    GDS, sign-off   +2.0       0         +3.6      0         0      18,774      ``release_1_1.rst``
19     2026-12-22  rte_channel  drop sign-off   +27.0      0         +7.6      0         0      33,097      ``release_1_1.rst``
19     2026-12-22  rte_scene    drop carried    +2.0       0         +3.6      0         0      18,774      ``release_1_1.rst``
19     2026-12-22  rte_core     GDS, sign-off   +124.2     0         +9.6      0         0      3,453 own   ``release_1_1.rst``
19     2026-12-22  rte_core     drop, 1st top   +53.8      0         +8.9      0         0      3,458 own   ``release_1_1.rst``
19     2026-12-22  rte_core     drop sign-off   +53.8      0         +8.9      0         0      3,458 own   ``release_1_1.rst``
20     2026-12-22  rte_channel  GDS, sign-off   +25.3      0         +7.8      0         0      31,701      ``release_1_1_one_piece.rst``
20     2026-12-22  rte_scene    GDS, sign-off   +2.0       0         +3.6      0         0      18,774      ``release_1_1_one_piece.rst``
20     2026-12-22  rte_channel  drop sign-off   +27.0      0         +7.6      0         0      33,097      ``release_1_1_one_piece.rst``
20     2026-12-22  rte_scene    drop carried    +2.0       0         +3.6      0         0      18,774      ``release_1_1_one_piece.rst``
20     2026-12-22  rte_core     GDS, sign-off   +124.2     0         +9.6      0         0      3,453 own   ``release_1_1_one_piece.rst``
20     2026-12-22  rte_core     drop sign-off   +53.8      0         +8.9      0         0      3,458 own   ``release_1_1_one_piece.rst``
21     2026-12-23  all          1.1 rebuilt     +2.0       0         +3.6      0         0      \-          ``release_1_2_development.rst``
21     2026-12-23  rte_scene    1.2 route 1     \-         \-        \-        \-        5      18,774      ``release_1_2_development.rst``
=====  ==========  ===========  ==============  =========  ========  ========  ========  =====  ==========  ========================
