==========
Run record
==========

Each run that decided something is listed below with the stage that it reached. Slack
is the worst setup slack of func at the slow corner, and hold is the worst hold slack at
the fast corner; from run 004 on both are the sign-off command's, over every mode and
corner. Overflow is in global routing tracks (for run 007, gcell edges short of tracks
after the last global route) and DRC is the detailed router's count. Area is the
standard-cell area without fill, from run 004 on after repair. runs/signoff.csv holds
the main figures of run 012, the release 1.2, as the sign-off command wrote them
(``--record``); its ``record`` check compares later whole runs with them. Run 015,
release 1.3 on a new host, wrote the same figures. From run 008
on, overflow is the routing stage's global route in tracks over the adjusted
capacity, none of them short of tracks; run 008's figures are those of its kept layout
(e21, WNS and hold from r9 on the sign-off command's slack check). Run 010 failed the
sign-off command's antenna check. Run 013 holds layouts of run 012's netlist judged at
the routing stage alone, and its figures are those of the unchanged copy. Run 014 holds
two trials judged the same way, and its figures are those of its RTL trial with the
first placement seed. Run 016 holds routing-stage global routes on run 015's database,
and its figure is that of the unchanged route. Run 017 rebuilt run 015's layout byte for
byte from a clean checkout, and its record check matched runs/signoff.csv. Run 018 did
the same on the replaced 2.4 GHz host, for release 1.4.

=====  ========  =======  ======  ========  =========  ========  =====  ==========  ===========================
Run    Commit    Stage    WNS ns  TNS ns    Hold ns    Overflow  DRC    Area mm2    Record
=====  ========  =======  ======  ========  =========  ========  =====  ==========  ===========================
001    b903b7f   place    -17.44  -27,457   -0.35      0         n/a    2.18        001_trial_placement.rst
002    5927e26   place    -2.99   -404      -0.42      4         n/a    1.99        002_timing_pass_placement.rst
003    f536d96   mutants  --      --        --         --        --     --          003_first_mutant_run.rst
004    04815f1   route    +0.27   0         -0.17      0         0      2.29        004_first_routed_chip.rst
005    39dfbc8   route    -0.56   -0.56     +0.07      0         0      2.30        004_first_routed_chip.rst
006    d8be1be   route    +0.85   0         +0.10      2         0      2.36        006_frozen_rtl_routed.rst
007    7d7102a   signoff  +0.91   0         +0.11      12 edges  0      2.35        007_placement_optimization.rst
008    a7cc3f5   route    +0.57   0         +0.11      20        0      --          008_routing_and_grid.rst
009    8cbc81e   signoff  +0.63   0         +0.09      20        0      2.39        009_release.rst
010    370b74a   signoff  +0.82   0         +0.12      2         0      2.37        010_clock_trees_and_straps.rst
011    ed0b58a   signoff  +0.82   0         +0.12      2         0      2.37        011_release.rst
012    9261ba1   signoff  +0.82   0         +0.12      2         0      2.37        012_release.rst
013    b330195   route    --      --        --         2         0      --          013_congestion_trials.rst
014    66dfea6   route    --      --        --         10        0      --          014_interface_and_gcell_trials.rst
015    d360cf0   signoff  +0.82   0         +0.12      2         0      2.37        015_release.rst
016    d360cf0   groute   --      --        --         2         --     --          016_routing_stage_trials.rst
017    1d99e42   signoff  +0.82   0         +0.12      2         0      2.37        017_clean_checkout_signoff.rst
018    c6a6832   signoff  +0.82   0         +0.12      2         0      2.37        018_release.rst
=====  ========  =======  ======  ========  =========  ========  =====  ==========  ===========================
