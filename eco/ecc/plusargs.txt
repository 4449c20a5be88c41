+test=ecc_workload
+test=ecc_review
+test=ecc_stalls
+test=ecc_random +seed=1
+test=ecc_random +seed=2
+test=resets
+test=review_flags
+test=review_lists
+test=review_repeat
+test=solver
+test=axi
+test=random +seed=1
