Runs
====

One row a run that decided something. WNS and TNS are setup slack at the SS
corner with the 5% derates and 27 ps of uncertainty, in ps, and hold is the worst
hold slack with its corner. The commit is the one whose files the run used.
Each run has a record in this folder, and ``signoff.csv`` holds the figures that
the sign-off command's record check compares against.

==========================  ========  =============  ======  ====  ===========  =========  ====  ========================
Run                         Commit    Stage          WNS     TNS   Hold         Overflow   DRC   Area (cell um2)
==========================  ========  =============  ======  ====  ===========  =========  ====  ========================
trial synthesis, TAPS       30bb443   synthesis      n/a     n/a   n/a          n/a        n/a   see trial_synthesis.rst
corr_tile trial placement   e8a733f   placement      +25.4   0     n/a          n/a        n/a   2,493.5
corr_tile clock tree        307a011   clock          +24.3   0     +10.0 (FF)   n/a        n/a   2,888.3 (with taps)
corr_tile global route      307a011   global route   +21.5   0     +10.0 (FF)   0          n/a   2,914.5 (with taps)
corr_tile route and final   307a011   final          +29.0   0     +10.2 (FF)   0          0     2,933.9 (with taps)
corr_tile sign-off, run 3   307a011   sign-off       +26.9   0     +10.3 (FF)   0          0     2,903.4
==========================  ========  =============  ======  ====  ===========  =========  ====  ========================
