Runs
====

One line per run that decided something. Slack is setup at the slow corner
in the functional mode unless the record says otherwise.

=== ======================== ============ ========== ========= ======= ========== ===== =================== ===========
Run Record                   Stage        WNS (ns)   TNS (ns)  Hold    Overflow   DRC   Area (um2, cells)   Commit
=== ======================== ============ ========== ========= ======= ========== ===== =================== ===========
01  01_trial_placement.rst   placement    +0.54      0         n/a     3 edges    n/a   714,536             before 4b14485
=== ======================== ============ ========== ========= ======= ========== ===== =================== ===========
