Runs
====

One row a run that decided something. WNS and TNS are setup slack at the SS
corner with the 5% derates and 27 ps of uncertainty, in ps; hold is the worst
hold slack at the stage's own corner. Records of the runs are in this folder.

=======================  =========  ===========  =====  =====  ======  ==========  =====  =========================
Run                      Commit     Stage        WNS    TNS    Hold    Overflow    DRC    Area (cell um2)
=======================  =========  ===========  =====  =====  ======  ==========  =====  =========================
trial synthesis, TAPS    30bb443    synthesis    n/a    n/a    n/a     n/a         n/a    see trial_synthesis.rst
=======================  =========  ===========  =====  =====  ======  ==========  =====  =========================
