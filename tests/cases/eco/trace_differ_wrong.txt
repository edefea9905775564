+test=random,+seed=1 845 753 the right line and cycle
+test=random,+seed=2 866 772 a line one too early
+test=random,+seed=3 692 617 the right line and cycle
+test=reset_core 804 716 the right line and cycle
+test=join 100 90 a run that does not differ
