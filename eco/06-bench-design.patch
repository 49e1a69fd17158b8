--- a/designs/ahvaz_sdm.json
+++ b/designs/ahvaz_sdm.json
@@ -74,15 +74,15 @@
   ],
   "seconds": 40,
   "plusargs": [
-   "+test=workload",
-   "+test=reset_corr",
-   "+test=reset_apb",
-   "+test=reset_both",
-   "+test=lfsr_end",
-   "+test=reassign",
-   "+test=backpressure",
-   "+test=floor_sat",
-   "+test=registers"
+   "+test=workload +cases=build/eco/src/tests/cases",
+   "+test=reset_corr +cases=build/eco/src/tests/cases",
+   "+test=reset_apb +cases=build/eco/src/tests/cases",
+   "+test=reset_both +cases=build/eco/src/tests/cases",
+   "+test=lfsr_end +cases=build/eco/src/tests/cases",
+   "+test=reassign +cases=build/eco/src/tests/cases",
+   "+test=backpressure +cases=build/eco/src/tests/cases",
+   "+test=floor_sat +cases=build/eco/src/tests/cases",
+   "+test=registers +cases=build/eco/src/tests/cases"
   ]
  },
  "spec": "build/eco/src/doc/interface.rst",
