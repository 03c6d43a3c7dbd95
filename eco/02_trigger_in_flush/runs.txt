# ============================================================================
# runs.txt  Extra bench runs of release 1.3.1
# ============================================================================
+test=enable_reset +seed=13
+test=enable_off +seed=15
+test=link_off +seed=17
+test=ecc_off +seed=19
+test=enable_race +seed=21
+test=ecc_flush +seed=23
+test=ecc_edge +seed=25
+test=ecc_reason +seed=27
+test=trigger_flush +seed=29
+test=trigger_edge +seed=31
+test=trigger_reason +seed=33
