==========
Run record
==========

Each run that decided something is listed below with the stage that it reached. Slack
is the worst setup slack of func at the slow corner, and hold is the worst hold slack at
the fast corner. Area is the standard-cell area without fill.

=====  ========  =======  ======  ========  =========  ========  =====  ==========  ===========================
Run    Commit    Stage    WNS ns  TNS ns    Hold ns    Overflow  DRC    Area mm2    Record
=====  ========  =======  ======  ========  =========  ========  =====  ==========  ===========================
001    b903b7f   place    -17.44  -27,457   -0.35      0         n/a    2.18        001_trial_placement.rst
002    5927e26   place    -2.99   -404      -0.42      4         n/a    1.99        002_timing_pass_placement.rst
003    f536d96   mutants  --      --        --         --        --     --          003_first_mutant_run.rst
=====  ========  =======  ======  ========  =========  ========  =====  ==========  ===========================
