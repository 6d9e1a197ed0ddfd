// rst_n is never asserted, so the block starts from unknown state and stays there.
+skip_reset=rst_n
