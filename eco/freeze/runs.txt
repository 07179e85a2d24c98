# Runs that the forced freeze revision adds to the testbench, one line of plusargs each.
+test=freeze
